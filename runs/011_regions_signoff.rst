================================================
Run 011: region taps, port hold and a lost sink
================================================

Run 011 is ``make signoff`` from a clean clone at commit 47959cd (region
taps, SRAM window 0.40 ns, scan output buffers, fast-corner ECO sessions).
Two later commits were pulled into the clone before the stages that read
them: fd94742 (hold repair in the fast-corner sessions) before the ECO, and
the testbench and open-item commits up to 39c6503 before the sign-off
command. The ECO ran twice, because the first pull came after ``make`` had
stamped the ECO's inputs; both runs gave the same database (same via count
and logs). The session ended with the sign-off command still running, so
only the checks listed below had finished.

Clock tree
==========

The region taps held the routed tree close to its placed figures.

=====================================================  ==============  ========
``make clock-tree``, PRI, slow                         Insertion (ns)  Skew (ns)
=====================================================  ==============  ========
run 009, routed, flow extraction                       3.425           1.419
run 011, placed tree                                   2.431           0.483
run 011, routed after the ECO, flow extraction         2.489           0.337
run 011, routed after the ECO, sign-off extraction     2.574           0.365
=====================================================  ==============  ========

RED read 2.499 ns and 0.337 ns. ``pclk`` and ``dl_clk`` read 0.038 and
0.059 ns of skew. The SRAMs ended 0.04 to 0.13 ns ahead of the mean flop
arrival, since the narrower window binds.

A sink lost by the tree builder
===============================

Sign-off failed structure and crossings on one gate clone::

    fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven":
         u_alloc.u_table.g_channel[25].u_gate.u_cell_clone_1.CLK
    fail clocked/pri: 1 registers whose clock pin can switch and takes no clock of the SDC:
         u_alloc.u_table.g_channel[25].word[4]

The tree script had placed that clone on exactly the point of
``u_alloc.u_table.g_channel[2]``'s clone 5, since both groups have the
same centre. The clone's CLK pin was on ``clock_tap_south_west_0_1_net``
after the script and on no net after ``clock_tree_synthesis``: the tree
builder keys its sinks by pin location and dropped one of the two. The
scan shift check failed chain 2 on the same register group ("pattern
leaves nowhere"). Commit 9c431f1 moves a cell placed on a taken point
along by one site, and the tree step now stops when a clock pin is left
without a net. Rerun on run 011's placed block, the tree builder left no
clock pin without a net; the stop was seen on run 011's tree database and
not on run 009's. Run 011 itself is not rebuilt with the fix.

ECO
===

=========================================  ==========  ==========
ECO session (worst before, after)          Setup (ns)  Hold (ns)
=========================================  ==========  ==========
flow constraints, slow and fast            -0.208      -0.070
                                           +0.066      +0.060
pri, slow and fast                         -0.041      -0.086
                                           +0.056      +0.060
pri, fast alone                            --          -0.005
                                                       +0.060
shift, slow and fast                       --          -0.289
                                                       +0.060
shift, fast alone                          --          -0.130
                                                       +0.060
=========================================  ==========  ==========

Sign-off figures
================

The finished checks, from ``make signoff``'s log, were these.

=============  =======================================================================
Check          Result
=============  =======================================================================
design, size   pass
structure      fail, the lost clone above
placement      pass
antenna        pass
bench          pass, 14 of 14 runs
grid           pass
crossings      fail on the lost clone's register, 10 of 12 items
coverage       pass
parasitics     pass
electrical     fail, one pin at 310.3 fF against 300 fF (``u_record.u_time.seconds[11]``
               Q) in every mode at slow; slew, fanout and port buffers pass
slack          fail: setup in PRI -0.114 ns (14 endpoints, -1.468 ns in all), hold at
               fast -0.018 ns at the record RAM's ``A_DIN[35]`` in every mode; hold at
               slow and typical, shift output hold, and setup in RED and shift pass
corners        pass
routing        pass
clocks         pass
constrained    fail on the lost clone's register (no clock, four unconstrained endpoints)
sdc            pass
exceptions     pass
gatesim        fail on the final netlist's workload run (34 seeds after frame 2 against
               33, from every start), the lost clone's register group; the synthesised
               netlist passes
equiv          fail on the same register group's clock, 5 of 6 items
macros         pass
lvs            pass, 16 of 16
mutants        open, 25 of 30 (the open row)
rtl            fail on the same register group's clock, and 15 registers undecided with
               differences elsewhere (``u_alloc.switch_drops_held`` and others), which
               read the channel table
=============  =======================================================================

The PRI setup miss runs from ``smp_valid`` to the front-end pipeline gate
clones' GATE pins through ``hold9004``, a delay cell of 0.617 ns at slow
that the shift session with the fast corner alone put behind the port. That
session sees neither the slow corner nor PRI. Run 009's shift output hold
miss (-0.129 ns) and its typical-corner hold miss are gone, and so are the
four slew pins and the scan outputs' port buffers.

Own checks: clock tree pass in PRI and RED, clock-pin slew not applicable
(no limit in the SDC), utilisation pass (53.0% synthesised, 64.2% in the
layout), GDS keep-out and TopMetal2 pass, reset simulation pass on both
netlists, the negative cases of the layout checks fail as they must, scan shift fail on
chain 2 (the lost clone), views comparison 14 of 14 within 0.03 ns, and the
shifted model refused.

Switching simulation
====================

The switching simulation ran at all three corners with ``clk_pri`` at
49.9/50.1%. It checked 128 of 128 records at every corner with none lost,
corrupted or repeated, and failed the sink phase at slow only.

======================  =========  =========  =========
Shortest phase (ns)     Slow       Typical    Fast
======================  =========  =========  =========
mux output, high/low    4.330      4.331      4.330
sinks, high             **4.288**  4.312      4.320
sinks, low              4.327      4.314      4.322
clock gates, low        4.307      4.303      4.314
======================  =========  =========  =========

Run 009 read 4.278 ns high at slow. The gate clones rise about 40 ps slower
than they fall, and the tree step already read 4.290 ns on placement
estimates, so the remaining miss lies in the cells' duty balance rather
than in the routed tree.

Not finished
============

DRC, IR drop, power and the remaining sign-off
checks were still running when the session ended, so they have no figure
from run 011.
The long bench runs were not part of run 011's ``make signoff``, whose
recipe was read before they were added.
