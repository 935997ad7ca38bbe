# =============================================================================
# test_generator.py    Beacon signal generator
# =============================================================================

import math

import numpy as np

from harebell_model.beacon import (Burst, Scenario, burst_waveform, frame_bits, message_bits,
                                   noise_density, quantize, scenario_waveform)


def half_bit_phases(burst, sample_rate):
    count = int(round((burst.start + burst.duration() + 0.01) * sample_rate))
    signal = burst_waveform(burst, sample_rate, count)
    time = np.arange(count) / sample_rate - burst.start
    phase = np.angle(signal * np.exp(-1j * (2 * math.pi * burst.frequency * time + burst.phase)))
    half = 0.5 / burst.bit_rate
    centres = burst.start + burst.carrier + half * (np.arange(2 * len(burst.bits)) + 0.5)
    return phase, [phase[int(round(t * sample_rate))] for t in centres], signal


def pattern_problems(phases, bits):
    expected = []
    for bit in bits:
        expected += [1.1, -1.1] if bit else [-1.1, 1.1]
    return [k for k, (got, want) in enumerate(zip(phases, expected)) if abs(got - want) > 1e-6]


def test_frame_format():
    rng = np.random.default_rng(1)
    short = message_bits(False, rng)
    long = message_bits(True, rng)
    assert len(frame_bits(short)) == 112 and len(frame_bits(long)) == 144
    assert frame_bits(short)[:24] == [1] * 15 + [0, 0, 0, 1, 0, 1, 1, 1, 1]
    assert frame_bits(long, self_test=True)[15:25] == [0, 1, 1, 0, 1, 0, 0, 0, 0, 1]
    assert short[0] == 0 and long[0] == 1


def test_waveform_phase_and_timing():
    rng = np.random.default_rng(2)
    burst = Burst(start=0.0123, frequency=-3210.0, phase=0.7, message=message_bits(True, rng))
    for sample_rate in (256_000, 192_000):
        phase, centres, signal = half_bit_phases(burst, sample_rate)
        assert pattern_problems(centres, burst.bits) == []
        carrier = slice(int((burst.start + 0.001) * sample_rate), int((burst.start + 0.159) * sample_rate))
        assert np.max(np.abs(phase[carrier])) < 1e-6
        assert np.allclose(np.abs(signal[carrier]), 256.0)
        on = np.nonzero(np.abs(signal) > 0)[0]
        assert abs(on[0] / sample_rate - burst.start) <= 1 / sample_rate
        assert abs((on[-1] + 1) / sample_rate - burst.start - 0.52) <= 1 / sample_rate

        # Bad input: one message bit changed must be seen
        changed = list(burst.bits)
        changed[60] ^= 1
        assert pattern_problems(centres, changed) != []


def test_noise_level():
    """C/N0 = 45 dB-Hz for 256 LSB gives 515 LSB per rail at 256 ksps and 446 at 192 ksps."""
    assert abs(noise_density() - 2.07) < 0.01
    for sample_rate, sigma in ((256_000, 515), (192_000, 446)):
        noise = scenario_waveform(Scenario(sample_rate=sample_rate, duration=0.5, seed=3))
        assert abs(np.std(noise.real) - sigma) < 0.01 * sigma
        assert abs(np.std(noise.imag) - sigma) < 0.01 * sigma
        assert abs(np.mean(noise.real * noise.imag)) < 0.01 * sigma ** 2


def test_quantize_rounds_and_clips():
    i_samples, q_samples = quantize(np.array([2047.6 + 0j, -3000.0 - 0.4j, 1.5 + 2.5j]))
    assert i_samples == [2047, -2048, 2] and q_samples == [0, 0, 2]
