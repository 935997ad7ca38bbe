##########################
Harebell-SBP Specification
##########################

========
1 Design
========

Harebell-SBP detects and demodulates first-generation 406 MHz distress
beacons in the payload ASIC of a polar-orbiting search-and-rescue satellite.
A beacon burst is a residual carrier, phase modulated by +/-1.1 rad in
biphase-L at 400 bit/s, that carries a 112-bit or 144-bit message. The block
takes complex samples from the digitizer, finds carriers with an FFT, tracks
each burst in one of CHANNELS time-shared demodulator channels, and hands a
256-bit record for each decoded message to the downlink formatter. It is
implemented flat as one level (``harebell_sbp``) in IHP SG13G2, with nine
single-port kit SRAMs, and closes at 115.2 MHz in two rate modes and in scan
shift on one layout.

1.1 Data flow
=============

Samples enter on the west side at 256 ksps in PRI and 192 ksps in RED, one
strobe every 450 or 400 ``core_clk`` cycles. The front end removes DC from
each rail and sends the sample two ways. The demodulator takes it at once,
and the FFT detector takes a windowed copy. The detector transforms frames of
512 samples (2 ms in PRI), averages bin power over about four frames and
pushes the local peaks above a threshold into a candidate FIFO. The allocator
compares each candidate with the frequency of every active channel and with
recently released frequencies, and seeds the lowest free channel when
nothing matches. The demodulator updates every channel once per sample in
one pipeline, and writes the message bits of each channel into the message
RAM. At burst end the record builder reads the channel's message words,
stamps the burst, and writes the record into the record store, from which
the downlink sends it as eight 32-bit beats on ``dl_clk``. Software sets the
block up and reads its status over APB3 on ``pclk``.

1.2 Units
=========

The units are listed in the following table with their instances and
modules. The cell counts are mapped cells without buffers from the first
synthesis at 32 channels (run 001 in runs/), beside the plan's first estimate
at 48 channels.

===================================== =================== ================== ============ ============
Unit                                  Instance            Module             Cells (001)  Plan (48)
===================================== =================== ================== ============ ============
Sample front end                      ``u_front_end``     sample_front_end          3,422        2,500
FFT detector                          ``u_fft``           fft_detector              7,043        8,000
Channel allocator                     ``u_alloc``         channel_allocator        11,415        7,000
Demodulator engine                    ``u_demod``         demodulator               9,058        9,000
Timestamp and record                  ``u_record``        record_builder            1,587        2,000
Record store, FIFO and downlink       ``u_store``         record_store              2,018        1,500
APB register file                     ``u_apb``           apb_registers             2,005        2,500
Clock control and resets              ``u_clock``,        clock_control,              116          100
                                      ``u_reset``         reset_control
===================================== =================== ================== ============ ============

The allocator is the only unit whose size follows CHANNELS. In the flow's
delay-oriented mapping it costs about 258 cells a channel, not the 120 that
the plan assumed.

1.3 Memories
============

All nine memories are single-port IHP macros behind the wrapper
``sram_single_port``, which ties ``A_DLY`` high and the BIST port off. Only
the message RAM uses bit masks. Every read is captured in a flop next to the
macro before any logic. The following table lists the memories, with the
sizes taken from the kit LEF.

================================ ================================= ================= ===================================
Instance                         Macro                             Size (um)         Use
================================ ================================= ================= ===================================
``u_front_end/u_window_ram``     RM_IHPSG13_1P_256x16_c2_bm_bist   236.80 x 118.78   window half, APB writes
``u_fft/u_bank0_ram``            RM_IHPSG13_1P_512x32_c2_bm_bist   416.64 x 191.34   frame bank 0
``u_fft/u_bank1_ram``            RM_IHPSG13_1P_512x32_c2_bm_bist   416.64 x 191.34   frame bank 1
``u_fft/u_twiddle_ram``          RM_IHPSG13_1P_256x32_c2_bm_bist   416.64 x 118.78   twiddles, APB writes
``u_fft/u_power_ram``            RM_IHPSG13_1P_512x16_c2_bm_bist   236.80 x 191.34   averaged bin power
``u_demod/u_state0_ram``         RM_IHPSG13_1P_64x64_c2_bm_bist    784.48 x 64.36    channel state bits 63:0
``u_demod/u_state1_ram``         RM_IHPSG13_1P_64x64_c2_bm_bist    784.48 x 64.36    channel state bits 127:64
``u_demod/u_message_ram``        RM_IHPSG13_1P_256x64_c2_bm_bist   784.48 x 118.78   four message words a channel
``u_store/u_record_ram``         RM_IHPSG13_1P_512x64_c2_bm_bist   784.48 x 191.34   128 records of four words
================================ ================================= ================= ===================================

The nine macros take 0.627 mm2, computed from these sizes.

==========
2 Capacity
==========

The sizing parameter is ``CHANNELS`` in ``harebell_pkg``, allowed from 32 to
64. It sets the size of the allocator's table and compare array and the range
of channel numbers used in the state and message RAMs. The first synthesis
was to set it nearest 31,000 cells. The block came to 40,836 cells at 48
channels and 36,674 at 32 (run 001), so ``CHANNELS`` is 32, the lower bound,
and the planned size of the block is corrected to about 36,700 logic cells.
No function was cut and no logic added to reach it. The capacity is 32
simultaneous bursts in both modes.

Every channel must be updated once per sample, so a sweep of all channels
must end before the next sample strobe. A sweep takes CHANNELS x II cycles
of issue plus the depth of the pipeline after the last issue, where II is the
issue interval. The sample period is 115.2 MHz / 256 ksps = 450 cycles in PRI
and 76.8 MHz / 192 ksps = 400 cycles in RED, so RED sets the budget:

   CHANNELS x II + depth <= 400 at CHANNELS = 64

