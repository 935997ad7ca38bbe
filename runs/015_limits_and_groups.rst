====================================================
Run 015: transition limits and gate groups (trials)
====================================================

Run 015 is a set of trials to the placed tree and to global route, each in
a worktree of its own with ``FLOW_CORES`` 3 or 4. Trial A carries the
transition limits and the reset trees of commit 627c62e (both described in
the specification's timing budgets and resets). Trials B to E keep A's
placement and change only the tree script. No trial went past global route.

Transition limits and reset trees
=================================

With 1.0 ns on every pin and 0.30 ns on clock paths in the SDC, and 15% of
slew margin in repair, placement's repair found 1,117 slew violations
(run 013: 422) and inserted 5,138 buffers (4,380). After placement the
worst data transition read 0.69 ns on placement estimates, and the clock
pins 0.199 ns in ``pri`` and ``red`` and 0.204 ns in ``shift`` (the clock
slew check, slow). Setup after placement read +0.186 ns (run 013:
+0.018 ns). The reset tree step printed::

    Reset tree: apb_reset_n, 104 loads, 2 levels below the root
    Reset tree: core_reset_n, 3595 loads, 4 levels below the root

The first global route of trial A stopped in repair with::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_clock.previous_mode_red$_DFF_P_/D' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net net6369

The held clock-control registers' data, scan and reset pins now get buffers
of their own, as their select and enable pins had (52 held pins in all),
and global route then ended with no overflow. Its repair started from
-1.129 ns (run 013: -1.529 ns) and met setup in 84 s (388 s).

Gate groups and the root lead
=============================

The tree step's own figure (``cts_core_clk_high_min_ns``, flow constraints,
both corners loaded) is given with ``tools/clock_phase.tcl`` on the placed
tree in ``pri`` with placement estimates, one corner at a time. Run 013's
placed tree is given for comparison. On run 013 the same report read
4.3118 ns at the slow sinks on the placed tree, 4.3004 ns on the routed
block with the sign-off extraction, and the switching simulation 4.290 ns,
so the simulation came 22 ps below the placed figure (9 ps of it is the
reference's 49.9% duty).

=====  ==================================  =======  =========  =========  =========  =====  =====  =======
Trial  Tree                                Clones   Tree step  Sinks      Gates low  Inser  Skew   Setup
                                                    high (ns)  slow (ns)  typ (ns)   (ns)   (ns)   (ns)
=====  ==================================  =======  =========  =========  =========  =====  =====  =======
013    groups of five within 40 um         1,108    4.2901     4.3118     4.3025     2.507  0.423  -0.042
A      limits, reset trees, groups of 5    1,115    4.2811     4.3047     4.3036     2.423  0.475  -0.062
B      A, groups of three within 30 um     1,444    4.2937     4.3155     4.3119     2.374  0.436  -0.088
C      A, groups of two within 20 um       1,892    4.2975     4.3176     4.3143     2.360  0.393  -0.073
D      C, lead buf_8 ahead of the root     1,892    4.3033     4.3248     4.3082     2.455  0.393  -0.073
E      D, one register to a clone          3,066    4.2997     4.3225     4.3061     2.514  0.396  -2.493
=====  ==================================  =======  =========  =========  =========  =====  =====  =======

Smaller groups cut the clones' worst loss from 46 ps (A) to 38 ps (B) and
34 ps (C). They also lower the clones' clock-pin high phase at typical,
which left room for the lead buffer of D: it added 7.2 ps at the slow
sinks and took 6.1 ps from the gates' low phase at typical. E's 3,066
clones made the tree deeper (insertion 2.514 ns), lost more upstream than
the lighter clones gained, and broke the gating checks (284 enable
buffers, setup -2.493 ns after the tree step's repair). The other sinks
and phases of D on the placed tree were these::

    slow  sinks high 4.3248 to 4.3493 ns, gates low 4.3105 ns
    typ   sinks high 4.3410 to 4.3608 ns, gates low 4.3082 ns
    fast  sinks high 4.3369 to 4.3481 ns, gates low 4.3231 ns

Global route of D had no overflow (39.15% of the resources), its repair
started from -1.472 ns and ended at +0.001 ns with two hold buffers, and
the layout's utilisation read 66.8% (limit 72%).

Outcome
=======

D is built by the flow from commit f755ea1 on. If the shift from the placed
tree to the simulation is the 22 ps of run 013, D's slow sinks come to
about 4.303 ns, 3 ps above the limit, and the gates' low phase at typical
to about 4.309 ns. That margin is small, and only the routed block's
switching simulation decides it (run 016).

The sg13g2_lgcp_1 candidate was not built: the kit's slow Liberty gives it
the same rise-minus-fall as sg13g2_slgcp_1 within 1 ps at every slew and
load of its table (for example 31.6 against 32.5 ps at 0.097 ns and
23.4 fF), so a change of cell would not move the phase.
