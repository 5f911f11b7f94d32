=============================================
Run F14: release 1.3, power and area recovery
=============================================

Run F14 is one uninterrupted ``make signoff RECORD=--record`` in a clean
clone of commit 2f37806, on six threads, twelve in detailed routing and the
ECO, and eight for sign-off. It took 89 minutes: the flow to GDS, the whole
``signoff run signoff/bareilly_ceq.toml``, the views, the project's own
checks and both memory BIST fault targets.

1 Verdict
=========

Every check of sign-off passed but ``goals``, which missed release 1.3's
power and cell area goals. The release 1.1 goals and the setup goal were
met.

.. code-block:: text

   FAIL  goals        8 of 10 items passed, 0 s
           fail power_mw: 88.022 (at most 87.4)
           fail cell_area_um2: 1.163e+06 (at most 1.16e+06)
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL bareilly_ceq (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, rebuilt, levels, faults, record

Both goals are rows of ``signoff/pending`` since, with their best figures
and causes (section 4). With those rows copied into the clone,
``signoff run signoff/bareilly_ceq.toml`` on run F14's results, with an
output folder of its own, gave:

.. code-block:: text

   OPEN  goals        8 of 10 items passed, 0 s
   SIGNOFF OPEN bareilly_ceq (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults

``signoff run --release`` was not run, because its bars allow nothing
open.

2 Against run F13
=================

The next table sets run F14 against run F13, release 1.2's run. Power is
sign-off's ``power`` on the workload's burst, cells and area come from
``make cell-kinds``, timing from sign-off's ``slack``.

================================  =========================  =========================
Figure                            Run F13                    Run F14
================================  =========================  =========================
Burst power                       91.04 mW                   88.02 mW
Sequential                        32.91 mW                   32.94 mW
Combinational                     26.55 mW                   24.01 mW
Clock network                     17.73 mW                   17.22 mW
Macros                            13.85 mW                   13.85 mW
Leakage                           0.02 mW                    0.02 mW
Cell area                         1,202,078 um2              1,162,972 um2
Placed standard cells             79,332                     77,655
Cells added by the flow           15,501                     13,387
Electrical repair                 10,054 cells, 109,588 um2  7,962 cells, 70,239 um2
Clock tree                        3,072 cells, 43,665 um2    3,087 cells, 43,644 um2
Hold repair                       803                        770
Setup repair                      213                        152
Port buffers                      200                        203
Antenna diodes                    90                         146
Tie cells                         1,083                      1,083
Resized by the flow               1,234 cells, +10,759 um2   598 cells, +5,278 um2
Setup, slow, func                 +0.238 ns                  +0.174 ns
Setup, slow, shift                +2.413 ns                  +2.465 ns
Setup, slow, capture              +1.905 ns                  +1.841 ns
Hold, slow, func, shift, capture  +0.195, +0.216, +0.216 ns  +0.233, +0.235, +0.235 ns
Hold, fast, func, shift, capture  +0.056, +0.051, +0.051 ns  +0.058, +0.074, +0.074 ns
Wire length                       4,376,131 um               3,948,841 um
Wire capacitance, slow            846.3 pF                   758.2 pF
IR drop, burst                    0.19% (2.24 mV)            0.19% (2.27 mV)
Shift power, slow                 38.3 mW                    37.5 mW
Shift IR drop, VDD and VSS        0.21% and 0.23%            0.19% and 0.23%
``clk`` mean insertion, slow      2.511 ns                   2.432 ns
``clk`` spread, all registers     0.73 ns                    0.68 ns
``clk`` spread within groups      0.39 to 0.57 ns            0.37 to 0.54 ns
Macro clock lead                  0.95 to 1.20 ns            0.87 to 1.09 ns
DRC markers, LVS                  0, clean                   0, clean
================================  =========================  =========================

The combinational group fell by 2.54 mW and the clock network by 0.51 mW,
the latter from shorter clock wires at the higher placement density. The
electrical repair lost 2,092 cells and 39,349 um2 (36% of run F13's), the
flow resized half as many cells, and the placed wire fell by 9.8%.

3 Checks
========

Every project check of ``make signoff`` passed on run F14's outputs:
SCAN PASS (2,324 pulses a group through chains of 707 to 1,162 flops), the
shift-group map, CLOCK TREE PASS, the floorplan and scan targets, the
abstract (237 pins), the models (largest difference 0.084 ns slow, 0.052
ns typical, 0.036 ns fast), 9 view faults caught of 9, the shift IR drop,
XCHECK PASS (357 cycles), ``make mbist-faults`` (39 marches, no miss) and
``make mbist-faults-bad`` (4 misses on the faulty controller, as
required). The abstract and the pin tables are byte-identical to run
F13's. The flow's ECO found five nets over the fanout limit after routing
and left one at ten loads, five of them antenna diodes, which sign-off does
not count as fanout.

4 Missed goals
==============

=============  =============  ==============================================
Goal           Best           Cause
=============  =============  ==============================================
Power          88.02 mW,      the flow's repair now draws 6.4 mW, of which
at most        run F14        the fanout trees of global placement (6,036
87.4 mW                       buffers) take most; the fanout limit of eight
                              needs 3,641 buffers on the switching nets of
                              run B1 alone, and the flops and the clock
                              network, which release 1.3 keeps, draw 50 mW
Cell area      1,162,972 um2  1.25 ns (trial Q10) reached 1,156,756 um2 at
at most        run F14        global route, with setup at +0.001 ns and 808
1,160,000 um2                 hold buffers; the SRAM input margin added 137
                              buffers
=============  =============  ==============================================
