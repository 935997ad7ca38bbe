# =============================================================================
# session.py    Prepared model and scenario runs
# =============================================================================

from .beacon import Scenario, scenario_samples
from .block import CONTROL, Harebell
from .tables import table_writes


def prepared_model(red=False, channels=32, settings=None, control=3, power_ram=None):
    """Model with tables loaded, registers written and the units enabled."""
    model = Harebell(channels=channels, red=red, power_ram=power_ram)
    model.load_tables(table_writes())
    for address, data in (settings or {}).items():
        model.apb_write(address, data)
    model.apb_write(CONTROL, control)
    return model


def run_scenario(scenario, model=None, settle=True):
    if model is None:
        model = prepared_model(red=scenario.sample_rate != 256_000)
    i_samples, q_samples = scenario_samples(scenario)
    model.run(i_samples, q_samples)
    if settle:
        model.settle()
    return model
