# =============================================================================
# demodulator.py    Channel pass of the demodulator engine
# =============================================================================

from .fixed import round_shift, saturate, wrap
from .tables import sine_table
from .time_base import FRACTION_WRAP

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------
PHASE_MASK        = (1 << 20) - 1
HISTORY_MASK      = (1 << 20) - 1
NORMAL_HISTORY    = 0x959AA
SELF_TEST_HISTORY = 0x9A655
SHORT_LAST_COUNT  = 176
LONG_LAST_COUNT   = 240
ISSUE_INTERVAL    = 4
WRITE_DELAY       = 7
CAPTURE_DELAY     = 7
PENDING_DELAY     = 11

SINE = sine_table()


def sine_cosine(phase):
    quadrant = (phase >> 18) & 3
    a = (phase >> 12) & 63
    t = SINE[a]
    u = SINE[63 - a]
    if quadrant == 0:
        return t, u
    if quadrant == 1:
        return u, -t
    if quadrant == 2:
        return -t, -u
    return -u, t


SINE_BY_ADDRESS = [sine_cosine(address << 12)[0] for address in range(256)]
COSINE_BY_ADDRESS = [sine_cosine(address << 12)[1] for address in range(256)]


def mix(x_i, x_q, phase):
    sine, cosine = sine_cosine(phase)
    y_i = (x_i * cosine + x_q * sine + 1024) >> 11
    y_q = (x_q * cosine - x_i * sine + 1024) >> 11
    return y_i, y_q


def history_pattern(bits):
    """History value of the half-bits of these bits, newest in bit 0."""
    value = 0
    for bit in bits:
        for half in ((1, 0) if bit else (0, 1)):
            value = (value << 1) | half
    return value & HISTORY_MASK


def sum_is_unsigned(frequency):
    """A word within a quarter turn of -fs/2 (bits 19:18 of 01 or 10)."""
    quadrant = (frequency >> 18) & 3
    return quadrant in (1, 2)


def dump_shift(decimation):
    return max(decimation, 1).bit_length() - 1


class ChannelState:
    __slots__ = ("phase", "accumulator_i", "accumulator_q", "dump_count", "lock_count",
                 "half_sum", "transition_sum", "history", "half_count", "synced",
                 "long_message", "slip", "done")

    def __init__(self):
        self.clear()

    def clear(self):
        self.phase = 0
        self.accumulator_i = 0
        self.accumulator_q = 0
        self.dump_count = 0
        self.lock_count = 0
        self.half_sum = 0
        self.transition_sum = 0
        self.history = 0
        self.half_count = 0
        self.synced = False
        self.long_message = False
        self.slip = False
        self.done = False

    def pack(self):
        """The 128-bit state word, bit 0 of u_state0_ram first."""
        fields = [
            (self.phase, 0, 20), (self.accumulator_i, 20, 14), (self.accumulator_q, 34, 14),
            (self.dump_count, 48, 8), (self.lock_count, 56, 8), (self.half_sum, 64, 14),
            (self.transition_sum, 78, 14), (self.history, 92, 20), (self.half_count, 112, 12),
            (int(self.synced), 124, 1), (int(self.long_message), 125, 1), (int(self.slip), 126, 1),
            (int(self.done), 127, 1),
        ]
        word = 0
        for value, low, width in fields:
            word |= (value & ((1 << width) - 1)) << low
        return word


class PassResult:
    __slots__ = ("frequency", "release", "pending", "sync", "bit")

    def __init__(self, frequency):
        self.frequency = frequency
        self.release = None
        self.pending = False
        self.sync = False
        self.bit = None


