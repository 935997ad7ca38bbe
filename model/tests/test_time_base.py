# =============================================================================
# test_time_base.py    Time base wrap and PPS rules in PRI and RED
# =============================================================================

import numpy as np
import pytest

from harebell_model.time_base import FRACTION_HALF, FRACTION_WRAP, TimeBase


def reference(cycles, pps_cycles, red_from=None):
    """Cycle by cycle, as the rules of the time base are written."""
    seconds = fraction = pps_fraction = 0
    trace = []
    for cycle in range(cycles):
        trace.append((seconds, fraction))
        step = 3 if red_from is not None and cycle >= red_from else 2
        if cycle in pps_cycles:
            pps_fraction = fraction
            if fraction >= FRACTION_HALF:
                seconds += 1
            fraction = 0
        else:
            fraction += step
            if fraction >= FRACTION_WRAP:
                fraction -= FRACTION_WRAP
                seconds += 1
    trace.append((seconds, fraction))
    return trace, pps_fraction


def compare(cycles, pps_cycles, red_from, queries):
    expected, pps_fraction = reference(cycles, set(pps_cycles), red_from)
    time_base = TimeBase()
    for cycle in pps_cycles:
        time_base.add_pps(cycle)
    if red_from is not None:
        time_base.set_mode(True, red_from)
    misses = [q for q in queries if time_base.at(q) != expected[q]]
    time_base.advance(cycles)
    if time_base.pps_fraction != pps_fraction:
        misses.append("pps_fraction")
    return misses


def test_matches_cycle_rules():
    rng = np.random.default_rng(2)
    for red_from in (None, 0, 700):
        pps_cycles = sorted(set(int(c) for c in rng.integers(1, 3000, 6)))
        queries = sorted(set(int(c) for c in rng.integers(0, 3000, 200)))
        assert compare(3000, pps_cycles, red_from, queries) == []

    # Bad input: the check must see a PPS edge placed one cycle late
    time_base = TimeBase()
    time_base.add_pps(1001)
    expected, _ = reference(2000, {1000})
    assert time_base.at(1500) != expected[1500]


@pytest.mark.parametrize("red, step", [(False, 2), (True, 3)])
def test_wrap_at_one_second(red, step):
    cycles_per_second = FRACTION_WRAP // step
    time_base = TimeBase()
    time_base.set_mode(red, 0)
    assert time_base.at(cycles_per_second - 1) == (0, FRACTION_WRAP - step)
    assert time_base.at(cycles_per_second) == (1, 0)
    assert time_base.at(10 * cycles_per_second + 5) == (10, 5 * step)


def test_no_early_wrap_in_red():
    """A rounded step would wrap 1.36 ms early in RED; the exact count does not."""
    time_base = TimeBase()
    time_base.set_mode(True, 0)
    late = 76_800_000 - 104_448
    seconds, fraction = time_base.at(late)
    assert seconds == 0 and fraction == 3 * late


@pytest.mark.parametrize("red", [False, True])
@pytest.mark.parametrize("offset, seconds_after, replaced", [
    (0, 1, 0),
    (-5, 1, "before wrap"),
    (5, 1, "after wrap"),
    (None, 2, None),
])
def test_pps_edges(red, offset, seconds_after, replaced):
    """PPS at the nominal second, a few cycles either side of it, and missing."""
    step = 3 if red else 2
    per_second = FRACTION_WRAP // step
    time_base = TimeBase()
    time_base.set_mode(red, 0)
    if offset is not None:
        time_base.add_pps(per_second + offset)
    seconds, fraction = time_base.at(2 * per_second - 10)
    if offset is None:
        assert (seconds, fraction) == (1, FRACTION_WRAP - 10 * step)
        return
    assert seconds == seconds_after
    assert fraction == (2 * per_second - 10 - (per_second + offset) - 1) * step
    if replaced == "before wrap":
        assert time_base.pps_fraction == FRACTION_WRAP - 5 * step
    elif replaced == "after wrap":
        assert time_base.pps_fraction == 5 * step
    else:
        assert time_base.pps_fraction == 0


def test_switch_keeps_time():
    time_base = TimeBase()
    time_base.set_mode(True, 1000)
    time_base.set_mode(False, 2000)
    assert time_base.at(3000) == (0, 1000 * 2 + 1000 * 3 + 1000 * 2)
