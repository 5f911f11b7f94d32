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

3 Function checks
=================

The last sign-off run of the function checks on the landed RTL passed as
below.

=========  ===========================================================
Check      Result
=========  ===========================================================
design     14 of 14 items
bench      12 runs, every beat bit-exact, ``symbol_cycles`` 11,234,
           ``ir_cycles`` 8,600, latency 48, spread 0
mutants    27 of 30 over all modules (one more proved equivalent), 16 of
           20 in control logic
=========  ===========================================================
