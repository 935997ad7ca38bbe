# =============================================================================
# beacon.py    First-generation 406 MHz beacon signal generator
# =============================================================================

import math
from dataclasses import dataclass, field

import numpy as np

# -----------------------------------------------------------------------------
# Beacon format
# -----------------------------------------------------------------------------
BIT_RATE         = 400.0
DEVIATION        = 1.1
CARRIER_SECONDS  = 0.160
BIT_SYNC         = [1] * 15
FRAME_SYNC       = [0, 0, 0, 1, 0, 1, 1, 1, 1]
SELF_TEST_SYNC   = [0, 1, 1, 0, 1, 0, 0, 0, 0]
SHORT_BITS       = 112
LONG_BITS        = 144

# -----------------------------------------------------------------------------
# Input level
# -----------------------------------------------------------------------------
SAMPLE_RATE_PRI     = 256_000
SAMPLE_RATE_RED     = 192_000
REFERENCE_AMPLITUDE = 256.0
REFERENCE_CN0       = 45.0
SAMPLE_LIMIT        = 2047


def message_bits(long_message, rng, fixed=None):
    """Bits 25 to 112 or 144, bit 25 being the format flag."""
    count = (LONG_BITS if long_message else SHORT_BITS) - 24
    bits = [int(b) for b in rng.integers(0, 2, count)]
    if fixed is not None:
        bits[:len(fixed)] = fixed
    bits[0] = 1 if long_message else 0
    return bits


def frame_bits(message, self_test=False):
    """Bits 1 to 112 or 144 of a burst."""
    return BIT_SYNC + (SELF_TEST_SYNC if self_test else FRAME_SYNC) + list(message)


def noise_density(cn0_db_hz=REFERENCE_CN0, amplitude=REFERENCE_AMPLITUDE):
    """Complex noise density in LSB^2/Hz for a carrier of this amplitude per rail."""
    return amplitude ** 2 / 10 ** (cn0_db_hz / 10)


def amplitude_for_cn0(cn0_db_hz, density=None):
    if density is None:
        density = noise_density()
    return math.sqrt(density * 10 ** (cn0_db_hz / 10))


@dataclass
class Burst:
    start: float
    frequency: float
    message: list
    amplitude: float = REFERENCE_AMPLITUDE
    self_test: bool = False
    bit_rate: float = BIT_RATE
    phase: float = 0.0
    drift: float = 0.0
    rise_time: float = 0.0
    stop_after_bits: int = None
    carrier: float = CARRIER_SECONDS

    @property
    def long_message(self):
        return self.message[0] == 1

    @property
    def bits(self):
        return frame_bits(self.message, self.self_test)

    def duration(self):
        count = len(self.bits) if self.stop_after_bits is None else self.stop_after_bits
        return self.carrier + count / self.bit_rate


@dataclass
class Scenario:
    sample_rate: int = SAMPLE_RATE_PRI
    duration: float = 1.0
    bursts: list = field(default_factory=list)
    density: float = field(default_factory=noise_density)
    seed: int = 1
    carriers: list = field(default_factory=list)
    start_time: float = 0.0


def burst_waveform(burst, sample_rate, count, start_time=0.0):
    """Complex baseband of one burst over samples 0 to count - 1."""
    time = start_time + np.arange(count) / sample_rate - burst.start
    bits = burst.bits
    if burst.stop_after_bits is not None:
        bits = bits[:burst.stop_after_bits]
    half_bits = []
    for bit in bits:
        half_bits += [1, -1] if bit else [-1, 1]

    # Phase modulation, with linear transitions centred on the boundaries
    half_period = 0.5 / burst.bit_rate
    data_time = time - burst.carrier
    index = np.floor(data_time / half_period).astype(np.int64)
    last = len(half_bits) + 1
    levels = np.zeros(len(half_bits) + 2)
    levels[1:-1] = half_bits
    levels *= DEVIATION
    current = levels[np.clip(index + 1, 0, last)]
    modulation = current
    if burst.rise_time > 0:
        offset = data_time - index * half_period
        previous = levels[np.clip(index, 0, last)]
        following = levels[np.clip(index + 2, 0, last)]
        early = offset < burst.rise_time / 2
        late = offset > half_period - burst.rise_time / 2
        modulation = np.where(early, previous + (current - previous) * (0.5 + offset / burst.rise_time),
                              modulation)
        modulation = np.where(late, current + (following - current) *
                              (0.5 - (half_period - offset) / burst.rise_time), modulation)

    on = (time >= 0) & (time < burst.duration())
    phase = 2 * math.pi * (burst.frequency * time + 0.5 * burst.drift * time ** 2) + burst.phase
    return np.where(on, burst.amplitude * np.exp(1j * (phase + modulation)), 0.0)


def scenario_waveform(scenario):
    count = int(round(scenario.duration * scenario.sample_rate))
    rng = np.random.default_rng(scenario.seed)
    signal = np.zeros(count, dtype=complex)
    for burst in scenario.bursts:
        signal += burst_waveform(burst, scenario.sample_rate, count, scenario.start_time)
    time = scenario.start_time + np.arange(count) / scenario.sample_rate
    for frequency, amplitude in scenario.carriers:
        signal += amplitude * np.exp(2j * math.pi * frequency * time)
    if scenario.density > 0:
        sigma = math.sqrt(scenario.density * scenario.sample_rate / 2)
        signal += sigma * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
    return signal


def quantize(signal):
    i_samples = np.clip(np.round(signal.real), -SAMPLE_LIMIT - 1, SAMPLE_LIMIT).astype(np.int64)
    q_samples = np.clip(np.round(signal.imag), -SAMPLE_LIMIT - 1, SAMPLE_LIMIT).astype(np.int64)
    return i_samples.tolist(), q_samples.tolist()


def scenario_samples(scenario):
    """12-bit I and Q sample lists of a scenario, for the model and for test vectors."""
    return quantize(scenario_waveform(scenario))
