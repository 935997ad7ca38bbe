##########################
Harebell-SBP Design Review
##########################

This document keeps the faults found in the Harebell-SBP plan before design
work, each with its failing case, its severity, the fix taken into the
specification and the test or run that covers it.

==============
1 Plan Review
==============

The plan was worked through with concrete cases for area and pins against
the floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's own hazards. Eleven faults were shown, and
none was answered by easing a requirement. They are listed in the following
table. A bench run is named by its ``+test=`` value where the testbench has
chosen one, and otherwise by the case it must contain.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Duty distortion. A 50% ``clk_pri`` gives 4.34 ns phases. Through a
       test mux, a latch gate and an OR, falls are 60 to 95 ps slower than
       rises at the slow corner, so the ``core_clk`` low phase is 4.25 to
       4.30 ns in steady PRI, under the 4.3 ns floor.
     - high
     - Inverting combining stage chosen so that the summed fall-minus-rise
       delay of the mux path is within 15 ps at every corner, checked from
       Liberty before layout. Floor held at the mux output, sinks reported.
       The chip supplies ``clk_pri`` at 50 +/- 0.25% duty, tightened to
       +/- 0.1% by the budget split of the specification (Glitch-free mux).
     - ``tools/clock_balance.py`` (fails on a plain OR chain), switching
       simulation on the final netlist at every corner
   * - R2
     - Downlink FIFO split resets. ``dl_rst_n`` alone after three of eight
       beats clears the read pointer, so the core frees a record that was
       never sent, or waits for good. ``rst_n`` alone with the pointers at 13
       and 10 lets the read side send six stale words and end them with
       ``dl_last``.
     - high
     - The FIFO is reset as one unit by either reset, synchronised into both
       domains. ``dl_valid`` stays low and store reads stop until both sides
       have seen the reset end. Each record is confirmed by its own
       four-phase handshake, and a cut record ends without ``dl_last`` and is
       sent again from beat 0.
     - bench reset case: each reset alone at every beat of a record, every
       record against the model, an access in the first cycle after the
       reset
   * - R3
     - Finished bursts lost at a switch. With every channel at burst end
       together, the builder (about 40 cycles a record) still has 40
       channels waiting 300 cycles later, and a switch released them without
       records. A record built across the switch took the new mode and read
       its frequency 4/3 wrong.
     - high
     - A burst end marks the channel record-pending. A switch releases only
       channels without the flag, and the builder drains the rest. The mode
       is stored with the message words at frame sync and copied into the
       record.
     - bench switching case: bursts ending together just before a switch,
       100 switches each way, every record and its mode checked
   * - R4
     - Channels never released. A noise peak seeds a channel that never
       finds frame sync and stays active. At two bursts a second and 5%
       failures, all 48 channels are held within about eight minutes.
     - high
     - A channel is released without a record, and counted, when frame sync
       is not found within ``SYNC_TIMEOUT`` or lock is lost for
       ``LOCK`` dumps. The guard table is kept apart from the channel table.
     - bench case: noise-only carrier and a burst cut before frame sync,
       checking the release, the counter and the guard against re-seeding;
       ``+test=lock`` cuts a burst after frame sync and checks the release
       for lost lock
   * - R5
     - Core reset switches the clock. In RED, ``rst_n`` alone returned
       ``MODE`` to PRI, so samples timed to ``clk_red`` were captured on
       ``clk_pri``, and with a failed PRI chain ``core_clk`` never came back.
     - medium
     - ``MODE`` is reset only while ``rst_n`` and ``presetn`` are both
       asserted. ``rst_n`` closes both gates, and the mux reopens into the
       kept mode.
     - bench reset case: ``rst_n`` alone in RED in mid-traffic, then samples
       and records checked in RED
   * - R6
     - Stale detector state. After power-up the power RAM is random (X in
       simulation), which gives about 170 candidates in the first frame.
       After a switch, bins at the old rate seed phantom channels at 3/4 of
       the true frequency for up to 16 frames.
     - medium
     - The detector restarts at enable and at every switch. The candidate
       FIFO is emptied, a frame begun before the event is abandoned, and the
       first frame after it is written instead of averaged.
     - bench case: carrier present across a switch, no channel seeded at the
       wrong frequency, and gate-level runs from random RAM contents
   * - R7
     - Time fraction wraps before the PPS. A rounded increment per cycle
       wraps at 0.99864 s in RED and stamps bursts in the last 1.36 ms a
       second early. In PRI it reaches only 0.9924 s.
     - medium
     - The fraction counts exactly in units of 1/230.4 MHz (2 a cycle in PRI,
       3 in RED) and wraps at 230,400,000. A ``pps`` edge advances the
       seconds only past half a second.
     - bench case: ``pps`` on time, a few cycles early and late, and missing,
       in both modes and across a switch
   * - R8
     - Back-to-back candidates. Two candidates a cycle apart both chose free
       channel 5, because the table changed only when the delayed seed write
       landed, and the second seed overwrote the first. The preamble's
       sidebands give two peaks 750 Hz apart for one carrier, so one message
       could give two records.
     - medium
     - The table is written when the seed is decided, only one candidate is
       in the compare stages at a time, and the peak search waits on a full
       candidate FIFO.
     - bench case: two carriers crossing the threshold in one frame, and a
       carrier first seen in its preamble, one channel and one record each
   * - R9
     - Insertion budget spent. 0.6 + 0.6 + 1.5 ns is exactly 2.7 ns before
       the 5% late derate that sign-off applies to clock paths, and a
       level-by-level estimate to ``u_bank0_ram`` gives 2.82 ns derated.
     - medium
     - Budget of 2.55 ns before derate, read at slow with the derate, with a
       trunk of ``sg13g2_buf_16`` on a double-width rule through two levels
       and clock gates cloned low in the tree.
     - own insertion and skew script per mode and corner on the routed
       design
   * - R10
     - Cell estimate. The units add to 32,600 cells at 48 channels, so the
       31,000-cell rule would give about 35 channels, near the floor of 32.
     - medium
     - The first synthesis sets ``CHANNELS``. If the count is off with
       ``CHANNELS`` at a bound, the planned size is corrected and no
       function is cut or added.
     - first synthesis, cell count by unit in runs/ (run 001: 36,674 cells
       at 32 channels, so ``CHANNELS`` is 32 and the planned size is
       corrected)
   * - R11
     - South macro row. ``u_bank0_ram``, ``u_bank1_ram`` and
       ``u_record_ram`` in one row need 1,698 um of a 1,750 um die, which
       fails if the cell area comes in 10% under the estimate, and leaves
       131 um of the south edge for 21 pins.
     - medium
     - The frame banks are stacked at the south-west corner facing across
       the butterfly, so the south row is 1,241 um. The floorplan script
       stops if a row does not fit.
     - floorplan check in CI (macro sides, orientation and fit)

