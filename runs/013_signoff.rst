=======================================================
Run 013: the ECO's port and SRAM hold cells, rebuilt
=======================================================

Run 013 is ``make signoff`` from a clean clone at commit 095aa81, with
``FLOW_CORES`` 8 and ``build/`` empty, run beside run 014. It is the first
full rebuild with the ECO changes that the trials on run 012's block
proved: a delay cell at each endpoint pin that a port path misses, ahead
of the resizer's own hold repair; a delay cell at each SRAM input under
0.14 ns of hold in the sessions that load the fast corner; a last PRI
session with the slow corner alone; and the capacitance split of every
driver above 90% of its limit on the extraction (70% for SRAM outputs).
Commit 095aa81 also holds the switchable trial tree of run 014, off by
default, and the per-sink phase split of the switching report; neither
changes the default flow's results. A first start of this run at df9f84a
was lost with the machine it ran on, before its sign-off had ended.

Flow and ECO
============

The flow's stages gave run 012's figures again: the tree step read
setup -0.042 ns, hold +0.036 ns and the shortest placed high phase
4.2901 ns; global route had no overflow, and detailed route ended with no
violation. The ECO read and left the following worst slacks.

=========================================  ==========  ==========
ECO session (worst before, after)          Setup (ns)  Hold (ns)
=========================================  ==========  ==========
flow constraints, slow and fast            -0.331      -0.094
                                           +0.061      +0.060
shift, slow and fast                       --          -0.386
                                                       +0.067
shift, fast alone                          --          -0.158
                                                       +0.061
red, slow and fast                         +3.267      +0.081
red, fast alone                            --          +0.081
pri, slow and fast                         -0.366      +0.081
                                           +0.061      +0.081
pri, fast alone                            --          +0.081
pri, slow alone                            +0.061      --
=========================================  ==========  ==========

The capacitance step split seven drivers. The shift session with both
corners put 108 delay cells at port endpoints and 181 at SRAM inputs, the
shift session at fast alone 69 at port endpoints, and the other sessions
none. The reroute ended with no violation and no antenna error.

Clock tree
==========

``make signoff`` runs ``make clock-tree`` on the flow's extraction of the
final block (``6_final.spef``). After the run, the same check ran on the
sign-off extraction (``make clock-tree SPEF=build/signoff/views/parasitics/
slow_1p08V_125C.spef CHECKS=build/checks_signoff_rc``). Both passed, at
slow with the 5% late derate.

=======================  ==============  ===========  ==============  ===========
Clock, mode              Insertion (ns)  Skew (ns)    Insertion (ns)  Skew (ns)
                         flow RC         flow RC      sign-off RC     sign-off RC
=======================  ==============  ===========  ==============  ===========
``core_clk``, PRI        2.510           0.366        2.599           0.397
``core_clk``, RED        2.519           0.366        2.608           0.397
``pclk``                 2.218           0.049        2.268           0.053
``dl_clk``               2.415           0.063        2.492           0.069
=======================  ==============  ===========  ==============  ===========

On the sign-off extraction the SRAMs are clocked 0.016 to 0.167 ns ahead
of the mean flop arrival (2.371 ns in PRI; 0.018 to 0.158 ns and 2.305 ns
on the flow's).

Sign-off figures
================

The sign-off command of ``make signoff`` read these checks.

=============  =======================================================================
Check          Result
=============  =======================================================================
design, size   pass
structure      pass
placement      pass
grid           pass, 7 of 7
antenna        pass
bench          pass, 15 of 15 items
equiv          pass, 6 of 6
parasitics     pass
electrical     pass, 28 of 28 (worst slew 2.473 ns against 2.507 ns, worst
               capacitance 281.1 fF against 300 fF, at slow)
slack          pass, 57 of 57: worst setup +0.042 ns and recovery +0.041 ns
               in PRI at slow, worst hold +0.069 ns
corners        pass
crossings      pass, 12 of 12
constrained    pass
clocks         pass
sdc            pass
exceptions     pass
routing        pass, 0 of 44,534 signal nets open, no violation
coverage       pass
power          pass, 33.56 mW
gatesim        pass, 16 of 16
ir             pass, 0.034% VDD and 0.030% VSS
macros         pass
lvs            pass, 16 of 16
rtl            pass, 7 of 7 (10 of 18,047 compare points rest on 20,000 random
               cycles, ``u_alloc.switch_drops_held`` among them)
mutants        pass, 26 of 30 over all modules and 16 of 20 in control logic
drc            pass, 3 of 3 decks, no waiver
goals          pass
=============  =======================================================================

The verdict line was::

    SIGNOFF PASS harebell_sbp: 28 passed; not applicable: lock, frozen,
    rebuilt, levels, faults, record

The cell area is 752,294 um2, the wire length 2.693 m and the power
33.56 mW (``runs/signoff.csv``, which this run's ``--record`` wrote). The
lock check does not apply in the build clone; in the project checkout
``signoff run --only lock`` passes. The sign-off command took 1.1 hours,
most of it in DRC (3,984 s).

Own checks
==========

Clock tree pass in PRI and RED, clock-pin slew not applicable (no limit in
the SDC), utilisation pass (53.0% synthesised, 56.3% with the synthesis
buffers, 64.4% in the layout), GDS keep-out and TopMetal2 pass, scan shift
pass on all eight chains (5,369 flops), reset simulation pass on the
synthesised and the final netlist, the views comparison 14 of 14 within
0.03 ns with the shifted model refused, and every negative case failed as
it must. The long bench runs passed: store 304 s, PPS at the second
503 s, PPS before the half second 514 s, decimation 26 s.

Switching simulation
====================

The switching simulation ran at all three corners with ``clk_pri`` at
49.9/50.1%. It checked 128 of 128 records at every corner with none lost,
corrupted or repeated, and failed the sink phase at slow only. That miss
is the only step of ``make signoff`` that failed, so the command exited
with status 1; the switching checks' own bad inputs all failed as they
must.

======================  =========  =========  =========
Shortest phase (ns)     Slow       Typical    Fast
======================  =========  =========  =========
mux output, high/low    4.331      4.330      4.330
sinks, high             **4.290**  4.314      4.318
sinks, low              4.328      4.314      4.323
clock gates, low        4.308      4.303      4.315
======================  =========  =========  =========

The per-sink split of the tree's share of the high phase
(``tools/switching/phase_split.py`` on each corner's SDF) read:

=================  ================  ================  ================
Share (ps)         Slow              Typical           Fast
=================  ================  ================  ================
free sinks         -27.6 to +2.7     -3.9 to +18.5     +0.2 to +10.2
gated sinks        -44.3 to -3.1     -19.0 to +11.6    -8.8 to +5.7
=================  ================  ================  ================

The whole miss is behind the gate clones: at slow the split leaves the
free sinks at 4.303 ns or more, and an ``sg13g2_slgcp_1`` with its group's 20 to 30 fF
rises 36 to 44 ps slower than it falls. Run 014 is the trial of inverter
pairs behind the gates.

Release run
===========

After ``make signoff`` ended, ``signoff run --release`` ran on the same
database in the build clone (``-j 8``, its own ``--out``), with the
``runs/signoff.csv`` that the main run's ``--record`` had written. It took
about 35 minutes and said::

    SIGNOFF PASS harebell_sbp: 29 passed; not applicable: lock, frozen,
    rebuilt, levels, faults

Its record check passed 19 of 19 figures. Run 013 is release 1.1. The
open sink phase is an own-check target, which the release bars do not
read; it is stated in the integration notes.
