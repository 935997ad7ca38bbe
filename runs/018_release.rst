======================================================================
Run 018: clean rebuild with the ECO's second round (release candidate)
======================================================================

Run 018 is ``make signoff`` from a clean clone of commit e1f3910, with
``FLOW_CORES`` 8, ``CORES`` 8 and ``build/`` an empty folder under
/var/cache. It is the first full run of the ECO's second round (commit
a445116). It started at 14:00 and ran beside the tree trials of run 019
(3 threads each) and, from 15:00, run 020 (lowered in priority from
16:03). Synthesis took 1 minute, floorplan 1, placement 4, the tree 3,
global route 9, detailed route and the GDS 23, the ECO 67 minutes with its
two rounds, and the sign-off command 61 minutes (3,416 s to the last check,
DRC).

Flow and ECO
============

Synthesis, floorplan, placement and the tree step are those of run 016:
the tree step's database is byte for byte run 016's (and that of commit
6c4061a's default tree). Global route had no overflow.

The ECO's first round upsized two ``scan_clk`` repeaters
(``clock_scan_1_1`` and ``clock_scan_2_1`` to ``sg13g2_buf_8``) against the
0.30 ns clock-path limit, put the delay cell on ``scan_clk`` ahead of the
downlink test mux, added 76 delay cells at ports and 144 at SRAM inputs in
the sessions with both corners and 26 and 1 in those with the fast corner
alone, and rerouted. Its PRI session ended with setup +0.526 ns. The
second round extracted the rerouted block, gave 25 long-wire drivers a
cell two sizes larger (``fanout6893`` and 22 others to
``sg13g2_buf_16``), rerouted again with no violation, and wrote the GDS.

Sign-off
========

The sign-off command ended::

    SIGNOFF PASS harebell_sbp: 28 passed; not applicable: lock, frozen,
    rebuilt, levels, faults, record

Every item passed: slack 57 of 57 (setup +0.519 ns, hold +0.059 ns),
electrical 28 of 28, clocks 27 of 27 (the ``shift`` port skew that run 016
missed included), DRC 3 of 3 decks without waiver, LVS 16 of 16,
structure, crossings, equivalence, routing, IR drop, power, gate-level
simulation, coverage and mutants. Its record (``runs/signoff.csv``): cell
area 811,539 um2, power 37.41 mW, wire 2.897 m, 47,472 timed endpoints.
Against run 013 (release 1.1) setup is 0.478 ns better and hold 0.010 ns
less, for 7.9% more cell area and 11% more power, from the transition
repair, the reset trees and the gate clones in groups of two.

Own checks
==========

In ``make signoff`` (flow extraction, slow, 5% late derate) the clock tree
check passed: ``core_clk`` insertion 2.610 ns in PRI and 2.612 ns in RED,
skew 0.552 ns; ``pclk`` 2.601 and 0.053 ns, ``dl_clk`` 2.142 and
0.056 ns. Run by hand on the sign-off extraction of the same block (the
views' SPEF) it missed::

    FIGURE core_clk_insertion_pri_ns          2.701
    FIGURE core_clk_skew_pri_ns               0.578
    MISS core_clk insertion ... over 2.7 ns   (latest 2.701 ns at u_front_end.window_q[14]$_DFFE_PN0P_/CLK)
    FIGURE core_clk_insertion_red_ns          2.703

with ``pclk`` 2.622 and 0.056 ns and ``dl_clk`` 2.181 and 0.059 ns. The
sign-off extraction reads the routed clock nets 0.09 ns slower than the
flow's, as in run 013 (2.599 against 2.510 ns). Commit 80adbd7 makes
``make signoff`` run the clock checks on that extraction.

The clock-pin slew check passed in every mode and corner, on the flow's
extraction (0.243, 0.206 and 0.187 ns at slow, typical and fast, ``shift``
included) and on the sign-off extraction by hand (0.267, 0.206 and
0.173 ns). The ``shift`` exception check passed (602 endpoints of the
held words' exception, every one a functional D pin with SCE at 1),
utilisation read 53.0% synthesised and 67.1% in the layout, the GDS
keep-out check, the scan shift through all eight chains (5,369 flops),
the four-state reset simulation, the views comparison (0 of 14 slacks off
by more than 0.03 ns, a shifted model refused) and the long bench runs
passed, and every own check failed on its bad input.

The switching simulation (``clk_pri`` at 49.9/50.1%, 200 switches, views'
extraction) missed at slow and passed at typical and fast:

=========  ==========  ==========  =========  =========  ==========
Corner     Mux output  Sinks high  Sinks low  Gates low  Records
=========  ==========  ==========  =========  =========  ==========
slow       4.325 ns    **4.287**   4.346      4.324      128 of 128
typical    4.330 ns    4.317       4.322      4.308      128 of 128
fast       4.328 ns    4.322       4.325      4.314      128 of 128
=========  ==========  ==========  =========  =========  ==========

No record was lost, corrupted or repeated. The tree's share of the high
phase at slow read -31.3 to -7.4 ps at the free sinks and -37.0 to
-12.0 ps behind the gate clones, as in run 016. ``make signoff`` therefore
ended with an error, from that one simulation.

Release run
===========

After ``make signoff``, ``signoff run --release`` ran on the same
database in the build clone (``-j 8``, ``--out build/signoff_release``),
with the ``runs/signoff.csv`` that the main run had written.
It took about 40 minutes and said::

    SIGNOFF PASS harebell_sbp: 29 passed; not applicable: lock, frozen,
    rebuilt, levels, faults

Its record check passed 19 of 19 figures. The sink phase and the insertion
on the sign-off extraction are own-check targets, which the release bars do
not read. Release 1.1 meets the insertion target (2.599 ns on the sign-off
extraction) that run 018 misses by 1 and 3 ps, so run 018 is not declared
release 1.2, and release 1.1 stays the hand-off.
