=================
Bareilly-CEQ runs
=================

1 Run table
===========

Each run that reached a stage of the flow is listed below. Slack is the
worst setup slack at the slow corner in ``func`` with ideal clocks, 5%
derates and 0.25 ns uncertainty; hold, overflow and DRC figures come only
from later stages, so they are blank here.

=====  ========================================  ==========  =========  =====  ====  ========  ===  =========  ===============
Run    RTL                                       Stage       WNS (ns)   TNS    Hold  Overflow  DRC  Instances  Cell area (um2)
=====  ========================================  ==========  =========  =====  ====  ========  ===  =========  ===============
T1     first full RTL, 6 taps, trial units       synthesis   --         --     --    --        --   85,776     1,170,081
T2     first full RTL, 4 and 8 taps              synthesis   --         --     --    --        --   81,304 /   1,113,915 /
                                                                                                    92,930     1,223,975
P0     first full RTL, 6 taps                    placement   +0.047     0      --    --        --   94,015     --
P1     shared back end and transform, 4 taps     placement   +0.024     0      --    --        --   68,873     1,014,382
=====  ========================================  ==========  =========  =====  ====  ========  ===  =========  ===============

2 Records
=========

- ``p1_placement.rst``: size, timing and IR drop of the first placement on
  the shared-datapath RTL.
