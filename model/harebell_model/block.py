# =============================================================================
# block.py    Harebell-SBP model at samples, APB and records
# =============================================================================

import heapq
import itertools

from .allocator import Allocator, seed_word
from .demodulator import (CAPTURE_DELAY, ISSUE_INTERVAL, PENDING_DELAY, WRITE_DELAY,
                          Demodulator)
from .fft_detector import FRAME_DONE, FftDetector, push_cycle
from .fixed import wrap
from .front_end import FrontEnd
from .record import RECORD_CYCLES, RecordStore, build_record
from .time_base import TimeBase

CYCLES_PRI   = 450
CYCLES_RED   = 400
ID_VALUE     = 0x4842_5331

# -----------------------------------------------------------------------------
# Order of work within one cycle
# -----------------------------------------------------------------------------
COMPARE        = -2
GUARD          = -1
WRITEBACK      = 0
SEED_DONE      = 1
RELEASE        = 2
PENDING        = 3
RECORD_RELEASE = 4
SWITCH         = 5
TAKE           = 6
DECIDE         = 7
PUSH           = 8
FRAME          = 9
BUILDER        = 10

# -----------------------------------------------------------------------------
# Register map
# -----------------------------------------------------------------------------
ID             = 0x000
CONTROL        = 0x004
MODE           = 0x008
STATUS         = 0x00C
IRQ_PENDING    = 0x010
IRQ_ENABLE     = 0x014
THRESHOLD      = 0x020
TOLERANCE      = 0x024
GUARD_FRAMES   = 0x028
DC_SHIFT       = 0x02C
TIMING_PRI     = 0x030
TIMING_RED     = 0x034
LOOP_GAIN      = 0x038
SYNC_TIMEOUT   = 0x03C
LOCK           = 0x040
START_OFFSET   = 0x044
TIME_SECONDS   = 0x050
TIME_FRACTION  = 0x054
PPS_FRACTION   = 0x058
SWEEP_CYCLES   = 0x060
CHANNELS       = 0x064
CANDIDATE_COUNT      = 0x070
SEED_COUNT           = 0x074
SWITCH_RELEASE_COUNT = 0x078
SYNC_LOSS_COUNT      = 0x07C
LOCK_LOSS_COUNT      = 0x080
RECORD_COUNT         = 0x084
DROP_COUNT           = 0x088
WINDOW_BASE    = 0x400
TWIDDLE_BASE   = 0x800

WRITABLE = {
    CONTROL:      (0x00000003, 0x00000000),
    IRQ_ENABLE:   (0x00000007, 0x00000000),
    THRESHOLD:    (0x0000FFFF, 0x00000200),
    TOLERANCE:    (0x000FFFFF, 0x00001000),
    GUARD_FRAMES: (0x000000FF, 0x00000020),
    DC_SHIFT:     (0x0000000F, 0x0000000A),
    TIMING_PRI:   (0x0000FF1F, 0x00001410),
    TIMING_RED:   (0x0000FF1F, 0x00000F10),
    LOOP_GAIN:    (0x00000F0F, 0x00000E03),
    SYNC_TIMEOUT: (0x00000FFF, 0x00000120),
    LOCK:         (0xFFFF00FF, 0x00200040),
    START_OFFSET: (0x0FFFFFFF, 50_688_000),
}


