=======================================================================
Run 024: the port budgets' reference with the wires, later ECO rounds
=======================================================================

Run 024 is ``make signoff`` with ``FLOW_CORES`` 8 and ``CORES`` 8 in a
clone of commit b70feaf. Its ``build/`` started with run 023's synthesis,
floorplan and placement, whose stage inputs hash the same, so the flow
began at the tree step at 14:00. Against run 023 the tree step builds the
two hub cells by side (commit 364ef2f), an ``sg13g2_inv_4`` ahead of an
``sg13g2_inv_2`` leads the root (commit 4aaab90), the ECO puts SRAM input
diodes back outside their SRAM before each reroute (commit 78d704b), and
the ECO's mode sessions read the extraction ahead of the SDC as well as
after it (commit b70feaf).

Shift hold of run 023
=====================

Run 023 signed off hold in ``shift`` at -0.142 ns from the APB inputs to
the slave's request registers, where its ECO sessions had read +0.060 ns.
The port budgets count from the register nearest the mean clock arrival,
which ``at_mean_arrival`` picks when the SDC is read. Sign-off reads the
extraction first; the ECO's sessions and the own timing sessions read the
SDC first, with no wires loaded. On run 023's final block with sign-off's
slow extraction, a session that reads the SDC first picks
``u_alloc.u_guard.count[105]`` and reads the path
``apb_paddr[10]`` to ``u_apb.u_slave.request_address[8]`` at -0.06 ns;
one that reads the extraction first picks
``u_fft.u_butterfly.bank1_capture[10]``, as sign-off did, and reads
-0.14 ns. From commit b70feaf both read the extraction before and after
the SDC. In run 024 the ECO's ``shift`` session started at -0.150 ns hold,
put 73 delay cells at ports and 110 at SRAM inputs, and ended at
+0.061 ns; sign-off's slack check passed every hold item.

Tree and route
==============

``make clock-phase`` on the placed tree read the sinks' shortest high
phase at 4.319 ns and the gates' shortest low phase at 4.309 ns at slow
(4.333 and 4.310 ns at typical, 4.334 and 4.323 ns at fast); run 023's
placed tree read 4.322 and 4.303 ns with the other order. Global route had
no overflow, and its repair ended at -0.067 ns setup with hold repaired.
Detailed route ended clean at 14:39. On the base extraction the routed
tree read an insertion of 2.522 ns (RED) and a skew of 0.505 ns, and
``make clock-phase`` 4.316 ns at the sinks and 4.306 ns at the gates at
slow.

A switching simulation of the routed base at slow (``make switching-slow``
with the base extraction, beside the ECO) read the sinks' high phase at
4.304 ns and the gates' low phase at 4.300 ns, a miss of less than half a
picosecond, with 128 of 128 records.

ECO
===

The ECO (14:41 to 15:30) started from setup +0.453 ns and hold -0.053 ns
on the base extraction, and its mode sessions ended with hold at +0.088 ns
in ``pri`` and ``red`` and +0.061 ns in ``shift``, and setup at +0.431 ns
in ``pri``. Both reroutes ended with no violation and no antenna
violation. The second round made eight long-wire drivers a ``buf_16``,
gave five registers or gates a ``buf_8`` beside them, split the loads of
four buffers with a twin, and made five single-load buffers a ``buf_16``.

First sign-off start
====================

The sign-off command started at 15:30 and was stopped at 15:53, before
DRC, LVS, gate-level simulation, mutants and coverage, once slack and
electrical had reported: slack passed every item and failed only on the
open-item row for run 023's shift hold, which no longer failed (the row is
gone); electrical failed on one pin, ``_70536_/A`` at 1.052 ns against
1.0 ns at slow in every mode. Its driver ``load_slew5496``, made a
``buf_16`` by the second round, drove one load over a 528 fF route from
north of the demodulator SRAMs round their west end, out to x 256 um, to
south of them. The own checks that had run passed: ``core_clk`` insertion
2.488 ns (PRI) and 2.519 ns (RED), skew 0.502 ns, clock-pin slew 0.240 ns
at slow, the ``shift`` exceptions, utilisation, GDS keep-out, the scan
shift and the views comparison.