With II of 6 the depth may be 16 cycles at most. The demodulator uses II = 4
and a depth of 8 cycles (Demodulator engine, section 3.1), which gives 260 cycles at 64
channels and leaves 140 cycles in RED. The measured figure is
``SWEEP_CYCLES``, printed by the workload run as ``FIGURE sweep_cycles``.

==================
3 Clocks and Modes
==================

3.1 Clocks
==========

The block has six clocks, given in the following table by their constraint
names. No other clock is created.

============= ========================================= ======================= =====================================================
Clock         Source                                    Period                  Domain
============= ========================================= ======================= =====================================================
``clk_pri``   port, USO-locked synthesizer              8.68 ns (115.2 MHz)     mux synchroniser, PRI side
``clk_red``   port, redundant TCXO chain                13.02 ns (76.8 MHz)     mux synchroniser, RED side
``core_clk``  generated at the glitch-free mux output   8.68 ns or 13.02 ns     processing, record store, FIFO write side, registers
``pclk``      port, payload controller                  25 ns (40 MHz)          APB slave, ``MODE``, ``irq``
``dl_clk``    port, downlink formatter                  50 ns (20 MHz)          FIFO read side, downlink
``scan_clk``  port, tester                              40 ns (25 MHz)          every flop in shift
============= ========================================= ======================= =====================================================

``clk_red`` is asynchronous to ``clk_pri``, and both are asynchronous to
``pclk`` and ``dl_clk``. Every crossing goes through a two-flop synchroniser
or a four-phase handshake, and none is timed as a synchronous path.

3.2 Modes
=========

The block is signed off in three modes on one layout. The modes are given in
the following table.

========= ============================ ==========================================================
Mode      ``core_clk``                 Conditions
========= ============================ ==========================================================
``pri``   ``clk_pri``, 8.68 ns         main mode, RED gate output held low by case analysis
``red``   ``clk_red``, 13.02 ns        PRI gate output held low by case analysis
``shift`` ``scan_clk``, 40 ns          ``scan_mode`` = 1, ``scan_en`` = 1, every tree on ``scan_clk``
========= ============================ ==========================================================

In ``pri`` and ``red`` both references are defined, and only the selected
one reaches ``core_clk``. Both gates' enables are free, so their setup and
hold checks on GATE are timed in both modes. Setup is checked at the slow
corner (1.08 V, 125 C) with 5% OCV and hold at the slow and fast corners, in
all three modes.
Setup uncertainty is 3% of the period (0.26 ns in PRI, 0.39 ns in RED), and
hold uncertainty is 50 ps.

3.3 Glitch-free mux
===================

Each reference passes a test mux and a latch clock gate, and the two gated
clocks are inverted and combined in a NAND, which gives their OR. A gate's
enable is set through a two-flop synchroniser in its own reference domain and
rises only after the other gate has been seen closed. ``core_clk`` therefore
stops low between sources, and no phase is shorter than the shorter phase of
the two sources. In ``shift`` the test muxes select ``scan_clk`` on both
references and on ``pclk`` and ``dl_clk``, and ``scan_mode`` forces the PRI
gate open and the RED gate shut.

The floor for any ``core_clk`` high or low phase is 4.3 ns, held at every
flop and SRAM clock pin. A ``clk_pri`` with 50% duty gives 4.34 ns phases,
so the reference, the mux and the tree share 40 ps. The budget is split as
follows, beside what the switching simulation of run 024 read at the slow
corner for the two phases that come closest to the floor, the sinks' high
phase and the clock gates' low phase.

=============================================== ============ ============ ============
Item                                            Budget (ps)  Sinks high   Gates low
=============================================== ============ ============ ============
Reference duty error, 0.1% of 8.68 ns                9           9            9
Mux path, fall delay less rise delay                 12          -9           9
Tree, difference of fall and rise delay              19          33           24
Total                                                40          33           42
=============================================== ============ ============ ============

The mux output's high phase is 18 ps longer than its low phase at slow
(4.340 and 4.322 ns). The tree then takes 33 ps of the sinks' high phase,
most of it in the last stage, since a gate clone and a leaf
``sg13g2_buf_4`` rise slower than they fall, and 24 ps of the gates' own
low phase. The sinks keep 4.307 ns, and the gates' low phase reads
4.298 ns, 2 ps under the floor (see the open items).

The test mux, clock gate, inverter and NAND are chosen so that
their summed fall-minus-rise delay stays within 15 ps at every corner, which
``tools/clock_balance.py`` checks from Liberty before layout. The tree's
cells are chosen by their rise and fall delays at their own loads, as
section 8 gives. The chip must therefore supply ``clk_pri`` with a duty
cycle of 50 +/- 0.1%. ``clk_red`` has 6.51 ns phases and needs only phases
of 4.36 ns or more at the pins, which is a duty cycle between 34% and 66%.
The switching simulation reports the phases at the mux output and at every
sink with the references at these worst duties.

===========
4 Time Base
===========

Time is kept as 32-bit seconds and a 28-bit fraction counted in units of
1/230.4 MHz. One ``core_clk`` cycle is exactly 2 units in PRI and 3 units in
RED, so a mode switch changes the step and not the scale. The fraction wraps
at 230,400,000 into the seconds. The synchronised rising edge of ``pps``
restarts the fraction and advances the seconds only when the fraction it
replaces is at least 115,200,000 (half a second). An edge that comes just
after a wrap is therefore not counted twice, and one that comes late is
counted once. The replaced fraction is kept for software in
``PPS_FRACTION``. Without ``pps`` the count runs free on the reference. The
exact cycle rules are given in Timestamp and record, section 1.

A record carries the start time of its burst, which is the time of the
frame-sync decision less ``START_OFFSET``. The decision comes at a fixed
point of the beacon format, 160 ms of carrier and 24 bits (60 ms) after the
burst starts, so the reset value of 220 ms (50,688,000 units) gives the
burst start at any signal level.

========
5 Resets
========

