###############################
Harebell-SBP Integration Notes
###############################

Harebell-SBP is placed once in the payload chip, as a flat hard block of
1,711.20 x 1,372.14 um less a keep-out at its north-east corner (x 1,282.56
to 1,711.20 um, y 1,028.16 to 1,372.14 um from the block's origin). It runs
on one of two references, switched over APB without a reset, and is tested
by eight scan chains. The outline was fixed at RTL freeze.

These notes describe release 1.2, the routed block of run 024. The block is
not signed off, because its switching simulation misses the 4.3 ns phase
floor at the clock gates by 2 ps at the slow corner (section 2), although
the sign-off command passes it. Release 1.2 replaces release 1.1, and run
024's record in the block's repository, Release 1.2, lists the changes.

=================
1 Hand-off Views
=================

The views are built by ``make views`` from the block's own checkout into
``build/views``, from the final (eco) database and sign-off's extraction of
it at each corner. They are listed in the following table.

======================================== ==============================================================
File                                     Contents
======================================== ==============================================================
``6_final.gds``                          final layout, Metal1 to TopMetal1
``harebell_sbp.lef``                     abstract: outline, pins, supply stripes and obstructions
``harebell_sbp_MODE_CORNER.lib``         timing model of mode ``pri``, ``red`` or ``shift`` at corner
                                         ``slow_1p08V_125C``, ``typ_1p20V_25C`` or ``fast_1p32V_m40C``
``harebell_sbp.v``                       Verilog of the final layout with scan chains and antenna diodes,
                                         without fillers
``harebell_sbp_CORNER.spef``             parasitics of the final layout at the corner
``harebell_sbp_MODE.sdc``                port constraints of the mode, for use with the model
``harebell_sbp_MODE_netlist.sdc``        the block's own constraints of the mode, resolved, for use with
                                         the netlist and SPEF
``harebell_sbp.pins``                    pin names, sides, centres and layers
======================================== ==============================================================

The folder also holds the flow's own ``6_final.v`` and ``6_final.spef``. The
first leaves out the antenna diodes whose pins the SPEF loads, and the
second is extracted at nominal capacitance, so neither is for the chip.

Each model is written in one timing session of its corner from the routed
block and its SPEF, without derating and without a driving cell, so the
chip applies its own on-chip variation and drivers. A model holds the setup
and hold of every input and the clock-to-output delay of every output
against the port clock that the mode uses (``clk_pri`` or ``clk_red`` for
the samples and the scan ports, ``pclk`` for APB and ``irq``, ``dl_clk`` for
the downlink, ``scan_clk`` for every port in shift), the pin capacitances,
and each clock's insertion delay as clock tree path arcs. The outputs have
one clock-to-output table, taken from the latest path, so the fast model is
optimistic for output hold by the spread between the earliest and latest
path to one output. The arcs of ``pps`` and the reset ports are setup arcs
that count the clock latency to their synchronisers, while the block bounds
these ports without it. The chip must time them from the netlist, or give
them a bound of one ``core_clk`` period less that latency.

The port constraints give every budget of section 4 against the port
clock, moved from the mean clock arrival at the block's registers by that
arrival at the slow corner. They hold no clock crossing, since no path
inside the block is left in the model. The netlist constraints are those
of sign-off and name registers inside the block. They hold the block's
transition limits, 1.0 ns on every pin and 0.30 ns on clock paths, which
bind at the slow corner (Harebell-SBP specification, Transition limits), so
the chip's drivers of the block's inputs and clock ports must meet them at
the pins.

================
2 Clocks
================

The chip must supply the clocks given in the following table.

============= ============ ================================================================
Clock         Period       Requirement
============= ============ ================================================================
``clk_pri``   8.68 ns      duty cycle 50 +/- 0.1%, may stop while not selected
``clk_red``   13.02 ns     duty cycle 34% to 66%, may stop while not selected
``pclk``      25 ns        asynchronous to the references
``dl_clk``    50 ns        asynchronous to the references
``scan_clk``  40 ns        test only
============= ============ ================================================================

The ``clk_pri`` duty cycle is tight because a 50% duty gives phases of
4.34 ns against a floor of 4.3 ns at every ``core_clk`` sink, and the
reference, the block's mux path and its clock tree share those 40 ps. The
following table gives the split of the Harebell-SBP specification (Glitch-free
mux).

========================================== ==========
Share of the 40 ps                         Budget
========================================== ==========
``clk_pri`` duty error, 0.1% of 8.68 ns    8.7 ps
Mux path, fall delay less rise delay       12 ps
Clock tree, to the worst sink              19 ps
========================================== ==========

``clk_red`` at 34% gives 4.427 ns phases and leaves 127 ps for the mux and
the tree.

The switching simulation of release 1.2 (200 commanded switches, ``clk_pri``
at 49.9% and 50.1% duty in turn, ``clk_red`` at 34% and 66%, on the
sign-off extraction of each corner) read the shortest ``core_clk`` phases
given in the following table. The clock gates' low phase at the slow corner
is 2 ps under the floor. By these figures a ``clk_pri`` within about 0.08%
of 50% duty would keep 4.3 ns at slow, which was not simulated. Every record of the simulation (128 at each
corner) reached the downlink intact.

========= ============ ============ ============ ============ ============
Corner    Mux output   Sinks high   Sinks low    Gates low    Gates high
========= ============ ============ ============ ============ ============
slow      4.322 ns     4.307 ns     4.317 ns     **4.298 ns** 4.338 ns
typical   4.324 ns     4.321 ns     4.313 ns     4.303 ns     4.341 ns
fast      4.328 ns     4.323 ns     4.321 ns     4.313 ns     4.337 ns
========= ============ ============ ============ ============ ============

Both references must be running from a ``MODE`` write that changes the
request until the switch is done, since the mux waits for the old gate to
close before it opens the new one.

The chip balances the clocks to the block's pins. Port budgets are given
from the mean clock arrival at the block's registers, and the block's
insertion delay from either reference port to its sinks is at most 2.7 ns.
The latest clock arrivals inside the block and the skew, read by the
block's own tree check (``make clock-tree``) at the slow corner with the 5%
late derate on the sign-off extraction, are given in the following table.

============= ===================== ============
Clock         Latest arrival        Skew
============= ===================== ============
``core_clk``  2.492 ns from clk_pri 0.508 ns
``core_clk``  2.524 ns from clk_red 0.508 ns
``pclk``      2.656 ns              0.061 ns
``dl_clk``    2.202 ns              0.093 ns
============= ===================== ============

The insertion delay of each port clock in each mode, as the slow models
give it without derating (the rising edge's ``min_clock_tree_path`` and
``max_clock_tree_path``), is given in the following table. The earliest
arrival of a reference is at the registers of its own gate handshake in
front of the mux. In shift every tree carries ``scan_clk``, and the
``pclk`` and ``dl_clk`` trees carry delay cells that bring them close to
``core_clk``.

======= ============ ========== ==========
Mode    Port clock   Earliest   Latest
======= ============ ========== ==========
PRI     ``clk_pri``  0.354 ns   2.370 ns
RED     ``clk_red``  0.365 ns   2.398 ns
PRI     ``pclk``     2.422 ns   2.503 ns
PRI     ``dl_clk``   1.870 ns   1.980 ns
SHIFT   ``scan_clk`` 1.538 ns   3.692 ns
======= ============ ========== ==========

In PRI ``clk_red`` reaches only the registers of its gate handshake, and in
RED ``clk_pri`` likewise. ``pclk`` and ``dl_clk`` arrive alike in PRI and
RED.

``clk_pri``, ``clk_red`` and ``rst_n`` sit on the north edge beside the
keep-out, where the clock mux is placed.

==================
3 Keep-out
==================

The north-east corner of the block, a quarter of its width by a quarter of
its height widened to whole rows and sites, is kept for the chip's process
and total-dose monitor. The block places no cells and draws no Metal1 to
Metal5 there, and draws no TopMetal2 anywhere. The block's TopMetal1 supply
stripes cross the keep-out, so the monitor and its wiring must keep off
TopMetal1 there.

The LEF gives the block's ``SIZE`` as the whole rectangle, which both
OpenROAD and KLayout use for the bounding box, and the outline less the
keep-out as two rectangles on the kit's ``OVERLAP`` layer. Its obstructions
cover Metal1 to Metal5 and TopMetal1 over the outline less the keep-out,
except each pin shape grown by its layer's minimum spacing. Neither tool
places by the ``OVERLAP`` shape, so the chip's floorplan script must place
the monitor in the corner as a fixed instance and accept its overlap with
the block's bounding box.

==================
4 Ports
==================

The ports and their budgets are given in full in the Harebell-SBP
interface, Ports. The following table summarises the budgets that the chip
must meet.

========= ========================================= ================ ======================
Side      Ports                                     Clock            Budget
========= ========================================= ================ ======================
West      ``smp_*``                                 selected ref.    3.5 ns PRI, 5.2 ns RED
North     ``apb_*``                                 ``pclk``         11 ns in and out
East      ``dl_*``                                  ``dl_clk``       24 ns in and out
South     ``scan_en``, ``scan_in``, ``scan_out``    ``scan_clk``     12 ns in and out
South     ``irq``                                   ``pclk``         11 ns out
========= ========================================= ================ ======================

The budgets assume that every input is driven by ``sg13g2_buf_4`` and that
every output drives 20 fF. The samples must be launched by the reference
that is selected, and the digitizer must follow the switch.

The pins are 0.30 um wide and 1 um deep at the block's edge, on Metal2 on
the north and south edges and on Metal3 on the west and east edges. Their
centres are given in the following table, which ``tools/pin_table.py``
writes from the pin order of the views. A bus is listed from the bit at the
first centre to the bit at the last, west and east from south to north,
north and south from west to east.

=====  ====================  ======  ======================
Side   Pins                  Layer   Centres (um)
=====  ====================  ======  ======================
West   ``smp_valid``         Metal3  y 811.02
West   ``smp_i[0:11]``       Metal3  y 816.06 to 868.56
West   ``smp_q[0:11]``       Metal3  y 873.60 to 926.10
North  ``pclk``              Metal2  x 1,002.24
North  ``presetn``           Metal2  x 1,005.12
North  ``apb_psel``          Metal2  x 1,008.00
North  ``apb_penable``       Metal2  x 1,010.88
North  ``apb_pwrite``        Metal2  x 1,013.76
North  ``apb_paddr[0:11]``   Metal2  x 1,016.64 to 1,048.80
North  ``apb_pwdata[0:31]``  Metal2  x 1,051.68 to 1,141.92
North  ``apb_prdata[0:31]``  Metal2  x 1,144.80 to 1,235.04
North  ``apb_pready``        Metal2  x 1,238.40
North  ``apb_pslverr``       Metal2  x 1,241.28
North  ``rst_n``             Metal2  x 1,257.60
North  ``clk_red``           Metal2  x 1,267.20
North  ``clk_pri``           Metal2  x 1,276.80
East   ``dl_clk``            Metal3  y 264.18
East   ``dl_rst_n``          Metal3  y 267.54
East   ``dl_ready``          Metal3  y 270.48
East   ``dl_valid``          Metal3  y 273.84
East   ``dl_last``           Metal3  y 277.20
East   ``dl_data[0:31]``     Metal3  y 280.14 to 380.94
South  ``scan_clk``          Metal2  x 457.44
South  ``scan_mode``         Metal2  x 479.04
South  ``scan_en``           Metal2  x 500.16
South  ``scan_in[0:7]``      Metal2  x 521.76 to 671.52
South  ``scan_out[0:7]``     Metal2  x 693.12 to 842.88
South  ``pps``               Metal2  x 864.00
South  ``irq``               Metal2  x 885.60
=====  ====================  ======  ======================


==================
5 Power
==================

The block's supply pins are vertical TopMetal1 stripes, 4 um wide, in pairs
of one VSS and one VDD stripe that repeat across the block at the pitch of
its power grid. Their positions are the ``VDD`` and ``VSS`` pin shapes of
the LEF. TopMetal2 belongs to the chip, and the block draws none. The chip's
TopMetal2 straps must cross the TopMetal1 stripes and connect to them by
vias at every crossing.

The static IR analysis of the block places its voltage sources where the
chip's TopMetal2 straps are assumed to cross the TopMetal1 stripes. The
straps are assumed to run east to west, one VDD strap every 200 um at
100 + 200k um from the block's south edge and one VSS strap every 200 um at
200 + 200k um, so every stripe is fed at least every 200 um. A chip grid
sparser than this needs the block's analysis to be repeated with the
chip's strap positions. The block holds its own drop to 2.5% per rail,
which is its share of the chip's budget. The chip's drop down to those
crossings adds to it and must be held within the chip's own share.

The kit's rule TM2.bR asks for 5 um between two TopMetal2 lines where one
is wider than 5 um and they run side by side for more than 50 um. It
applies to the chip's straps and rings over the block, so straps wider than
5 um must be at least 5 um apart wherever they run beside each other.

==================
6 Resets
==================

The block has one asynchronous active-low reset for each domain, each
synchronised inside the block, so the chip may release it at any time. No
clock needs to run while a reset is asserted. Each reset must be held for
at least the minimum length that the Harebell-SBP interface, Resets, gives
(one cycle of the slowest clock that it reaches). The resets are listed in
the following table.

============== ================================= ==========
Port           Domains                           Minimum
============== ================================= ==========
``rst_n``      core and both references          50 ns
``presetn``    APB slave and ``MODE``            25 ns
``dl_rst_n``   downlink side of the store FIFO   50 ns
============== ================================= ==========

At power-on ``rst_n`` and ``presetn`` must be asserted together,
with ``pclk`` running, because ``MODE`` returns to PRI only while both are
asserted. A reset of one domain alone keeps the selected mode.

==================
7 Scan
==================

Scan uses eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]`` on the south
edge, clocked by ``scan_clk``. ``scan_mode`` is high for the whole of a test
and low in service. It selects ``scan_clk`` for every clock of the block,
holds every asynchronous reset inactive and opens the PRI clock gate.
``scan_en`` selects shift. The chain order and lengths are delivered with
the netlist.

