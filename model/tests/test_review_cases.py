# =============================================================================
# test_review_cases.py    Review findings shown at model level
# =============================================================================

import math

import numpy as np
import pytest

from harebell_model import Burst, Scenario, message_bits, prepared_model, run_scenario
from harebell_model.beacon import scenario_samples
from harebell_model.block import (CONTROL, LOCK_LOSS_COUNT, RECORD_COUNT, SEED_COUNT,
                                  SWITCH_RELEASE_COUNT, SYNC_LOSS_COUNT, SYNC_TIMEOUT,
                                  TIME_FRACTION, TIME_SECONDS, PPS_FRACTION)
from harebell_model.checks import match_records, record_problems, record_start
from harebell_model.fft_detector import FftDetector

PRI_RATE = 256_000
RED_RATE = 192_000


def seeds(model):
    return [entry for entry in model.log if entry[0] == "seed"]


def seeded_bins(model):
    return sorted({entry[3] >> 11 for entry in seeds(model)})


def amplitude_for_threshold(factor):
    """Carrier on a bin whose averaged power is this multiple of THRESHOLD (512)."""
    return 256.0 * math.sqrt(factor * 512 / 2040)


# -----------------------------------------------------------------------------
# Seeded state (F1)
# -----------------------------------------------------------------------------
def test_seeded_channel_runs_from_seeded_state():
    rng = np.random.default_rng(31)
    burst = Burst(start=0.01, frequency=-7_123.0, phase=2.0, message=message_bits(False, rng))
    scenario = Scenario(sample_rate=PRI_RATE, duration=burst.start + burst.duration() + 0.02,
                        bursts=[burst], seed=31)
    i_samples, q_samples = scenario_samples(scenario)
    model = prepared_model()

    # Run until the seed is decided, then leave an old burst in the state RAM
    position = 500
    model.run(i_samples[:position], q_samples[:position])
    while not seeds(model):
        model.run(i_samples[position:position + 1], q_samples[position:position + 1])
        position += 1
    channel = seeds(model)[0][2]
    assert model.allocator.seed_pending[channel]
    old = model.demod.states[channel]
    old.phase, old.synced, old.history, old.half_count, old.done = 777, True, 0x1234, 170, False
    model.demod.message[4 * channel + 3] = (50 << 56) | 12345

    model.run(i_samples[position:position + 1], q_samples[position:position + 1])
    assert model.demod.states[channel].pack() == 0
    assert model.allocator.frequency[channel] == seeds(model)[0][3]
    dump = model.demod.dump_counter == 15
    model.run(i_samples[position + 1:position + 2], q_samples[position + 1:position + 2])
    assert dump or model.demod.states[channel].phase == seeds(model)[0][3] & 0xFFFFF

    model.run(i_samples[position + 2:], q_samples[position + 2:])
    model.settle()
    assert match_records(model.records, [burst], PRI_RATE) == []


# -----------------------------------------------------------------------------
# Start time does not depend on level (F2)
# -----------------------------------------------------------------------------
def start_time_run(weak_factor):
    rng = np.random.default_rng(41)
    bursts = [
        Burst(start=0.0113, frequency=30 * 500.0, amplitude=amplitude_for_threshold(weak_factor),
              phase=0.3, message=message_bits(True, rng)),
        Burst(start=0.0113, frequency=-70 * 500.0, amplitude=amplitude_for_threshold(10.0),
              phase=2.3, message=message_bits(False, rng)),
    ]
    scenario = Scenario(sample_rate=PRI_RATE, duration=0.56, bursts=bursts, seed=41)
    model = run_scenario(scenario, prepared_model())
    first_seed = {entry[3] >> 11: entry[1] for entry in reversed(seeds(model))}
    return model, bursts, first_seed


def start_time_problems(model, bursts):
    problems = match_records(model.records, bursts, PRI_RATE)
    if len(model.records) == 2:
        spread = abs(record_start(model.records[0]) - record_start(model.records[1]))
        if spread > 0.25e-3:
            problems.append(f"start times {spread * 1e3:.3f} ms apart")
    return problems


def test_start_time_independent_of_level():
    """Bursts starting together at 2x and 10x threshold, seeded in different frames."""
    model, bursts, first_seed = start_time_run(2.0)
    assert first_seed[30] > first_seed[-70]
    assert start_time_problems(model, bursts) == []

    # Bad input: the check must see a start 1 ms late on one burst
    late = [Burst(**{**bursts[0].__dict__, "start": bursts[0].start + 1e-3}), bursts[1]]
    assert start_time_problems(model, late) != []


def test_start_time_at_1_2x_threshold():
    model, bursts, _ = start_time_run(1.2)
    assert start_time_problems(model, bursts) == []


