===========
Run record
===========

Each run of the flow that decided something is listed below, failed ones
too, with the stage it reached and its figures at the slow corner. Slack is
in nanoseconds, area in square micrometres of cells and SRAMs as the placer reports it.

=====  =====================  ===============  =======  =======  =======  ========  =====  ========
Run    Commit / settings      Stage reached    WNS      TNS      Hold     Overflow  DRC    Area
=====  =====================  ===============  =======  =======  =======  ========  =====  ========
001    CHANNELS 48 and 32     synthesis        --       --       --       --        --     --
002a   no placement repair    placement        -5.504   -676.3   -0.664   --        --     --
002b   placement repair       placement        -0.038   -0.264   -0.664   --        --     1,233,211
=====  =====================  ===============  =======  =======  =======  ========  =====  ========
