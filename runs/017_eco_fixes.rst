==============================================
Run 017: ECO fixes on run 016's routed block
==============================================

Run 017 is ``make signoff`` in a clone of commit 05f2c15 holding run 016's
build through routing (the stamps left every stage before the ECO as it
was, since their inputs are unchanged), with ``FLOW_CORES`` 8. It runs the
three ECO steps that answer run 016's misses. A first attempt at commit
523bd38 repaired slew on the reroute's global routes and stopped there::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout2974/X' and
         net 'net2974' at grid (543600, 270000): found route to 1 pins, expected 8

because ``global_route`` leaves a net that still has wires unrouted, so
most nets had no global route to estimate (its log: 435 nets routed).
Commit 05f2c15 replaced that step with repeaters placed before the repair.

ECO
===

The ECO printed::

    ECO: 70 repeaters on long wires
    ECO: clock driver clock_scan_1_1 to sg13g2_buf_8
    ECO: clock driver clock_scan_2_1 to sg13g2_buf_8
    ECO: 2 clock drivers upsized against 0.300 ns
    ECO: scan_clk to the downlink test mux delayed by sg13g2_dlygate4sd3_1

and its mode sessions ended as run 016's did (setup +0.526 ns in ``pri``
at slow, hold +0.060 ns). The full reroute's detailed route did not
converge: from its third iteration on it held 48 shorts, all on Metal5,
and after 52 iterations 43 remained, at up to seven minutes an iteration.
Run 016's reroute had ended with none after four. The run was stopped
there, so it has no sign-off figure.

Diagnosis
=========

Two trials ran the ECO of 05f2c15 on run 016's routed block, each without
one step, side by side with ``FLOW_CORES`` 7 (copies of the clone with the
step's lines taken out of ``flow/scripts/eco.tcl``; not committed):

=====  ===========================================  ===================================================
Trial  ECO steps                                    Reroute's detailed route
=====  ===========================================  ===================================================
t1     long-wire repeaters, clock drivers           157 violations at its eighth iteration (144 Metal4
                                                    shorts, 6 Metal5 spacing), stopped there
t2     clock drivers, ``scan_clk`` delay cell       no violation after its sixth iteration
=====  ===========================================  ===================================================

The 70 repeaters on long wires break the reroute. Where the shorts sit
was not read: the router writes its report only at its end, and both runs
with the step were stopped before it. Each repeater stands halfway between
a driver and the centre of its loads, a point that takes no account of the
route, the SRAMs or the congestion there. Commit da68202 takes the
step out of the ECO, so that the committed flow routes as trial t2 did;
the far pins over the data limit stay open in ``signoff/pending``.

Trial t2's block
================

On t2's routed block (the committed ECO), ``signoff run --only
parasitics,slack,clocks,electrical -j 8`` with its own ``--out`` read::

    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   25 of 28 items passed
        fail slew/pri/slow_1p08V_125C: 17 pins over; worst _56457_/A 1.272 ns (at most 1)
    PASS  slack        57 of 57 items passed
    PASS  clocks       27 of 27 items passed

so the ``scan_clk`` delay cell cleared the port skew in ``shift``, and
slack still passes in every mode and corner. The clock-pin slew check in
``shift`` on the flow's extraction read 0.244 ns at slow, 0.207 ns at
typical and 0.187 ns at fast, all within 0.30 ns. Nothing else was run on
this block: no DRC, LVS, switching simulation or other own check, and it
is not a release.

Second round on t2's block
==========================

Trial t3 took t2's routed block and the sign-off extraction of it, gave
each plain buffer that drives a load above 80% of its limit a cell two
sizes larger (``flow/scripts/eco_upsize.tcl``: 25 drivers, among them
``fanout6893`` to ``sg13g2_buf_16`` and 21 wire and fanout buffers from
``sg13g2_buf_8`` to ``sg13g2_buf_16``), and ran the same full reroute,
which ended with no violation after its fifth iteration. ``signoff run
--only parasitics,slack,electrical -j 8`` then read::

    PASS  parasitics   3 of 3 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        57 of 57 items passed
    figures: setup_slack_ns=0.519 hold_slack_ns=0.059

The margin is small: on t3's extraction ``fanout6893`` still drives a far
pin at 0.992 ns. A resized cell keeps its nets, so the reroute keeps their
routes. Commit a445116 makes this round part of ``make eco``: after the
first reroute the ECO extracts the block, runs ``eco_upsize.tcl`` and
reroutes again, as t3 did by hand. No run has gone through that recipe, and
nothing but the three checks above was run on t3's block: no DRC, LVS,
clock or switching check, so t3 is not a release either.

