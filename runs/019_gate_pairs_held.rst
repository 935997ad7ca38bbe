===============================================================
Run 019: leaf cells and gate pairs held by their gates (trials)
===============================================================

Run 019 is a set of trials to the placed tree, the fifth route to the
shortest ``core_clk`` high phase at a sink. Each trial is a clone of
commit e1f3910 with run 016's placement copied in (its synthesis,
floorplan and placement stamps matched), a changed tree script, and
``make build/flow/cts.done`` with ``FLOW_CORES`` 3. The figures below are
``tools/clock_phase.tcl`` and a per-sink split of the same figures, in
``pri``, one corner at a time, on placement estimates. Trial i is commit
3f746c5 with ``CLOCK_GATE_DRIVERS`` at 1 and groups of four, taken to global
route with ``FLOW_CORES`` 4; trial j is commit fc51734 with a buf_16 root
(``FLOW_CORES`` 8). Only trial j went past global route; trial g was
built by run 020.

Where the routed tree loses the high phase
==========================================

A stage-by-stage trace of run 016's routed block (sign-off extraction,
slow, with the reference at 50%) to its two worst sinks read the combining
stage's output at 4.3416 ns of high phase and the inputs of the last stage
at 4.3415 ns (free) and 4.3384 ns (gated): the lead buffer's +14.0 ps and
the trunk's and tree builder's losses (-1.1 to -6.7 ps a stage) cancel.
The whole loss is the last stage::

    clock_leaf_75/A -> X (sg13g2_buf_4, eight registers)       -30.5 ps
    g_channel[5].u_gate.u_cell_clone_6/CLK -> GCLK (two)       -33.2 ps

2,702 of the 5,196 sinks read less than 4.320 ns there, so the miss is not
a tail of badly placed cells. The kit's slow Liberty gives the same picture
(fall less rise, input slew 0.056 ns)::

    load (fF)                  10      25      35
    sg13g2_buf_4            -20.0   -22.3   -23.8
    sg13g2_buf_2             +2.7    -0.4    -2.4
    sg13g2_buf_8             +7.8    +7.1    +6.7
    slgcp_1                 -26.9   -33.9   -43.7   (20 fF: -33.9)
    slgcp_1, inv_1, inv_4   -16.3   -16.9   -17.8
    slgcp_1, inv_1, inv_8    -9.6    -9.6    -9.5

Typical and fast give about half and a third of these. The leaf cell of
run 016 was chosen to match the gate clones' loss, not to keep the phase;
the gate's own loss can only be given back after the gate, since a stretch
ahead of it also shortens the gates' low phase, which has 8 ps to spare at
typical.

Trials
======

Sinks are the shortest high phase at slow; gates low the shortest low
phase at a clone's clock pin; "typ max" the longest sink high phase at
typical (its low phase is the period less it); insertion the latest sink's
arrival at slow on placement estimates (run 016: 2.455 ns placed, 2.612 ns
routed); setup the tree step's own figure after its repair.

=====  ================================================  ========  ========================  ========  =====  ======
Trial  Tree                                              Sinks     Gates low (ns)            Typ max   Inser  Setup
                                                         slow      slow / typ / fast         (ns)      (ns)   (ns)
=====  ================================================  ========  ========================  ========  =====  ======
016    buf_4 leaves, gates drive two registers           4.3248    4.3105 / 4.3082 / 4.3231  4.3608    2.455  -0.073
a      buf_2 then buf_8 at the leaves; inv_1, inv_4      4.3378    4.3036 / 4.3006 / 4.3182  4.3855    2.787  -0.052
       behind each gate, eight registers within 60 um
b      a with inv_8                                      4.3475    4.3036 / 4.3006 / 4.3182  4.3855    2.823  -0.041
c      buf_2 leaves; inv_1, inv_4 behind each gate,      4.3288    4.3103 / 4.3054 / 4.3226  4.3769    2.715  -0.128
       two registers within 20 um, pairs traded in
d      c with inv_8                                      4.3286    4.3103 / 4.3054 / 4.3226  4.3769    2.794  -0.455
e      c with each gate and its pair held side by side   4.3417    4.3104 / 4.3082 / 4.3231  4.3752    2.546  -0.183
f      e with inv_8                                      4.3508    4.3106 / 4.3058 / 4.3226  4.3769    2.608  -1.197
g      e with a buf_16 root                              4.3435    4.3086 / 4.3066 / 4.3224  4.3768    2.522  -0.183
h      f with a buf_16 root and no lead buffer           4.3638    4.2975 / 4.2990 / 4.3160  4.3836    2.521  -1.197
i      g with four registers to a clone within 30 um     4.3467    4.3044 / 4.3031 / 4.3189  4.3793    2.535  +0.010
j      run 016's tree with a buf_16 root                 4.3266    4.3087 / 4.3066 / 4.3225  4.3624    2.432  -0.073
=====  ================================================  ========  ========================  ========  =====  ======

