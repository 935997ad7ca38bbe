==========================================================
Run 023: frozen die, hub cells by side and the root's lead
==========================================================

Run 023 is ``make signoff`` with ``FLOW_CORES`` 8 and ``CORES`` 8 in a
clone of commit fd644b2. Its ``build/`` started with run 022's synthesis,
whose stage inputs hash the same, so the flow began at the floorplan at
08:28. Against run 022 the flow freezes the die at 1,711.20 x 1,372.14 um
(run 022 sized it from its own synthesis, one site wider), gives the hub a
second cell for the branches beyond eight, leads the root with an inverter
pair in place of a ``buf_8``, and its ECO splits the loads of a long-wire
``buf_8`` or ``buf_16`` and repairs antennas only while the checker counts a
violation. During the ECO two later versions of
``flow/scripts/eco_route.tcl`` were taken into the clone, that of commit
31c13cb (with the hub move of commit 364ef2f) for its second reroute and
that of commit 78d704b for a third, and the testbench of commit d16a50d
for the sign-off command; the ECO stage's stamp was written again after
each, so that no stage ran twice. A clean run of the final commit builds the hub
assignment in the tree step instead (below).

Tree
====

The tree step was started four times and judged on the placed tree with
``make clock-phase``, which reads the sinks' shortest high phase and the
gates' shortest low phase at each corner. The second hub cell, first
driving the eastern five of the ten branches, left the gates' low phase at
4.294 ns at slow with run 022's ``buf_8`` lead, against 4.300 ns in run 022,
since the lighter hubs lengthen the high phase. The second start built
the tree with no lead, and cells put ahead of its root by a scratch script
read:

==========================  ==========  =========
Ahead of the root           Sinks high  Gates low
==========================  ==========  =========
nothing                     4.340 ns    4.284 ns
``buf_8`` (run 022)         4.330       4.295
``buf_2``                   4.305       4.320
``inv_2``, ``inv_4``        4.317       4.307
``inv_4``, ``inv_4``        4.322       4.302
==========================  ==========  =========

An inverter pair put in by the tree step stopped the tree builder's
inverter repair on the held combining net (ODB-0373), so the post-tree
step puts it in. Legalised, two ``inv_4`` read 4.326 and 4.298 ns, and an
``inv_2`` ahead of an ``inv_4`` 4.322 and 4.303 ns at slow (4.339 and 4.303
at typical, 4.336 and 4.321 at fast); the run went on with that pair at
09:25. The placed tree read an insertion of 2.387 ns (PRI) and 2.416 ns
(RED) and a skew of 0.386 ns (run 022: 2.499, 2.543 and 0.436 ns).

Global route had no overflow, and its repair ended at +0.002 ns setup with
hold repaired; detailed route ended clean at 10:08.

The routed base missed the insertion badly on the ECO's extraction: 2.740
and 2.776 ns, skew 0.803 ns, latest at the store FIFO. The south-east
branch chain, alone among the eastern hub's five, took 0.593 ns from the
hub to its first repeater (0.570 ns transition at its input): its net
ran 2,847 um, out to x 162 um and round the west of the FFT logic, to a
repeater 400 um south of the hub. Run 022 routed the same chain round the
west too, but on the one hub net that also carried the south-west chains
(0.309 ns). A global route of the routed base with the chains moved to the
hub of their side (south-east beside the south-west ones) read 0.092 ns
at that input, against 0.302 ns as built. The ECO's reroute does that move
for a tree whose hubs split by x, and from commit 364ef2f the tree step
builds it.

ECO
===

The ECO started from setup +0.394 and hold -0.196 ns on the base
extraction and ended its mode sessions at hold +0.060 ns. Its first
reroute ended with six Metal5 shorts between ``net8981`` and the supply
straps over ``u_demod.u_state1_ram``: the ECO's legalisation had moved
``sram_antenna_776``, the diode of that SRAM's ``A_DIN[41]``, from below the
SRAM (903 um) to above it (979 um), so the net crossed the SRAM on Metal5.
The second round split no load (each far load was on a single-load wire
buffer, made a ``buf_16``), gave three drivers a ``buf_8`` beside them, and
its reroute moved four chains to the hub of their side and ended with three
shorts on the same net. That run was stopped, and the third reroute
(11:29, ``eco_route.tcl`` of commit 78d704b) put 28 SRAM input diodes that
stood across their SRAM edge back outside it and routed clean with no
antenna violation. Its GDS was written at 12:03.

The first sign-off start stopped at once: the post-tree step had named the
lead inverters' nets like the cells (``clock_root_lead_1``), and the
netlist reader refused the clash. ``flow/scripts/rename_clashes.tcl``
renamed the two nets in the final database (12:04), and commit d6bf4fe
names them apart in the flow. ``make signoff`` then ran on from the ECO.

Sign-off
========