Each clock domain has its own active-low reset port. Every reset is asserted
asynchronously and released through a two-flop synchroniser on the clock of
each domain that it clears. ``scan_mode`` holds every asynchronous reset
inactive. Crossings are four-phase and level based, so a reset of either
side leaves the other consistent, and no port accepts a transfer while the
logic behind it is in reset. No clock needs to run while a reset is
asserted, so each minimum length is one cycle of the slowest clock that the
reset reaches. The following table gives each reset, its minimum length and
what it does when it is asserted alone. Section 17, 2.1 and 2.2, gives the
detail.

============== ======== ==========================================================================
Port           Minimum  Reset of this domain alone
============== ======== ==========================================================================
``rst_n``      50 ns    Clears the core domain, empties the record store and the FIFO on both
                        sides, and closes both clock gates. ``MODE`` is kept and the mux reopens
                        into it. APB core accesses and ``MODE`` writes end with
                        ``apb_pslverr`` until the release is seen in ``pclk``, and ``MODE``
                        reads are answered as usual. A record being sent ends without
                        ``dl_last`` and is not sent again.
``presetn``    25 ns    Clears the APB slave, ``irq`` and the ``pclk`` side of every handshake.
                        ``MODE``, the core registers, the store and a switch in progress are
                        kept. An access cut by the reset may or may not have been performed.
``dl_rst_n``   50 ns    Clears the downlink sender and the FIFO read side, and through a
                        handshake the write side. The store keeps its records, and the record
                        being sent ends without ``dl_last`` and is sent again from beat 0.
============== ======== ==========================================================================

The 50 ns of ``rst_n`` is one ``dl_clk`` cycle, because the core reset also
resets the FIFO read side. At power-on ``rst_n`` and ``presetn`` must be low
together for at least 25 ns with ``pclk`` running.

``MODE`` returns to PRI only while ``rst_n`` and ``presetn`` are both
asserted, which is the power-on case. A reset of one domain alone therefore
never switches the clock.

5.1 Reset distribution
======================

The core reset reaches 3,595 RESET_B pins and the APB reset 104. Each net
with more than 64 RESET_B loads is distributed by a buffer tree that the
flow builds after global placement, before any repair. Each level gives
up to eight loads a buffer at their centre, as given in the following
table, and a root ``sg13g2_buf_16`` beside the synchroniser's output gate
drives the top level.

========= =================== ================== ===========================
Level     Cell                Loads              Span of a group
========= =================== ================== ===========================
1         ``sg13g2_buf_2``    8 RESET_B pins     60 um
2         ``sg13g2_buf_4``    8 level-1 buffers  250 um
3         ``sg13g2_buf_8``    8 level-2 buffers  700 um
4 and up  ``sg13g2_buf_16``   8 buffers          any
========= =================== ================== ===========================

Left to fanout repair, the core reset became chains of ``sg13g2_buf_1``
repeaters with transitions up to 1.77 ns, 7.4 ns from the synchroniser to
the farthest register, and it set the worst recovery slack of run 013.

=============
6 Mode Switch
=============

A switch between PRI and RED is commanded by a write of ``MODE`` over APB
while both references run. It needs no reset, and it keeps every register
and every record. The gate of the old reference closes, ``core_clk`` stops
low, and the gate of the new reference opens once the closed gate has been
seen. ``core_mode_red`` then follows the open gate in the core domain, and
``mode_switch`` pulses for one ``core_clk`` cycle. A write of the mode
already requested does nothing (Harebell-SBP interface, section 4). The
following table gives the effect of the switch on each unit.

==================== ==========================================================================================
Unit                 Effect of the switch
==================== ==========================================================================================
Clock control        old gate closed, ``core_clk`` low for 20 to 65 ns, new gate opened,
                     ``mode_switch`` pulsed two cycles later
Front end            samples during the pause are lost, the frame index restarts on ``frame_restart``
FFT detector         restarts: frame abandoned, FIFO emptied, first new frame written instead of averaged
Allocator            channels that are active and not record-pending are released without a guard entry and
                     counted, the guard table and compare stages are cleared, kept channels are marked carried
Demodulator          dump counter restarts, the timing registers of the new mode apply
Record builder       time step changes between 2 and 3, pending channels are drained with the mode of their seed
Store and registers  unchanged, ``IRQ_PENDING`` bit 2 is set when the switch is done
==================== ==========================================================================================

Active channels are released because the sample rate, and with it every NCO
word and bit period, changes by 4/3. Record-pending channels are finished,
because their message words are complete and hold the mode in which they
were received. The switch as seen by software is specified in the
Harebell-SBP interface, Mode switch.

===========
7 Floorplan
===========

7.1 Outline
===========

The outline is a rectangle of width to height 1.25:1 less a keep-out at the
north-east corner of a quarter of the width by a quarter of the height,
which holds the chip's process and total-dose monitor. The keep-out takes no
cells and no Metal1 to Metal5. Utilisation is the cell area plus the SRAM
area over the core area less the keep-out, and starts at 53%. The usable
area is 15/16 of the rectangle.

The plan's first estimate is 0.58 mm2 of cells and 0.63 mm2 of SRAM, so
the outline follows as below. It is an estimate only and is replaced by the
figures of the first synthesis. The outline is fixed at RTL freeze.

============================================================ ==============
Quantity                                                     Value
============================================================ ==============
Cells and SRAM, plan estimate                                1.21 mm2
Usable area at 53%, 1.21 / 0.53                              2.28 mm2
Rectangle, 2.28 x 16 / 15                                    2.44 mm2
Height, sqrt(2.44 / 1.25)                                    1,396 um
Width, 1.25 x height                                         1,745 um
Outline taken                                                1,750 x 1,400 um
Keep-out                                                     437.5 x 350 um
Utilisation at the outline taken                             52.7%
============================================================ ==============

The core is taken as the die in this estimate. The floorplan script
computes the outline from the synthesised area and the real core margins.

The outline was fixed at RTL freeze from the synthesis of the frozen RTL
(run 006), as given in the following table. The floorplan script still
computes it, and it must come out the same while the RTL is frozen.

