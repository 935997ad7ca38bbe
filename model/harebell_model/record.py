# =============================================================================
# record.py    Record formation, store and downlink beats
# =============================================================================

from dataclasses import dataclass

from .fixed import wrap

RECORD_CYCLES  = 32
STORE_RECORDS  = 128


def mean_frequency(frequency_sum, count, unsigned_sum=False):
    """Floor of the sum over the count, as the restoring divider gives it.

    A signed sum is offset by count x 2^19 and bit 19 of the quotient is
    inverted. An unsigned sum is divided as it is.
    """
    if unsigned_sum:
        return wrap((frequency_sum & 0xFFFFFFF) // count, 20)
    dividend = wrap(frequency_sum, 28) + count * (1 << 19)
    quotient = dividend // count
    return wrap(quotient ^ (1 << 19), 20)


def mean_power(power_sum, count):
    return (power_sum // count) & 0xFFF


@dataclass
class Record:
    sequence: int
    channel: int
    red: bool
    self_test: bool
    long_message: bool
    bits: list
    seconds: int
    fraction: int
    frequency: int
    power: int
    count: int

    def beats(self):
        return pack_record(self)

    def words(self):
        beats = self.beats()
        return [(beats[2 * w] << 32) | beats[2 * w + 1] for w in range(4)]


def build_record(words, channel, sequence):
    """Record from the four message words of a channel."""
    word0, word1, word2, word3 = words
    count = (word3 >> 56) & 0xFF
    frequency_sum = (word3 >> 28) & 0xFFFFFFF
    unsigned_sum = bool((word3 >> 27) & 1)
    power_sum = word3 & 0xFFFFF
    long_message = bool((word0 >> 63) & 1)
    last = 144 if long_message else 112
    bits = []
    for number in range(25, last + 1):
        if number <= 88:
            bits.append((word0 >> (88 - number)) & 1)
        else:
            bits.append((word1 >> (152 - number)) & 1)
    return Record(
        sequence=sequence & 0xFFFF,
        channel=channel,
        red=bool(word2 & 1),
        self_test=bool((word2 >> 1) & 1),
        long_message=long_message,
        bits=bits,
        seconds=(word2 >> 32) & 0xFFFFFFFF,
        fraction=(word2 >> 4) & 0xFFFFFFF,
        frequency=mean_frequency(frequency_sum, count, unsigned_sum) if count else 0,
        power=mean_power(power_sum, count) if count else 0,
        count=count,
    )


def pack_record(record):
    """The eight 32-bit beats of a record, beat 0 first."""
    head = ((record.sequence & 0xFFFF) << 16) | ((record.channel & 0x3F) << 8)
    head |= (int(record.red) << 4) | (int(record.self_test) << 1) | int(record.long_message)
    message = 0
    for index in range(120):
        bit = record.bits[index] if index < len(record.bits) else 0
        message = (message << 1) | bit
    message <<= 8
    beats = [head]
    beats += [(message >> (96 - 32 * k)) & 0xFFFFFFFF for k in range(4)]
    beats.append(record.seconds & 0xFFFFFFFF)
    beats.append(record.fraction & 0xFFFFFFF)
    beats.append(((record.frequency & 0xFFFFF) << 12) | (record.power & 0xFFF))
    return beats


def unpack_record(beats):
    """Fields of a record from its eight beats."""
    head = beats[0]
    message = 0
    for beat in beats[1:5]:
        message = (message << 32) | beat
    long_message = bool(head & 1)
    count = 120 if long_message else 88
    bits = [(message >> (127 - k)) & 1 for k in range(count)]
    return Record(
        sequence=head >> 16,
        channel=(head >> 8) & 0x3F,
        red=bool((head >> 4) & 1),
        self_test=bool((head >> 1) & 1),
        long_message=long_message,
        bits=bits,
        seconds=beats[5],
        fraction=beats[6] & 0xFFFFFFF,
        frequency=wrap(beats[7] >> 12, 20),
        power=beats[7] & 0xFFF,
        count=count,
    )


class RecordStore:

    def __init__(self):
        self.reset()

    def reset(self):
        self.records = []
        self.drop_count = 0
        self.dropped = False
        self.beat = 0

    def write(self, record):
        if len(self.records) >= STORE_RECORDS:
            self.drop_count = (self.drop_count + 1) & 0xFFFF
            self.dropped = True
            return False
        self.records.append(record)
        return True

    def downlink(self, beats=None):
        """Beats moved with dl_ready held high, as (data, last) pairs."""
        moved = []
        while self.records and (beats is None or len(moved) < beats):
            data = self.records[0].beats()[self.beat]
            last = self.beat == 7
            moved.append((data, last))
            if last:
                self.records.pop(0)
                self.beat = 0
            else:
                self.beat += 1
        return moved

    def downlink_reset(self):
        """A cut record is sent again from beat 0."""
        self.beat = 0
