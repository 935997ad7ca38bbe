===========
Run record
===========

Each run of the flow that decided something is listed below, failed ones
too, with the stage it reached and its figures at the slow corner. Slack is
in nanoseconds, area in square micrometres of cells and SRAMs as the placer
reports it, or of cells alone (``cell_area_um2``) where sign-off ran. For a
run that reached sign-off, the slack is sign-off's worst over all modes and
corners, and DRC is the count of the kit's deck. Runs 007 and 008 give the
extracted slack of the routed block before their ECOs, where they stopped. The figures of the last
sign-off run are kept in ``signoff.csv`` (written by ``signoff run --record``).

=====  =====================  ===============  =======  =======  =======  ========  =====  ========
Run    Commit / settings      Stage reached    WNS      TNS      Hold     Overflow  DRC    Area
=====  =====================  ===============  =======  =======  =======  ========  =====  ========
001    CHANNELS 48 and 32     synthesis        --       --       --       --        --     --
002a   no placement repair    placement        -5.504   -676.3   -0.664   --        --     --
002b   placement repair       placement        -0.038   -0.264   -0.664   --        --     1,233,211
003    stock tree             global route     --       --       --       1,320     --     --
004    east column channel    GDS, sign-off    -3.956   -132.2   -4.484   0         6      719,380
005    frozen RTL, own tree   global route     +0.040   0.000    +0.050   0         --     --
006    frozen RTL, ECO        GDS, sign-off    -0.954   -13.69   -0.204   0         25     722,690
007    7259f9f                GDS, ECO stop    -2.289   --       -0.065   0         --     --
008    duty-balanced tree     ECO reroute      -2.039   --       -0.091   0         --     --
009    0eac2f7, RC x1.45      GDS, sign-off    -0.013   -0.013   -0.129   0         0      742,510
010    region taps            ECO (trial)      --       --       --       0         --     --
011    47959cd, fd94742       GDS, sign-off*   -0.114   -1.468   -0.018   0         --     --
012    284088e, 77f0ed6       GDS, sign-off    -0.205   -2.93    +0.020   0         0      749,060
013    095aa81                GDS, sign-off    +0.041   0.000    +0.069   0         0      752,294
014    095aa81, gate pairs    GDS, switching   --       --       --       0         --     --
015    627c62e, trials A-E    global route     +0.001   --       --       0         --     --
016    f755ea1                GDS, sign-off    +0.526*  --       +0.060*  0         0      811,563
017    05f2c15, on run 016    ECO route, stop  --       --       --       --        --     --
018    e1f3910                GDS, sign-off    +0.519   0.000    +0.059   0         0      811,539
019    e1f3910, trials a-i    tree, global rt  --       --       --       --        --     --
020    ed45fa0                global rt, stop  -0.116   -28.9    --       60*       --     --
021    fbb8759, 08e222c       sign-off, stop   +0.648   0.000    +0.001   0         --     --
022    ade5240, 2a56c6d       GDS, sign-off    +0.677   0.000    +0.059   0         0      817,720
023    fd644b2, 78d704b       GDS, sign-off    +0.440   0.000    -0.142   0         0      820,290
024    b70feaf, 69be8c1       GDS, sign-off    +0.444   0.000    +0.051   0         0      818,153
=====  =====================  ===============  =======  =======  =======  ========  =====  ========

Run 011's sign-off was still running when its session ended (marked \*):
DRC and the other long checks have no figure, and the cell area comes from
the sign-off's report, which was not written. Run 010 was a trial from run
009's placed database through the ECO, judged by the tree check.

Run 013 is the first run whose sign-off command said SIGNOFF PASS. Run 014
was the trial of inverter pairs behind the gate clones beside it: its
sign-off command was stopped once the clock-tree check had missed, after
slack had passed in every mode and corner, so it has no DRC figure; its
switching simulation ran to the end (``runs/014_gate_drivers.rst``).

Run 015 was a set of trials to the placed tree and global route for the
transition limits and the gate groups; its slack is trial D's after global
route's repair (``runs/015_limits_and_groups.rst``).

Run 016's slack is the ECO's last PRI session at slow (marked \*), since its
sign-off command passed slack in every mode and corner but failed
electrical and clocks, and its area is the own utilisation check's cell
area (``runs/016_release_candidate.rst``). Run 017 ran the ECO of commit
05f2c15 on run 016's routed block and was stopped in its detailed route
(``runs/017_eco_fixes.rst``).

Run 018 is ``make signoff`` from a clean clone at commit e1f3910, whose
sign-off command and release run said SIGNOFF PASS; its slack is
sign-off's. Its switching simulation missed the slow sink phase, and its
``core_clk`` insertion on the sign-off extraction missed 2.7 ns by 1 and
3 ps, which release 1.1 meets, so it is not a release
(``runs/018_release.rst``). Run 019 was a set of trials to the placed tree
for the sink phase, one of them also to global route
(``runs/019_gate_pairs_held.rst``). Run 020 built run 019's trial g with
``make signoff`` and was stopped in global route: its slack is the
stage's repair at the end, and its overflow (marked \*) the 60 regions of
the last incremental route's congestion report
(``runs/020_gate_pairs_route.rst``).

Run 021 is ``make signoff`` from a clean clone at commit fbb8759, with the
mends of the register handshake, the mean frequency and the gates'
enable checks. Its global route stopped on a held test mux select and went
on from the tree step with commit 08e222c; its routed tree crossed an FFT
bank SRAM and missed the insertion and skew targets, and its sign-off
command, stopped before DRC, failed crossings on a renamed flop and
electrical on one far load. Its slack is the worst in sign-off's timing
tables (``runs/021_issue22_rebuild.rst``).

Run 022 is ``make signoff`` of commit ade5240, whose tree keeps every tap
off the FFT bank SRAMs, started at the tree step over run 021's placement,
with commits 428c654 and 2a56c6d taken in before the steps that read them.
Its sign-off command failed electrical (the hub's fanout and one net round
the demodulator SRAMs), and its own checks missed the insertion, the
clock-pin slew at slow and the gates' low phase in the switching
simulation, so nothing of it is released (``runs/022_issue22_tree.rst``).

Run 023 is ``make signoff`` of commit fd644b2 from the floorplan on, with
the die frozen, two hub cells and an inverter pair ahead of the root; its
ECO took the reroute script of commit 78d704b for a third reroute, after
its first two left Metal5 shorts at a diode pushed across an SRAM. Its
sign-off command failed slack on hold in ``shift`` at the APB request
registers (29 endpoints, -0.142 ns at slow) and two open-item rows that no
longer fail, and its own checks passed the insertion (2.499 ns) and the
clock-pin slew; the gates' low phase in the switching simulation missed
by up to 2 ps (``runs/023_frozen_die_hub_sides.rst``). Its TNS column is
setup's.

Run 024 is ``make signoff`` of commit b70feaf from the tree step, whose ECO
sessions pick the port budgets' reference register with the extraction
loaded, as sign-off does, and whose root lead is an ``inv_4`` ahead of an
``inv_2``. Its first sign-off start read one far load over the transition
limit behind a single-load ``buf_16`` routed round the demodulator SRAMs;
a third ECO round (commit 3b16318) mended it and left another at
1.041 ns, and a fourth (commit 69be8c1, in a second clone) mended that.
Its sign-off command said SIGNOFF PASS, and its own scripts passed but
for the clock gates' low phase at slow in the switching simulation
(4.298 ns), so it is not signed off. Its layout is release 1.2
(``runs/024_reference_pick_eco_rounds.rst``).
