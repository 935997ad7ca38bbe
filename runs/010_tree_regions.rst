=====================================
Run 010: clock taps by region
=====================================

Run 010 is a trial of the region-based taps (commit dc7d99f without the
narrower SRAM window), restarted from run 009's placed database and taken
through detailed route and the ECO. Its results decided run 011.

Cause
=====

Run 009's routed ``core_clk`` tree read 3.425 ns of insertion and 1.419 ns
of skew, against 2.508 and 0.385 ns on the placed tree. The clock path to
the latest sink showed two level nets under a tap taking 0.65 and 0.47 ns::

     8    0.478    0.077    0.131    1.729 ^ clkbuf_0_clock_tap_north_east_1_net/X (sg13g2_buf_16)
     5    0.331    0.130    0.648    2.377 ^ clkbuf_3_4_0_clock_tap_north_east_1_net/X (sg13g2_buf_16)
     6    0.305    0.093    0.467    2.844 ^ clkbuf_5_16__f_clock_tap_north_east_1_net/X (sg13g2_buf_16)

Routed wire against the half-perimeter of each clock net found the
detours. Clock nets route on Metal4 and Metal5, and Metal4 cannot cross an
SRAM. The three demodulator SRAMs and the record SRAM are 784 um wide and
stacked on the east side, and the tree builder had hung sinks of one band
between them on buffers in the next band, so that each such net ran to an
SRAM's end and back.

=============================================  =======  ========  ======
Net (run 009)                                  Fanout   Span um   Wire um
=============================================  =======  ========  ======
``clknet_5_30__leaf_clock_tap_south_east_1``   6        421       2,260
``clknet_5_18__leaf_clock_tap_north_east_1``   6        202       1,648
``clknet_0_clock_tap_north_east_1``            8        476       1,873
``clock_branch_south_east_1`` (trunk)          1        423       2,260
=============================================  =======  ========  ======

For example, ``clknet_5_18__leaf_clock_tap_north_east_1`` was driven from
y = 981 um, just above the ``u_state1_ram`` SRAM (911 to 975 um), and its
gate clones sat at y = 837 to 875 um below it.

Fix
===

The tree script now groups the leaf drivers by region before it draws the
taps: each band between SRAMs wider than 600 um, and the open rows. A
region of fewer than 16 leaf drivers joins its nearest region. Each region
gets taps of up to 110 sinks and a branch for every four taps, and every
trunk path follows the L-shaped route that crosses no macro, with the same
number of repeaters from the hub to every tap. Run 010 drew four regions,
six branches and 16 taps.

Figures
=======

The following table gives the ``core_clk`` figures of ``make clock-tree``
(PRI, slow corner) at each stage.

==============================================  ==============  ========
Database                                        Insertion (ns)  Skew (ns)
==============================================  ==============  ========
run 009, placed tree                            2.508           0.385
run 009, routed, flow extraction                3.425           1.419
run 010, placed tree                            2.431           0.483
run 010, global route (route estimates)         2.696           0.590
run 010, routed, flow extraction                2.531           0.539
==============================================  ==============  ========

The longest tap-level net fell from 2,260 to 979 um of wire. The skew of
run 010 is set by the SRAMs' early clock (twiddle RAM 0.311 ns ahead of the
mean flop arrival), so run 011 narrows the SRAM window from 0.45 to
0.40 ns.

ECO findings
============

Run 010's ECO ran the mode sessions with both corners loaded and then each
mode again with the fast corner alone. The fast-only sessions read hold
misses that the two-corner sessions did not: -0.071 ns in PRI and -0.227 ns
in shift, on outputs and at the twiddle RAM inputs. Port delay cells met
the outputs (2 in PRI, 84 in shift), and the twiddle RAM inputs stayed at
-0.032 ns, since that session repaired only ports. Run 011's fast-only
sessions repair hold as well (commit fd94742).

Not checked
===========

The high clock phase of the placed tree read 4.281 ns in the tree step's
own session (4.304 in run 009), and 4.304 ns in a placement session with
the platform's wire values. The switching simulation was not run on run
010.
