=============================================
Run 016: transition limits and gate groups
=============================================

Run 016 is ``make signoff`` from a clean clone at commit f755ea1, with
``FLOW_CORES`` 8 and ``build/`` empty. It carries the transition limits,
the reset trees, gate groups of two and the lead buffer ahead of the clock
root (trial D of run 015). Its tree step read the same figures as trial D
(``cts_core_clk_high_min_ns`` 4.3033, setup -0.073 ns), and global route
had no overflow.

ECO and sign-off
================

The ECO's mode sessions ended with setup +0.526 ns in ``pri`` at slow (run
013: +0.123 ns) and hold +0.060 ns. The sign-off command passed slack in
every mode and corner (57 of 57 items), structure, crossings, equivalence,
LVS, routing, IR drop, power, gate-level simulation, coverage and mutants,
and failed two checks::

    FAIL  electrical   25 of 28 items passed
        fail slew/pri/slow_1p08V_125C: 16 pins over; worst _56377_/A1 1.275 ns (at most 1)
    FAIL  clocks       26 of 27 items passed
        fail port_skew/shift/slow_1p08V_125C/scan_clk: 1.4591 ns (at most 1.2),
             u_store.u_sender.dl_last$_DFFE_PN0P_/CLK at 2.709, mean 4.168; 42 of 185 port registers over

It finished at a lower priority beside run 017 and ended::

    SIGNOFF FAIL harebell_sbp (not signed off): 26 passed; failed: clocks, electrical;
    not applicable: lock, frozen, rebuilt, levels, faults, record

DRC passed on all three decks without waiver. Its figures against run 013:
cell area 811,560 um2 (752,294), wire 2.897 m (2.693 m), power 37.39 mW
(33.56 mW), 41,237 synthesis cells (unchanged). The area grew by the
transition repair, the reset trees and the 780 more gate clones.

The 16 pins sit on eight nets of wire and fanout buffers. The resizer
judges a net by the slew at its driver, which a long wire hides: the ECO's
repair left ``wire6058`` (``sg13g2_buf_8``, one load) at 1.145 ns on its
far pin as it found it, and took ``fanout6893`` from ``buf_2`` to ``buf_4``
against a 0.476 pF routed net. In shift the ``dl_clk`` registers are
clocked 1.5 ns before the ``core_clk`` ones, because ``scan_clk`` reaches
the downlink test mux about 1.3 ns before the ``core_clk`` test muxes; the
``dl_clk`` tree in PRI came out 0.27 ns earlier than in run 013, which had
kept the spread under 1.2 ns.

Own checks
==========

``make clock-tree`` (slow, flow extraction) read ``core_clk`` insertion
2.612 ns in PRI and 2.616 ns in RED with skew 0.559 ns (the window RAM's
clock at 2.053 ns against the latest flop at 2.612 ns), ``pclk`` 2.596 and
0.052 ns, ``dl_clk`` 2.147 and 0.055 ns. The clock-pin slew check passed in
``pri`` and ``red`` at every corner (0.242 ns at slow) and in ``shift`` at
typical and fast, and missed in ``shift`` at slow::

    MISS clock_scan_1_1/X slew 0.311 ns over 0.30 ns (scan_clk)
    MISS clock_scan_1_2/A slew 0.348 ns over 0.30 ns (scan_clk)

These are the ``scan_clk`` repeaters, ``sg13g2_buf_4`` every 500 um. The
shift exception check passed (23 and 602 endpoints), as did utilisation
(67.1% in the layout, cell area 811,563 um2), the GDS keep-out, scan shift
through all eight chains, the reset simulation on both netlists, the views
comparison and the long runs (store 233 s, PPS 388 and 387 s, decimation
21 s). Every negative case failed as it must.

The switching simulation (``clk_pri`` at 49.9/50.1%, 200 switches) read::

    slow  sinks high 4.288 ns, low 4.343 ns; gates low 4.321 ns; mux output 4.327 ns
    typ   sinks high 4.318 ns, low 4.321 ns; gates low 4.308 ns
    fast  sinks high 4.325 ns, low 4.324 ns; gates low 4.313 ns
    records 128 of 128 at every corner, none lost, corrupted or repeated

    phase split slow: free   sinks 2080  high phase share -31.2 to -7.2 ps
    phase split slow: gated  sinks 3120  high phase share -37.7 to -12.6 ps

The gated sinks' worst share improved from -44.3 ps (run 013) to -37.7 ps,
but the free sinks' fell from -27.6 to -31.2 ps and the mux output from
4.331 to 4.327 ns, so the shortest sink high phase at slow moved from
4.290 to 4.288 ns. On the routed block before the ECO,
``tools/clock_phase.tcl`` with the sign-off extraction read 4.3028 ns at
the slow sinks against 4.3248 ns on the placed tree: the upstream tree
lost 10 to 15 ps from placement to routing on the trunk and the tree
builder's levels, twice run 013's shift. This fourth attempt at the sink
phase missed; it stays in ``signoff/pending``.

Outcome
=======

Commits 523bd38 and 05f2c15 give the ECO three steps: a larger driver for
clock nets whose slew passes 85% of the clock-path limit (off the trunk), a
delay cell on the downlink test mux's ``scan_clk`` input, and a repeater
halfway along each net whose slowest load passes 80% of its limit on the
extraction. Run 017 runs them on run 016's routed block.
