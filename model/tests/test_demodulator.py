# =============================================================================
# test_demodulator.py    Channel arithmetic, loop and bit timing
# =============================================================================

import math

import numpy as np
import pytest

from harebell_model.beacon import Burst, Scenario, message_bits, noise_density, scenario_samples
from harebell_model.demodulator import (COSINE_BY_ADDRESS, NORMAL_HISTORY, SELF_TEST_HISTORY,
                                        SINE, SINE_BY_ADDRESS, ChannelState, Demodulator,
                                        history_pattern, mix, run_channel, sine_cosine)
from harebell_model.fixed import round_shift
from harebell_model.front_end import FrontEnd

PRI = (256_000, (16, 20))
RED = (192_000, (16, 15))


def test_sine_table():
    assert len(SINE) == 64 and min(SINE) > 0
    assert SINE[0] == 2 and SINE[63] == 127
    for address in range(256):
        quadrant, a = address >> 6, address & 63
        t, u = SINE[a], SINE[63 - a]
        expected = [(t, u), (u, -t), (-t, -u), (-u, t)][quadrant]
        assert sine_cosine(address << 12) == expected
        assert (SINE_BY_ADDRESS[address], COSINE_BY_ADDRESS[address]) == expected
        angle = 2 * math.pi * (address + 0.5) / 256
        assert abs(expected[0] - 127 * math.sin(angle)) <= 0.5
        assert abs(expected[1] - 127 * math.cos(angle)) <= 0.5


def test_mixer_range_and_rounding():
    largest = 0
    for address in range(256):
        for x_i in (-2048, 2047):
            for x_q in (-2048, 2047):
                y_i, y_q = mix(x_i, x_q, address << 12)
                largest = max(largest, abs(y_i), abs(y_q))
    assert largest <= 180
    y_i, y_q = mix(256, 0, 0)
    sine, cosine = sine_cosine(0)
    assert (y_i, y_q) == ((256 * cosine + 1024) >> 11, (-256 * sine + 1024) >> 11)


def test_round_shift_is_half_away_from_zero():
    for value in range(-5000, 5000, 7):
        for shift in range(0, 15):
            exact = value / (1 << shift)
            expected = int(math.floor(abs(exact) + 0.5)) * (1 if value >= 0 else -1)
            assert round_shift(value, shift) == expected
    assert round_shift(-6, 2) == -2 and round_shift(6, 2) == 2 and round_shift(-5, 1) == -3


def test_frame_sync_patterns():
    assert history_pattern([1, 0, 0, 0, 1, 0, 1, 1, 1, 1]) == NORMAL_HISTORY == 0x959AA
    assert history_pattern([1, 0, 1, 1, 0, 1, 0, 0, 0, 0]) == SELF_TEST_HISTORY == 0x9A655


def test_state_layout():
    state = ChannelState()
    assert state.pack() == 0
    state.phase = 0xFFFFF
    state.accumulator_q = -1
    state.history = 0x959AA
    state.done = True
    word = state.pack()
    assert word & 0xFFFFF == 0xFFFFF
    assert (word >> 34) & 0x3FFF == 0x3FFF
    assert (word >> 92) & 0xFFFFF == 0x959AA
    assert word >> 127 == 1
    assert (word >> 20) & 0x3FFF == 0


def carrier_samples(sample_rate, frequency, seconds, density, seed=1, message=None):
    bursts = []
    if message is not None:
        bursts = [Burst(start=0.0, frequency=frequency, message=message)]
    scenario = Scenario(sample_rate=sample_rate, duration=seconds, bursts=bursts,
                        density=density, seed=seed,
                        carriers=[] if message is not None else [(frequency, 256.0)])
    i_samples, q_samples = scenario_samples(scenario)
    y_i, y_q, _, _, _ = FrontEnd().process_block(i_samples, q_samples)
    return y_i, y_q


def pull_in_error(sample_rate, timing, offset, seed=3):
    seed_bin = 20
    frequency = seed_bin * sample_rate / 512 + offset
    y_i, y_q = carrier_samples(sample_rate, frequency, 0.160, noise_density(), seed=seed)
    _, word = run_channel(y_i, y_q, seed_bin << 11, timing)
    return word * sample_rate / 2 ** 20 - frequency