# -----------------------------------------------------------------------------
# Mode switch: stale bins (R6) and guards at the old rate (F4)
# -----------------------------------------------------------------------------
def switch_run(settings, pri_carriers, red_carriers, switch_at, red_seconds, clear_guards=True):
    model = prepared_model(settings=settings)
    pri = Scenario(sample_rate=PRI_RATE, duration=switch_at, carriers=pri_carriers, seed=51)
    i_samples, q_samples = scenario_samples(pri)
    model.run(i_samples, q_samples)
    pri_seeds = list(seeds(model))
    if not clear_guards:
        saved = list(model.allocator.guard_count)
    model.switch_mode(True)
    if not clear_guards:
        model.allocator.guard_count = saved
    red = Scenario(sample_rate=RED_RATE, duration=red_seconds, carriers=red_carriers, seed=52,
                   start_time=switch_at)
    i_samples, q_samples = scenario_samples(red)
    model.run(i_samples, q_samples)
    red_seeds = [entry for entry in seeds(model) if entry not in pri_seeds]
    return model, pri_seeds, red_seeds


def test_carrier_across_switch_seeds_only_new_rate():
    model, pri_seeds, red_seeds = switch_run({}, [(20_000.0, 256.0)], [(20_000.0, 256.0)],
                                             0.03, 0.03)
    assert [entry[3] >> 11 for entry in pri_seeds] == [40]
    assert sorted({entry[3] >> 11 for entry in red_seeds}) == [53]
    assert model.apb_read(SWITCH_RELEASE_COUNT)[0] == 1


def test_stale_bins_would_seed_without_restart(monkeypatch):
    """Bad input: a restart that keeps the old averages seeds the 3/4 frequency."""
    def restart_keeping_average(self):
        self.generation += 1
        self.collecting = False
        self.fifo = []

    monkeypatch.setattr(FftDetector, "restart", restart_keeping_average)
    model, _, red_seeds = switch_run({}, [(20_000.0, 256.0)], [(20_000.0, 256.0)], 0.03, 0.03)
    assert 40 in {entry[3] >> 11 for entry in red_seeds}


def guard_case(clear_guards):
    settings = {SYNC_TIMEOUT: 16}
    return switch_run(settings, [(20_000.0, 256.0)], [(20_000.0, 256.0), (15_000.0, 256.0)],
                      0.04, 0.03, clear_guards)


def test_guard_entries_cleared_at_switch():
    model, pri_seeds, red_seeds = guard_case(True)
    assert model.apb_read(SYNC_LOSS_COUNT)[0] >= 1
    assert sorted({entry[3] >> 11 for entry in red_seeds}) == [40, 53]

    # Bad input: guards kept across the switch block the carrier at the old guard word
    _, _, kept = guard_case(False)
    assert 40 not in {entry[3] >> 11 for entry in kept}


def test_random_power_ram_gives_no_candidates():
    rng = np.random.default_rng(61)
    garbage = rng.integers(0, 65536, 512)
    model = prepared_model(power_ram=garbage)
    noise = Scenario(sample_rate=PRI_RATE, duration=0.012, seed=61)
    i_samples, q_samples = scenario_samples(noise)
    model.run(i_samples, q_samples)
    assert model.fft.frames >= 4 and model.fft.candidate_count == 0

    # Bad input: averaging into the garbage on the first frame gives candidates
    stale = prepared_model(power_ram=garbage)
    stale.fft.first_frame = False
    stale.run(i_samples[:600], q_samples[:600])
    assert stale.fft.candidate_count > 0


# -----------------------------------------------------------------------------
# Bursts ending at a switch (R3)
# -----------------------------------------------------------------------------
def test_record_pending_survives_switch():
    rng = np.random.default_rng(3)
    bursts = [Burst(start=0.005, frequency=frequency, phase=float(rng.uniform(0, 6.28)),
                    message=message_bits(True, rng)) for frequency in (-20_000.0, 5_000.0, 30_000.0)]
    end = bursts[0].start + bursts[0].duration()
    scenario = Scenario(sample_rate=PRI_RATE, duration=end + 0.01, bursts=bursts,
                        carriers=[(-45_000.0, 256.0)], seed=4)
    i_samples, q_samples = scenario_samples(scenario)
    model = prepared_model()
    position = int((end - 0.004) * PRI_RATE)
    model.run(i_samples[:position], q_samples[:position])
    while not model.burst_ends():
        model.run(i_samples[position:position + 1], q_samples[position:position + 1], finish=False)
        position += 1
    ended = model.burst_ends()[0]
    active = len(model.allocator.active_list())

    # Switch one cycle after the burst end, before its record is built
    model.switch_mode(True, ended[0] + 1)
    model.settle()
    assert len(model.records) == 1 and model.records[0].channel == ended[1]
    assert not model.records[0].red
    assert model.apb_read(SWITCH_RELEASE_COUNT)[0] == active - 1
    finished = [b for b in bursts if abs(b.frequency - model.records[0].frequency * PRI_RATE / 2 ** 20) < 50]
    assert len(finished) == 1
    assert record_problems(model.records[0], finished[0], PRI_RATE) == []


