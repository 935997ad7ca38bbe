=========================================================================
Run 021: rebuild with the handshake, mean-frequency and gate-enable mends
=========================================================================

Run 021 is ``make signoff`` from a clean clone of commit fbb8759, with
``FLOW_CORES`` 8, ``CORES`` 8 and ``build/`` an empty folder under
/var/cache. The commit holds three RTL mends and one constraint change:
the mean NCO frequency of a burst taken around the circle of the 20-bit
word, the register handshake deciding from one ``pclk`` sample of the core
reset with held words that no reset changes, and the clock gates' GATE
pins no longer held by case analysis. It also has the ``sg13g2_buf_16``
root of run 019's trial j.

Global route stop
=================

The run started at 02:43. Synthesis, floorplan, placement and the tree
step passed; global route's repair stopped at 03:06 with::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_clock.u_apb_test_mux.u_cell/S' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net net7161

``net7161`` ran 841 um from a placement repair buffer to the select pin of
the ``pclk`` test mux, which the tree step holds with ``dont_touch``. No
other held input in the tree's database had a wire over 150 um. Commit
08e222c gives each test mux select a buffer of its own beside the mux,
and the run went on from the tree step at 03:08 with the same synthesis,
floorplan and placement. Global route then had no overflow and its repair
ended at +0.006 ns, detailed route ended with no violation, and the ECO
started at 03:50.

Tree across an SRAM
===================

The routed block before the ECO, read on the sign-off extraction that the
ECO's first round made (slow, 5% late derate), missed both clock
targets::

    FIGURE core_clk_insertion_pri_ns          2.874
    FIGURE core_clk_skew_pri_ns               0.809
    MISS core_clk insertion 2.874 ns over 2.7 ns at u_fft.u_butterfly.bank0_capture[11]$_DFF_PN0_/CLK
    FIGURE core_clk_insertion_red_ns          2.915

with ``dl_clk`` skew 0.191 ns. The latest path ran through the tap
``clock_tap_south_west_0_0`` at (191, 510) um, whose first tree builder
buffer stood at (246, 294) um, below ``u_fft.u_bank1_ram`` (10 to 427 um
by 306 to 498 um), and drove three buffers back above it; that level and
the next took 0.325 and 0.333 ns where the other taps' took about 0.2 and
0.16 ns. The tap served the band between the two FFT banks and the rows
above bank 1, because only SRAMs from 600 um wide bounded the regions.
On the placed tree the estimate read 2.552 ns and 0.475 ns, since it does
not see the detour. A script that lists every tree net whose driver and
load lie on opposite sides of an SRAM found 33 on run 021's tree.

With the bound at 400 um on the same placement (trial A, tree step only),
no tree net crossed an SRAM, the placed tree read 2.533 ns and a skew of
0.345 ns, but the band below bank 1, 1,092 um from the hub, raised every
branch from two repeaters to three. Commit ade5240 takes the bound to
400 um and lets the hub's chains run 550 um a stage; run 022 builds it.

Sign-off, partial
=================

Run 021 went on through the ECO and the sign-off command at a lower
priority, to show the other checks on the new RTL, and was stopped at
05:47, once run 022 was in its ECO. By then the sign-off command had
passed design, size, structure, equivalence, antenna, grid, placement,
parasitics, slack (57 of 57), routing, corners, exceptions, clocks (27 of
27), constrained, bench (17 of 17), sdc, coverage and power, and failed
two checks::

    FAIL  crossings    9 of 12 items passed
            fail unlisted/pri: 1 crossings with no [[crossing]] entry: u_apb.u_slave.state[1] (pclk) to u_apb.u_register_file.u_request_sync.first_stage (clk_pri)
    FAIL  electrical   25 of 28 items passed
            fail slew/pri/slow_1p08V_125C: 1 pins over; worst wire5605/A 1.049 ns (at most 1)

The mended slave raises ``core_request`` exactly in its ``CORE_ACCESS``
state, so synthesis merged it into that state's one-hot flop; commit
428c654 names ``u_apb.u_slave.state[1]`` in the synchroniser entry, and
the crossings check alone then passed 12 of 12 on run 021's block. The
slew miss sits behind ``u_demod.u_message.fraction_difference[10]``, a
register that the ECO's second round left as it was (0.980 ns at the load
on its extraction); commits 1f840bf and 2a56c6d give such a driver an
``sg13g2_buf_8`` beside it, tried on run 021's block. IR drop, DRC, LVS,
gate-level simulation, mutants, the views, the own checks and the
switching simulation were not reached.

The gates' enable checks appear in sign-off's timing of both modes
(``timing/MODE/CORNER/sta.tsv``), the same in ``pri`` and ``red``:

=============================  ===========  ===========  ==========  ==========
GATE pin                       Setup slow   Setup fast   Hold slow   Hold fast
=============================  ===========  ===========  ==========  ==========
``u_clock.u_pri_gate.u_cell``  +7.406 ns    +8.022 ns    +0.800 ns   +0.283 ns
``u_clock.u_red_gate.u_cell``  +11.657 ns   +12.245 ns   +0.762 ns   +0.272 ns
=============================  ===========  ===========  ==========  ==========