============================================================ ==============
Quantity                                                     Value
============================================================ ==============
Synthesised cells, without synthesis buffers                 508,056 um2
SRAMs                                                        626,626 um2
Die                                                          1,711.20 x 1,372.14 um
Core less the keep-out                                       2,152,214 um2
Keep-out                                                     x 1,282.56 to 1,711.20 um, y 1,028.16 to 1,372.14 um
Utilisation at the outline                                   52.7%
============================================================ ==============

The keep-out is widened to whole sites and rows and stands at least half a
micrometre clear of the quarter lines, because a cell's Metal1 rail stands
0.22 um past its edge.

7.2 Macros
==========

Data flows west to east, so the front end and FFT take the west half and
the demodulator, record builder and downlink the east half. The pins of an
IHP SRAM are all on its bottom edge. A macro on the south edge is therefore
flipped (MX) and one on the north edge is placed R0, so that both face the
logic. The following table gives the macro plan. The floorplan script
computes every position from the die and the macro sizes, keeps channels of
at least 40 um, and stops with a message if a row does not fit the core.

================== ======================================================== ===========
Macro              Place                                                    Orientation
================== ======================================================== ===========
``u_bank0_ram``    south-west corner, on the south edge                     MX
``u_bank1_ram``    above ``u_bank0_ram``, across the butterfly              R0
``u_record_ram``   south edge, east end                                     MX
``u_window_ram``   north edge, west of the keep-out, first from the west    R0
``u_twiddle_ram``  north edge, after ``u_window_ram``                       R0
``u_power_ram``    north edge, after ``u_twiddle_ram``                      R0
``u_message_ram``  east column above ``u_record_ram``, pins south           R0
``u_state0_ram``   east column above ``u_message_ram``                      MX
``u_state1_ram``   above ``u_state0_ram``, across the demodulator datapath  R0
================== ======================================================== ===========

The message RAM and both state RAMs span most of the east half, and no
vertical routing layer crosses them. They stand one channel off the core's
east edge, so that each band between them opens to the west and to the
east. The channel between the message RAM and ``u_state0_ram`` faces no pin
and carries a placement blockage, so that it holds only wires.

The south row is ``u_bank0_ram`` and ``u_record_ram`` with one channel,
416.64 + 40 + 784.48 = 1,241 um, which leaves about 500 um of the south
edge for its pins. The north row is 236.80 + 416.64 + 236.80 + 2 x 40 =
970 um of the 1,312 um west of the keep-out, which leaves about 340 um for
the APB logic and the clock control beside the keep-out. The east column
holds 439 um of macros in the 1,050 um below the keep-out.

7.3 Logic and pins
==================

The allocator sits in the centre, between the FFT's peak search and the
demodulator. The APB slave and register storage sit on the north edge
between ``u_power_ram`` and the clock ports. The clock control sits at
``clk_pri`` and ``clk_red`` beside the keep-out. The downlink FIFO read side
sits at the east edge above ``u_record_ram``. The pins are placed by script
on the sides given in the following table.

====== ================================================================================ ====
Side   Ports                                                                            Pins
====== ================================================================================ ====
West   ``smp_i``, ``smp_q``, ``smp_valid``                                                25
North  ``clk_pri``, ``clk_red`` and ``rst_n`` beside the keep-out, then ``pclk``,           86
       ``presetn`` and the APB ports to the west of them
East   ``dl_clk``, ``dl_rst_n``, ``dl_data``, ``dl_valid``, ``dl_last``, ``dl_ready``       37
South  ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``pps``,        21
       ``irq``
====== ================================================================================ ====

7.4 Power grid
==============

The grid uses Metal1 rails along the rows, horizontal Metal5 stripes over
the core and across every SRAM's Metal4 supply pins, and vertical TopMetal1
stripes, which are the block's supply pins. The TopMetal1 stripes are 4 um
wide and come in VDD and VSS pairs 20 um apart every 40 um. At 60 um the
40 um channel between the east SRAM column and the core edge held one net
only, and the grid generator filled it with straps whose ends stacked two
offset TopVia1 arrays (TV1.a in run 006). There is no Metal1 or Metal5 in
the keep-out and no TopMetal2 anywhere, because TopMetal2 belongs to the
chip. Signals route on Metal1 to Metal5.

Static IR drop is limited to 2.5% per rail, which is 30 mV at the nominal
1.20 V. This limit is the block's own share, since the chip's drop adds to
it. The analysis places the sources where the chip's TopMetal2 straps are
assumed to cross the TopMetal1 stripes, as written in the Harebell-SBP
integration notes.

============
8 Clock Tree
============

The ``core_clk`` tree starts at the mux beside the keep-out, about 1.1 mm
from the centre of its sinks and about 2.3 mm from the farthest sink
(``u_bank0_ram``). Insertion delay from either reference port through the
mux to every flop and SRAM clock pin must be 2.7 ns or less, read at the
slow corner with the 5% late derate on the sign-off extraction (the flow's
reads routed clock nets about 0.09 ns faster). The budget before derate is therefore
2.7 / 1.05 = 2.57 ns, taken as 2.55 ns (2.68 ns derated) and split as in the
following table, beside the path to the latest sink of run 011 (routed,
flow extraction, slow corner).

=================================================================== ======== =========
Segment                                                             Budget   Run 011
=================================================================== ======== =========
Test mux, clock gate and combining stage                            0.60 ns  0.545 ns
Root and trunk of ``sg13g2_buf_16`` to the tap, six stages          1.25 ns  1.235 ns
Tree builder levels and gate clone, at most eight sinks a buffer    0.70 ns  0.709 ns
Total before derate                                                 2.55 ns  2.489 ns
=================================================================== ======== =========

