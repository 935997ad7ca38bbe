# =============================================================================
# test_fft.py    FFT, power average and peak search
# =============================================================================

import math

import numpy as np

from harebell_model.beacon import noise_density
from harebell_model.fft_detector import (average, bin_power, frame_spectrum, peak_search)
from harebell_model.front_end import FrontEnd
from harebell_model.tables import twiddle_table, window_table

BOUND = 13.0

TWIDDLES = twiddle_table()
COSINE = [c for c, _ in TWIDDLES]
MINUS_SINE = [s for _, s in TWIDDLES]


def transform_error(samples, cosine=COSINE, minus_sine=MINUS_SINE):
    real, imag = frame_spectrum(np.real(samples).astype(np.int64),
                                np.imag(samples).astype(np.int64), cosine, minus_sine)
    exact = np.fft.fft(samples) / 512
    return float(np.max(np.abs((real + 1j * imag) - exact)))


def test_twiddle_table():
    assert TWIDDLES[0] == (32767, 0)
    assert TWIDDLES[128] == (0, -32768)
    for k, (c, s) in enumerate(TWIDDLES):
        assert c == min(32767, math.floor(32768 * math.cos(2 * math.pi * k / 512) + 0.5))
        assert s == math.floor(-32768 * math.sin(2 * math.pi * k / 512) + 0.5)


def test_tone_within_bound():
    n = np.arange(512)
    worst = 0.0
    for k, amplitude in ((37, 20000), (-101, 30000), (0, 12000), (255, 25000)):
        tone = np.round(amplitude * np.exp(2j * np.pi * k * n / 512))
        worst = max(worst, transform_error(tone))
    assert worst <= BOUND, worst

    # Bad input: conjugate twiddles must break the bound
    tone = np.round(20000 * np.exp(2j * np.pi * 37 * n / 512))
    assert transform_error(tone, COSINE, [-s for s in MINUS_SINE]) > BOUND


def test_random_data_within_bound():
    rng = np.random.default_rng(5)
    worst = 0.0
    for _ in range(20):
        data = rng.integers(-16000, 16000, 512) + 1j * rng.integers(-16000, 16000, 512)
        worst = max(worst, transform_error(data))
    assert worst <= BOUND, worst

    # Bad input: a twiddle table one index off must break the bound
    shifted = COSINE[1:] + COSINE[:1]
    assert transform_error(data, shifted, MINUS_SINE) > BOUND


def test_power_average_and_search():
    real = np.array([0, 100, 4000, -4000, 30000] + [0] * 507, dtype=np.int64)
    imag = np.array([0, 100, 0, 4000, 30000] + [0] * 507, dtype=np.int64)
    power = bin_power(real, imag)
    assert list(power[:5]) == [0, 9, 7812, 15625, 65535]

    previous = np.full(512, 1000, dtype=np.int64)
    assert list(average(previous, power, True)[:5]) == list(power[:5])
    averaged = average(previous, power, False)
    assert list(averaged[:5]) == [750, 752, 2703, 4656, 17133]

    # Ties go to the lower bin, neighbours are circular, threshold inclusive
    level = np.zeros(512, dtype=np.int64)
    level[10] = level[11] = 600
    level[0] = 512
    level[511] = 400
    level[300] = 511
    assert peak_search(level, 512) == [(0, 512), (10, 600)]
    level[1] = 512
    assert peak_search(level, 512) == [(0, 512), (10, 600)]
    # A tie across the wrap goes to bin 511, the circular lower neighbour of 0
    level[511] = 512
    assert peak_search(level, 512) == [(10, 600), (-1, 512)]
    level[511] = 0
    level[200] = 9000
    assert peak_search(level, 512) == [(0, 512), (10, 600), (200, 9000)]
    level[400] = 9000
    assert peak_search(level, 512)[-1] == (-112, 9000)


def averaged_power(frequency, amplitude, density, frames=40, seed=1):
    rng = np.random.default_rng(seed)
    count = 512 * frames
    n = np.arange(count)
    signal = amplitude * np.exp(2j * np.pi * frequency / 256000 * n + 0.7j)
    if density:
        sigma = math.sqrt(density * 256000 / 2)
        signal = signal + sigma * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
    i_samples = np.clip(np.round(signal.real), -2048, 2047).astype(int).tolist()
    q_samples = np.clip(np.round(signal.imag), -2048, 2047).astype(int).tolist()
    front_end = FrontEnd()
    front_end.window = window_table()
    _, _, window_i, window_q, _ = front_end.process_block(i_samples, q_samples)
    power = np.zeros(512, dtype=np.int64)
    history = []
    for frame in range(frames):
        part = slice(512 * frame, 512 * frame + 512)
        real, imag = frame_spectrum(window_i[part], window_q[part], COSINE, MINUS_SINE)
        power = average(power, bin_power(real, imag), frame == 0)
        history.append(power.copy())
    return history[8:]


def test_input_level_figures():
    """Averaged powers at 256 LSB per rail and C/N0 = 45 dB-Hz (FFT detector, section 5)."""
    centred = np.mean([h[24] for h in averaged_power(24 * 500, 256, 0)])
    between = np.mean([h[24] for h in averaged_power(24.5 * 500, 256, 0)])
    noise = averaged_power(0, 0, noise_density())
    noise_mean = np.mean([np.mean(h) for h in noise])
    noise_peak = np.mean([np.max(h) for h in noise])
    assert abs(centred - 2040) <= 0.03 * 2040, centred
    assert abs(between - 1471) <= 0.03 * 1471, between
    assert abs(noise_mean - 48) <= 0.15 * 48, noise_mean
    assert 95 <= noise_peak <= 160, noise_peak
