============================================
Run F13: release 1.2, ECO 1 on release 1.1.1
============================================

1 Setup
=======

Run F13 is one ``make signoff RECORD=--record`` in a clean clone of commit
b958e18, on six threads (twelve in detailed routing and the ECOs, eight for
sign-off). It rebuilds the frozen design of release 1.1.1 to its final
database, applies ECO 1 to that database and runs
``signoff/bareilly_ceq_eco1.toml`` on the result, then builds the ECO's
views and runs the project's checks on them. The configuration of the
frozen design, ``signoff/bareilly_ceq.toml``, was not run; run F12 signed
it off. The run took 96 minutes: 51 to the frozen final database, 5 for
the ECO stage with its extraction and timing reports, 28 for the GDS and
sign-off, and 12 for the ECO's views and the project's checks, while CI's
trial run shared the machine. Its verdict:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 172 s
   PASS  frozen       7 of 7 items passed, 199 s
   PASS  goals        22 of 22 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bareilly_ceq_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

``lock`` is not applicable in a clone that has no locked reference beside
it, and ``record`` wrote the figures of this run.

``signoff run signoff/bareilly_ceq_eco1.toml --release`` on run F13's
results, with its own output folder, took 25 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1297 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bareilly_ceq_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

The final netlist and DEF of ECO 1 are byte-identical to probe P13's, and the layout picture of the
README was drawn from run F13's database.

Probe P13 ran the same ``make signoff`` (without ``--record``) on a copy of
run F12's build folder, so that only the ECO stages, sign-off and the checks
ran, in 36 minutes.
Its ECO log lines, netlist difference and sign-off figures equal run F13's.
Its verdict was SIGNOFF FAIL on ``record`` alone, because
``runs/signoff.csv`` had no row for the ECO's configuration yet.

2 The fix
=========

``ceq_mbist`` set ``mbist_done`` and ``mbist_fail`` at the end of the
cycle with ``tail`` at 1, which is the third cycle after the march's last
read (r0 of word 511 in the last element). ``mbist_fail`` took ``found``,
which holds the compare flags of every read up to one cycle before. The
last read's flags arrive in that very cycle, with ``check_pipe[2]`` high,
and reached ``found`` only at its end. The patch
(``eco/ceq_mbist.patch``) ORs ``check_pipe[2] & |bist_mismatch`` into
``mbist_fail`` at the same edge:

=====  ================================  ========================================================
Cycle  Controller                        Last read's data
=====  ================================  ========================================================
T      r0 of word 511, ``running``       the macros sample the read
T+1    ``tail`` 3, ``check_pipe[0]``     the word leaves ``A_DOUT``
T+2    ``tail`` 2, ``bist_check``        the bank ports capture and compare the word
T+3    ``tail`` 1, ``check_pipe[2]``     ``bist_mismatch`` holds the compare flags
T+4    ``mbist_done`` high               ``mbist_fail`` is ``found`` (reads to T-1) or the flags of T
=====  ================================  ========================================================

Every other read's flags reach ``found`` by the end of cycle T+2, so every
read of the march can now raise ``mbist_fail``. ``mbist_done`` rises in the
same cycle as before, so the march still ends 5,121 cycles after the
request, and no register is added.

3 Netlist difference
====================

The patched copy (``build/eco1``) was synthesized by the base script and
settings. Its netlist has 64,278 cells against the frozen design's 63,841,
because ABC maps the whole netlist again. ``eco/netlist_diff.py`` simulated
both netlists on 65,536 random patterns at every register, latch and macro
output and input port, and compared every register, clock gate and macro
input and every output port:

.. code-block:: text

   Endpoints         26188, compared on 65536 random patterns
   Changed           1
     mbist_fail$_SDFF_PP0_/D
   Cone cells        5
     sg13g2_a21o_1            1
     sg13g2_a21oi_1           1
     sg13g2_nand2_1           1
     sg13g2_nand3_1           1
     sg13g2_nor2b_1           1
   Cone leaves       9
     net _035565_
     net _052682_
     net _052689_
     net _052695_
     mbist_fail$_SDFF_PP0_/Q
     u_mbist.check_pipe[2]$_SDFF_PP0_/Q
     u_mbist.found$_SDFFE_PP0P_/Q
     u_mbist.tail[0]$_SDFFE_PP0P_/Q
     u_mbist.tail[1]$_SDFFE_PP0P_/Q

Four leaves are routed nets of the frozen design with the same value as a
net of the new cone, so the cone stops there: the core reset, the OR of
the ten compare flags, ``tail`` other than 1, and the absence of a new
request. The
random comparison only selects the cone; sign-off's ``equiv`` proved the
final netlist equal to the patched synthesis.

The cells of ``mbist_fail``'s next state before and after, from the final
netlists:

.. code-block:: text

   frozen design                                    ECO 1
   _109568_ nand2   (_052695_, mbist_fail)          eco1_cell110324 a21o   (_052682_ & check_pipe[2]) | found
   _109569_ o21ai   (found | _052689_) nand net15947 eco1_cell110339 nor2b  tail = 1
   _109570_ a21oi   -> _002211_ -> D                eco1_cell110349 nand2
                                                    eco1_cell110351 nand3  (_052695_, mbist_fail, _052689_)
                                                    eco1_cell110352 a21oi  -> eco1_net002206 -> D

4 The stage
===========

``eco/eco1.tcl`` read the frozen final database and the frozen routed
extraction, removed the fill, created the five cells, moved the register's
``D`` pin to the new cone, removed the three gates that no longer drive a
load, placed each new cell at the mean of its pins and legalized it with
every start cell locked, and routed the touched nets incrementally. Its
lines:

