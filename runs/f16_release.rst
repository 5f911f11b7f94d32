======================================================
Probe P16 and runs F16 to F18: release 1.4, four mends
======================================================

Release 1.4 mends four faults of release 1.3 (design review, V2 to V5):
the TMCC and AC carrier map, the combining of a branch without signal, the
snapshot copy after a new forced phase, and the timing of ``scan_en``.
Probe P16 ran the first two RTL mends through release 1.3's flow. Run F16
failed sign-off on two faults of the flow and the configuration that the
change brought out, and run F18 is the release run.

1 Probe P16
===========

Probe P16 is ``make global_route`` and then ``make final`` on commit
f314a6c (the carrier map and the combiner mended, the snapshot copy not
yet), in the development build on six threads. Synthesis to the hold stage
took 20 minutes. At global route the worst setup was +0.060 ns (release
1.3's pilot extractor, ``u_pilot_a.change_real`` to ``power_real``), with
no overflow. The new RTL added no path within 0.1 ns of the worst.

The ECO stage read the routed database at +0.351 ns of setup and +0.046 ns
of hold at the fast corner, with seven fanout misses and no other:

.. code-block:: text

   wire25910/X                               8     13     -5 (VIOLATED)
   load_slew25906/X                          8     11     -3 (VIOLATED)
   ECO before repair: setup WNS 0.351 ns, slow hold WNS 0.184 ns, fast hold WNS 0.046 ns, slew 0, capacitance 0, fanout 7 misses

Every one of them came from antenna diodes (``wire25910/X`` drives 13
loads, 8 of them ``sg13g2_antennanp``), which sign-off does not count as
fanout. The ECO buffered them on wire load models, and its routed result
had new misses, which sign-off's ``electrical`` check fails:

.. code-block:: text

   u_bank_port_b3.g_pilot.sram.macro/A_BIST_DIN[31]    0.60    1.58   -0.98 (VIOLATED)
   u_bank_port_a3.g_pilot.sram.macro/A_BIST_DIN[31]    0.60    1.57   -0.97 (VIOLATED)
   fanout27253/X                           0.30    0.32   -0.02 (VIOLATED)
   ECO after routing: setup WNS 0.327 ns, slow hold WNS 0.184 ns, fast hold WNS 0.046 ns, slew 2, capacitance 1, fanout 2 misses
   ECO: the repaired and routed database is kept.

The stage kept it because five misses are fewer than seven, the trade that
run F9 made at bank B2's ``A_ADDR[4]``. The ECO now counts a fanout miss
only where the loads other than diodes exceed the limit, runs design
repair only when such a miss is left, and keeps no result that misses a
limit at a pin that met it before. Run again on P16's routed database, it
found no miss, buffered one clock net over its slew, gained no slack and
kept the routed database:

.. code-block:: text

   ECO before repair: setup WNS 0.351 ns, slow hold WNS 0.184 ns, fast hold WNS 0.046 ns, slew 0, capacitance 0, fanout 0 misses
   ECO: worst slack 0.046 ns after the ECO against 0.046 ns before, so the routed database is kept.

Sign-off's ``sdc`` and ``clocks`` checks on P16's final database (from
the ECO before this change) with release 1.4's test-mode constraints
passed the ``scan_en`` budget, but found the registers on ``scan_en``'s
paths in ``capture_g3`` spread wider than port registers may be:

.. code-block:: text

   FAIL  clocks       41 of 42 items passed, 355 s
           fail port_skew/capture/slow_1p08V_125C/capture_g3: 0.68092 ns (at most 0.5), u_regs.settings[28]$_SDFFE_PP0P_/CLK at 2.031, mean 2.711; 88 of 2324 port registers over

``scan_en`` reaches every scan flop, so its port registers are the whole
group, and group 3's spread is the release 1.1 clock spread that stands
open. Counting the budget from the ``test_clk`` pin (``against = "pin"``)
gave the same figure. The item is a row of ``signoff/pending``.

2 ``scan_en`` timing
====================

On a database of the hold stage (placement parasitics, one corner a
session), the tree of release 1.3 with ``scan_en`` timed failed hold by
0.965 ns at the slow corner and 0.456 ns at the fast one at the scan
flops' test enables, and by 0.549 and 0.310 ns at the clock gates'. Hold
repair alone mended it with 38 cells high in the tree and left the group
gate logic with 0.20 ns of setup. Four delay cells ahead of the tree and
one ahead of the group gate logic met it with no hold buffer in either
test mode (specification, section 16.2):

====================  ==========  =========  ==========  =========
Endpoints             Setup slow  Hold slow  Setup fast  Hold fast
====================  ==========  =========  ==========  =========
7,979 scan flop SCE   0.563       1.839      3.717       0.707
598 clock gate SCE    1.043       2.254      3.885       0.854
4 group gate GATE     3.498       1.400      4.906       0.489
2 shift phase D       3.798       1.213      4.967       0.481
====================  ==========  =========  ==========  =========

The figures are in ns, and shift and capture gave the same ones. At global
route the worst were 1.051 ns of setup and 0.506 ns of hold.

3 Run F16
=========

Run F16 is ``make signoff RECORD=--record`` in a clean clone of commit
cadda13, beside the CI trial of the same commit. Its flow reproduced
P16's placement closely (global route +0.058 ns, fast hold +0.100 ns), and
``scan_en`` got its delay cells at the tree stage:

.. code-block:: text

   scan_en: 8607 sinks, 1160 buffers removed, 1232 buffers in 5 levels.
   scan_en: 4 delay cells ahead of its tree, 1 ahead of 6 logic pins.

Its ECO found two real slew misses at SRAM inputs, each a
``sg13g2_buf_2`` on about 390 um of routed wire, and ``repair_design``,
which sizes on wire load models there, left both:

.. code-block:: text

   u_bank_port_a1.g_pilot.sram.macro/A_ADDR[3]    0.60    0.70   -0.10 (VIOLATED)
   u_bank_port_b0.g_pilot.sram.macro/A_BIST_MEN    0.60    0.68   -0.09 (VIOLATED)
   ECO after routing: setup WNS 0.342 ns, slow hold WNS 0.172 ns, fast hold WNS 0.063 ns, slew 2, capacitance 0, fanout 0 misses

Sign-off failed on them and on the crossings that freeing ``scan_en``
opened in shift, where the functional data inputs of every flop are now
timed:

.. code-block:: text

   FAIL  crossings    11 of 12 items passed, 1160 s
           fail unlisted/shift: 125 crossings with no [[crossing]] entry: axil_rst_n (asynchronous) to u_clock_reset.u_sync_axil.stage_1 (test_clk), ...
   FAIL  electrical   25 of 28 items passed, 1569 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_bank_port_a1.g_pilot.sram.macro/A_ADDR[3] 0.6959 ns (at most 0.5952), u_bank_port_b0.g_pilot.sram.macro/A_BIST_MEN 0.6831 ns (at most 0.5952)
   SIGNOFF FAIL bareilly_ceq (not signed off): 24 passed; failed: crossings, electrical; open: clocks, goals

The 125 crossings are those of the capture entries (the resets, the BIST
request, the test reset, and the carrier, register port and
``test_group`` inputs), which the tester holds through the whole pattern,
so those entries now name shift too. The ECO now sizes up the driver of
each slew miss on its extracted wire until the pin meets the limit with
the flow's 10% margin. Run again on F16's routed database it made both
drivers ``sg13g2_buf_4`` (0.377 and 0.370 ns), rerouted seven nets and
kept its result with no miss. Every other check passed, gate-level
simulation, mutants and power among them, and every project check of
``make signoff`` passed on F16's outputs. Run F17, a clean run of the ECO
change alone, was stopped at global placement once F16's crossings failure
showed, since it would have failed the same way.

4 Run F18
=========

Run F18 is one uninterrupted ``make signoff RECORD=--record`` in a clean
clone of commit d2368d4, on six threads, twelve in detailed routing and
the ECO, and eight for sign-off. It took 103 minutes. Its flow equals run
F16's up to the ECO, which sized up the two drivers and kept its result:

.. code-block:: text

   ECO: place17194 sized up to sg13g2_buf_4, 0.377 ns at u_bank_port_a1.g_pilot.sram.macro/A_ADDR[3] against 0.600 ns
   ECO: place20877 sized up to sg13g2_buf_4, 0.370 ns at u_bank_port_b0.g_pilot.sram.macro/A_BIST_MEN against 0.600 ns
   ECO after routing: setup WNS 0.340 ns, slow hold WNS 0.172 ns, fast hold WNS 0.063 ns, slew 0, capacitance 0, fanout 0 misses
   ECO: the repaired and routed database is kept.

Sign-off:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 868 s
   PASS  crossings    12 of 12 items passed, 879 s
   OPEN  clocks       41 of 42 items passed, 1337 s
   OPEN  goals        8 of 10 items passed, 0 s
   SIGNOFF OPEN bareilly_ceq (not signed off): 26 passed; open: clocks, goals; not applicable: lock, frozen, rebuilt, levels, faults, record

The open items are the burst power (88.406 mW against 87.4 mW), the cell
area (1,165,467 um2 against 1,160,000 um2) and the port skew of
``scan_en``'s registers in ``capture_g3`` (0.512 ns against 0.5 ns, 4 of
2,322 registers over), each a row of ``signoff/pending``. ``signoff run
--release`` was not run, because its bars allow nothing open.

