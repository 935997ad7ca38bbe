# =============================================================================
# time_base.py    Seconds and fraction disciplined by PPS
# =============================================================================

FRACTION_WRAP = 230_400_000
FRACTION_HALF = 115_200_000
STEP_PRI      = 2
STEP_RED      = 3


class TimeBase:
    """Counts core_clk cycles into seconds and 1/230.4 MHz units.

    Cycle X is the X-th cycle after reset. The value read in cycle X is the
    one left by cycles 0 to X-1. Queries must come in cycle order.
    """

    def __init__(self):
        self.seconds = 0
        self.fraction = 0
        self.pps_fraction = 0
        self.cycle = 0
        self.step = STEP_PRI
        self.pps_cycles = []
        self.mode_cycles = []

    def add_pps(self, cycle):
        """A synchronised PPS rising edge acting in this cycle."""
        if cycle < self.cycle:
            raise ValueError("PPS edge in a cycle already counted")
        self.pps_cycles.append(cycle)
        self.pps_cycles.sort()

    def set_mode(self, red, cycle):
        """From this cycle on the step is that of the mode."""
        if cycle < self.cycle:
            raise ValueError("mode change in a cycle already counted")
        self.mode_cycles.append((cycle, STEP_RED if red else STEP_PRI))
        self.mode_cycles.sort()

    def _count(self, cycles):
        if cycles <= 0:
            return
        total = self.fraction + self.step * cycles
        self.seconds = (self.seconds + total // FRACTION_WRAP) & 0xFFFFFFFF
        self.fraction = total % FRACTION_WRAP
        self.cycle += cycles

    def advance(self, cycle):
        """Run every cycle before this one."""
        if cycle < self.cycle:
            raise ValueError(f"time queried at cycle {cycle} after cycle {self.cycle}")
        while True:
            next_pps = self.pps_cycles[0] if self.pps_cycles else None
            next_mode = self.mode_cycles[0][0] if self.mode_cycles else None
            events = [c for c in (next_pps, next_mode) if c is not None and c < cycle]
            if not events:
                break
            first = min(events)
            self._count(first - self.cycle)
            if next_mode == first:
                self.step = self.mode_cycles.pop(0)[1]
            if next_pps == first:
                self.pps_cycles.pop(0)
                old = self.fraction
                self.pps_fraction = old
                self.fraction = 0
                if old >= FRACTION_HALF:
                    self.seconds = (self.seconds + 1) & 0xFFFFFFFF
                self.cycle += 1
        self._count(cycle - self.cycle)

    def at(self, cycle):
        self.advance(cycle)
        return self.seconds, self.fraction
