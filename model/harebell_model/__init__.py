# =============================================================================
# __init__.py    Harebell-SBP bit-accurate reference model
# =============================================================================

from .beacon import (Burst, Scenario, amplitude_for_cn0, frame_bits, message_bits,
                     noise_density, scenario_samples)
from .block import Harebell
from .record import Record, pack_record, unpack_record
from .session import prepared_model, run_scenario
from .tables import table_writes