The next table sets run F18 against run F14, release 1.3's run.

================================  =========================  =========================
Figure                            Run F14                    Run F18
================================  =========================  =========================
Burst power                       88.02 mW                   88.41 mW
Sequential                        32.94 mW                   33.03 mW
Combinational                     24.01 mW                   24.31 mW
Clock network                     17.22 mW                   17.16 mW
Macros                            13.85 mW                   13.91 mW
Cell area                         1,162,972 um2              1,165,467 um2
Placed standard cells             77,655                     77,615
Synthesized cells                 64,268                     64,151
Setup, slow, func                 +0.174 ns                  +0.340 ns
Setup, slow, shift and capture    +2.465 and +1.841 ns       +1.046 ns (``scan_en``)
Hold, fast, func                  +0.058 ns                  +0.070 ns
Hold, fast, shift and capture     +0.074 ns                  +0.031 ns (``scan_in[7]``)
Wire length                       3,948,841 um               3,953,656 um
IR drop, burst                    0.19% (2.27 mV)            0.18% (2.21 mV)
``clk`` mean insertion, slow      2.432 ns                   2.434 ns
``clk`` spread, all registers     0.68 ns                    0.83 ns
``clk`` spread within groups      0.37 to 0.54 ns            0.42 to 0.62 ns
Macro clock lead                  0.87 to 1.09 ns            0.85 to 1.07 ns
Shift IR drop, VDD and VSS        0.19% and 0.23%            0.19% and 0.24%
DRC markers, LVS                  0, clean                   0, clean
================================  =========================  =========================