Clock gates are cloned low in the tree, so that each replaces a buffer level
instead of adding one. Skew is held to 0.6 ns over the flops and SRAM clock
pins of ``core_clk`` in PRI and RED. The SRAM clock pins are scheduled about
0.2 ns early, and never more than 0.40 ns below the latest flop at
placement, so that they stay inside the skew window with the flops' own
spread and the growth of skew from placement to extraction (0.06 ns in
run 010). In run 011 the window binds, and the routed SRAMs are clocked
0.04 to 0.13 ns ahead of the mean flop arrival. The early clock
helps both the SRAM read paths and the SRAM input hold times (up to 1.05 ns
at the slow corner). The ``pclk`` and ``dl_clk`` trees serve compact regions
and are held to 0.5 ns of skew.

A clone's group size follows from the duty budget, which binds before the
slew does. An ``sg13g2_slgcp_1`` output keeps the clock-pin slew within 150
ps at the typical corner up to about 35 fF, but its rise is slower than its
fall by about 23 ps plus 0.7 ps per fF of load at the slow corner with a
sharp input (Liberty), and that difference comes off its registers' high
phase. The reference's 49.9% duty leaves 31 ps between its high phase (4.331
ns) and the 4.3 ns that every sink must keep, and the root and trunk give
back about 10 ps. Groups of five registers within 40 um (about 30 fF) took
up to 46 ps in runs 013 and 015, so a group now holds at most two registers
within 20 um (about 9 fF, about 30 ps). The cells between the combining
stage and the root share the remaining margin between the sinks' high phase
and the gates' own low phase, and they are chosen on the placed tree
(``make clock-phase``). An ``sg13g2_inv_4`` followed by an ``sg13g2_inv_2``
leads the root. On run 024's placed tree it reads 4.319 ns at the sinks
(high) and 4.309 ns at the gates (low) at slow, where on run 023's placed
tree the reverse order read 4.322 and 4.303 ns and an ``sg13g2_buf_8`` lead
left the gates at 4.295 ns. From the placed tree to the switching
simulation of the routed block the sinks lost 12 to 16 ps and the gates up
to 11 ps at slow in runs 022 to 024, and the routed blocks of the two
orders read within 2 ps of each other. The 56 gates of the netlist become
about 1,950 clones. Every clone needs the gate's enable one cycle
ahead of the clock edge, less the gating setup time of 0.36 ns and the
clone's early clock of about 0.15 ns, so the enable is carried to each group
of up to eight neighbouring clones by a buffer at the group's centre (about
170 buffers), and the flow's repair stages time every clone's gating check
after the tree. The enables cannot be registered near the clones, because a
register would delay the gating by a cycle.

The cells are chosen by their rise and fall delays at their own load. A
lightly loaded ``sg13g2_buf_16`` falls up to 9 ps slower than it rises, and
a gate clone with two registers rises about 30 ps slower than it falls. ``sg13g2_buf_4`` also
rises slower than it falls, so it drives the leaves and the SRAM clock pins.
The root is an ``sg13g2_buf_16``, which drives the first trunk wire
0.023 ns faster than an ``sg13g2_buf_8`` (run 019, trial j).

On run 016's routed block (sign-off extraction, slow) the trunk and the
tree builder's levels, with the ``buf_8`` lead of that tree, left the high phase within
3 ps of the combining stage's, and the whole loss came from the last stage:
30.5 ps in a ``buf_4`` leaf and 33.2 ps in a gate clone. The slow Liberty
gives a ``buf_4`` at a leaf's 10 to 35 fF 20 to 24 ps of loss, a ``buf_2``
-2.4 to +2.7 ps in about the same time, and a gate clone followed by an
``sg13g2_inv_1`` and an ``sg13g2_inv_4`` 16 to 18 ps whatever its load.
``CLOCK_GATE_DRIVERS=1`` builds that tree (``buf_2`` leaves and SRAM clock
buffers, a ``buf_16`` root, each gate and its pair set side by side and
held): on the placed tree it read 4.3435 ns at the slow sinks against
4.3248 ns and 2.522 ns of latest arrival against 2.455 ns (run 019, trial
g), but the held cells crowded the register groups of ``u_alloc.u_table``
and global routing did not converge (run 020). It stays off until the pairs'
room is kept before placement.

The tree is built by the project's own script ahead of the tree builder, as
listed in the following table. The mux cells are fixed in place and never
resized, and no buffer stands between a test mux and its gate.

============================== ===================================================================
Level                          Build
============================== ===================================================================
Root                           an ``sg13g2_inv_4`` and an ``sg13g2_inv_2`` ahead of an
                               ``sg13g2_buf_16`` root beside the combining gate
Trunk                          ``sg13g2_buf_16`` every 500 um to a hub at the centre of the sinks,
                               then up to 550 um a stage to one branch buffer for every four taps
                               of a region, with the same number of repeaters on every path from
                               the hub to a tap, double width and spacing on these nets; beyond
                               eight branches a second hub cell beside the first drives the
                               chains whose branch point lies north of the hub, each hub at most
                               eight
Taps                           up to 110 sinks each, all in one region, whose nets the tree
                               builder takes
Clock gates                    each gate cloned into groups of at most two registers within
                               20 um, each clone in place of a leaf buffer, the enable buffered
                               for every eight neighbouring clones
Tree builder levels            any buffer that drives more than eight loads is cloned, one clone
                               for every further eight, each at its group's centre
Leaves                         eight flops to an ``sg13g2_buf_4`` within 60 um
SRAM clock pins                one ``sg13g2_buf_4`` each, hung on the tree level whose arrival is
                               nearest 0.2 ns ahead of the mean flop arrival within the skew window
``pclk``, ``dl_clk``           own buffer levels under a root ``sg13g2_buf_8`` beside the test
                               mux, and delay cells between them that bring each tree within
                               0.2 ns of the mean ``core_clk`` arrival
``scan_clk``                   repeaters from the south pin to the test muxes, and one
                               ``sg13g2_dlygate4sd3_1`` ahead of the downlink test mux