class Harebell:
    """The block seen at its sample, APB and downlink ports.

    Samples arrive every 450 cycles in PRI and 400 in RED. APB accesses act
    in the last cycle before the next sample strobe.
    """

    def __init__(self, channels=32, red=False, power_ram=None):
        self.channel_count = channels
        self.front_end = FrontEnd()
        self.fft = FftDetector(power_ram)
        self.allocator = Allocator(channels)
        self.demod = Demodulator(channels)
        self.store = RecordStore()
        self.mode_red = red
        self.mode_request = red
        self.sequence = itertools.count()
        self.reset_core()

    # -------------------------------------------------------------------------
    # Reset
    # -------------------------------------------------------------------------
    def reset_core(self):
        """rst_n alone, ending in cycle 0. RAM contents and MODE are kept."""
        self.registers = {address: reset for address, (_, reset) in WRITABLE.items()}
        self.front_end.reset()
        self.fft.reset()
        self.allocator.reset()
        self.demod.reset()
        self.store.reset()
        self.time_base = TimeBase()
        self.time_base.set_mode(self.mode_red, 0)
        self.events = []
        self.cycle = 0
        self.processed = 0
        self.next_strobe = self.cycles_per_sample()
        self.sweep_cycles = 0
        self.record_count = 0
        self.builder_busy = False
        self.switch_done = False
        self.latched_fraction = 0
        self.compare_stage = 0
        self.stages_busy_until = -1
        self.waiting_blocked = None
        self.writeback_cycle = -1
        self.message_busy = set()
        self.records = []
        self.log = []
        self.apply_settings()

    def cycles_per_sample(self):
        return CYCLES_RED if self.mode_red else CYCLES_PRI

    # -------------------------------------------------------------------------
    # Events
    # -------------------------------------------------------------------------
    def schedule(self, cycle, order, action, *arguments):
        heapq.heappush(self.events, (cycle, order, next(self.sequence), action, arguments))

    def advance(self, cycle):
        """Carry out every event before this cycle."""
        events = self.events
        while events and events[0][0] < cycle:
            when, _, _, action, arguments = heapq.heappop(events)
            action(when, *arguments)
        if cycle > self.processed:
            self.processed = cycle

    def burst_ends(self):
        """Scheduled pending_valid pulses, as (cycle, channel)."""
        return sorted((entry[0], entry[4][0]) for entry in self.events
                      if entry[3] == self.on_pending)

    def settle(self, limit=2_000_000):
        """Run events until none are left, without samples."""
        while self.events:
            if self.events[0][0] > self.cycle + limit:
                break
            self.advance(self.events[0][0] + 1)

    # -------------------------------------------------------------------------
    # Settings
    # -------------------------------------------------------------------------
    def timing(self):
        value = self.registers[TIMING_RED if self.mode_red else TIMING_PRI]
        return value & 0x1F, (value >> 8) & 0xFF

    def apply_settings(self):
        registers = self.registers
        control = registers[CONTROL]
        self.fft.threshold = registers[THRESHOLD]
        self.allocator.tolerance = registers[TOLERANCE]
        self.allocator.guard_frames = registers[GUARD_FRAMES]
        self.allocator.demod_enable = bool(control & 2)
        self.front_end.dc_shift = registers[DC_SHIFT]
        gains = registers[LOOP_GAIN]
        self.demod.proportional_shift = gains & 0xF
        self.demod.integral_shift = (gains >> 8) & 0xF
        self.demod.sync_timeout = registers[SYNC_TIMEOUT]
        lock = registers[LOCK]
        self.demod.lock_loss_dumps = lock & 0xFF
        self.demod.lock_level = lock >> 16
        self.demod.start_offset = registers[START_OFFSET]

        enable = bool(control & 1)
        if enable and not self.fft.enabled:
            self.fft.enabled = True
            self.restart_detector()
        elif not enable and self.fft.enabled:
            self.fft.enabled = False
            self.fft.restart()

    def restart_detector(self):
        self.fft.restart()
        self.front_end.restart()

    # -------------------------------------------------------------------------
    # Samples
    # -------------------------------------------------------------------------
    def step(self, x_i, x_q):
        self.run([x_i], [x_q])

    def run(self, i_samples, q_samples, finish=True):
        """Samples at the strobe interval of the current mode.

        With finish False, events after the last sweep are left for a
        following switch_mode or run.
        """
        out_i, out_q, window_i, window_q, index = self.front_end.process_block(i_samples, q_samples)
        frames = {position: (frame_i, frame_q)
                  for position, frame_i, frame_q in self.fft.collect(window_i, window_q, index)}

        allocator = self.allocator
        demod = self.demod
        events = self.events
        advance = self.advance
        issue = self.issue
        period = self.cycles_per_sample()
        decimation = self.timing()[0]
        sweep_length = ISSUE_INTERVAL * self.channel_count
        for position in range(len(out_i)):
            strobe = self.next_strobe
            self.next_strobe = strobe + period
            if position in frames:
                self.frame_complete(strobe + 5, *frames[position])

            if len(self.message_busy) > 1024:
                self.message_busy = {c for c in self.message_busy if c >= self.processed}

            # Sweep
            dump = demod.next_sample(decimation)
            first_issue = strobe + 3
            advance(first_issue)
            y_i = out_i[position]
            y_q = out_q[position]
            if not events or events[0][0] > first_issue + sweep_length + WRITE_DELAY:
                for channel in allocator.active_list():
                    issue(channel, first_issue + ISSUE_INTERVAL * channel, y_i, y_q, dump, True)
            else:
                for channel in range(self.channel_count):
                    cycle = first_issue + ISSUE_INTERVAL * channel
                    advance(cycle)
                    if allocator.active[channel]:
                        issue(channel, cycle, y_i, y_q, dump, False)
            self.sweep_cycles = sweep_length + 4
            self.cycle = self.next_strobe - 1
            if finish or position < len(out_i) - 1:
                advance(self.cycle)

    def clock(self, cycle):
        return self.time_base.at(cycle), self.mode_red

    def issue(self, channel, cycle, y_i, y_q, dump, direct):
        """One pass. direct applies the write-back at once, which is exact when
        no other event falls between the issue and the write."""
        allocator = self.allocator
        state = self.demod.states[channel]
        if allocator.seed_pending[channel]:
            self.demod.seed(channel)
            self.schedule(cycle + WRITE_DELAY, SEED_DONE, self.on_seed_done, channel)
            return
        if state.done:
            return
        frequency = allocator.frequency[channel]
        result = self.demod.run_pass(channel, frequency, y_i, y_q, dump, self.timing(),
                                     self.clock, cycle)
        write = cycle + WRITE_DELAY
        if direct:
            allocator.writeback(channel, result.frequency)
        else:
            self.schedule(write, WRITEBACK, self.on_writeback, channel, result.frequency)
        if result.release is not None:
            self.schedule(write, RELEASE, self.on_release, channel, result.release)
        if result.bit:
            self.message_busy.update((write, write + 1, write + 3))
        if result.sync:
            self.message_busy.update((write, write + 2, write + 3))
            self.log.append(("sync", cycle + CAPTURE_DELAY, channel))
        if result.pending:
            self.schedule(cycle + PENDING_DELAY, PENDING, self.on_pending, channel)

    # -------------------------------------------------------------------------
    # Detector events
    # -------------------------------------------------------------------------
    def frame_complete(self, end, frame_i, frame_q):
        generation = self.fft.generation
        candidates = self.fft.process_frame(frame_i, frame_q)
        for candidate in candidates:
            bin_index = candidate[0] & 0x1FF
            self.schedule(end + push_cycle(bin_index), PUSH, self.on_push, generation, candidate)
        self.schedule(end + FRAME_DONE, FRAME, self.on_frame_done, generation)

    def on_push(self, cycle, generation, candidate):
        if generation != self.fft.generation:
            return
        self.fft.push(candidate)
        self.log.append(("candidate", cycle, candidate))
        if len(self.fft.fifo) == 1:
            self.schedule(cycle + 1, TAKE, self.on_take)

    def on_frame_done(self, cycle, generation):
        if generation != self.fft.generation:
            return
        self.allocator.frame_done(cycle)
        self.log.append(("frame_done", cycle))

    # -------------------------------------------------------------------------
    # Allocator events
    # -------------------------------------------------------------------------
    def on_take(self, cycle):
        if not self.fft.fifo or self.stages_busy_until > cycle:
            return
        candidate_bin, _ = self.fft.fifo.pop(0)
        self.stages_busy_until = cycle + 4
        self.compare_stage += 1
        stage = self.compare_stage
        word = seed_word(candidate_bin)
        tolerance = self.allocator.tolerance
        self.schedule(cycle + 2, COMPARE, self.on_compare, stage, word, tolerance, True)
        self.schedule(cycle + 4, TAKE, self.on_take)

    def on_compare(self, cycle, stage, word, tolerance, first):
        if stage != self.compare_stage:
            return
        blocked = self.allocator.blocked(word, tolerance)
        if first:
            self.schedule(cycle + 1, DECIDE, self.on_decide, stage, word, blocked)

            # Compared again in the decision cycle, for a decision that waits
            self.schedule(cycle + 1, COMPARE, self.on_compare, stage, word, tolerance, False)
        else:
            self.waiting_blocked = blocked

    def on_decide(self, cycle, stage, word, blocked):
        if stage != self.compare_stage:
            return

        # A write-back takes the table's write path, so the decision waits a cycle
        if cycle == self.writeback_cycle:
            self.stages_busy_until = cycle + 2
            self.schedule(cycle + 1, DECIDE, self.on_decide, stage, word, self.waiting_blocked)
            self.schedule(cycle + 2, TAKE, self.on_take)
            return
        channel = self.allocator.decide(word, blocked, cycle)
        self.log.append(("seed" if channel is not None else "drop", cycle, channel, word))

    def guard_request(self, cycle):
        self.schedule(cycle + 1, GUARD, self.on_guard)

    def on_guard(self, cycle):
        if self.allocator.guard_tick(cycle):
            self.schedule(cycle + 1, GUARD, self.on_guard)

    def on_writeback(self, cycle, channel, frequency):
        self.writeback_cycle = cycle
        self.allocator.writeback(channel, frequency)

    def on_seed_done(self, cycle, channel):
        self.allocator.seed_done(channel)

    def on_release(self, cycle, channel, cause):
        self.log.append(("release", cycle, channel, cause))
        if self.allocator.release(channel, cycle):
            self.guard_request(cycle)

    def on_pending(self, cycle, channel):
        self.allocator.pending(channel)
        self.log.append(("pending", cycle, channel))
        if not self.builder_busy:
            self.schedule(cycle + 1, BUILDER, self.on_builder)

    # -------------------------------------------------------------------------
    # Record builder
    # -------------------------------------------------------------------------
    def on_builder(self, cycle):
        if self.builder_busy:
            return
        waiting = [c for c in range(self.channel_count) if self.allocator.record_pending[c]]
        if not waiting:
            return
        channel = waiting[0]
        self.builder_busy = True
        self.schedule(cycle + 1, BUILDER, self.on_message_request, channel, 0)

    def on_message_request(self, cycle, channel, word):
        """The builder's read of one word, granted when the engine leaves the RAM free."""
        if cycle in self.message_busy:
            self.schedule(cycle + 1, BUILDER, self.on_message_request, channel, word)
        elif word < 3:
            self.schedule(cycle + 1, BUILDER, self.on_message_request, channel, word + 1)
        else:
            words = self.demod.message[4 * channel:4 * channel + 4]
            record = build_record(words, channel, self.record_count)
            self.schedule(cycle + RECORD_CYCLES - 4, RECORD_RELEASE, self.on_record_release,
                          channel, record)

    def on_record_release(self, cycle, channel, record):
        self.records.append(record)
        self.store.write(record)
        self.record_count = (self.record_count + 1) & 0xFFFF
        self.log.append(("record", cycle, channel))
        if self.allocator.record_release(channel, cycle):
            self.guard_request(cycle)
        self.builder_busy = False
        self.schedule(cycle + 1, BUILDER, self.on_builder)

    # -------------------------------------------------------------------------
    # Mode switch and PPS
    # -------------------------------------------------------------------------
    def switch_mode(self, red, cycle=None):
        """A completed MODE request, by default in the cycle before the next strobe."""
        if red == self.mode_red:
            return False
        if cycle is None:
            cycle = self.next_strobe - 1
        if cycle >= self.next_strobe or cycle < self.processed:
            raise ValueError(f"switch in cycle {cycle} outside {self.processed} to {self.next_strobe - 1}")
        self.advance(cycle)
        self.schedule(cycle, SWITCH, self.on_switch)
        self.advance(cycle + 1)
        self.mode_red = red
        self.time_base.set_mode(red, cycle + 1)
        self.next_strobe = cycle + self.cycles_per_sample()
        self.cycle = self.next_strobe - 1
        self.switch_done = True
        return True

    def on_switch(self, cycle):
        released = self.allocator.mode_switch(cycle, set())
        self.log.append(("switch", cycle, released))
        self.compare_stage += 1
        self.stages_busy_until = -1
        self.demod.dump_counter = 0
        if self.fft.enabled:
            self.restart_detector()

    def pps(self, cycle=None):
        """A synchronised PPS edge, by default in the cycle before the next strobe."""
        self.time_base.add_pps(self.cycle if cycle is None else cycle)

    # -------------------------------------------------------------------------
    # APB
    # -------------------------------------------------------------------------
    def apb_write(self, address, data):
        """Returns pslverr."""
        self.advance(self.cycle)
        address &= 0xFFC
        data &= 0xFFFFFFFF
        detector_busy = bool(self.registers[CONTROL] & 1)
        if WINDOW_BASE <= address < TWIDDLE_BASE:
            if detector_busy:
                return True
            self.front_end.window[(address - WINDOW_BASE) >> 2] = data & 0xFFFF
            return False
        if TWIDDLE_BASE <= address < 0xC00:
            if detector_busy:
                return True
            self.fft.twiddle[(address - TWIDDLE_BASE) >> 2] = (wrap(data >> 16, 16),
                                                               wrap(data & 0xFFFF, 16))
            return False
        if address == MODE:
            self.mode_request = bool(data & 1)
            self.switch_mode(self.mode_request)
            return False
        if address == IRQ_PENDING:
            if data & 2:
                self.store.dropped = False
            if data & 4:
                self.switch_done = False
            return False
        if address in WRITABLE:
            mask, _ = WRITABLE[address]
            self.registers[address] = data & mask
            self.apply_settings()
            return False
        return True

    def irq_pending(self):
        return (int(bool(self.store.records))
                | (int(self.store.dropped) << 1)
                | (int(self.switch_done) << 2))

    def irq(self):
        return bool(self.irq_pending() & self.registers[IRQ_ENABLE])

    def apb_read(self, address):
        """Returns (data, pslverr)."""
        self.advance(self.cycle)
        address &= 0xFFC
        if address in WRITABLE:
            return self.registers[address], False
        detector_busy = bool(self.registers[CONTROL] & 1)
        if WINDOW_BASE <= address < TWIDDLE_BASE:
            if detector_busy:
                return 0, True
            return self.front_end.window[(address - WINDOW_BASE) >> 2], False
        if TWIDDLE_BASE <= address < 0xC00:
            if detector_busy:
                return 0, True
            cosine, minus_sine = self.fft.twiddle[(address - TWIDDLE_BASE) >> 2]
            return ((cosine & 0xFFFF) << 16) | (minus_sine & 0xFFFF), False
        if address == TIME_SECONDS:
            seconds, fraction = self.time_base.at(self.cycle)
            self.latched_fraction = fraction
            return seconds, False
        values = {
            ID:                   ID_VALUE,
            MODE:                 (int(self.mode_request) | (int(self.mode_red) << 1)
                                   | (int(not self.mode_red) << 2)),
            STATUS:               (int(self.mode_red) | (self.allocator.active_count() << 8)
                                   | (len(self.store.records) << 16)),
            IRQ_PENDING:          self.irq_pending(),
            TIME_FRACTION:        self.latched_fraction,
            PPS_FRACTION:         self.time_base.pps_fraction,
            SWEEP_CYCLES:         self.sweep_cycles,
            CHANNELS:             self.channel_count,
            CANDIDATE_COUNT:      self.fft.candidate_count,
            SEED_COUNT:           self.allocator.seed_count,
            SWITCH_RELEASE_COUNT: self.allocator.switch_release_count,
            SYNC_LOSS_COUNT:      self.demod.sync_loss_count,
            LOCK_LOSS_COUNT:      self.demod.lock_loss_count,
            RECORD_COUNT:         self.record_count,
            DROP_COUNT:           self.store.drop_count,
        }
        if address in values:
            return values[address], False
        return 0, True

    def load_tables(self, writes):
        for address, data in writes:
            self.apb_write(address, data)

    def downlink(self, beats=None):
        self.advance(self.cycle)
        return self.store.downlink(beats)