.. code-block:: text

   ECO 1 start: setup WNS 0.237 ns, slow hold WNS 0.195 ns, fast hold WNS 0.056 ns, 0 electrical misses
   ECO 1: 5 cells added.
   ECO 1: mbist_fail$_SDFF_PP0_/D moved from _002211_ to eco1_net002206.
   ECO 1: 3 dead cells removed.
   ECO 1: removed _109570_ sg13g2_a21oi_1
   ECO 1: removed _109568_ sg13g2_nand2_1
   ECO 1: removed _109569_ sg13g2_o21ai_1
   ECO 1: eco1_cell110324 (sg13g2_a21o_1) placed at 1334.88 1069.74 um
   ECO 1: eco1_cell110339 (sg13g2_nor2b_1) placed at 1412.16 1168.02 um
   ECO 1: eco1_cell110349 (sg13g2_nand2_1) placed at 1371.36 1115.10 um
   ECO 1: eco1_cell110351 (sg13g2_nand3_1) placed at 1588.80 1175.58 um
   ECO 1: eco1_cell110352 (sg13g2_a21oi_1) placed at 1401.12 1092.42 um
   ECO 1: 15 nets routed again.
   [INFO DRT-0199]   Number of violations = 75.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   ECO 1 after routing: 0 routing violations, 0 nets over the antenna ratio
   ECO 1 routed: setup WNS 0.238 ns, slow hold WNS 0.195 ns, fast hold WNS 0.056 ns, 0 electrical misses
   ECO 1 start:  setup WNS 0.237 ns, slow hold WNS 0.195 ns, fast hold WNS 0.056 ns, 0 electrical misses
   ECO 1: the routed candidate is kept as the eco checkpoint.

The nets routed again are the five new nets, the four reused nets, the
register outputs of ``found``, ``check_pipe[2]``, ``tail[0]``, ``tail[1]``
and ``mbist_fail`` (``net5272``) that gained a load, and ``net15947``,
which lost the load of a removed gate. No cell was resized and no antenna
diode was needed, so no repair round ran. Detailed routing took 1.6
minutes; the whole stage, with its extraction and check, about 6 minutes.
The acceptance step was seen to stop the stage in probe P13 when its start
figures were replaced by a start with one electrical miss fewer than the
candidate:

.. code-block:: text

   [ERROR FLW-0070] ECO 1 misses what the start database met: 0 electrical misses against -1

Sign-off's ``frozen`` check counts 5 cells added, 3 removed, 0 resized,
0 moved and 21 nets rerouted, which includes the three nets of the removed
gates and wires that the router moved beside the touched nets.

5 Before and after
==================

The table sets sign-off's figures of run F13 against run F12's.

=========================================  ==================  ==================
Figure                                     Run F12             Run F13
=========================================  ==================  ==================
Setup, func, slow                          +0.237 ns           +0.238 ns
Setup, shift, slow                         +2.413 ns           +2.413 ns
Setup, capture, slow                       +1.904 ns           +1.905 ns
Hold, func, slow and fast                  +0.195, +0.056 ns   +0.195, +0.056 ns
Hold, shift, slow and fast                 +0.214, +0.051 ns   +0.216, +0.051 ns
Hold, capture, slow and fast               +0.214, +0.051 ns   +0.216, +0.051 ns
Burst power (``power_mw``)                 91.037 mW           91.037 mW
Clock power (``clock_power_mw``)           17.725 mW           17.726 mW
IR drop, worst rail                        0.19% (2.24 mV)     0.19% (2.24 mV)
Placed standard cells                      79,330              79,332
Synthesized cells (``synth_cells``)        63,831              64,268
Cell area                                  1,202,056 um2       1,202,078 um2
Wire length                                4,375,406 um        4,376,131 um
Vias                                       556,933             556,954
DRC markers, router violations, antennas   0, 0, 0             0, 0, 0
=========================================  ==================  ==================

The fast-corner hold in shift and capture moved from 51.413 to 51.378 ps.
The ECO's goals allow 20 ps of setup, 5 ps of hold, 0.5% of power and 0.01
points of IR drop, and every goal was met.

6 Fault cases
=============

``make eco1-mbist-faults`` runs the patched fault cases (39 marches, 37
with a planted coupling fault in a pilot or a work bank) on the patched
controller:

.. code-block:: text

   MBIST FAULTS PASS: 39 marches

``make eco1-mbist-faults-frozen`` runs the same cases on the frozen
controller, which must fail them. In probe P13 it missed four:

.. code-block:: text

   MBIST FAULTS FAIL: pilot bank, aggressor 0 falling, victim 511 to ones: mbist_fail 0, expected 1
   MBIST FAULTS FAIL: pilot bank, aggressor 510 falling, victim 511 to ones: mbist_fail 0, expected 1
   MBIST FAULTS FAIL: work bank, aggressor 0 falling, victim 511 to ones: mbist_fail 0, expected 1
   MBIST FAULTS FAIL: work bank, aggressor 510 falling, victim 511 to ones: mbist_fail 0, expected 1
   MBIST FAULTS FAIL: 4 of 39 marches

The frozen design's own ``make mbist-faults`` still shows exactly its one
listed miss (aggressor 0, victim 511).

7 Not covered
=============

The fault cases run the controller and the bank ports on one clock. In the
block the controller is in clock group 3 and the banks in groups 0 and 2,
which the cases do not model. The sign-off testbench cannot plant a macro
fault, so ``+test=mbist`` on the ECO's final netlist shows only that a
fault-free march still passes with ``mbist_fail`` low.
