=====================================================
Run 014: inverter pairs behind the gate clones (trial)
=====================================================

Run 014 is ``make signoff`` from a clean clone of commit 095aa81 with
``CLOCK_GATE_DRIVERS`` set to 1 in ``flow/backend.mk`` (a local commit that
changes only that default and did not land; ``make signoff
CLOCK_GATE_DRIVERS=1`` builds the same tree).
It ran beside run 013 with ``FLOW_CORES`` 8, on the same machine. It is the
third attempt at the shortest ``core_clk`` high phase at a sink (the first
two were the tree cells chosen by their rise and fall at their own loads in
runs 008 and 009, and the region taps with equal repeaters in runs 010 to
012). The sign-off command and the long bench runs of this run were stopped
by hand once the clock-tree check had missed, to give their cores to run
013; the switching simulation ran to its end.

The trial tree
==============

With ``CLOCK_GATE_DRIVERS`` at 1, the tree script puts an ``sg13g2_inv_2``
and an ``sg13g2_inv_8`` behind each gate clone and gives each gate's group
up to eight registers within 60 um, as the leaf buffers have. Each leaf
``sg13g2_buf_4`` gets an ``sg13g2_buf_2`` ahead of it, so that gated and
free registers see stages of like count and like duty balance (Liberty at
32 fF, fall less rise at slow, typical and fast: gate and pair -21, -12 and
-8 ps; ``buf_2`` and ``buf_4`` -20, -10 and -8 ps; the gate alone at
24 fF -36, -24 and -7 ps). The post-tree step trades an inverter that the
legaliser put far from its gate with an ordinary cell beside the gate, in
three rounds. The tree step read::

    Clock tree: 65 enable buffers, 788 gate clones, 1684 gate inverters,
         357 leaf buffers and drivers, 9 SRAM buffers, 13 trunk nets
    Gate inverters: round 1, 319 moved beside their gates, 0 without a cell to trade
    Gate inverters: round 2, 105 moved beside their gates, 3 without a cell to trade
    Gate inverters: round 3, 97 moved beside their gates, 0 without a cell to trade
    FIGURE gate_inverter_distance_um median 7.2 p90 12.4 max 78.3
    FIGURE cts_core_clk_high_min_ns 4.3089
    FIGURE cts_core_clk_high_max_ns 4.3381

Run 013's tree (the default) read 4.2901 and 4.3458 ns there, so on
placement estimates the trial moved the shortest high phase up by 19 ps.
Setup after the tree step read -0.049 ns (run 013: -0.042 ns) and hold
+0.046 ns. Global route had no overflow, detailed route and the ECO's
reroute ended with no violation and no antenna error, and the ECO's PRI
sessions ended with setup +0.123 ns and hold +0.068 ns.

Results
=======

The routed block missed three things.

**Sink phase.** The switching simulation (``clk_pri`` at 49.9/50.1%, 200
switches) read the shortest sink high phase at slow as 4.294 ns against
4.3 ns (run 013: see its record). The per-sink split of the tree's share
(``tools/switching/phase_split.py`` on the simulation's SDF, slow) read::

    phase split slow: free   sinks 2080  high phase share -33.2 to -4.3 ps
         (least at u_fft.u_bank1_ram.g_512x32.u_macro.A_CLK)
    phase split slow: gated  sinks 3120  high phase share -47.2 to -9.9 ps
         (least at u_alloc.u_table.g_channel[16].word[4]$_DFF_PN0_.CLK)

At that register the gate clone alone takes 42.6 ps. Its ``inv_2`` sits
46 um from it and its ``inv_8`` 61 um from the ``inv_2`` (gate at 668.6,
544.3 um; ``inv_2`` at 655.2, 589.7 um; ``inv_8`` at 650.4, 529.2 um), so
the gate drives 26 fF (20.6 fF of wire) instead of one inverter input, and
the ``inv_2``'s rise, slowed by the gate's 0.18 ns input slew, is faster
than its fall (``report_dcalc``, slow: ``A ^ -> Y v`` 0.159 ns, ``A v ->
Y ^`` 0.154 ns). The pair only works with its cells beside the gate, and in
the dense register groups of ``u_alloc.u_table`` (local density 0.98 to
0.99) the legaliser and the trades do not keep them there; the placement
estimate of the tree step did not see it.

**Insertion and skew.** ``make clock-tree`` (slow, sign-off extraction)
read::

    MISS core_clk insertion 2.756 ns over 2.7 ns at u_front_end.window_i[7]$_DFFE_PN0P_/CLK
    MISS core_clk skew 0.637 ns over 0.6 ns

The gated path has three stages below the tree builder's sink (gate 0.264,
``inv_2`` 0.097, ``inv_8`` 0.049 ns at that register) where a free leaf has
two, and the tree builder balances the gate's clock pin, not the registers
behind it. The gated registers therefore end up to 0.38 ns after the mean
flop arrival (2.375 ns), and the SRAMs, hung 0.2 ns ahead of that mean,
set the earliest sink (2.119 ns).

**Supply pins and one slew.** Before it was stopped, the sign-off command
had passed 11 checks (slack 57 of 57, in every mode and corner) and failed
two::

    fail pins: 3368 supply pins are on no net of their kind (global_connect
         ties cells that were added late): u_fft.datapath_clock_clone_55_duty_a/VDD, ...
    fail slew/pri/slow_1p08V_125C: 2 pins over; worst wire3566/A 3.32 ns
         (at most 2.507), _45291_/Y 3.262 ns (at most 2.507)

The 3,368 pins are the supply pins of the 1,684 pair inverters. The CTS log
has the cause::

    [WARNING ODB-0383] u_alloc.u_table.g_channel\[4\].gated_clock_clone_1_duty_a
         is marked do not touch and will be skipped in global connections.

Commit df6e1da connects them before they are marked; the tree step rerun on
run 014's placement (4 threads) printed no ODB-0383 warning, left no supply
pin open and gave the same figures as above. The slew is a 0.317 pF net from
``_45291_`` (``sg13g2_nor3_2``, 914, 844 um) to its wire buffer 290 um to
the south, over its limit before the ECO as well; it was not studied
further.

Outcome
=======

The trial tree stays switchable and off (``CLOCK_GATE_DRIVERS ?= 0``). It
moved the shortest routed high phase at slow by 5 ps at the price of the
insertion and skew targets. What limits it is the placement of the pair:
the inverters would have to be held beside their gates, with room kept
free for them in the dense register groups, and the gate clones hung one
tree level higher, as the SRAM buffers are, so that the extra stage does not
lengthen the gated paths. Neither is built.
