# =============================================================================
# test_level_sweep.py    Detection and decoding against input level
# =============================================================================

import numpy as np
import pytest

from harebell_model import Burst, Scenario, message_bits, prepared_model, run_scenario
from harebell_model.checks import record_problems

SAMPLE_RATE = 256_000
BIN = SAMPLE_RATE / 512

# Level in dB against 256 LSB per rail at fixed noise, and offset from a bin centre
POINTS = [
    (-3.0, 0.0),
    (-5.0, 0.0),
    (-10.0, 0.0),
    (-3.0, 0.5),
]


def sweep_point(level, offset):
    rng = np.random.default_rng(1)
    burst = Burst(start=0.02, frequency=(24 + offset) * BIN, amplitude=256 * 10 ** (level / 20),
                  phase=1.0, message=message_bits(True, rng))
    scenario = Scenario(sample_rate=SAMPLE_RATE, duration=0.58, bursts=[burst], seed=1)
    model = run_scenario(scenario, prepared_model())
    seeds = [entry for entry in model.log if entry[0] == "seed"]
    releases = [entry[3] for entry in model.log if entry[0] == "release"]
    decoded = bool(model.records) and record_problems(model.records[0], burst, SAMPLE_RATE) == []
    return {"seeded": bool(seeds), "decoded": decoded, "releases": releases}


@pytest.fixture(scope="module")
def sweep():
    results = {point: sweep_point(*point) for point in POINTS}
    for (level, offset), result in results.items():
        print(f"{level:+5.1f} dB  C/N0 {45 + level:4.1f} dB-Hz  offset {offset:.1f} bin  "
              f"seeded {result['seeded']!s:5}  decoded {result['decoded']!s:5}  "
              f"releases {result['releases']}")
    return results


def test_detection_follows_threshold_margin(sweep):
    """The threshold of 512 detects down to 1,471 x 10^(-4.6/10) half-way between bins and
    2,040 x 10^(-6/10) on a bin (FFT detector, section 5), and nothing at -10 dB."""
    seeded = {point: result["seeded"] for point, result in sweep.items()}
    assert seeded == {(-3.0, 0.0): True, (-5.0, 0.0): True, (-10.0, 0.0): False,
                      (-3.0, 0.5): True}


def test_decoding_with_3_db_margin_on_bin(sweep):
    assert sweep[(-3.0, 0.0)]["decoded"]


def test_every_detected_burst_decodes(sweep):
    missed = [point for point, result in sweep.items() if result["seeded"] and not result["decoded"]]
    assert missed == []