Third round
===========

Commits f0cd49d and 3b16318 add a third ECO round: extraction of the
rerouted block, the second round's rules, and a ``buf_8`` repeater for a
single-load buffer whose load is still over the limit, at the route's
point farthest from both pins. A first trial (15:47) put repeaters
halfway between the pins for every single load over 90% of the limit;
one, behind ``wire6201``'s load at 0.923 ns, stood in the channel between
the demodulator's state SRAMs, and its net shorted their Metal5 straps in
seven places that the router had not cleared by its 57th iteration, so
the trial was stopped and the round-two database put back. The round as
committed in 3b16318 (16:14 to 16:39) made two more long-wire drivers a
``buf_16``, put ``eco_repeat_0`` at 267.36, 791.70 um behind
``load_slew5496``, and rerouted with no violation.

Sign-off of the third round
===========================

The ECO stage's stamp was written again for commit 3b16318 and ``make
signoff`` went on from the ECO at 16:39. The sign-off command passed 25
checks (LVS 16 of 16, gate-level simulation 20 of 20, crossings, clocks,
mutants with survivors 7, 9, 15, 32, 91, 92 and 107, coverage, IR drop,
slack 57 of 57 among them) and failed electrical on one pin again:
``_59350_/A2`` at 1.041 ns against 1.0 ns at slow in every mode, the one
load of ``wire6201``, a ``buf_16`` that the third round's extraction had
read at 0.923 ns, over a route that the third round's reroute took round
the demodulator SRAMs' west end out to x 266 um. It was stopped at 17:29
during DRC, once the fourth round below had routed clean.

The own checks passed (``core_clk`` insertion 2.489 ns PRI and 2.520 ns
RED, skew 0.505 ns, ``pclk`` 2.657 and 0.063 ns, ``dl_clk`` 2.202 and
0.092 ns, clock-pin slew 0.240 ns at slow, the ``shift`` exceptions,
utilisation, GDS keep-out, scan shift, views comparison). The switching
simulation read:

=========  ==========  =========  =========  ==========  ==========
Corner     Sinks high  Sinks low  Gates low  Gates high  Records
=========  ==========  =========  =========  ==========  ==========
slow       4.306 ns    4.319      **4.300**  4.338       128 of 128
typical    4.324       4.313      4.303      4.340       128 of 128
fast       4.323       4.323      4.315      4.337       128 of 128
=========  ==========  =========  =========  ==========  ==========

The slow gates' figure is under 4.3 ns by less than half a picosecond
(the simulation fails it); typical, which run 023 missed, passes.

Fourth round
============

Commit 0a674b1 makes the later rounds a loop of up to two (third and
fourth), each only while its extraction reads a pin over the limit, and
69be8c1 numbers a later round's repeaters after the earlier ones' (the
first start of the fourth round stopped on a second ``eco_repeat_0``). The
fourth round ran in a second clone, of commit 69be8c1, whose ``build/``
took a copy of the third round's flow folder (16:55 to 17:28): its
extraction read one pin over the limit, it made ``wire7165`` a
``buf_16``, put ``eco_repeat_1`` at 265.92, 741.30 um behind ``wire6201``,
and its reroute ended with no violation and no antenna violation. The
ECO stage's stamp was written again for commit 69be8c1, and ``make
signoff`` went on from the ECO at 17:30.

Sign-off
========

The sign-off command (17:30 to 18:23, beside the views, the own checks,
the switching simulation and the long runs) said::

    SIGNOFF PASS harebell_sbp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

with design, size, structure, equivalence, crossings (12 of 12), antenna,
placement, grid, bench (17 of 17), parasitics, electrical (28 of 28),
slack (57 of 57), corners, constrained, clocks (27 of 27), exceptions,
sdc, power, coverage (98.4% of lines, 97.2% of branches), routing, LVS
(16 of 16), IR drop, gate-level simulation (20 of 20), macros, RTL,
mutants (26 of 30, 17 of 20 in control; survivors 7, 9, 15, 32, 91, 92
and 107), DRC (3 of 3 decks, no waiver, 2,832 s) and goals (5 of 5). Its
record, written to ``runs/signoff.csv``: setup +0.444 ns (PRI, slow),
+3.602 ns (RED), +16.020 ns (``shift``); hold +0.051 ns (fast, ``pri``,
``red`` and ``shift``), +0.196 ns in ``shift`` at slow; cell area
818,153 um2, 39.24 mW, wire 2.916 m, 47,356 timed endpoints. The ten bench
runs took 27.6 s by Verilator's wall times.

