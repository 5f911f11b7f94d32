=================
Bareilly-CEQ runs
=================

1 Run table
===========

Each run that reached a stage of the flow is listed below. Up to placement,
slack is the worst setup slack at the slow corner in ``func`` with ideal
clocks, 5% derates and 0.25 ns uncertainty. From the clock tree on clocks
are propagated; run C1's figures use placement parasitics, and run F1's are
sign-off's worst setup and hold over all modes and corners with extracted
parasitics. Overflow is the global router's, DRC the sign-off markers.

===  ======================================  ==================  ========  =====  =========  ========  =======  ===============  =====================
Run  RTL                                     Stage               WNS (ns)  TNS    Hold (ns)  Overflow  DRC      Instances        Cell area (um2)
===  ======================================  ==================  ========  =====  =========  ========  =======  ===============  =====================
T1   first full RTL, 6 taps, trial units     synthesis           --        --     --         --        --       85,776           1,170,081
T2   first full RTL, 4 and 8 taps            synthesis           --        --     --         --        --       81,304 / 92,930  1,113,915 / 1,223,975
P0   first full RTL, 6 taps                  placement           +0.047    0      --         --        --       94,015           --
P1   shared back end and transform, 4 taps   placement           +0.024    0      --         --        --       68,873           1,014,382
C1   P1, clock trees, test-mode hold         hold                -0.961    -11.9  +0.014     --        --       73,117           --
G1   C1, global route                        global route        --        --     --         0         --       73,117           --
F1   pre-freeze RTL, new grid, make signoff  sign-off            -1.634    --     -0.060     0         0        73,015           1,147,717
E1   F1 with the first ECO                   ECO route, stopped  +0.051    --     --         --        535,107  --               --
P2   frozen RTL, register move A/B           placement           -0.780    --     --         --        --       --               --
F2   frozen RTL, first closure pass          ECO, stopped        -0.609    -136   +0.003     0         --       --               --
F3   frozen RTL, closure pass                sign-off            +0.047    0      +0.031     0         0        78,879           1,219,732
F4   F3 with electrical fixes                sign-off            -1.317    -12.2  +0.022     0         5        78,993           1,221,117
F5   90d30ce, routed database without ECO    sign-off (probe)    -0.126    -0.13  +0.027     0         0        --               1,236,600
F6   6dfc04d, incremental ECO, release       sign-off            +0.034    0      +0.027     0         0        80,144           1,236,775
D7   frozen RTL, hub clock distribution      global route        +0.077    0      +0.100     0         --       --               --
P3   frozen RTL, transform region            placement           +0.026    0      --         --        --       --               --
F7   5ac628f, release 1.1 candidate          sign-off            +0.165    0      +0.060     0         0        79,846           1,244,123
P7   F7 routed database without ECO          sign-off (probe)    +0.072    0      +0.060     0         --       --               --
P8   F8 routed database without ECO          sign-off (probe)    +0.290    0      +0.052     0         --       --               --
F8   32d1535, release 1.1                    sign-off            +0.328    0      +0.052     0         0        80,374           1,249,487
R1   frozen RTL, clock region drivers        tree stage          --        --     --         --        --       --               --
F9   0741406, release 1.1 candidate          sign-off            +0.236    0      +0.051     0         0        79,328           1,201,996
F10  8204c54, ECO without weak buffers       sign-off            +0.237    0      +0.051     0         0        79,330           1,202,056
P11  F10 routed database without ECO         sign-off (probe)    +0.237    0      +0.051     0         --       --               --
F11  437edf1, release 1.1                    sign-off            +0.237    0      +0.051     0         0        79,330           1,202,056
P12  F11 netlists, release 1.1.1 testbench   function (probe)    --        --     --         --        --       --               --
F12  dfd7c42, release 1.1.1                  sign-off            +0.237    0      +0.051     0         0        79,330           1,202,056
P13  F12 database, ECO 1 of b958e18          sign-off (probe)    +0.238    0      +0.051     0         0        79,332           1,202,078
F13  b958e18, release 1.2 (ECO 1)            sign-off            +0.238    0      +0.051     0         0        79,332           1,202,078
B1   ddb2be6, folded RTL, release 1.2 flow   sign-off (partial)  +0.027    0      +0.030     0         --       79,850           1,205,838
Q1   B1, virtual global placement repair     placement           +0.016    0      --         --        --       76,639           --
Q2   B1, one slew rule from placement on     placement           -0.007    -0.01  --         --        --       74,788           --
Q3   Q2 at 1.0 ns                            placement           +0.006    0      --         --        --       73,618           --
Q4   Q3, test trees, power recovery          ECO                 -0.179    --     +0.051     0         --       --               1,165,625
Q5   Q4 at 1.25 ns                           global route        +0.091    0      +0.097     0         --       77,722           1,159,904
Q6   Q4, own fanout trees                    placement           -0.026    -0.07  --         --        --       73,805           --
Q8   Q4 without power recovery               sign-off            +0.357    0      +0.028     0         0        78,036           1,170,486
Q9   Q8 at density 0.78                      global route        +0.136    0      +0.079     0         --       77,468           1,160,568
Q10  Q9 at 1.25 ns                           global route        +0.001    0      +0.094     0         --       76,991           1,156,756
F14  2f37806, release 1.3                    sign-off            +0.174    0      +0.058     0         0        77,655           1,162,972
F15  F14 at density 0.85, ECO repair again  routed, stopped     +0.040    --     +0.057     0         --       77,519           1,160,211
P16  f314a6c, release 1.4 RTL (two mends)    ECO (probe)         +0.351    0      +0.046     0         --       --               --
F16  cadda13, release 1.4 candidate          sign-off            +0.342    0      +0.030     0         0        77,619           1,165,522
F17  f0fef79, F16 with the ECO sizing        stopped             --        --     --         --        --       --               --
F18  d2368d4, release 1.4                    sign-off            +0.340    0      +0.031     0         0        77,615           1,165,467
P17  combiner summed in its product stage    global route        -0.308    -148   +0.054     --        --       --               --
P18  release 1.5 RTL, development build     sign-off (probe)    +0.181    0      +0.028     0         0        79,071           1,179,554
F19  5a623ed, release 1.5                    sign-off            +0.181    0      +0.028     0         0        79,071           1,179,554
P19  d28035b, slit trunks and SRAM diodes    routed, stopped     +0.120    0      +0.087     0         0        --               --
P20  P19 with the trunk gaps closed          sign-off (partial)  +0.182    0      +0.040     0         0        81,313           1,192,725
F20  b5fdb2d, release 1.5.1                  sign-off            +0.219    0      +0.047     0         0        81,260           1,191,507
===  ======================================  ==================  ========  =====  =========  ========  =======  ===============  =====================