=================
2 Further Cases
=================

Four further faults were found by working cases through the plan while the
specification was written. They are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Seed on stale state. A channel seeded while an earlier pass of it is
       in flight, or issued for the first time with the state RAM still
       holding the previous burst, runs on the old burst's state, and the
       old write-back overwrites its new frequency.
     - high
     - A seed-pending flag. The first pass after a seed starts from the
       seeded state and ignores the RAM, and the table ignores the
       write-backs of a seed-pending channel.
     - model test ``test_seeded_channel_runs_from_seeded_state``;
       ``+test=reseed`` (a channel released and seeded again within one
       sweep, its new record checked). At the top level no pass that
       writes is in flight when its channel is seeded again, because a
       release by the demodulator comes with the write of its pass, a
       finished channel's passes write nothing, and no seed follows a
       switch within a frame
   * - F2
     - Start time depends on level. The recorded burst start was the time
       of detection, which varies by milliseconds with the signal level and
       the frame phase.
     - medium
     - The time is captured at the frame-sync decision, which lies at a
       fixed point of the burst, less ``START_OFFSET`` (220 ms at reset).
     - ``+test=detect`` (bursts at two levels starting together, start
       time checked against the true burst start); model tests
       ``test_start_time_independent_of_level`` and
       ``test_start_time_at_1_2x_threshold``
   * - F3
     - Reversed switch. A ``MODE`` write that reverses a switch before it
       finishes can open both gates, and the OR of two asynchronous clocks
       then gives a ``core_clk`` phase of 0.51 ns in a worked case.
     - high
     - A ``MODE`` write is accepted only when no switch is in progress and
       completes only when its own switch is done.
     - ``+test=detect`` (100 switches each way, 30% of them written
       during the previous switch, every record checked); the phase of
       ``core_clk`` is not visible at the ports, so the phase check waits
       for the switching simulation on the final netlist
   * - F4
     - Guards at the old rate. Guard entries made before a switch lie at
       4/3 or 3/4 of the new frequencies and block valid carriers after the
       switch.
     - medium
     - The guard table and the compare stages are cleared at a switch, and
       channels released by it leave no guard entry.
     - model tests ``test_guard_entries_cleared_at_switch`` and
       ``test_carrier_across_switch_seeds_only_new_rate``; no top-level
       bench run yet

