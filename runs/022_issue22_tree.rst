=====================================================
Run 022: the mended RTL with the tree kept off SRAMs
=====================================================

Run 022 is ``make signoff`` with ``FLOW_CORES`` 8 and ``CORES`` 8 in a
clone of commit ade5240, whose flow differs from run 021's only in the
tree step (SRAMs from 400 um wide bound the tree's regions, and the hub's
chains take up to 550 um a stage). Its ``build/`` started with run 021's
synthesis, floorplan and placement, whose stage inputs hash the same, so
the run began at the tree step at 04:14. Two commits reached the clone
while it ran, each before the step that reads it: 428c654 (the sign-off
configuration's crossing entry, read by the sign-off command) and 2a56c6d
(the ECO's second round, ``flow/scripts/eco_upsize.tcl``), pulled at 05:38
while the ECO's first reroute ran. The ECO stage's stamp was then written
again from the new script (``make build/flow/eco.hash``), so that the
later sub-makes did not start the ECO over; the database is what a clean
run of commit 2a56c6d builds from run 021's placement, except for any
effect of the thread load. Run 021 ran beside it until 05:47.

Flow and ECO
============

The tree step built 8 regions, 10 branches and 24 taps with two repeaters
to a branch, and no tree net crossed an SRAM. The placed tree read a
``core_clk`` insertion of 2.499 ns (PRI) and 2.543 ns (RED) and a skew of
0.436 ns on placement estimates. Global route had no overflow and its
repair ended at -0.000 ns with one endpoint; detailed route ended clean at
05:14. On the ECO's sign-off extraction of the routed block the insertion
read 2.709 and 2.750 ns and the skew 0.573 ns.

The ECO's second round upsized 20 long-wire drivers and put a buffer
beside two registers::

    ECO: u_record.u_time.seconds[17]$_DFFE_PN0P_/Q (1.190 ns at a load) drives its wire through eco_drive10214
    ECO: u_demod.u_message.fraction_difference[10]$_DFF_P_/Q (0.955 ns at a load) drives its wire through eco_drive10215

Its reroute repaired antennas in three rounds, each with a detailed route,
and the GDS was written at 06:47.

Sign-off
========

The sign-off command (started at 06:48 beside the views, the own checks,
the switching simulation and the long runs) passed design, size,
structure, placement, equivalence, antenna, crossings (12 of 12 with the
entry of commit 428c654), grid, parasitics, slack (57 of 57, the gates'
enable checks among them), corners, bench (17 of 17), clocks (27 of 27),
constrained, exceptions, sdc, coverage, routing, power, LVS (16 of 16), IR
drop, macros, gate-level simulation (20 of 20), RTL, mutants and DRC (3 of 3
decks, no waiver, 4,424 s to its end), and failed two checks::

    SIGNOFF FAIL harebell_sbp (not signed off): 26 passed; failed: electrical, goals; not applicable: lock, frozen, rebuilt, levels, faults, record
    fail die_area_um2/max: 2.3487e+06 (at most 2.3481e+06)

The die is 1,711.68 x 1,372.14 um where run 018's was 1,711.20 um wide:
the outline script sizes the die from the synthesised area, and the mended
RTL's synthesis (41,340 cells with buffers) widened it by one site. Its
record: cell area 817,720 um2, power 40.24 mW, wire 2.912 m, setup
+0.677 ns, hold +0.059 ns, 47,374 timed endpoints.

Electrical failed in every mode::

    fail slew/pri/slow_1p08V_125C: 2 pins over; worst fanout5362/A 1.032 ns (at most 1), fanout5358/A 1.002 ns (at most 1)
    fail fanout/pri/slow_1p08V_125C: 1 pins over; worst clock_hub/X 10 (at most 8)

The tree step gives the hub one chain for each branch, and the 400 um
bound made ten branches, two over the kit's fanout limit; the tree step
does not check that count. ``fanout5377`` (already a ``sg13g2_buf_16``
after the second round) drives loads from about (904, 900) um down to
(1,014, 404) um, round ``u_demod.u_state0_ram`` and
``u_demod.u_message_ram``, and no cell size brings that wire under the
limit.

Own checks
==========

On the sign-off extraction (slow, 5% late derate) the clock tree check
missed::

    FIGURE core_clk_insertion_pri_ns          2.712
    FIGURE core_clk_skew_pri_ns               0.577
    MISS core_clk insertion 2.712 ns over 2.7 ns at u_alloc.u_table.active[6]$_DFF_PN0_/CLK
    FIGURE core_clk_insertion_red_ns          2.756

with ``pclk`` 2.597 and 0.046 ns and ``dl_clk`` 2.296 and 0.196 ns. The
latest path runs through the tap ``clock_tap_north_west_3_2``, whose tree
builder levels are three where the other taps' are two. The clock-pin slew
check missed at slow in every mode (0.309 ns at
``clock_branch_south_east_0_1/A`` and 0.307 ns at
``clock_branch_south_west_0_1/A`` against 0.30 ns; typical 0.252 ns and
fast 0.218 ns pass): these repeaters drive the longest of the 550 um
stages. The ``shift`` exception check (602 and 23 endpoints), utilisation
(53.0% synthesised, 67.4% in the layout, 817,725 um2 of cells), the GDS
keep-out, the scan shift through all eight chains (5,370 flops), the
four-state reset simulation and the views comparison (0 of 14 slacks off
by more than 0.03 ns, a shifted model refused) passed.

The switching simulation (``clk_pri`` at 49.9/50.1%, 200 switches, the
views' extraction) passed at the sinks at every corner and missed at the
clock gates' low phase at typical and slow:

=========  ==========  ==========  =========  =========  ==========
Corner     Mux output  Sinks high  Sinks low  Gates low  Records
=========  ==========  ==========  =========  =========  ==========
slow       4.330 ns    4.308       4.320      **4.300**  128 of 128
typical    4.329 ns    4.328       4.309      **4.299**  128 of 128
fast       4.330 ns    4.325       4.322      4.314      128 of 128
=========  ==========  ==========  =========  =========  ==========

The slow gate figure is under 4.3 ns by less than half a picosecond (the
simulation reports the miss at 291,988.5 ns). No record was lost,
corrupted or repeated. Against run 018 the slow sinks' high phase gained
21 ps and the gates' low phase at slow lost 24 ps; the tree's cells are
the same, so the shift comes from the new regions' loads.

Against run 018
===============

=========================================  ================  ================
Figure                                     Run 018           Run 022
=========================================  ================  ================
Sign-off verdict                           SIGNOFF PASS      SIGNOFF FAIL
Electrical items                           28 of 28          16 of 28
Die width                                  1,711.20 um       1,711.68 um
``core_clk`` insertion, PRI / RED          2.701 / 2.703 ns  2.712 / 2.756 ns
``core_clk`` skew                          0.578 ns          0.577 ns
Clock-pin slew at slow                     0.267 ns          0.309 ns
Cell area (sign-off)                       811,539 um2       817,720 um2
=========================================  ================  ================

The RTL mends and the gates' enable checks cost no timing item; the
misses come from the tree step's branch count and stage length, one net
round the SRAMs, and the die's one-site growth. Nothing of run 022 is released.