==================
8 Clock Mux
==================

``core_clk`` is the OR of the two references after a latch clock gate on
each, so it stops low between sources and no phase is shorter than the
shorter phase of the two. The switch is commanded by software over APB and
seen there as follows. The rules and their order are given in the
Harebell-SBP interface, Mode Switch.

#. Software writes ``MODE`` bit 0 (0 for PRI, 1 for RED) with both
   references running.
#. ``apb_pready`` stays low while the old gate closes and the new gate
   opens, each through a two-flop synchroniser in its own reference domain,
   which takes about 150 ns. ``MODE`` bit 3 is high meanwhile.
#. The write completes when the new gate is seen open and the old one
   closed, ``MODE`` bits 2:1 show the open gate and ``IRQ_PENDING`` bit 2 is
   set.
#. If the new gate has not opened after 4,096 ``pclk`` cycles, the write
   ends with ``apb_pslverr``, the request stays written and the switch
   completes once the reference runs.

Core register accesses wait while a switch runs. The chip must keep the
samples on the reference that ``MODE`` bits 2:1 show.

=====================
9 Checks of the Views
=====================

The views of release 1.2 were built by ``make views`` from run 024's final
database at commit 69be8c1, and ``make views-compare`` checked the PRI model
at the slow corner against the block's own timing (netlist, slow sign-off
SPEF and its constraints, without derating). The worst input and output of
each interface agreed within 0.03 ns, 14 of 14, ``pps`` aside, and a model
with ``smp_valid`` moved by 0.1 ns was refused. The GDS held no TopMetal2
and no Metal1 to Metal5 in the keep-out (``make gds-keepout`` on the same
GDS). The RED and shift models and the typical and fast corners were built
but not compared, the LEF was not read back, and no timing or routing was
run at the chip level.
