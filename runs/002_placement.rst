=======================================
Run 002: first placement at 8.68 ns
=======================================

The first placed database of the real RTL (run 002a) reached
global and detailed placement with the flow's default repair only. Read at
the slow corner with 5% derates and 3% uncertainty, PRI missed setup by
5.5 ns. The report showed the cause at once::

    u_clock.u_core_mode_sync.data_out   0.307
    fanout5820/X (sg13g2_buf_1)         1.120
    ...
    _54255_/Y (sg13g2_nand3_1)          9.478
    _66164_/Y (sg13g2_nand3b_1)        11.684
    u_fft.u_address_generator.stage[1]/D  13.554   slack -5.504

The mode-switch pulse and other long nets across the die were left on
``sg13g2_buf_1`` fanout trees, with slews of 1.9 to 2.4 ns, because the abc
buffers are removed at the floorplan and no sizing runs before the clock
tree. The logic itself was short. Setup repair was added on the legal
placement (run 002b, ``flow/scripts/place_repair.tcl``: ``repair_timing`` on placement
parasitics, then ``detailed_placement``). It inserted 38 buffers and resized
85 cells.

==========  ==================  ==================
Mode        Before repair (ns)  After repair (ns)
==========  ==================  ==================
pri         -5.504              -0.038 (TNS -0.264)
red         -2.109              +3.428
shift       +16.820             +16.918
==========  ==================  ==================

The remaining PRI paths are allocator logic depth: the mode-switch release
count (a 16-level XOR chain into ``u_alloc.switch_drops_held``, -0.038 ns)
and the guard-entry wait chain into ``u_alloc.u_guard.g_entry[*].word``
(-0.026 ns). Both are within the 5% of the period allowed at placement and
are left for a register stage in the allocator. Hold reads -0.664 ns at the
state RAM's ``A_DIN`` with ideal clocks, which is for the hold repair after
the clock tree. The die from the 53% rule is 1,691.04 x 1,353.24 um, and
placed utilisation over the core less the keep-out is 59.1% after scan and
repair buffers.

A later check of the placed database (``tools/check_placed.tcl``) found 8,608
supply pins of the repair buffers on no net, because the grid's
``global_connect`` ran before they existed. ``global_connect`` now follows
the repair. Not run: clock tree, routing, parasitic extraction and any
sign-off check beyond the early one.
