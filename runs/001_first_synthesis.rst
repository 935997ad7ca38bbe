=====================================
Run 001: first synthesis and CHANNELS
=====================================

The whole RTL was synthesised with the flow's own mapping (ABC_AREA = 1, the
Kogge-Stone adder map, abc buffers removed) once at CHANNELS = 48 and once at
CHANNELS = 32. The hierarchy was kept so that each unit could be counted apart
(``make unit-cells``, script ``flow/scripts/unit_cells.tcl``). The table gives
the mapped cells of each unit without buffers.

===============  ===========  ===========  ===========
Unit             48 channels  32 channels  Plan (48)
===============  ===========  ===========  ===========
``u_alloc``           15,544       11,415        7,000
``u_demod``            9,055        9,058        9,000
``u_fft``              7,043        7,043        8,000
``u_front_end``        3,388        3,422        2,500
``u_apb``              2,017        2,005        2,500
``u_store``            2,018        2,018        1,500
``u_record``           1,645        1,587        2,000
``u_clock``               57           57          100
``u_reset``               59           59     (in clock)
top                       10           10
Total                 40,836       36,674       32,600
===============  ===========  ===========  ===========

The allocator costs about 258 cells a channel in this mapping, against the
120 that the plan assumed, because the delay-oriented ABC script and the
Kogge-Stone map build every 11-bit distance subtractor of the compare array
for speed. Even at the lower bound of 32 channels the block is 36,674 cells,
so CHANNELS is set to 32, the value nearest 31,000. As the Harebell-SBP
specification allows when the count is off with CHANNELS at a bound, the
planned size is corrected there to about 36,700 logic cells. No function was
cut and no logic added.

The counts are mapped netlists before scan, tie cells, placement repair and
the clock tree. Scan replaces each of the 5,129 flip-flops at 32 channels
with a larger scan flop but adds no cells.