Test mux selects               one ``sg13g2_buf_4`` beside each test mux's S pin, so that repair
                               can buffer the ``scan_mode`` wire ahead of the fixed mux
============================== ===================================================================

Clock nets route on Metal4 and Metal5, and Metal4 cannot cross an SRAM. The
three demodulator SRAMs and the record SRAM are 784 um wide and leave bands
of rows between them that a clock net can leave only at the SRAMs' ends.
In run 009 the tree builder hung sinks of one band on buffers in the next,
and those nets routed at up to eight times their span, which raised the
routed insertion delay to 3.4 ns. The taps are therefore drawn per region:
each band between SRAMs from 400 um wide, and the open rows. The FFT bank
SRAMs (417 um) count as well, because in run 021 one tap served both sides
of ``u_fft.u_bank1_ram`` and its routed subtree ran round the SRAM. A tap of up
to 110 sinks gets four levels from the tree builder (16 clusters of seven),
so taps of about equal size end with equal levels. Trunk repeaters stand
along the L-shaped route that crosses no macro, but the router chooses the
wire's path. No clock route was found straight south from the hub through
the FFT logic (x 430 to 860 um, y 320 to 720 um) in runs 022 and 023: the
south-east chain's first stage, about 400 um south of the hub, was reached
round the west of that logic, at 0.309 ns at slow in run 022, where it
shared the south-west chains' net, and at 0.570 ns in run 023, where it
had a hub net of its own (about 2,000 um of detour). Chains that leave the
hub the same way therefore share a hub cell.

The delay cells on ``pclk`` and ``dl_clk`` serve shift, where every tree
carries ``scan_clk``: without them the short trees launch about 2 ns ahead
of the ``core_clk`` registers that capture from them, and their ports switch
ahead of the mean arrival. ``scan_clk`` reaches the downlink test mux about
1.3 ns before the ``core_clk`` test muxes, and in run 016 the ``dl_clk``
registers ran 1.46 ns ahead of the mean port register in shift against
sign-off's 1.2 ns, so the ECO puts a delay cell on that mux's ``scan_clk``
input, which moves the tree in shift alone. The ECO also gives any clock
net off the trunk whose slew passes 85% of the clock-path limit a larger
driver (the ``scan_clk`` repeaters in run 016). Clock nets are routed on
Metal4 and Metal5 only.

================
9 Timing Budgets
================

9.1 SRAM reads
==============

Every SRAM output is captured in a flop before any logic. The access time of
the kit macros at the slow corner is 5.1 to 6.5 ns (plan figure). The
following table gives the slowest read in PRI.

=================================================== ==========
Item                                                Time (ns)
=================================================== ==========
Period                                                  8.68
Access, 6.5 ns with 5% OCV                             -6.83
Setup uncertainty                                      -0.26
Left before clock derate, setup and wire                1.59
=================================================== ==========

The plan estimates about 1.2 ns after the clock-path derate and the capture
setup. The early SRAM clock adds about 0.3 ns to that.

9.2 Logic stages
================

A 16 x 16 multiply takes about 6.8 ns of the 8.68 ns period at the slow
corner. Each multiply of 12 bits or more therefore has registered operands
and product and nothing else in its stage. A 16 x 16 multiply is split over
two stages if its placed slack is under 5% of the period (0.43 ns). The
allocator's compare takes at least two stages, and the candidate is
registered again near the compare array. Any path longer than about 600 um,
such as between the FFT's north and south memories, gets a transport
register.

The port budgets are given in the Harebell-SBP interface, Ports.

9.3 Transition limits
=====================

The Liberty tables of the kit reach 2.507 ns of transition, and without a
limit of its own the layout of run 013 ended paths with up to 2.47 ns at
the slow corner. A slow edge costs time at the register that it reaches.
The following table gives the setup and recovery times of the scan flop
``sg13g2_sdfrbpq_1``, which makes up nearly every register, against the
transition at its D or RESET_B pin (Liberty, slow corner, sharp clock
edge).

========================== ======== ======== ======== ========
Transition at the pin       0.02 ns  0.52 ns  1.26 ns  2.51 ns
========================== ======== ======== ======== ========
Setup, D rising             0.32 ns  0.49 ns  0.61 ns  0.74 ns
Recovery, RESET_B           0.18 ns  0.85 ns  2.08 ns  4.14 ns
========================== ======== ======== ======== ========

The data limit is 1.0 ns, which keeps a register's setup time within
0.25 ns of a sharp edge's (3% of the PRI period). The recovery time grows
four times as fast, so the large reset nets are not left to the limit but
get buffer trees of their own (section 5.1).

The clock-path limit is 0.30 ns. Between 0.10 and 0.33 ns of clock
transition, the scan flop's clock-to-output at 23 fF grows from 0.435 to
0.522 ns at the slow corner, and a spread of transitions between sinks acts
as skew. At 0.30 ns that spread stays below 0.09 ns, 15% of the 0.6 ns
skew limit. The tree's own levels stay well inside it, and the gate clones'
outputs, which sign-off holds to 150 ps at the typical corner, reach about
0.2 ns at slow.

Both limits are set for every mode in the constraints and bind at the slow
corner. The flow's repair aims 15% inside them from placement on, because
transitions grow from the placement estimate to the extraction. The ECO
repairs them on the sign-off extraction of the routed block. The resizer
judges a net by the slew at its driver, which a long wire hides, and run
016 left 16 far pins up to 1.275 ns behind wire and fanout buffers. A
repeater halfway along each such net broke the ECO's reroute (run 017), so
the ECO's second round instead extracts the rerouted block and gives each
plain buffer that drives a load above 80% of its limit a cell two sizes
larger, which keeps its routes, and reroutes again. A register or gate
whose load passes 90% of the limit gets an ``sg13g2_buf_8`` beside it
instead, since it has no larger cell (sign-off read a register's far load
at 1.049 ns in run 021). An ``sg13g2_buf_8`` or ``sg13g2_buf_16`` whose load passes
90% becomes a ``buf_16`` and shares its loads with a second ``buf_16`` beside
it on the same input, which takes the loads on the far side (split in two by
place), because a larger cell barely shortens such a wire (sign-off read two
loads of a ``buf_16`` round the demodulator SRAMs at 1.032 ns in run 022). A buffer
whose single load is over the limit gets an ``sg13g2_buf_8`` repeater at the
point of its route farthest from both pins, near the middle of a detour
(run 024: a route from north of the demodulator SRAMs round their west end
to a load south of them, 528 fF, 1.052 ns at the load). Each reroute routes
every net again, so up to two more rounds follow the second, each only
while its extraction reads a pin over the limit.
``tools/check_clock_slew.tcl`` reads every pin of the clock network against
the clock-path limit at every corner and mode.