Own checks
==========

On the sign-off extraction (slow, 5% late derate) the tree check passed
with a ``core_clk`` insertion of 2.492 ns (PRI) and 2.524 ns (RED) and a
skew of 0.508 ns, ``pclk`` 2.656 and 0.061 ns, ``dl_clk`` 2.202 and
0.093 ns. The clock-pin slew passed in every mode at every corner
(0.240 ns at slow, 0.204 typical, 0.179 fast). The ``shift`` exceptions
(23 and 602 endpoints), utilisation (53.0% synthesised, 67.4% in the
layout), the GDS keep-out, the scan shift through all eight chains (5,370
flops), the reset simulation and the views comparison (0 of 14 slacks off
by more than 0.03 ns, a shifted model refused) passed, and so did the
long bench runs (decimation, store, pps_second, pps_before_half).

The switching simulation (``clk_pri`` at 49.9/50.1%, 200 switches, the
views' extraction) read:

=========  ==========  =========  =========  ==========  ==========
Corner     Sinks high  Sinks low  Gates low  Gates high  Records
=========  ==========  =========  =========  ==========  ==========
slow       4.307 ns    4.317      **4.298**  4.338       128 of 128
typical    4.321       4.313      4.303      4.341       128 of 128
fast       4.323       4.321      4.313      4.337       128 of 128
=========  ==========  =========  =========  ==========  ==========

with the ``core_clk`` mux output at 4.322 ns or more. The gates' low phase
at slow misses 4.3 ns by 2 ps, as in run 023. With the swapped lead,
``make clock-phase`` read 4.319 ns at the sinks and 4.309 ns at the gates
on the placed tree (run 023: 4.322 and 4.303 ns) and 4.316 and 4.306 ns on
the routed base (run 023's final block: 4.325 and 4.301 ns), but the
simulations of the routed block read within 2 ps of run 023's. The two
figures share about 5 ps above 4.3 ns at slow.

Against run 023
===============

=========================================  ================  ================
Figure                                     Run 023           Run 024
=========================================  ================  ================
Sign-off verdict                           SIGNOFF FAIL      SIGNOFF PASS
Slack items                                54 of 57          57 of 57
Worst hold (sign-off)                      -0.142 ns         +0.051 ns
Worst setup (sign-off)                     +0.440 ns         +0.444 ns
``core_clk`` insertion, PRI / RED          2.499 / 2.534 ns  2.492 / 2.524 ns
``core_clk`` skew                          0.441 ns          0.508 ns
Clock-pin slew at slow                     0.289 ns          0.240 ns
Gates' low phase, slow / typical           4.298 / 4.300 ns  4.298 / 4.303 ns
Sinks' high phase, slow                    4.308 ns          4.307 ns
Cell area (sign-off)                       820,290 um2       818,153 um2
=========================================  ================  ================

In run 024 the second round ran the upsizing script of commit b70feaf,
which puts in no repeater; in a clean ``make signoff`` of commit 69be8c1
the second round has the repeater rule too, so the rounds that such a run
needs may differ from run 024's.

Release bars
============

``signoff run --release`` on the same database (in the fourth round's
clone, ``-j 8``, its own ``--out``, after ``make signoff``, 18:25 to 19:01)
said::

    SIGNOFF PASS harebell_sbp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

with the record check 19 of 19 against run 024's ``runs/signoff.csv`` and
DRC 3 of 3 decks. No release was declared from it.

Release 1.2
===========

Run 024's layout is release 1.2, the hand-off in place of release 1.1 (run
013). It is not signed off, because the switching simulation misses the
4.3 ns phase floor at the clock gates at slow (4.298 ns) and because its
stages ran at three commits: the tree, the routes and the ECO's first two
rounds at b70feaf, the third round at 3b16318 and the fourth at 69be8c1.
``runs/024_later_round.sh`` holds the commands of the third and fourth
rounds, which ran as hand-written scripts in the run's two clones with the
extraction started ahead of them. The script was run once, for the fourth
round, in a clone of 69be8c1 whose ``build/flow`` was a copy of the third
round's, on 8 threads: it put ``eco_repeat_1`` at 265.92,
741.30 um again, and its DEF, netlist and database were byte for byte
those of run 024, and its GDS the same record for record apart from the
date fields. The
third round was not run again. The stage stamps of the run's build,
the ECO's among them, equal those of the commits after 69be8c1 that
change only documents.

The views are those that ``make views`` built in the fourth round's clone
at 69be8c1, listed in the following table by the first 16 hexadecimal
digits of ``sha256sum``.

============================================  =================
File                                          SHA-256, first 16
============================================  =================
``6_final.gds``                               fee0b1096c27b975
``harebell_sbp.lef``                          241e00df4dfbdca9
``harebell_sbp.pins``                         2b556478315365fe
``harebell_sbp.v``                            4ba9fb42317e9437
``harebell_sbp_pri_slow_1p08V_125C.lib``      f3c80354dd128a04
``harebell_sbp_pri_typ_1p20V_25C.lib``        513bc056434a24f1
``harebell_sbp_pri_fast_1p32V_m40C.lib``      d14ad268c5b5a6dd
``harebell_sbp_red_slow_1p08V_125C.lib``      6370687caf6ed351
``harebell_sbp_red_typ_1p20V_25C.lib``        18dcfcb16c11c733
``harebell_sbp_red_fast_1p32V_m40C.lib``      b9654eaf09c48eda
``harebell_sbp_shift_slow_1p08V_125C.lib``    22efdda3a2d4112f
``harebell_sbp_shift_typ_1p20V_25C.lib``      b474308907850303
``harebell_sbp_shift_fast_1p32V_m40C.lib``    54374fad77e5a841
``harebell_sbp_pri.sdc``                      473903e944f0fe9d
``harebell_sbp_red.sdc``                      5361351caf45d1a4
``harebell_sbp_shift.sdc``                    d6637024570194b1
``harebell_sbp_pri_netlist.sdc``              4ee0426ee5dc6cf9
``harebell_sbp_red_netlist.sdc``              0bf5da4a7dcfdbf3
``harebell_sbp_shift_netlist.sdc``            5ad26576a8b05440
``harebell_sbp_slow_1p08V_125C.spef``         a20b0f5330eb88e4
``harebell_sbp_typ_1p20V_25C.spef``           d903f0f4e269ec52
``harebell_sbp_fast_1p32V_m40C.spef``         a9ff555adc294617
============================================  =================

Against release 1.1 the release changes what the chip sees as follows.

- A burst whose carrier lies on bin -256 reports its mean frequency at the
  band edge, 0x7ffea in the bench run ``band_edges``, where release 1.1's
  RTL reads 0x0ba19, near zero. The mean is now the circular mean of the
  NCO word.
- A core reset during a core register access ends that access and later
  ones with ``apb_pslverr`` only until the reset's release is seen in
  ``pclk`` (release 1.1 could keep failing them until ``presetn``), and a
  reset of one side during an access no longer lets the other side take a
  cleared or half-cleared word.
- The clock gates' enable checks are timed in sign-off, and the netlist
  constraints hold the transition limits of 1.0 ns on pins and 0.30 ns on
  clock paths (release 1.1's views had none).
- The clock arrivals, skew and model insertion delays are those of the
  integration notes, Clocks. The ports, pins, budgets, outline and keep-out
  are unchanged.

The shortest phase in the switching simulation moves from a gated
register's high phase at slow (4.290 ns in release 1.1) to the clock
gates' low phase (4.298 ns).

``signoff run --release`` on the database again, in the fourth round's
clone checked out at commit e73768e (documents changed only), ``-j 6``, its
own ``--out``, said::

    SIGNOFF PASS harebell_sbp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

with the record check 19 of 19, DRC 3 of 3 decks (1,756 s), LVS 16 of 16
and gate-level simulation 20 of 20. Its ten bench runs took 29.9 s by
Verilator's wall times, beside a CI check.
