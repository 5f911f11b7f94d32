==============================================
Runs F9 to F11: release 1.1 with clock regions
==============================================

1 Setup
=======

Each run is one ``make signoff RECORD=--record`` in a clean clone, on six
threads (twelve in detailed routing and the ECO, eight for sign-off), with
other runs sharing the machine. Run F9 built commit 0741406, the region
drivers of runs R1 to R6 (``runs/r1_clock_regions.rst``) and the ECO's 90%
share of the SRAM output limit. Run F10 built commit 8204c54, which keeps
the weakest buffers out of the ECO's design repair. Run F11 built commit
437edf1, which differs from run F10 only in ``signoff/pending``.

2 Run F9
========

SIGNOFF FAIL on ``electrical`` and ``goals``; 26 checks passed. Every
figure that failed in run F8 was met, and sign-off failed the three
pending rows under which nothing failed any more.

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_bank_port_b2.g_pilot.sram.macro/A_ADDR[4] 0.7202 ns (at most 0.5952)
   fail pending/capacitance/*: nothing fails under the pending row bareilly_ceq:electrical:capacitance/*: remove the row
   fail pending/clock_power_mw: nothing fails under the pending row bareilly_ceq:goals:clock_power_mw: remove the row
   fail pending/power_mw: nothing fails under the pending row bareilly_ceq:goals:power_mw: remove the row

The ECO read every SRAM output and buffered five above 57.6 fF, and no
output was over its limit after its route. Its design repair, however,
put a ``sg13g2_buf_1`` (``wire27156``) on a 350 um net to bank B2's
``A_ADDR[4]``. A net that the repair creates has no parasitics until it is
routed (EST-0027), so the buffer was sized on a wire load model, and the
routed net read 85 fF and 0.72 ns of slew. The ECO kept its result because
it left fewer misses (one slew) than it found (two loads).

.. code-block:: text

   ECO before repair: setup WNS 0.236 ns, slow hold WNS 0.193 ns, fast hold WNS 0.056 ns, slew 0, capacitance 2, fanout 0 misses
   ECO: 5 buffers at macro outputs.
   ECO after routing: setup WNS 0.236 ns, slow hold WNS 0.193 ns, fast hold WNS 0.056 ns, slew 1, capacitance 0, fanout 0 misses

Commit 8204c54 keeps ``sg13g2_buf_1`` and ``sg13g2_buf_2`` out of the
ECO's design repair, and commit 437edf1 removes the three pending rows.
``make views checks`` passed on run F9.

3 Run F10
=========

Run F10 reached the same routed database as run F9 within 1 ps of slack,
and its ECO left no electrical miss:

.. code-block:: text

   ECO after routing: setup WNS 0.237 ns, slow hold WNS 0.195 ns, fast hold WNS 0.056 ns, slew 0, capacitance 0, fanout 0 misses

Its sign-off failed only the pending rows that commit 437edf1 removes, and
run F11 was started from that commit while run F10 was still routing.

4 Run F11
=========

SIGNOFF PASS; 28 checks passed (lock, frozen, rebuilt, levels, faults and
record not applicable). Flow and sign-off took 86 minutes. ``make views
checks`` passed: 9 planted view faults caught, models within 0.084, 0.052
and 0.036 ns, SCAN PASS, shift IR 0.23%, XCHECK PASS. ``signoff run --release`` on run F11's
results ended in SIGNOFF PASS with 29 checks passed in 21 minutes (its
own ``--out``); it notes that the kit's extra rules were not run, since
the block has over 10,000 cells.

Probe P11 took run F10's routed database before the ECO, which equals run
F11's within the ECO's log lines, carried it through ``flow/final.tcl``
and the GDS, and ran ``signoff run --only timing`` on it (7 minutes). It
failed only the two SRAM outputs that the ECO then buffers.

.. code-block:: text

   figures: period_ns=8.333 setup_slack_ns=0.2374 hold_slack_ns=0.051413 timed_endpoints=53288 exceptions=32 excepted_endpoints=4011 max_delays_ns=34.999
   slew/func/typ_1p20V_25C 116.8 ps (at most 150), u_interp_a.queue[378]$_DFFE_PP_/CLK; 0 of 7979 pins over

The ECO found no clock net over its slew stand-in, buffered five SRAM
outputs and changed nothing on any timing path that limits slack.

The figures below compare run F11 with release 1.0 and run F8.

==============================  ========================  ========  ========  ========
Figure                          Run F6 (1.0)              Run F8    Probe P11 Run F11
==============================  ========================  ========  ========  ========
Setup, func, slow (ns)          +0.034 (-0.126 in F5)     +0.328    +0.237    +0.237
Hold, fast, every mode (ns)     +0.027                    +0.052    +0.051    +0.051
Clock pin slew, typ (ps)        105 (152 in F5)           112       116.8     116.8
Clock nets buffered by the ECO  2                         1         --        0
Clock network power (mW)        24.97                     27.34     --        17.73
Burst power (mW)                98.32                     101.14    --        91.04
Placed standard cells           80,134                    80,364    --        79,330
Cell area (um2)                 1,236,775                 1,249,487 --        1,202,056
IR drop, burst                  0.19% VDD                 0.195%    --        0.186%
==============================  ========================  ========  ========  ========

5 Clock network
===============

``make clock-skew`` on run F11's final database reads the ``clk``
registers at 2.511 ns mean at the slow corner (run F8: 2.323, run F6:
3.26 ns), from 2.126 to 2.857 ns, so 0.73 ns of spread (run F8: 0.68), and
0.39 to 0.57 ns within the groups (group 2 0.39, group 1 0.46, group 3
0.53, group 0 0.57). The macros lead the registers' mean by 0.95 to
1.20 ns against the window of 1.55 to 5.41 ns that the specification's
macro clock lead section derives from this tree.

Sign-off's clock network power fell from 27.34 mW in run F8 to 17.73 mW.
Its instance power splits as below.

=========================================  =====  ==========
Cells                                      Count  Power (mW)
=========================================  =====  ==========
tree buffers                               315    6.54
leaf buffers (``sg13g2_buf_2``)            1,746  6.41
gates and gate copies (``sg13g2_slgcp_1``) 590    2.47
region buffers (``sg13g2_buf_1``)          375    1.26
trunks, roots, dummy loads and muxes       150    1.05
=========================================  =====  ==========

6 Added cells
=============

``make cell-kinds`` counts the standard cells that the flow adds to the
synthesized netlist by kind.

=====================  ========  =========  ========  =========  =========  =========
Kind                   F6 cells     F6 um2  F8 cells     F8 um2  F11 cells    F11 um2
=====================  ========  =========  ========  =========  =========  =========
clock tree                3,343     68,728     3,570     87,681      3,072     43,665
hold repair               1,723     28,136       713     11,643        803     13,113
setup repair                192      1,822       186      1,715        213      1,923
port buffers                200      1,452       200      1,452        200      1,452
electrical repair         9,671    104,426    10,720    115,017     10,054    109,588
antenna diodes              107        582        77        419         90        490
tie cells                 1,083      7,860     1,083      7,860      1,083      7,860
unclassified                  0          0         0          0          0          0
removed by the flow         -16       -116       -16       -116        -16       -116
total                    16,303    212,889    16,533    225,670     15,499    177,975
placed standard cells    80,134  1,236,775    80,364  1,249,487     79,330  1,202,056
=====================  ========  =========  ========  =========  =========  =========

Run F11's clock tree holds 484 gate copies, 375 region buffers, 1,746 leaf
buffers, 315 tree buffers, 127 dummy loads of the tree builder and 25
trunk, root and macro branch buffers. Its hold buffers are 669 after the
tree and 134 at global route.

7 Not checked
=============

The probe's database is run F10's, whose routed database reads the same
slack and electrical figures as run F11's before the ECO but was not
compared cell by cell. The power figures rest on sign-off's workload
activity, and the trials' estimates on run F8's.