===============
10 Input Levels
===============

Detection and demodulation are specified at a carrier of 256 LSB amplitude
per rail and C/N0 of 45 dB-Hz. The noise is complex, white and Gaussian,
with a variance of N0 x fs / 2 per rail. The carrier power is 256^2 =
65,536 LSB^2, so N0 is 2.07 LSB^2/Hz and the noise has a standard deviation
of 515 LSB per rail at 256 ksps and 446 LSB per rail at 192 ksps. The
following table lists the figures that the unit sections state for this
level.

========================================================== ======================== ==========================
Figure                                                     Value                    Stated in
========================================================== ======================== ==========================
Averaged bin power, carrier centred on a bin               2,040                    FFT detector, 5
Averaged bin power, carrier half-way between bins          1,471                    FFT detector, 5
Averaged bin power of the noise, highest of 512 bins       127                      FFT detector, 5
``THRESHOLD`` reset value                                  512                      FFT detector, 5
Carrier loop pull-in from the seed within the carrier      250 Hz                   Demodulator engine, 4.4
Mean power in the record, noise-free carrier               about 740 PRI, 510 RED   Demodulator engine, 7
========================================================== ======================== ==========================

The power figures come from the bit-accurate model, as stated in
FFT detector, section 5. They were not rerun for this section.

===============
11 Verification
===============

A bit-accurate Python model comes before the RTL. It takes samples and APB
writes and gives records, register reads and downlink beats, and it checks
detection and demodulation at the input level of section 10 at the true bit
rate. The self-checking testbench is written from this specification by an
engineer other than the RTL author. It has at most twelve listed runs,
selected by ``+test=``, each under the bench's limit of 40 seconds a run.
Together the nine runs took 36 seconds in the sign-off bench (``signoff run
--only lock,design,bench,coverage,mutants -j 4``). The runs are listed in the
following table.

================================== ===================================================================
Run                                Covers
================================== ===================================================================
``+test=workload``                 every channel active, ``FIGURE sweep_cycles`` and ``FIGURE channels``
``+test=detect``                   short, long and self-test bursts at two levels, from samples to
                                   downlink beats
``+test=registers``                every register, reset values, ``apb_pslverr`` cases, a ``MODE``
                                   reversal that gives up on a stopped reference
``+test=pps``                      PPS edges and the time base
``+test=lock``                     channels above 18, a record confirmed while ``core_clk`` is
                                   stopped, release for lost lock, two samples a dump
``+test=trace``                    three bursts played from a trace that the reference model made,
                                   every record field but the start time equal to the model's
``+test=reseed``                   a channel released for lost lock and seeded again within one
                                   sweep, the new burst's record from that channel. The release
                                   is armed by a ``LOCK`` write in the sample before the decision,
                                   because frame sync moves by a sample or two with the noise
``+test=window``                   a window table alternating full scale and zero, and a tone at
                                   bin 128 that gives three candidates a frame when both rails
                                   take the same coefficient
``+test=red_timing``               RED samples whose data come at the end of the input budget
                                   with ``clk_red`` at 34% duty, and the dump phase after a switch
switching                          100 switches each way at random phase within 40,000 cycles,
                                   every record checked, bursts ending just before a switch
resets                             each reset alone in mid-traffic, the downlink resets at every beat
                                   of a record, an access in the first cycle after each reset
carrier across a switch            no channel seeded at the old rate
register map                       every register, reset values, ``apb_pslverr`` cases
back-pressure and full store       ``dl_ready`` held low, drops counted
================================== ===================================================================

The names of the other runs are set by the testbench as they are written.

At power-on the testbench applies the resets twice, with both references
running, even in runs that stop a reference later. A simulator resets a flop
only at a falling edge of its reset or at a clock edge. From a random start
a reset synchroniser can start low, and a flop behind it then sees no
falling edge, nor a clock edge when its clock gate is shut in reset. The
first pass brings every synchroniser output high, so that it falls in the
second. With this, every listed run passes from Verilator's random start
state (``+verilator+rand+reset+2`` with seeds 2, 3, 4, 7 and 11).

Runs too long for the listed runs are run by ``make long-runs``, outside CI,
and by ``make signoff``. They are listed in the following table, with their
wall-clock times from one ``make long-runs`` with the four runs side by
side, in which all four passed.

=========================================== ============================================================ ==========
Run                                         Covers                                                       Time
=========================================== ============================================================ ==========
``+test=store``                             130 records into the 128-record store, the two drops,         406 s
                                            ``irq`` and the drain
``+test=pps_second``                        a ``pps`` edge 100 units past half a second, which counts    607 s
                                            the second
``+test=pps_second +margin=-100``           a ``pps`` edge 100 units before half a second, which does    602 s
                                            not
``+test=decimation``                        dumps of four samples in PRI and three in RED, a burst in    46 s
                                            each mode with a switch between them
=========================================== ============================================================ ==========