class Demodulator:

    def __init__(self, channels):
        self.channels = channels
        self.states = [ChannelState() for _ in range(channels)]
        self.message = [0] * 256
        self.proportional_shift = 3
        self.integral_shift = 14
        self.sync_timeout = 288
        self.lock_loss_dumps = 64
        self.lock_level = 0x0020
        self.start_offset = 50_688_000
        self.reset()

    def reset(self):
        self.dump_counter = 0
        self.sync_loss_count = 0
        self.lock_loss_count = 0

    # -------------------------------------------------------------------------
    # Message words
    # -------------------------------------------------------------------------
    def write_bit(self, channel, number, bit):
        if number <= 88:
            word, position = 0, 88 - number
        else:
            word, position = 1, 152 - number
        address = 4 * channel + word
        mask = 1 << position
        self.message[address] = (self.message[address] & ~mask) | (bit << position)

    def add_sums(self, channel, frequency, power):
        address = 4 * channel + 3
        word = self.message[address]
        count = (word >> 56) & 0xFF
        frequency_sum = (word >> 28) & 0xFFFFFFF
        power_sum = word & 0x7FFFFFF

        # The first word of a burst sets the domain of the frequency sum
        if count == 0:
            unsigned_sum = sum_is_unsigned(frequency)
        else:
            unsigned_sum = bool((word >> 27) & 1)
        term = frequency & 0xFFFFF if unsigned_sum else frequency

        count = (count + 1) & 0xFF
        frequency_sum = (frequency_sum + term) & 0xFFFFFFF
        power_sum = (power_sum + power) & 0x7FFFFFF
        self.message[address] = ((count << 56) | (frequency_sum << 28) | (int(unsigned_sum) << 27)
                                 | power_sum)

    def frame_sync_words(self, channel, time, self_test, red):
        seconds, fraction = time
        fraction -= self.start_offset
        if fraction < 0:
            fraction += FRACTION_WRAP
            seconds = (seconds - 1) & 0xFFFFFFFF
        base = 4 * channel
        self.message[base + 1] = 0
        self.message[base + 2] = (seconds << 32) | (fraction << 4) | (int(self_test) << 1) | int(red)
        self.message[base + 3] = 0

    # -------------------------------------------------------------------------
    # Sweep
    # -------------------------------------------------------------------------
    def next_sample(self, decimation):
        """Dump flag of this sample from the shared dump counter."""
        dump = self.dump_counter >= decimation - 1
        self.dump_counter = 0 if dump else self.dump_counter + 1
        return dump

    def seed(self, channel):
        self.states[channel].clear()

    def run_pass(self, channel, frequency, x_i, x_q, dump, timing, clock, issue):
        """One pass of an active channel that is neither seeded nor done.

        timing is (decimation, half_bit_dumps). clock(cycle) gives the time
        base value in that cycle and whether the core runs in RED.
        """
        state = self.states[channel]
        result = PassResult(frequency)

        address = state.phase >> 12
        sine = SINE_BY_ADDRESS[address]
        cosine = COSINE_BY_ADDRESS[address]
        y_i = (x_i * cosine + x_q * sine + 1024) >> 11
        y_q = (x_q * cosine - x_i * sine + 1024) >> 11
        accumulator_i = state.accumulator_i + y_i
        accumulator_q = state.accumulator_q + y_q
        correction = 0

        if dump:
            decimation, half_bit_dumps = timing
            dump_q = accumulator_q >> dump_shift(decimation)
            in_phase = wrap(accumulator_i, 14)
            state.accumulator_i = 0
            state.accumulator_q = 0

            # Carrier loop
            error = dump_q << 12
            correction = round_shift(error, self.proportional_shift)
            result.frequency = wrap(frequency + round_shift(error, self.integral_shift), 20)

            # Lock count, judged only after frame sync
            release = None
            if state.synced:
                if in_phase < self.lock_level:
                    state.lock_count = min(255, state.lock_count + 1)
                elif state.lock_count:
                    state.lock_count -= 1
                if state.lock_count >= self.lock_loss_dumps:
                    release = "lock"

            # Half-bit and transition sums
            count = state.dump_count
            odd = state.half_count & 1
            middle = half_bit_dumps >> 1
            half_sum = saturate(state.half_sum + dump_q, 14)
            transition_sum = state.transition_sum
            if not state.slip and ((count < middle) if odd else (count >= middle)):
                transition_sum = saturate(transition_sum + dump_q, 14)

            if count < half_bit_dumps - 1:
                state.dump_count = (count + 1) & 0xFF
            elif state.slip:
                # Skipped end, discarded
                state.dump_count = 0
                state.slip = False
                half_sum = 0
            else:
                positive = int(half_sum >= 0)
                state.dump_count = 0

                # Timing step at the end of the second half-bit of the window
                if odd:
                    if state.synced:
                        previous = 1 - ((state.history >> 13) & 1)
                    else:
                        previous = state.history & 1
                    if positive != previous and transition_sum != 0:
                        if int(transition_sum > 0) == previous:
                            state.dump_count = half_bit_dumps - 1
                            state.slip = True
                        else:
                            state.dump_count = 1
                    transition_sum = 0

                # Half-bit decision
                state.half_count = (state.half_count + 1) & 0xFFF
                if not state.synced:
                    state.history = ((state.history << 1) | positive) & HISTORY_MASK
                    if state.history in (NORMAL_HISTORY, SELF_TEST_HISTORY):
                        state.synced = True
                        state.half_count = 0
                        transition_sum = 0
                        result.sync = True
                        time, red = clock(issue + CAPTURE_DELAY)
                        self.frame_sync_words(channel, time,
                                              state.history == SELF_TEST_HISTORY, red)
                    elif state.half_count >= self.sync_timeout:
                        release = "sync"
                elif state.half_count & 1:
                    state.history = half_sum & 0x3FFF
                else:
                    first_half = wrap(state.history & 0x3FFF, 14)
                    difference = first_half - half_sum
                    bit = int(difference >= 0)
                    number = 24 + (state.half_count >> 1)
                    if number == 25:
                        state.long_message = bool(bit)
                    last = LONG_LAST_COUNT if state.long_message else SHORT_LAST_COUNT
                    state.done = state.half_count == last

                    # A release in this pass cancels the bit and the burst end
                    if release is None:
                        magnitude = min(255, abs(difference) >> 2)
                        self.write_bit(channel, number, bit)
                        self.add_sums(channel, frequency, magnitude * magnitude >> 4)
                        result.bit = (number, bit)
                        result.pending = state.done
                half_sum = 0

            state.half_sum = half_sum
            state.transition_sum = transition_sum
            if release is not None:
                result.release = release
                if release == "sync":
                    self.sync_loss_count = (self.sync_loss_count + 1) & 0xFFFF
                else:
                    self.lock_loss_count = (self.lock_loss_count + 1) & 0xFFFF
        else:
            # 31 products of at most 180 cannot leave 14 bits
            state.accumulator_i = accumulator_i
            state.accumulator_q = accumulator_q

        state.phase = (state.phase + frequency + correction) & PHASE_MASK
        return result


def run_channel(i_samples, q_samples, seed_frequency, timing, demod=None, channel=0,
                clock=None, observe=None):
    """One channel alone from its seeded state, on DC-free samples.

    Returns the pass results that raised an event, with their sample index.
    """
    if demod is None:
        demod = Demodulator(channel + 1)
    if clock is None:
        def clock(cycle):
            return (0, 0), False
    demod.seed(channel)
    frequency = seed_frequency
    events = []
    for index, (x_i, x_q) in enumerate(zip(i_samples, q_samples)):
        dump = demod.next_sample(timing[0])
        result = demod.run_pass(channel, frequency, x_i, x_q, dump, timing, clock, index)
        frequency = result.frequency
        if observe is not None:
            observe(index, demod.states[channel], result, dump)
        if result.release or result.pending or result.sync or result.bit:
            events.append((index, result))
        if result.release or result.pending:
            break
    return events, frequency
