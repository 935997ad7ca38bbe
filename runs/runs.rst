===========
Run record
===========

Each run of the flow that decided something is listed below, failed ones
too, with the stage it reached and its figures at the slow corner. Slack is
in nanoseconds, area in square micrometres of standard cells.

=====  =====================  ===============  =======  =======  =======  ========  =====  ========
Run    Commit / settings      Stage reached    WNS      TNS      Hold     Overflow  DRC    Area
=====  =====================  ===============  =======  =======  =======  ========  =====  ========
001    CHANNELS 48 and 32     synthesis        --       --       --       --        --     --
=====  =====================  ===============  =======  =======  =======  ========  =====  ========
