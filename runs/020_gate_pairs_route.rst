======================================================
Run 020: gate pairs held by their gates (global route)
======================================================

Run 020 is ``make signoff`` from a clean clone of commit ed45fa0, which
made trial g of run 019 the default tree: ``sg13g2_buf_2`` leaves and SRAM
clock buffers, an ``sg13g2_inv_1`` and ``sg13g2_inv_4`` behind every gate
clone, set beside the gate and held, a buf_8 lead and a buf_16 root. It
ran with ``FLOW_CORES`` 8 beside run 018, from 15:00; from 16:03 its
processes ran at a lower priority so that run 018's sign-off kept its
cores. It was stopped by hand in global route at 16:23.

Tree step
=========

The tree step read the same figures as trial g (the flow is repeatable at
a fixed thread count)::

    Gate triples: 1946 held beside their gates, 283 gates moved, 0 without room ()
    FIGURE cts_setup_slack_ns -0.183
    FIGURE cts_hold_slack_ns 0.035
    FIGURE cts_core_clk_high_min_ns 4.3244

Global route
============

The first global route had no overflow (41.18% of the resources; run 016:
39.15%). Repair after it found 323 slew and 16 capacitance violations and
inserted 377 buffers, and the incremental route that followed took 1,236 s
(run 016's whole stage took 9 minutes). Timing repair started from
-1.973 ns (run 016: -1.472 ns) and stopped at -0.116 ns (TNS -28.9 ns,
``RSZ-0062 Unable to repair all setup violations``; run 016: +0.001 ns).
The last incremental route then reported::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_hub_net
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_branch_south_west_1_1_net

and had not finished 40 minutes later. Its congestion report lists 60
regions over capacity by one or two tracks, most of them between x 684
and 705 um and y 432 and 453 um, on nets of ``u_alloc.u_table``.

Cause
=====

The held triples take 12.5 um of row each beside their gates, and in the
register groups of ``u_alloc.u_table``, which leave about 2% of their sites
free, the legaliser pushed the logic they displaced into the neighbouring
rows. In the window x 640 to 740 um, y 400 to 480 um the tree step's
database holds 580 cells over 95.8% of the area (run 016: 483 cells,
75.4%), of which 514 are logic cells (436), 14 pair inverters and 9 gates.
The extra timing repair (setup from -1.973 ns) comes from the same moves.

Outcome
=======

The tree of trial g is not built by default: commit 6c4061a puts
``CLOCK_GATE_DRIVERS`` back to 0, which builds run 018's tree, and keeps the
trial's cells (``buf_2`` leaves, ``buf_16`` root, held pairs) behind
``CLOCK_GATE_DRIVERS=1``. A next attempt needs the pairs' room before the
placer fills the register groups, for example the clones and their pairs
made before global placement, or fewer of them (groups of four registers
to a clone halve the triples, and the pair's balance barely depends on its
load), with the pair allowed to stand a few microns from its gate rather
than abutted. No routed figure of the tree exists.
