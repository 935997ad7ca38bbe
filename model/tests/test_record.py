# =============================================================================
# test_record.py    Record fields, beats, store and downlink
# =============================================================================

from dataclasses import replace

import numpy as np
import pytest

from harebell_model import Burst, Scenario, message_bits, prepared_model, run_scenario
from harebell_model.block import PENDING, Harebell
from harebell_model.checks import record_problems
from harebell_model.demodulator import Demodulator
from harebell_model.fixed import wrap
from harebell_model.record import (Record, RecordStore, build_record, mean_frequency,
                                   pack_record, unpack_record)


def burst_words(demod, channel, bits, frequencies, powers, time, self_test, red):
    demod.frame_sync_words(channel, time, self_test, red)
    for number, (bit, frequency, power) in enumerate(zip(bits, frequencies, powers), start=25):
        demod.write_bit(channel, number, bit)
        demod.add_sums(channel, frequency, power)
    return demod.message[4 * channel:4 * channel + 4]


def field_problems(beats, bits, sequence, channel, red, self_test, seconds, fraction,
                   frequency, power):
    problems = []
    long_message = bits[0] == 1
    head = (sequence << 16) | (channel << 8) | (int(red) << 4) | (int(self_test) << 1)
    if beats[0] != head | int(long_message):
        problems.append("beat 0")
    stream = "".join(f"{beat:032b}" for beat in beats[1:5])
    if stream[:len(bits)] != "".join(map(str, bits)) or set(stream[len(bits):]) - {"0"}:
        problems.append("message beats")
    if beats[5] != seconds or beats[6] != fraction:
        problems.append("start time")
    if beats[7] != ((frequency & 0xFFFFF) << 12) | power:
        problems.append("beat 7")
    return problems


def test_record_from_message_words():
    rng = np.random.default_rng(9)
    for long_message, red, self_test in ((True, False, False), (False, True, True)):
        count = 120 if long_message else 88
        bits = [1 if long_message else 0] + [int(b) for b in rng.integers(0, 2, count - 1)]
        frequencies = [int(f) for f in rng.integers(-300_000, -290_000, count)]
        powers = [int(p) for p in rng.integers(0, 4065, count)]
        demod = Demodulator(48)
        demod.start_offset = 50_688_000
        words = burst_words(demod, 37, bits, frequencies, powers, (1000, 20_000_000),
                            self_test, red)
        record = build_record(words, 37, 0x1234)
        fraction = 20_000_000 - 50_688_000 + 230_400_000
        expected_frequency = sum(frequencies) // count
        expected_power = sum(powers) // count
        assert record.seconds == 999 and record.fraction == fraction
        assert record.frequency == expected_frequency and record.power == expected_power
        beats = pack_record(record)
        assert field_problems(beats, bits, 0x1234, 37, red, self_test, 999, fraction,
                              expected_frequency, expected_power) == []
        assert unpack_record(beats) == record

        # Words to the store are beat pairs
        assert record.words()[1] == (beats[2] << 32) | beats[3]

        # Bad input: one message bit flipped must be seen
        flipped = list(bits)
        flipped[40] ^= 1
        assert field_problems(beats, flipped, 0x1234, 37, red, self_test, 999, fraction,
                              expected_frequency, expected_power) == ["message beats"]


def test_short_message_layout():
    bits = [0] + [1] * 87
    record = Record(sequence=5, channel=2, red=False, self_test=False, long_message=False,
                    bits=bits, seconds=1, fraction=2, frequency=-1, power=4095, count=88)
    beats = pack_record(record)
    assert beats[0] == (5 << 16) | (2 << 8)
    assert beats[1] == 0x7FFFFFFF
    assert beats[3] == 0xFFFFFF00
    assert beats[4] == 0
    assert beats[7] == 0xFFFFFFFF


def test_mean_frequency_is_floor():
    rng = np.random.default_rng(4)
    for _ in range(2000):
        count = int(rng.integers(1, 256))
        words = rng.integers(-(1 << 19), 1 << 19, count)
        total = int(np.sum(words))
        mean = mean_frequency(total, count)
        assert mean == total // count
    assert mean_frequency(-7, 2) == -4
    assert mean_frequency(-(1 << 19) * 120, 120) == -(1 << 19)
    assert mean_frequency(((1 << 19) - 1) * 255, 255) == (1 << 19) - 1