Shift and capture setup is now set by ``scan_en``, which those modes did
not time before. Hold in the test modes is +0.031 ns at the fast corner,
on the path from ``scan_in[7]`` into the first flop of chain 7 (+0.074 ns
in run F14); it is met. The function checks equal
release 1.3's bars: 24 of 24 gate-level runs, coverage 99.84% and
99.82%, mutants 29 of 30 and 17 of 20 (survivors 23, 90, 94 and 100,
design review section 3), and 209 of 26,292 compare points of ``rtl`` on
random runs alone.

5 Checks
========

Every project check of ``make signoff`` passed on run F18's outputs:
SCAN PASS (2,322 pulses a group through chains of 704 to 1,161 flops),
the shift-group map (8,008 flops), CLOCK TREE PASS, the floorplan and scan
targets, the abstract (237 pins; the pin tables are byte-identical to the
committed ones of release 1.3), the models (largest difference 0.084 ns
slow, 0.052 ns typical, 0.036 ns fast), 9 view faults caught of 9, the
shift IR drop (0.24% at 110.5 mW), XCHECK PASS (357 cycles), ``make
mbist-faults`` (39 marches, no miss), ``make mbist-faults-bad`` (4 misses
on the faulty controller, as required) and ``make check-scan-enable`` on
the ECO's extraction:

=====================  ======  ==========  =========  ==========  =========
Endpoint               Pins    Setup,      Hold,      Setup,      Hold,
                               slow        slow       fast        fast
=====================  ======  ==========  =========  ==========  =========
Scan flop ``SCE``      8,008   1.306       1.267      4.055       0.476
Clock gate ``SCE``     593     1.046       1.764      4.014       0.655
Group gate ``GATE``    4       3.651       1.274      4.975       0.432
Shift phase ``D``      2       3.926       1.109      5.050       0.404
=====================  ======  ==========  =========  ==========  =========

The slack is in ns, the worst of shift and capture, which agree. The
clock spread grew against run F14 (0.83 ns over all registers, 0.62 ns in
group 3); it is a row of ``signoff/pending`` and was not analysed
further. The CI trial of commit
cadda13 (HOME unset, beside run F16) passed 9 of 9 steps in 2,001 s.

6 Not run
=========

``make cell-kinds``, ``make power-units``, ``make repair-nets`` and
``make power-estimate`` were not run on runs F16 to F18, so the kinds and
unit figures of release 1.3 (record of run F14) were not renewed. ``make
sim-ones`` was not run on release 1.4's testbench.