=====================
3 Faults From Layout
=====================

The runs through routing and sign-off showed fifteen faults in the plan's
floorplan, grid, clocking, scan and repair, each with its failing case. They are
listed in the following table, and the plan's sections on the floorplan and
the clock tree carry the fixes. L13 has no fix yet and stands in the open
items.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - East column bands. The message RAM and the state RAMs ran to the
       core's east edge, so the bands between them opened only to the west.
       Nets between bands crossed the RAMs, and global routing overflowed
       by 1,320 inside them.
     - high
     - The column stands one channel off the east edge, and the pinless
       channel above the message RAM is blocked for cells.
     - run 004 and later: no overflow at global route
   * - L2
     - Combining gate moved. The stock tree moved the mux's combining gate
       600 um into the die, the mux path took 2.38 ns of the 0.6 ns budget,
       and the ``core_clk`` high phase fell to 3.82 ns at slow.
     - high
     - The mux cells are fixed in place and untouched from placement on,
       and the own tree puts its root beside the combining gate.
     - ``tools/check_clock_tree.tcl``; switching simulation
   * - L3
     - Scan ports against the wrong tree. Chains began on the reference
       trees while the scan ports are timed against ``core_clk``, and
       ``scan_in[6]`` missed setup into a ``clk_pri`` register by 3.96 ns.
     - medium
     - Chains start and end on ``core_clk`` registers and visit the other
       trees at their turn.
     - sign-off ``slack`` in ``pri`` and ``red``
   * - L4
     - Short trees in shift. With every tree on ``scan_clk``, the ``pclk``
       and ``dl_clk`` registers launched about 2 ns ahead of the
       ``core_clk`` registers, so 276 paths missed hold and port skew read
       4.78 ns.
     - medium
     - Delay cells after the ``pclk`` and ``dl_clk`` test muxes bring both
       trees to the ``core_clk`` mean, and the functional crossings keep a
       bound and no hold check in shift.
     - sign-off ``slack`` and ``clocks`` in ``shift``
   * - L5
     - Clock nets on the lower layers. The tree's upper nets took detours
       on Metal2 and Metal3, and skew read 0.80 to 0.90 ns at global route.
     - medium
     - Clock nets are routed on Metal4 and Metal5 only.
     - ``tools/check_clock_tree.tcl``
   * - L6
     - Grid channel straps. With TopMetal1 pairs every 60 um, the 40 um
       channel east of the SRAM column held one net, and the grid generator
       added straps whose ends stacked two offset TopVia1 arrays (20 TV1.a
       errors in run 006).
     - medium
     - TopMetal1 pairs every 40 um, so every channel holds both nets.
     - ``signoff run``, drc
   * - L7
     - Estimated wires against extraction. Long nets extracted at 1.44 to
       1.55 times the flow's estimate, and run 007 missed setup by 2.29 ns
       once routed after +0.001 ns at global route.
     - high
     - The flow's wire capacitance is raised by 45% at every stage, and
       the ECO repairs on the extraction.
     - ``signoff run``, slack
   * - L8
     - Modes in repair. The flow's constraints leave the bounded APB
       crossing and the scan inputs untimed, which read -1.34 ns of setup
       in ``pri`` and -0.65 ns of hold in ``shift`` after the flow.
     - high
     - The ECO repairs setup and hold against each sign-off mode.
     - ``signoff run``, slack
   * - L9
     - Routed clock levels. The tree builder's level nets under the taps
       extract at 1.5 to 1.9 kohm and 0.26 to 0.35 pF, so ``core_clk``
       skew reads 1.42 ns routed against 0.39 ns placed (run 009). These
       nets join sinks on both sides of the 784 um wide east SRAMs, and
       route round the SRAMs' ends at up to eight times their span.
     - high
     - Each tap serves one region between wide SRAMs, and trunk paths
       take the L-shaped route that crosses no macro. Run 010: 0.539 ns
       skew and 2.531 ns insertion, routed.
     - ``tools/check_clock_tree.tcl``
   * - L10
     - Corners mixed in repair. With the slow and fast corners in one
       session, the ECO read no output hold miss in ``shift`` where
       sign-off read -0.129 ns at fast (run 009), and read the twiddle RAM
       inputs at least 0.09 ns better than the fast corner alone (run 010).
     - high
     - Each mode is repaired again in a session with the fast corner
       alone, for hold and for port hold.
     - ``signoff run``, slack
   * - L11
     - Hold cells on a shared input. The resizer's hold repair in the shift
       session with the fast corner alone put one 0.617 ns delay cell
       ahead of the ``smp_valid`` input buffer, which delayed the port's
       PRI paths to the front-end gate enables as well, and the PRI session
       with both corners did not see them miss (-0.205 ns at slow in
       sign-off, run 012).
     - high
     - Port misses get delay cells at their endpoint pins ahead of the
       resizer's hold repair, and a last session repairs PRI setup with the
       slow corner alone. Trial on run 012's block: +0.038 ns. Run 013:
       +0.042 ns in sign-off.
     - ``signoff run``, slack
   * - L12
     - Reroute drift at the SRAM pins. The full reroute after the ECO took
       0.063 and 0.078 ns of hold from the record RAM's ``A_DIN[35]``
       (run 011, run 012 trial), and moved the message RAM's
       ``A_DOUT[61]`` from 78% to 103% of its 64 fF limit (run 012).
     - medium
     - SRAM inputs under 0.14 ns of hold get a delay cell in the sessions
       with the fast corner, and SRAM outputs above 70% of their limit get
       a buffer. Trial on run 012's block: hold +0.068 ns. Run 013: hold
       +0.069 ns, electrical 28 of 28 items in sign-off.
     - ``signoff run``, slack and electrical
   * - L13
     - Clock gate duty. The kit's only scan clock gate,
       ``sg13g2_slgcp_1``, rises 36 to 44 ps slower than it falls at its
       group's 20 to 30 fF at slow, so the registers behind a gate clone
       get a high phase of 4.290 ns against 4.3 ns (run 013). Inverter
       pairs behind the gates (run 014) were placed up to 61 um from their
       gates in the dense register groups, reached 4.294 ns, and took
       ``core_clk`` insertion and skew over their limits.
     - high
     - Open, in the open items. Gate groups of two registers within
       20 um (run 016) and an ``sg13g2_inv_4`` and ``sg13g2_inv_2`` ahead
       of the root (run 024) bring the sinks' high phase to 4.307 ns at
       slow, and the gates' own low phase reads 4.298 ns (run 024).
       ``buf_2`` leaves and an inverter pair held beside each gate clone
       (run 019, trial g) read 4.3435 ns on the placed tree, but the held
       cells crowded the register groups and global routing did not
       converge (run 020). The tree stays switchable and off
       (``CLOCK_GATE_DRIVERS=1``).
     - ``make switching``, ``tools/check_clock_tree.tcl``
   * - L14
     - No transition limits. The SDC set no ``set_max_transition``, so only
       the Liberty ceiling of 2.507 ns held the slews. Run 013's worst setup
       path ended with a 2.28 ns transition and 0.71 ns of setup time, and
       the core reset, left to fanout repair, ran through ``sg13g2_buf_1``
       chains with transitions up to 1.77 ns to its worst recovery path.
     - medium
     - Limits of 1.0 ns on every pin and 0.30 ns on clock paths in every
       mode's SDC, repaired 15% inside from placement on, and buffer trees
       for the reset nets of more than 64 registers. Run 015, trial A:
       setup after placement +0.186 ns (run 013: +0.018 ns); run 016:
       setup +0.526 ns after the ECO. Run 016 left 16 far pins of long
       wires over 1.0 ns; repeaters halfway along them broke the ECO's
       reroute, and a second ECO round with larger drivers passed
       electrical in a partial sign-off (run 017, trial t3).
     - ``signoff run``, electrical; ``make clock-slew``
   * - L15
     - Shift hold exception too wide. The hold false path from the held
       words in ``shift`` also removed the hold checks of their scan
       outputs to the next SCD pin or lockup latch (307 paths), which carry
       data in that mode.
     - medium
     - The exception ends at the registers' functional D pins, and
       ``tools/check_shift_exceptions.tcl`` checks that every endpoint of a
       ``shift`` hold false path is a scan flop's D pin with SCE at 1.
     - ``make shift-exceptions``
