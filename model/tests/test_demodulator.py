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


@pytest.mark.xfail(strict=True, reason=(
    "Demodulator engine 4.3 and 5.2. Without noise the integrator does not move for a dump "
    "value of -1 to 1 (R(4096, 14) is 0), so f can rest 32 NCO units (7.8 Hz) off while the "
    "proportional path holds the phase. Seeded here at sample 6679, the channel meets the "
    "preamble that far off, with its half-bit ends 0.4 half-bits late. After one step, every "
    "half-bit of the bit-sync ones is decided negative, so no transition is seen, the timing "
    "stays off and frame sync is lost. Seeded one sample earlier, f rests 8 units off and the "
    "burst decodes."))
def test_clean_burst_with_integrator_at_rest_off_frequency():
    rng = np.random.default_rng(14)
    burst = Burst(start=0.02182, frequency=12_000.0, phase=float(rng.uniform(0, 6.28)),
                  message=message_bits(True, rng))
    scenario = Scenario(sample_rate=256_000, duration=0.6, bursts=[burst], density=0.0)
    i_samples, q_samples = scenario_samples(scenario)
    y_i, y_q, _, _, _ = FrontEnd().process_block(i_samples, q_samples)
    first = 6679
    demod = Demodulator(1)
    demod.dump_counter = first % 16
    events, _ = run_channel(y_i[first:], y_q[first:], 24 << 11, PRI[1], demod=demod)
    assert [result.bit[1] for _, result in events if result.bit] == burst.message


def end_of_half_bit(demod, dump_q, half_bit_dumps=6, clock=None, issue=0):
    """One dump pass whose quadrature dump value is dump_q, on a zero sample."""
    state = demod.states[0]
    state.accumulator_q = dump_q
    return demod.run_pass(0, 0, 0, 0, True, (1, half_bit_dumps), clock, issue)


def timing_state(demod, half_count, transition_sum, half_sum=-100, history=1, synced=False):
    state = demod.states[0]
    state.clear()
    state.dump_count = 5
    state.half_count = half_count
    state.transition_sum = transition_sum
    state.half_sum = half_sum
    state.history = history
    state.synced = synced
    return state


def test_timing_step_at_second_half_bit():
    """One timing step at the end of every odd half-bit (Demodulator engine, 5.2)."""
    demod = Demodulator(1)

    # Transition sum with the earlier sign: n to H - 1 and a skipped end follows
    state = timing_state(demod, 1, 50)
    end_of_half_bit(demod, 0)
    assert (state.dump_count, state.slip, state.half_count, state.transition_sum) == (5, True, 2, 0)
    assert state.history == 0b10
    end_of_half_bit(demod, 7)
    assert (state.dump_count, state.slip, state.half_count, state.half_sum) == (0, False, 2, 0)
    assert state.transition_sum == 0

    # Transition sum with the later sign: the next half-bit starts at n = 1
    state = timing_state(demod, 1, -50)
    end_of_half_bit(demod, 0)
    assert (state.dump_count, state.slip) == (1, False)

    # No transition, or an even half-bit: no step, and only the odd end clears m
    state = timing_state(demod, 1, 50, half_sum=100)
    end_of_half_bit(demod, 0)
    assert (state.dump_count, state.transition_sum) == (0, 0)
    state = timing_state(demod, 2, 50)
    end_of_half_bit(demod, 3)
    assert (state.dump_count, state.slip, state.transition_sum) == (0, False, 53)


def test_history_after_frame_sync():
    """After frame sync the history holds h1 alone, and its sign steers the step."""
    demod = Demodulator(1)
    state = timing_state(demod, 0, 0, half_sum=5, history=0x959AA, synced=True)
    end_of_half_bit(demod, 0)
    assert state.history == 5 and state.half_count == 1

    # h1 negative and h2 positive: bit 25 is 0, and m of h1's sign is early
    state = timing_state(demod, 1, -30, half_sum=100, history=-200 & 0x3FFF, synced=True)
    result = end_of_half_bit(demod, 0)
    assert result.bit == (25, 0) and not state.long_message
    assert (state.dump_count, state.slip) == (5, True)
    assert state.history == -200 & 0x3FFF


def test_frame_sync_pass():
    """The start time is taken in cycle T + 7, and the history keeps the pattern."""
    demod = Demodulator(1)
    demod.message[1:4] = [11, 22, 33]
    asked = []

    def clock(cycle):
        asked.append(cycle)
        return (9, 60_000_000), True

    state = timing_state(demod, 6, 40, half_sum=-1, history=NORMAL_HISTORY >> 1)
    result = end_of_half_bit(demod, 0, clock=clock, issue=1000)
    assert result.sync and asked == [1007]
    assert state.synced and state.history == NORMAL_HISTORY
    assert (state.half_count, state.transition_sum, state.dump_count) == (0, 0, 0)
    assert demod.message[1:4] == [0, (9 << 32) | ((60_000_000 - 50_688_000) << 4) | 1, 0]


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
