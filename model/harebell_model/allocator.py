# =============================================================================
# allocator.py    Channel table, guard table and seeding
# =============================================================================

from .fixed import wrap

FREQUENCY_BITS = 20
GUARD_ENTRIES  = 16
SEED_SHIFT     = 11
COMPARE_BITS   = 11
COMPARE_SHIFT  = FREQUENCY_BITS - COMPARE_BITS


def distance(frequency, word):
    return abs(wrap(frequency - word, FREQUENCY_BITS))


def quarter_bins(frequency):
    return wrap(frequency, FREQUENCY_BITS) >> COMPARE_SHIFT


def matches(frequency, word, tolerance):
    """Circular compare in quarter-bins, the fine bits of every value dropped."""
    difference = wrap(quarter_bins(frequency) - quarter_bins(word), COMPARE_BITS)
    return abs(difference) <= tolerance >> COMPARE_SHIFT


def seed_word(candidate_bin):
    return wrap(candidate_bin << SEED_SHIFT, FREQUENCY_BITS)


class Allocator:
    """Channel table with events applied at the end of their cycle.

    Values read in a cycle are those from before that cycle's updates. The
    cycles of releases and guard writes are kept so that a decision in the
    same cycle sees the table as it stood.
    """

    def __init__(self, channels):
        self.channels = channels
        self.tolerance = 0x01000
        self.guard_frames = 32
        self.demod_enable = False
        self.reset()

    def reset(self):
        count = self.channels
        self.active = [False] * count
        self.seed_pending = [False] * count
        self.record_pending = [False] * count
        self.carried = [False] * count
        self.guard_wait = [False] * count
        self.frequency = [0] * count
        self.changed = [-1] * count
        self.guard_frequency = [0] * GUARD_ENTRIES
        self.guard_count = [0] * GUARD_ENTRIES
        self.guard_written = [-1] * GUARD_ENTRIES
        self.guard_pointer = 0
        self.seed_count = 0
        self.switch_release_count = 0
        self.active_cache = None

    # -------------------------------------------------------------------------
    # Queries
    # -------------------------------------------------------------------------
    def active_count(self):
        return sum(self.active)

    def active_list(self):
        if self.active_cache is None:
            self.active_cache = [c for c, active in enumerate(self.active) if active]
        return self.active_cache

    def blocked(self, word, tolerance):
        for c in range(self.channels):
            if not (self.active[c] and not self.carried[c]) and not self.guard_wait[c]:
                continue
            if matches(self.frequency[c], word, tolerance):
                return True
        for e in range(GUARD_ENTRIES):
            if self.guard_count[e] and matches(self.guard_frequency[e], word, tolerance):
                return True
        return False

    def free_channel(self, cycle):
        for c in range(self.channels):
            if self.active[c] or self.guard_wait[c] or self.changed[c] == cycle:
                continue
            return c
        return None

    # -------------------------------------------------------------------------
    # Candidate decision
    # -------------------------------------------------------------------------
    def decide(self, word, blocked, cycle):
        if blocked or not self.demod_enable:
            return None
        channel = self.free_channel(cycle)
        if channel is None:
            return None
        self.active[channel] = True
        self.seed_pending[channel] = True
        self.active_cache = None

        # A new burst is at the current rate, so it must block candidates
        self.carried[channel] = False
        self.frequency[channel] = word
        self.seed_count = (self.seed_count + 1) & 0xFFFF
        return channel

    # -------------------------------------------------------------------------
    # Demodulator and record builder events
    # -------------------------------------------------------------------------
    def writeback(self, channel, frequency):
        if self.active[channel] and not self.seed_pending[channel]:
            self.frequency[channel] = frequency

    def seed_done(self, channel):
        self.seed_pending[channel] = False

    def release(self, channel, cycle):
        """Returns True when a guard write is now waiting."""
        if self.active[channel] and not self.record_pending[channel]:
            self.active[channel] = False
            self.seed_pending[channel] = False
            self.guard_wait[channel] = True
            self.active_cache = None
            self.changed[channel] = cycle
            return True
        return False

    def pending(self, channel):
        if not self.active[channel]:
            self.carried[channel] = True
        self.active[channel] = True
        self.record_pending[channel] = True
        self.active_cache = None

    def record_release(self, channel, cycle):
        if not self.record_pending[channel]:
            return False
        self.active[channel] = False
        self.record_pending[channel] = False
        self.active_cache = None
        self.changed[channel] = cycle
        guard = not self.carried[channel]
        self.carried[channel] = False
        self.guard_wait[channel] = guard
        return guard

    def guard_tick(self, cycle):
        """Writes the lowest waiting channel. Returns True while more wait."""
        waiting = [c for c in range(self.channels)
                   if self.guard_wait[c] and self.changed[c] != cycle]
        if not waiting:
            return any(self.guard_wait)
        channel = waiting[0]
        if self.guard_frames:
            entry = self.guard_pointer
            self.guard_frequency[entry] = self.frequency[channel]
            self.guard_count[entry] = self.guard_frames
            self.guard_written[entry] = cycle
            self.guard_pointer = (entry + 1) % GUARD_ENTRIES
        self.guard_wait[channel] = False
        self.changed[channel] = cycle
        return any(self.guard_wait)

    def frame_done(self, cycle):
        for e in range(GUARD_ENTRIES):
            if self.guard_count[e] and self.guard_written[e] != cycle:
                self.guard_count[e] -= 1

    def mode_switch(self, cycle, busy_channels):
        """busy_channels had a release or burst end in this cycle."""
        released = 0
        for c in range(self.channels):
            if not self.active[c]:
                continue
            if self.record_pending[c] or c in busy_channels:
                self.carried[c] = True
                continue
            self.active[c] = False
            self.seed_pending[c] = False
            self.changed[c] = cycle
            self.active_cache = None
            released += 1
        self.switch_release_count = (self.switch_release_count + released) & 0xFFFF
        self.guard_count = [0] * GUARD_ENTRIES
        self.guard_wait = [False] * self.channels
        return released