Trials a and b halved the gate clones (788) and deepened the tree builder's
trees by a level, so that their gated registers came 0.3 ns later than run
016's and the lighter leaf inputs stretched the phase at the gates until
their low phase fell to 4.3006 ns at typical.

In trial c the pairs were traded into place beside their gates as run 014
did (three rounds; median 8.0 um, p90 11.9 um, largest 107.6 um from the
gate), and the repair after the tree moved them again: 1,309 of the 1,946
pairs ended more than 8 um from their gates. Those lost up to 36.8 ps,
the near ones at most 19.9 ps, and the far ones also set the latest sink.

Trial e sets each gate and its pair side by side in a free stretch of the
gate's row, or of the nearest of the four rows either side with room within
40 um, and holds the three cells (LOCKED) for the rest of the flow. Its
first version looked for room in the gate's row only and left 511 gates
without it; the second placed all 1,946 but put two pairs over a placement
blockage ("Placed in rows check failed", DPL-0033), since it checked the
macros and not the blockages; the third checks the macros and blockages
with the tree script's 10 um halo and placed all of them (283 gates moved,
every pair 8.2 um from its gate's origin).

The stronger ``inv_8`` (b, d, f, h) gives about 9 ps more at slow, but the
gated path grows by 0.06 ns, the sinks' high phase at typical rises to
4.377 ns, and the triples of inv_8 left setup at -1.197 ns after the tree.
Without the lead buffer (h) the buf_16 root, driven by the combining
``sg13g2_nand2_2``, slowed that cell's fall and stretched the whole tree,
so that the gates' low phase fell below 4.3 ns at slow and typical.

Trial i, run after run 020 had stopped (see its record), gives each clone
four registers within 30 um: 1,341 clones and 2,790 pair inverters in place
of 1,946 and 3,892. In the window of ``u_alloc.u_table`` that run 020
crowded (x 640 to 740 um, y 400 to 480 um) its tree step's database holds
84.4% of cell area (run 016: 75.4%, trial g: 95.8%). The lighter tree
stretched the gates' clock pins further, so the gates' low phase at
typical fell to 4.3031 ns and the sinks' longest high phase at typical rose
to 4.3793 ns, both within 1 to 3 ps of what the routed block and the
simulation would need. Its global route (``FLOW_CORES`` 4) had no overflow
at first (39.23% of the resources), its repair started from -1.337 ns
(run 016: -1.472 ns) and met setup in 133 s, and the last incremental route
stopped with ``GRT-0232`` on one region over by one track (x 475 to 482 um,
y 461 to 468 um), after 26 minutes in all.

Trial j, after run 018, changes only the root of run 016's and 018's tree
to a buf_16, as trial g had done for its tree: the latest arrival moves
from 2.455 to 2.432 ns on the placed tree, the slow sinks from 4.3248 to
4.3266 ns, and the gates' low phase at typical from 4.3082 to 4.3066 ns.
Run 018 read its insertion 2.701 ns on the sign-off extraction, 0.246 ns
above its placed figure; the same shift would give trial j 2.678 ns.
Trial j was then taken through global and detailed route (commit f250e26,
``FLOW_CORES`` 6, no ECO): global route's repair ended at -0.013 ns on one
endpoint (run 018: met), detailed route ended with no violation, and on the
flow's extraction of the routed block ``make clock-tree`` read ``core_clk``
insertion 2.581 ns in PRI and 2.580 ns in RED with skew 0.559 ns, against
2.626 ns and 0.568 ns for run 018's routed block before its ECO. ``make
clock-phase`` there read the slow sinks at 4.3241 ns and the gates' low
phase at 4.3043, 4.3052 and 4.3193 ns at slow, typical and fast (run 016,
same extraction: 4.3151, and 4.3141, 4.3091 and 4.3257 ns). No sign-off
extraction, ECO or switching simulation was run on it.

Outcome
=======

Commit ed45fa0 made trial g the default tree: ``sg13g2_buf_2`` leaves and
SRAM clock buffers, an ``sg13g2_inv_1`` and ``sg13g2_inv_4`` behind every
gate clone held beside it, a buf_8 lead and a buf_16 root. Run 020 built it
and stopped in global route on congestion, and commit 6c4061a keeps it
behind ``CLOCK_GATE_DRIVERS=1`` with run 018's tree as the default. Against run 016 on the
placed tree it raises the shortest sink high phase at slow by 18.7 ps and
the latest arrival by 0.067 ns. With run 016's shifts from the placed tree to
the routed block (sign-off extraction) and on to the switching simulation
(slow sinks -19.6 and -17.2 ps; typical gates +0.9 and -1.1 ps; typical
sinks' longest high phase -1.2 ps and +0.6 ps on the low phase; insertion
+0.157 ns) it would read about 4.307 ns at the slow sinks, 4.306 ns for the
gates' low phase at typical, 4.305 ns for the sinks' low phase at typical
and 2.68 ns of insertion: inside every limit by 5 to 20 ps, had the
placement routed as run 016's did.

Commit c95ba9e makes trial j's root the default; trial j's route above is
the furthest any run has taken it, and no ``make signoff`` has built it.