The listed runs dump one sample, and ``+test=lock`` and ``+test=red_timing``
two. No channel is updated across a switch, because the switch releases
every channel that is not record-pending and the detector seeds none for a
frame. The restart of the dump counter at a switch is still seen at the
ports, because it fixes the samples in which a channel seeded after the
switch ends its dumps. ``+test=red_timing`` leaves the counter at 1 before
the switch, and the sync-loss release of a tone seeded after it must fall in
an odd sample, counting the first sample after the switch as 0. A copy of
the RTL without the restart fails this check
(``tests/cases/dump_restart_removed.sh``).

The other runs drive every sample input 1 ns after the reference edge, where
a capture half a cycle late takes the same sample as one at the edge.
``+test=red_timing`` raises the strobe 1 ns after the edge, sets the data at
the end of the RED input budget (Harebell-SBP interface, section 1.1) and
clears them after the strobe cycle. With ``clk_red`` high for 34% of its
period, only a capture at the rising edge then sees the data.

The project's own scripts cover what sign-off does not measure: the switching
simulation on the final netlist with layout delays at every corner,
reporting the shortest ``core_clk`` high and low phases at the mux output and
at the sinks, scan shift through every chain, a four-state reset simulation,
insertion delay and skew per mode and clock, utilisation, and the floorplan
and scan check in CI.

The sign-off mutants run on these nine runs caught 26 of the thirty mutants
drawn over all modules and 17 of the twenty drawn in control logic. The
inversion of ``clk_red`` at the RED test mux is caught by
``+test=red_timing`` alone, and ``+test=window`` catches a window coefficient
taken a cycle late, which on one rail puts the tone's image beside it. The
four survivors of the thirty change no port under any input that this
specification allows. A stuck-high ``candidate_ready`` at the allocator's
first stage is never seen, because peaks are at least two bins (six search
cycles) apart and a candidate leaves the stages in four or five cycles, so
the candidate FIFO never holds two. The second free channel of a group is
offered only when ``pending_valid`` restores a channel in a decision cycle.
That happens only within eleven cycles after a mode switch, and no candidate
is decided within a frame of a switch. A sample taken in the
``mode_switch`` cycle reaches no channel, because every channel that could
use it is released in that cycle. The RED gate enable under ``scan_mode``
changes nothing, because both gates then carry ``scan_clk``. Of the three
survivors in control logic, extra power RAM reads outside the power pass
and the search land only in values that are loaded again before use, and a
sequencer start while the search runs needs strobes closer than one sweep,
which the interface does not support. A PPS edge that ignores the
half-second test needs half a second of simulated time; ``+test=pps_second``
among the long runs checks that edge, but it has not been run against the
mutant.

11.1 Own Checks
===============

The checks that sign-off does not make are run by ``make`` on the final
database, its SPEF and its GDS, and each fails where a limit is missed or a
figure cannot be read. The clock figures are read at the slow corner in
``pri`` and ``red`` from the rising-edge arrival at every flop clock pin and
SRAM ``A_CLK`` pin. Lockup latches and clock gates are not counted as sinks.
Insertion is the latest arrival with the 5% late derate, counted from the
reference port through the mux. Skew is the spread of one clock's arrivals,
taken once over the latest and once over the earliest arrivals, and the
larger of the two counts. Utilisation counts every cell except fill cells,
together with the SRAMs, over the core less the keep-out. The synthesised
figure leaves out the synthesis buffers, which the flow removes before it
sizes the outline. The checks are listed in the following table.

==================================== ============================================== ===========================
Script                               Figures                                        Limit
==================================== ============================================== ===========================
``tools/check_clock_tree.tcl``       insertion, skew and sinks of each clock, SRAM  section 8
                                     offset from the mean flop arrival
``tools/check_utilisation.py``       synthesised and layout utilisation             53 +/- 0.5%, 72% at most
``tools/check_clock_slew.tcl``       slew at every pin of the clock network         the SDC's clock-path limit
``tools/check_shift_exceptions.tcl`` endpoints of each ``shift`` hold false path,   every endpoint a scan flop
                                     their cell and pin and the SCE constant        D pin with SCE at 1
``tools/check_gds_keepout.py``       TopMetal2 and TopVia2 shapes, Metal1 to        none
                                     Metal5 shapes in the keep-out
``tools/scan_shift``                 length of each chain and the shift through it  every chain
``tools/reset_simulation``           control outputs unknown after reset            none
``tools/switching``                  shortest ``core_clk`` high and low phase at    4.3 ns, and no record
                                     the mux output, the sinks and the gates, at    lost, corrupted or
                                     every corner, over 200 switches, and the 128   repeated
                                     records drained across them
==================================== ============================================== ===========================

The clock-pin slew check reads the SDC's clock-path limit of 0.30 ns
(section 9.3) at every corner and in every mode, beside sign-off's own limit
of 150 ps at the typical corner. The switching simulation runs the final netlist in
Icarus with the layout's delays, at about 50 PRI cycles a second, where the
record builder needs about a million cycles for one record. The testbench
therefore fills the record store before the switches. It writes 128 records
in the format of the Harebell-SBP interface, Record format, into the SRAM
model, and forces the D pins of the tail pointer and full flag flops for one
clock edge. The downlink drains the store while the switches run, at a pace
that leaves records waiting at every switch and with ``dl_ready`` low in one
cycle of four at random, and every beat and sequence number is compared.
Stored registers, table words and counters are read back as well. Both
references run at the worst duty that the Harebell-SBP integration notes
allow (Clocks), and each turns its short phase from high to low or back at
every switch. Records built across a switch are checked by the testbench's
``+test=detect`` on the RTL and by sign-off's gate-level runs on the final
netlist.

===================
12 Sample Front End
===================

.. include:: spec/front_end.rst
   :start-line: 3

===============
13 FFT Detector
===============

.. include:: spec/fft.rst
   :start-line: 3

====================
14 Channel Allocator
====================

.. include:: spec/allocator.rst

=====================
15 Demodulator Engine
=====================

.. include:: spec/demodulator.rst

=======================
16 Timestamp and Record
=======================

.. include:: spec/record.rst

==============
17 Second Ring
==============

.. include:: spec/second_ring.rst