# -----------------------------------------------------------------------------
# Channels released without a record (R4)
# -----------------------------------------------------------------------------
def test_carrier_without_frame_sync_is_released_and_guarded():
    scenario = Scenario(sample_rate=PRI_RATE, duration=0.47, carriers=[(8_000.0, 256.0)], seed=71)
    model = run_scenario(scenario, prepared_model(), settle=False)
    seeded = seeds(model)
    released = [entry for entry in model.log if entry[0] == "release"]
    assert model.apb_read(SYNC_LOSS_COUNT)[0] == 1 and len(released) == 1
    assert len(seeded) == 2

    # Seeded again only after the 32 frames of the guard
    frame_cycles = 512 * 450
    assert seeded[1][1] - released[0][1] >= 32 * frame_cycles
    assert seeded[1][1] - released[0][1] < 35 * frame_cycles

    # Noise on the quadrature arm steps the bit timing, so the 288 half-bits vary
    timeout = 288 * 320 * 450
    assert abs(released[0][1] - seeded[0][1] - timeout) < 0.05 * timeout


@pytest.mark.parametrize("stop, counter", [(20, SYNC_LOSS_COUNT), (60, LOCK_LOSS_COUNT)])
def test_cut_burst_is_released(stop, counter):
    rng = np.random.default_rng(81)
    burst = Burst(start=0.01, frequency=17_250.0, message=message_bits(True, rng), stop_after_bits=stop)
    scenario = Scenario(sample_rate=PRI_RATE, duration=0.4, bursts=[burst], seed=81)
    model = run_scenario(scenario, prepared_model(), settle=False)
    assert model.apb_read(counter)[0] == 1
    assert model.apb_read(RECORD_COUNT)[0] == 0
    assert model.allocator.active_list() == []


# -----------------------------------------------------------------------------
# Time base at model level (R7)
# -----------------------------------------------------------------------------
def test_time_registers_in_red_and_across_switch():
    model = prepared_model(red=True, control=0)
    model.run([0] * 191_800, [0] * 191_800)
    seconds, _ = model.apb_read(TIME_SECONDS)
    fraction, _ = model.apb_read(TIME_FRACTION)
    assert seconds == 0 and fraction == (191_801 * 400 - 1) * 3
    model.run([0] * 200, [0] * 200)
    assert model.apb_read(TIME_SECONDS)[0] == 1

    # PPS a few cycles after the wrap does not count the second twice
    model.pps()
    model.switch_mode(False)
    model.run([0] * 10, [0] * 10)
    assert model.apb_read(TIME_SECONDS)[0] == 1
    assert model.apb_read(PPS_FRACTION)[0] == (192_001 * 400 - 1) * 3 - 230_400_000
    assert model.apb_read(TIME_FRACTION)[0] == 2 * (11 * 450 - 2)


# -----------------------------------------------------------------------------
# Candidates in one frame (R8)
# -----------------------------------------------------------------------------
def test_two_bursts_crossing_in_one_frame():
    rng = np.random.default_rng(91)
    bursts = [Burst(start=0.0071, frequency=bin_index * 500.0 + 60.0, phase=float(rng.uniform(0, 6)),
                    message=message_bits(bin_index > 0, rng)) for bin_index in (-36, -30)]
    scenario = Scenario(sample_rate=PRI_RATE, duration=0.54, bursts=bursts, seed=91)
    model = run_scenario(scenario, prepared_model())
    decided = seeds(model)
    assert len(decided) == 2 and decided[1][1] - decided[0][1] < 2000
    assert {entry[2] for entry in decided} == {0, 1}
    assert match_records(model.records, bursts, PRI_RATE) == []


def test_carrier_first_seen_in_preamble():
    rng = np.random.default_rng(93)
    burst = Burst(start=0.005, frequency=-12_000.0, phase=0.4, message=message_bits(False, rng))
    scenario = Scenario(sample_rate=PRI_RATE, duration=0.46, bursts=[burst], seed=93)
    i_samples, q_samples = scenario_samples(scenario)
    model = prepared_model(control=2)
    late = int((burst.start + 0.168) * PRI_RATE)
    model.run(i_samples[:late], q_samples[:late])
    model.apb_write(CONTROL, 3)
    model.run(i_samples[late:], q_samples[late:])
    model.settle()
    near = [entry for entry in seeds(model) if abs((entry[3] >> 11) + 24) <= 3]
    assert len(near) == 1
    assert model.apb_read(RECORD_COUNT)[0] <= 1