2 Records
=========

- ``p1_placement.rst``: size, timing and IR drop of the first placement on
  the shared-datapath RTL.
- ``c1_clock_tree.rst``: the first clock tree and test-mode hold repair,
  and the constraint faults they showed.
- ``g1_global_route.rst``: the first global route and the cost of antenna
  repair.
- ``f1_first_pass.rst``: the first full pass to GDS and the whole sign-off
  run.
- ``e1_eco.rst``: the first ECO on the routed block, stopped in routing.
- ``p2_macro_input_registers.rst``: registers at the macro inputs moved to
  their data, tried against the placer's own placement.
- ``f2_first_closure_pass.rst``: the first pass with sign-off's parasitic
  scale, repair at global route and the split clock leaves, and the two
  ECO versions tried on its routed database.
- ``f3_closure_pass.rst``: the pass that met timing and antennas in every
  mode, with the flow's figures against sign-off's.
- ``f4_electrical_pass.rst``: the electrical fixes, the weak driver that
  lost setup again and the ECO route that broke the routing rules.
- ``f5_routed_probe.rst``: sign-off of commit 90d30ce's routed database
  before its ECO, which set what the incremental ECO mends.
- ``f6_release_pass.rst``: the clean pass with the incremental ECO that
  ended in SIGNOFF PASS and released version 1.0.
- ``d1_clock_distribution.rst``: the clock distribution trials D1 to D8 on
  run F6's placement, the transform region of run P3 and the trace of the
  flow's test-mode setup.
- ``f8_release.rst``: runs F7 and F8 of release 1.1, their probes before
  the ECO, the clock network and the cells that the flow adds.
- ``r1_clock_regions.rst``: the clock region trials R1 to R6 on run F8's
  placement, for the clock power goal.
- ``f9_release.rst``: runs F9 to F11 and probe P11, the release run of
  version 1.1.
- ``f12_release.rst``: run F12 and probe P12, the release run of version
  1.1.1 with the testbench that catches three of release 1.1's survivors.
- ``f13_eco1.rst``: run F13 and probe P13, the release run of version 1.2,
  which applies ECO 1 of the BIST controller to the routed database of
  release 1.1.1.
- ``a1_repair_analysis.rst``: run B1, release 1.2's flow on the folded
  RTL, and where its electrical repair comes from.
- ``q1_repair_trials.rst``: the repair recovery trials Q1 to Q10 and run
  F15.
- ``f14_release.rst``: run F14, the release run of version 1.3, against
  run F13.
- ``f16_release.rst``: probe P16 and runs F16 to F18, the four mends of
  release 1.4 and its release run.
- ``f19_release.rst``: probes P17 and P18 and run F19, the combiner of
  release 1.5 and its release run.
- ``f20_release.rst``: probes P19 and P20 and run F20, the slit trunks
  and SRAM diodes of release 1.5.1 and its release run.

3 Function checks
=================

The function checks of the frozen RTL were run with ``signoff run --only
design,bench,mutants,coverage`` and, on its synthesized netlist,
``--only equiv,rtl,size``.

=========  ===========================================================
Check      Result
=========  ===========================================================
design     14 of 14 items
bench      12 runs, every beat bit-exact, ``symbol_cycles`` 11,234,
           ``ir_cycles`` 8,600, latency 48, spread 0
coverage   99.92% of lines, 99.82% of branches
mutants    27 of 30 over all modules (one more proved equivalent), 16 of
           20 in control logic
equiv      6 of 6 items
rtl        7 of 7 items; 221 of 26,205 points rest on random cycles
size       63,841 synthesized cells
=========  ===========================================================