@pytest.mark.parametrize("sample_rate, timing, offset", [
    (*PRI, 250.0), (*PRI, -250.0), (*RED, 187.5), (*RED, -187.5)])
def test_loop_pulls_in_within_carrier(sample_rate, timing, offset):
    """Demodulator engine, 4.4, at 45 dB-Hz: PRI at 250 Hz, RED at half its bin."""
    error = pull_in_error(sample_rate, timing, offset)
    assert abs(error) < 5.0, error


@pytest.mark.xfail(strict=True, reason=(
    "Demodulator engine 4.4 states 250 Hz pull-in within the 160 ms carrier. In RED the "
    "loop has 12,000 dumps a second, and +250 Hz is still 80 to 100 Hz off at 160 ms, "
    "settling after about 300 ms."))
def test_loop_pulls_in_250_hz_in_red():
    errors = [pull_in_error(*RED, offset) for offset in (250.0, -250.0)]
    assert max(abs(error) for error in errors) < 5.0, errors


def timing_run(sample_rate, timing, phase, density):
    rng = np.random.default_rng(1)
    message = message_bits(True, rng)
    start = phase / 800
    scenario = Scenario(sample_rate=sample_rate, duration=start + 0.53,
                        bursts=[Burst(start=start, frequency=3000.0, message=message)],
                        density=density, seed=7)
    i_samples, q_samples = scenario_samples(scenario)
    y_i, y_q, _, _, _ = FrontEnd().process_block(i_samples, q_samples)
    seed = round(3000 / sample_rate * 512) << 11
    events, _ = run_channel(y_i, y_q, seed, timing)
    bits = [result.bit[1] for _, result in events if result.bit]
    return bits == message


@pytest.mark.xfail(strict=True, reason=(
    "Demodulator engine 5.2 claims pull-in from any start during the bit-sync ones. "
    "Without noise a start near half a half-bit is never corrected, because the partial "
    "half sum at n = H/2 - 1 then carries the previous half-bit's sign, so no transition "
    "is seen. PRI phase 0.3 loses frame sync and RED phase 0.5 decodes wrong bits."))
def test_bit_timing_pulls_in_from_any_start():
    failures = []
    for sample_rate, timing in (PRI, RED):
        for phase in (0.0, 0.3, 0.5):
            if not timing_run(sample_rate, timing, phase, 0.0):
                failures.append((sample_rate, phase))
    assert failures == []


def test_bit_timing_at_specified_level():
    for sample_rate, timing in (PRI, RED):
        assert timing_run(sample_rate, timing, 0.5, noise_density())


def test_seed_pass_ignores_old_state():
    demod = Demodulator(4)
    state = demod.states[2]
    state.phase = 12345
    state.synced = True
    state.history = 0x3FFF
    state.half_count = 77
    demod.seed(2)
    assert state.pack() == 0
    result = demod.run_pass(2, 4096, 100, -100, False, (16, 20), None, 0)
    assert result.frequency == 4096 and state.phase == 4096


def test_message_sums_are_exact():
    """Word 3 holds the count and the frequency words read at issue of every bit pass."""
    rng = np.random.default_rng(12)
    message = message_bits(False, rng)
    y_i, y_q = carrier_samples(256_000, 3_100.0, 0.45, noise_density(), seed=12, message=message)
    demod = Demodulator(1)
    issued = []
    current = [6 << 11]

    def observe(index, state, result, dump):
        if result.bit:
            issued.append(current[0])
        current[0] = result.frequency

    events, _ = run_channel(y_i, y_q, 6 << 11, (16, 20), demod=demod, observe=observe)
    word = demod.message[3]
    assert [result.bit[1] for _, result in events if result.bit] == message
    assert (word >> 56) & 0xFF == len(message) == len(issued)
    frequency_sum = ((word >> 28) & 0xFFFFFFF) - ((word >> 55) & 1) * (1 << 28)
    assert frequency_sum == sum(issued)
    assert 0 < (word & 0xFFFFFFF) <= 4064 * len(message)


def test_dump_counter_restarts_at_switch():
    from harebell_model import Harebell
    model = Harebell()
    model.run([0] * 5, [0] * 5)
    assert model.demod.dump_counter == 5
    model.switch_mode(True)
    assert model.demod.dump_counter == 0
    model.run([0] * 15, [0] * 15)
    assert model.demod.dump_counter == 15