The sign-off command (12:05 to 13:11, beside the views, the own checks,
the switching simulation and the long runs) passed design, size,
structure, equivalence, antenna, grid, bench (17 of 17), placement,
parasitics, corners, crossings (12 of 12), clocks (27 of 27),
constrained, exceptions, sdc, coverage, routing, power, LVS (16 of 16),
macros, IR drop, gate-level simulation (20 of 20), mutants (seven
survivors: 7, 9, 15, 32, 91, 92, 107), RTL and DRC (3 of 3 decks, no
waiver, 3,928 s), and failed three checks::

    SIGNOFF FAIL harebell_sbp (not signed off): 25 passed; failed: slack, electrical, goals
    fail hold/shift/slow_1p08V_125C: -0.14173 ns (at least 0), apb_paddr[10] to u_apb.u_slave.request_address[8]$_DFFE_PP_/D; 29 of 13222 endpoints miss, by 2.377 ns in all
    fail hold/shift/typ_1p20V_25C: -0.046655 ns (at least 0), apb_paddr[10] to u_apb.u_slave.request_address[8]$_DFFE_PP_/D; 22 of 13222 endpoints miss, by 0.474 ns in all
    fail hold/shift/fast_1p32V_m40C: -0.032024 ns (at least 0), apb_pwdata[14] to u_apb.u_slave.request_data[14]$_DFFE_PP_/D; 24 of 13222 endpoints miss, by 0.3869 ns in all
    fail pending/fanout/*: nothing fails under the pending row harebell_sbp:electrical:fanout/*: remove the row
    fail pending/die_area_um2*: nothing fails under the pending row harebell_sbp:goals:die_area_um2*: remove the row

Electrical and goals failed only on their open-item rows from run 022:
the hub fanout, the transitions and the die area (1,711.20 x 1,372.14 um,
2.3480e6 um2) now pass, and the rows are gone. The hold misses run from
the APB inputs into the slave's request registers, whose clock runs
through the ``pclk`` tree's three balance delay cells. The ECO's ``shift``
sessions had left them at +0.060 ns on the base extraction; in a timing
session of the ECO's last database before the reroutes, this path's input
delay, which counts from the mean ``scan_clk`` arrival, started at
3.780 ns, and in sign-off's report of the final block at 3.443 ns, with
the same cells on the data path and the capture clock within 4 ps. The
last reroute moved four branch chains after the timing sessions, which is
one change the sessions did not see; the shift of the reference was not
traced further. Its record: cell area 820,290 um2, power 39.24 mW, wire
2.943 m, setup +0.440 ns, hold -0.142 ns (+0.018 ns outside ``shift``),
47,356 timed endpoints. ``runs/signoff.csv`` keeps run 018's figures, the
last that said SIGNOFF PASS.

Own checks
==========

On the sign-off extraction (slow, 5% late derate) the tree check passed
with a ``core_clk`` insertion of 2.499 ns (PRI) and 2.534 ns (RED) and a skew
of 0.441 ns, ``pclk`` 2.654 and 0.056 ns, ``dl_clk`` 2.211 and 0.092 ns.
The clock-pin slew passed in every mode at every corner (0.289 ns at slow,
0.243 typical, 0.213 fast). The ``shift`` exceptions (602 and 23
endpoints), utilisation (53.0% synthesised, 820,290 um2 of cells in the
layout), the GDS keep-out, the scan shift through all eight chains (5,370
flops), the four-state reset simulation and the views comparison (0 of 14
slacks off by more than 0.03 ns, a shifted model refused) passed.

The switching simulation (``clk_pri`` at 49.9/50.1%, 200 switches, the
views' extraction) passed at the sinks at every corner and missed at the
clock gates' low phase at slow and typical, as run 022 did:

=========  ==========  =========  =========  ==========  ==========
Corner     Sinks high  Sinks low  Gates low  Gates high  Records
=========  ==========  =========  =========  ==========  ==========
slow       4.308 ns    4.317      **4.298**  4.338       128 of 128
typical    4.329       4.309      **4.300**  4.347       128 of 128
fast       4.323       4.323      4.315      4.335       128 of 128
=========  ==========  =========  =========  ==========  ==========

The typical figure is under 4.3 ns by less than half a picosecond. From
the placed tree the sinks lost 14 ps at slow and the gates 5 ps, where run
022's gates lost none, so the margin between them (8 ps at slow) is the
same as run 022's, and moves only between sinks and gates with the cells
ahead of the root. No record was lost, corrupted or repeated. The long
bench runs passed (decimation, store, pps_second, pps_before_half).

Against run 022
===============

=========================================  ================  ================
Figure                                     Run 022           Run 023
=========================================  ================  ================
Sign-off verdict                           SIGNOFF FAIL      SIGNOFF FAIL
Slack items                                57 of 57          54 of 57
Electrical items (without open rows)       16 of 28          28 of 28
Die width                                  1,711.68 um       1,711.20 um
``core_clk`` insertion, PRI / RED          2.712 / 2.756 ns  2.499 / 2.534 ns
``core_clk`` skew                          0.577 ns          0.441 ns
Clock-pin slew at slow                     0.309 ns          0.289 ns
Gates' low phase, slow / typical           4.300 / 4.299 ns  4.298 / 4.300 ns
Cell area (sign-off)                       817,720 um2       820,290 um2
=========================================  ================  ================

The next run of the final commit builds the hubs by side in the tree step,
so that the ECO's timing sessions see the routed tree's assignment, and
its ECO puts the diodes back before each of its two reroutes.