def circular_mean(words):
    """Floor mean of the words taken about the first, modulo 2^20."""
    first = words[0]
    offsets = [wrap(word - first, 20) for word in words]
    return wrap(first + sum(offsets) // len(words), 20)


def summed_record(frequencies, power=1000):
    demod = Demodulator(4)
    demod.frame_sync_words(2, (0, 60_000_000), False, False)
    for frequency in frequencies:
        demod.add_sums(2, frequency, power)
    words = demod.message[8:12]
    return build_record(words, 2, 0), words


def test_mean_frequency_across_the_wrap():
    """Words dithering across 0x80000 average to a word beside -fs/2."""
    rng = np.random.default_rng(22)
    for centre in (-(1 << 19), -(1 << 19) + 20, (1 << 19) - 20):
        frequencies = [wrap(centre + int(offset), 20) for offset in rng.integers(-60, 61, 120)]
        record, words = summed_record(frequencies)
        assert record.frequency == circular_mean(frequencies)
        assert abs(wrap(record.frequency - centre, 20)) <= 60
        assert record.power == 1000 and record.count == 120
        assert (words[3] >> 27) & 1 == 1

        # Bad input: the signed sum of the same words
        linear = mean_frequency(sum(frequencies), 120)
        assert abs(wrap(linear - centre, 20)) > 60


def test_mean_frequency_off_the_wrap_is_unchanged():
    """A burst on one side of the signed wrap gives the signed floor mean."""
    rng = np.random.default_rng(23)
    centres = [int(c) for c in rng.integers(-(1 << 19), 1 << 19, 400)]
    centres += [0, 1 << 18, -(1 << 18), (1 << 19) - 4096, -(1 << 19) + 4096]
    for centre in centres:
        count = int(rng.integers(1, 256))
        spread = int(rng.integers(1, 4096))
        if centre - spread < -(1 << 19) or centre + spread >= 1 << 19:
            continue
        frequencies = [centre + int(offset) for offset in rng.integers(-spread, spread + 1, count)]
        record, words = summed_record(frequencies)
        assert record.frequency == sum(frequencies) // count
        assert (words[3] >> 27) & 1 == int(((frequencies[0] >> 18) & 3) in (1, 2))


def band_edge_record(frequency, seed):
    """One PRI burst through the block model, with the words that its bits summed."""
    rng = np.random.default_rng(seed)
    burst = Burst(start=0.0237, frequency=frequency, phase=float(rng.uniform(0, 6.28)),
                  message=message_bits(True, rng))
    scenario = Scenario(sample_rate=256_000, duration=burst.start + burst.duration() + 0.03,
                        bursts=[burst], seed=seed)
    model = prepared_model()
    summed = []
    add_sums = model.demod.add_sums

    def watch(channel, word, power):
        summed.append(word)
        add_sums(channel, word, power)

    model.demod.add_sums = watch
    run_scenario(scenario, model)
    assert len(model.records) == 1
    return model.records[0], burst, summed


@pytest.mark.parametrize("bin_index", [-256, 255])
def test_burst_mean_at_the_band_edges(bin_index):
    """Bin -256 (word 0x80000) reads beside -524,288, and bin 255 as the signed mean."""
    record, burst, summed = band_edge_record(bin_index * 500.0, 1)
    assert record_problems(record, burst, 256_000) == []
    assert record.frequency == circular_mean(summed)
    assert abs(wrap(record.frequency - (bin_index << 11), 20)) <= 12
    linear = sum(summed) // len(summed)
    if bin_index == 255:
        assert record.frequency == linear
    else:
        assert min(summed) < 0 < max(summed)

        # Bad input: the signed mean of the same words
        assert record_problems(replace(record, frequency=linear), burst, 256_000) != []


def test_store_full_and_downlink():
    store = RecordStore()
    records = []
    for sequence in range(130):
        record = Record(sequence=sequence, channel=sequence % 48, red=False, self_test=False,
                        long_message=True, bits=[1] * 120, seconds=sequence, fraction=0,
                        frequency=0, power=0, count=120)
        records.append(record)
        store.write(record)
    assert len(store.records) == 128 and store.drop_count == 2 and store.dropped

    # A cut record is sent again from beat 0
    first = store.downlink(3)
    assert [last for _, last in first] == [False] * 3
    store.downlink_reset()
    beats = store.downlink()
    assert len(beats) == 128 * 8
    assert [data for data, _ in beats[:8]] == records[0].beats()
    assert all(last == (n % 8 == 7) for n, (_, last) in enumerate(beats))
    sequences = [unpack_record([d for d, _ in beats[8 * r:8 * r + 8]]).sequence for r in range(128)]
    assert sequences == list(range(128))


def release_cycle(busy):
    model = Harebell(channels=4)
    model.message_busy.update(busy)
    model.schedule(100, PENDING, model.on_pending, 2)
    model.advance(300)
    return [entry[1] for entry in model.log if entry[0] == "record"]


def test_builder_timing():
    """Release 32 cycles after the take, later when the engine holds the message RAM."""
    assert release_cycle(()) == [133]
    assert release_cycle((102, 103, 105)) == [136]
