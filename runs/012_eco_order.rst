===============================================
Run 012: the tree rebuilt and a port hold cell
===============================================

Run 012 is ``make signoff`` from a clean clone at commit 284088e (the tree
script that keeps two cells off one point, the ECO's mode sessions ending
with PRI, and a buffer beside each driver over the capacitance limit). The
first start at 25bc8c2 was stopped in global route to take 284088e, whose
only change is the ECO script, and resumed from the placed tree. The
testbench, open-item and document commit 77f0ed6 was pulled into the clone
during detailed route, before the ECO stamped its inputs, so the sign-off
command read the new bench and open items. No flow input differs between
284088e and 77f0ed6.

Flow and ECO
============

Global route had no overflow and detailed route ended with no violation.
The ECO sessions read and left the following worst slacks.

=========================================  ==========  ==========
ECO session (worst before, after)          Setup (ns)  Hold (ns)
=========================================  ==========  ==========
flow constraints, slow and fast            -0.331      -0.094
                                           +0.061      +0.060
shift, slow and fast                       --          -0.386
                                                       +0.060
shift, fast alone                          --          -0.296
                                                       +0.060
red, slow and fast                         +2.826      +0.031
                                                       +0.060
pri, slow and fast                         -0.366      +0.031
                                           +0.061      +0.060
pri, fast alone                            --          +0.031
                                                       +0.060
=========================================  ==========  ==========

The reroute after the ECO ended with no violation and no antenna error.
The capacitance step found no driver over the limit after ``repair_design``.

Clock tree
==========

No clock pin was left without a net, and the lost gate clone of run 011 is
gone. The routed tree kept run 011's figures (``make clock-tree``, slow).
This record first gave them as read on the sign-off extraction, which its
kept logs do not support. ``make signoff`` runs that step on the flow's
extraction (``6_final.spef``), run 012's build is gone, and the figures
agree with run 013's on the flow's extraction (2.510 ns and 0.366 ns) rather
than on the sign-off extraction (2.599 ns and 0.397 ns), so they are most
likely the flow's. Which extraction they came from is not known for
certain.

=======================  ==============  ========
Clock, mode              Insertion (ns)  Skew (ns)
=======================  ==============  ========
``core_clk``, PRI        2.505           0.358
``core_clk``, RED        2.512           0.358
``pclk``                 2.214           0.043
``dl_clk``               2.417           0.064
=======================  ==============  ========

The SRAMs are clocked 0.022 to 0.155 ns ahead of the mean flop arrival
(2.305 ns in PRI).

PRI setup through a shift hold cell
===================================

Sign-off failed PRI setup at slow on the enables of the front-end gate
clones::

    fail setup/pri/slow_1p08V_125C: -0.20471 ns (at least 0), smp_valid to
         u_front_end.u_pipeline_gate.u_cell_clone_10/GATE; 18 of 12450
         endpoints miss, by 2.93 ns in all

The path starts at ``smp_valid`` and passes ``hold8993``, a
``sg13g2_dlygate4sd3_1`` of 0.617 ns at slow, before the port's input
buffer. The shift session with the fast corner alone put it there for a
shift hold miss at fast (the session read -0.296 ns), so it delays every
path of the port, the PRI paths to the gate enables too. The PRI session
that followed, with both corners, read its worst setup at
``u_alloc.u_table.issue_frequency[9]`` (-0.366 ns) and mended it with one
resize, but did not see the port paths miss. It ended with +0.061 ns as its worst
setup, so it read these paths at least 0.27 ns better than sign-off did
with the slow corner alone. Putting PRI last
therefore did not close the miss of run 011.

The fix is in the ECO's mode script after this run. The port hold step,
which puts a delay cell at each endpoint pin that a port path misses, now
runs ahead of the resizer's own hold repair, so that a port's shared input
gets no delay cell. A last session with the slow corner alone repairs PRI
setup. A trial of the new sessions on run 012's repaired database is
described below.

Electrical
==========

Two pins were over their capacitance limit at slow in every mode after the
reroute: ``u_demod.u_message.time_word[25]`` Q at 303.1 fF against 300 fF
and the message RAM's ``A_DOUT[61]`` at 65.75 fF against 64 fF. The first
read 300 fF on the extraction before the ECO, just under the limit that the
new step checks. The step now splits every driver above 90% of its limit on
the extraction. On run 012's routed block before the ECO it chose eight
drivers, ``time_word[25]`` among them, and left no violator. The RAM output
read 78% of its limit before the ECO, so the 90% rule does not reach it.

Sign-off figures
================

The checks of ``make signoff``'s sign-off command were these.

=============  =======================================================================
Check          Result
=============  =======================================================================
design, size   pass
structure      pass
placement      pass
antenna        pass
equiv          pass, 6 of 6
grid           pass
crossings      pass, 12 of 12
bench          pass, 15 of 15 items (eight runs, 46 s)
parasitics     pass
electrical     fail, two pins over their capacitance limit (above)
slack          fail, PRI setup -0.205 ns at slow (above); hold met in every mode
               and corner, setup met in RED and shift
corners        pass
clocks         pass
constrained    pass
exceptions     pass
sdc            pass
coverage       pass
gatesim        pass, 16 of 16
power          pass, 33.55 mW
routing        pass
macros         pass
ir             pass
lvs            pass, 16 of 16
mutants        pass, 26 of 30 over all modules and 16 of 20 in control logic
rtl            pass, 7 of 7 (10 of 18,047 compare points rest on 20,000 random
               cycles, ``u_alloc.switch_drops_held`` among them)
