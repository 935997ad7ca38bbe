# =============================================================================
# test_detection.py    Burst to record at the specified input level
# =============================================================================

import numpy as np
import pytest

from harebell_model import Burst, Scenario, message_bits, prepared_model, run_scenario
from harebell_model.block import (IRQ_PENDING, RECORD_COUNT, SEED_COUNT, STATUS,
                                  SYNC_LOSS_COUNT, LOCK_LOSS_COUNT)
from harebell_model.checks import record_problems
from harebell_model.record import unpack_record

CASES = {
    "pri long": dict(sample_rate=256_000, red=False, long_message=True, self_test=False,
                     start=0.0237, frequency=12_345.0, seed=21),
    "red short self-test": dict(sample_rate=192_000, red=True, long_message=False,
                                self_test=True, start=0.0413, frequency=-31_010.0, seed=22),
}


@pytest.fixture(scope="module", params=list(CASES))
def detection(request):
    case = CASES[request.param]
    rng = np.random.default_rng(case["seed"])
    burst = Burst(start=case["start"], frequency=case["frequency"], phase=float(rng.uniform(0, 6.28)),
                  message=message_bits(case["long_message"], rng), self_test=case["self_test"])
    scenario = Scenario(sample_rate=case["sample_rate"], duration=burst.start + burst.duration() + 0.03,
                        bursts=[burst], seed=case["seed"])
    model = run_scenario(scenario, prepared_model(red=case["red"]))
    return case, burst, model


def test_record_matches_burst(detection):
    case, burst, model = detection
    assert len(model.records) == 1
    assert record_problems(model.records[0], burst, case["sample_rate"], case["red"]) == []

    # Bad input: the same check on a burst with one bit changed
    changed = Burst(**{**burst.__dict__, "message": burst.message[:30] + [1 - burst.message[30]]
                       + burst.message[31:]})
    assert record_problems(model.records[0], changed, case["sample_rate"], case["red"]) != []


def test_one_channel_and_counters(detection):
    _, _, model = detection
    values = {name: model.apb_read(address)[0] for name, address in (
        ("seeds", SEED_COUNT), ("records", RECORD_COUNT), ("sync loss", SYNC_LOSS_COUNT),
        ("lock loss", LOCK_LOSS_COUNT))}
    assert values == {"seeds": 1, "records": 1, "sync loss": 0, "lock loss": 0}
    status, _ = model.apb_read(STATUS)
    assert (status >> 8) & 0xFF == 0 and (status >> 16) & 0xFF == 1
    assert model.apb_read(IRQ_PENDING)[0] & 1


def test_downlink_beats(detection):
    case, burst, model = detection
    beats = model.downlink()
    assert [last for _, last in beats] == [False] * 7 + [True]
    record = unpack_record([data for data, _ in beats])
    assert record == model.records[0]
    assert record_problems(record, burst, case["sample_rate"], case["red"]) == []
    assert model.apb_read(IRQ_PENDING)[0] & 1 == 0


# Noise-free carrier of 256 LSB per rail. The mean power moves by about 5% with
# the carrier's phase, frequency and message, so the check allows 7%.
MEAN_POWER = {False: 740, True: 510}


def noise_free_power(red, amplitude):
    rng = np.random.default_rng(31)
    burst = Burst(start=0.0311, frequency=-20_180.0, phase=2.2, message=message_bits(True, rng),
                  amplitude=amplitude)
    scenario = Scenario(sample_rate=192_000 if red else 256_000,
                        duration=burst.start + burst.duration() + 0.03, bursts=[burst], density=0.0,
                        seed=31)
    model = run_scenario(scenario, prepared_model(red=red))
    assert len(model.records) == 1
    return model.records[0].power


@pytest.mark.parametrize("red", [False, True], ids=["pri", "red"])
def test_mean_power_at_specified_level(red):
    expected = MEAN_POWER[red]
    power = noise_free_power(red, 256.0)
    assert abs(power - expected) <= 0.07 * expected, power

    # Bad input: a carrier 3 dB above the specified level
    power = noise_free_power(red, 362.0)
    assert abs(power - expected) > 0.07 * expected, power


def test_red_start_time_half_way_between_bins():
    rng = np.random.default_rng(1)
    burst = Burst(start=0.02, frequency=24.5 * 375.0, phase=1.0, message=message_bits(True, rng))
    scenario = Scenario(sample_rate=192_000, duration=0.58, bursts=[burst], seed=1)
    model = run_scenario(scenario, prepared_model(red=True))
    assert len(model.records) == 1
    assert record_problems(model.records[0], burst, 192_000, True) == []