drc            pass, 3 of 3 decks, no waiver
goals          pass
=============  =======================================================================

The verdict line was::

    SIGNOFF FAIL harebell_sbp (not signed off): 26 passed; failed: slack,
    electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The worst hold was +0.020 ns at fast, the cell area 749,060 um2, the wire
length 2.688 m and the power 33.55 mW (``runs/signoff.csv``). The lock check
does not apply in the build clone; in the project checkout
``signoff run --only lock`` passes. The sign-off
command took 1.8 hours, most of it in DRC.

Own checks
==========

Clock tree pass in PRI and RED, clock-pin slew not applicable (no limit in
the SDC), utilisation pass (53.0% synthesised, 56.3% with the synthesis
buffers, 64.2% in the layout), GDS keep-out and TopMetal2 pass, scan shift pass on all eight
chains (5,369 flops), reset simulation pass on both netlists, the views
comparison 14 of 14 within 0.03 ns with the shifted model refused, and
every negative case failed as it must. The long bench runs passed: store
437 s, PPS at half a second 723 s and 716 s, decimation 42 s.

Switching simulation
====================

The switching simulation ran at all three corners with ``clk_pri`` at
49.9/50.1%. It checked 128 of 128 records at every corner with none lost,
corrupted or repeated, and failed the sink phase at slow only.

======================  =========  =========  =========
Shortest phase (ns)     Slow       Typical    Fast
======================  =========  =========  =========
mux output, high/low    4.330      4.331      4.330
sinks, high             **4.289**  4.312      4.317
sinks, low              4.331      4.313      4.322
clock gates, low        4.310      4.302      4.314
======================  =========  =========  =========

The shortest high phase is at a register behind a gate clone. The kit has
one scan clock gate, ``sg13g2_slgcp_1``, and at slow its Liberty gives a
rise 23 ps slower than the fall with no load and 41 ps slower at 24 fF
(``report_dcalc`` on run 011: 0.234 ns against 0.193 ns at
``u_demod.u_pipe_gate.u_cell_clone_7``). The tree's share of the 40 ps in
the specification is 19 ps, so a gate clone alone uses it up. A stage ahead
of the gates whose fall is slower than its rise by about 15 ps at slow
(for example a pair of inverters with an unequal load) would move every
sink's high phase up and its low phase down by that much. The low phase
has 31 ps to spare at slow and 13 ps at typical. This is not built.

Trial of the new ECO sessions
=============================

The ECO was run again with the scripts of the commit after this run, on a
copy of run 012's routed block (its flow results, with ``make eco`` on 4
threads), and then ``signoff run --only parasitics,electrical,slack`` on the
result. That trial's ``eco.tcl`` still split only drivers over the limit.

=========================================  ==========  ==========
ECO session (worst before, after)          Setup (ns)  Hold (ns)
=========================================  ==========  ==========
shift, slow and fast (108 port cells)      --          -0.386
                                                       +0.060
shift, fast alone (69 port cells)          --          -0.158
                                                       +0.060
red, slow and fast                         +3.267      +0.031
                                                       +0.060
pri, slow and fast                         -0.366      +0.031
                                           +0.061      +0.060
pri, fast alone                            --          +0.031
                                                       +0.060
pri, slow alone                            +0.061      --
=========================================  ==========  ==========

The reroute ended with no violation and no antenna error. Sign-off read
PRI setup at +0.038 ns, so the port's shared input no longer carries a
delay cell. Two items remained::

    fail capacitance/pri/slow_1p08V_125C: 1 pins over; worst
         u_demod.u_message.time_word[25]$_DFF_P_/Q 301.2 fF (at most 300)
    fail hold/pri/fast_1p32V_m40C: -0.003226 ns (at least 0),
         u_record.message_head[3]$_DFF_PN0_/Q to
         u_store.u_record_ram.g_512x64.u_macro/A_DIN[35]

The 90% capacitance rule chooses ``time_word[25]``, as above. The hold miss
is the endpoint that also missed in run 011 (-0.018 ns), where the ECO
sessions read +0.060 ns before the reroute, so the reroute costs this
record RAM input 0.063 to 0.078 ns. It is left for the next run; a larger
hold margin at the SRAM data inputs in the fast-corner sessions is the
likely answer. The 177 delay cells at ports take about 2,900 um2.

A second trial
==============

A second trial ran the same way with two more changes: the capacitance
split at 90% of the limit, and a delay cell at each SRAM input pin under
0.14 ns of hold in the sessions that load the fast corner. The split chose
five drivers after ``repair_design``. The shift session with both corners
put 108 delay cells at port endpoints and 181 at SRAM inputs, and the
other sessions none. The reroute ended with no violation and no antenna
error.

``signoff run --only parasitics,electrical,slack`` on the result read
setup +0.078 ns and hold +0.068 ns, with every timing item met in every mode
and corner. One pin was left over its limit::

    fail capacitance/pri/slow_1p08V_125C: 1 pins over; worst
         u_demod.u_message_ram.g_256x64.u_macro/A_DOUT[61] 64.7 fF (at most 64)

That RAM output read 78% of its limit on the extraction before the ECO. The
split now takes SRAM outputs above 70%, and on run 012's block before the
ECO it then also chose ``A_DOUT[61]`` and ``A_DOUT[43]``; this last change
has not been through a trial with a reroute. The 289 delay cells of the
second trial take about 4,700 um2.
