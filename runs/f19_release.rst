==================================================================
Probes P17 and P18 and run F19: release 1.5, products aligned late
==================================================================

Release 1.5 mends one fault of release 1.4 (design review, V6). A dead
branch with 8 to 30 LSB of noise has a nonzero rounded power and a noise
code far below the live branch's ICI floor. It set the common exponent,
and the live branch's weight, shifted to that exponent before the
multiply, became 0 on 0.1 to 0.8% of the data carriers. The combiner now
forms each branch's products with its whole weight and rounds them to the
common exponent after the multiply (specification, section 7.2). Probe P17
tried the shift and sum in the product stage, probe P18 the sum in a stage
of its own, and run F19 is the release run.

1 Probe P17
===========

Probe P17 is ``make global_route`` in the development build on six
threads, with the first combiner: each product shifted and the two summed
in the cycle of the multiply. It matched the model, and a unit synthesis
put the longest path at 6.18 ns with ideal clocks and no wires. On the
placed block the sum registers were the worst endpoints by far:

.. code-block:: text

   Global route before repair: setup WNS -1.181 ns, hold WNS 0.054 ns
          0* | ... |   -1.181 |     -309.8 |     -187.2 |    586 | u_combiner.gain_sum\[19\]$_DFFE_PP_/D
       final | ... |   -0.308 |     -148.1 |       -7.7 |     95 | u_combiner.s34_single\[21\]$_DFFE_PP_/D
   Removing 149 chained rebuffer cells.
   Signal 11 received
    2# grt::GlobalRouter::removeNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    5# rsz::UnbufferMove::removeBuffer(sta::Instance*) in /usr/local/bin/openroad.bin

Setup repair left -0.308 ns, so the shift and sum moved to a stage of
their own. The crash came from ``remove_buffers`` taking all 149 chained
rebuffer cells in one call. The setup repair now removes them one at a
time and skips a cell that an earlier removal took. On a copy of P17's
hold-stage database, ``global_route.tcl`` with that change ran to the end.

2 Probe P18
===========

Probe P18 is ``make final`` and then ``signoff run`` (without
``--record``) on the development build at the RTL of release 1.5. The sum
stage's own registers did not appear among the worst paths. Setup repair
at global route started at -1.208 ns at ``u_combiner.s39_reciprocal``, the
Newton step (run F18: -0.993 ns at ``u_transform.exponent``), and ended at
+0.185 ns. Its sign-off gave the verdicts of run F19 below, except that
``lock`` ran and passed in the development checkout and ``record``, run
without ``--record``, failed on the two figures that moved beyond their
tolerance (``synth_cells`` 65,438 against 64,151 recorded,
``excepted_endpoints`` 4,069 against 4,061).

3 Run F19
=========

Run F19 is one uninterrupted ``make signoff RECORD=--record`` in a clean
clone of commit 5a623ed, on six threads, twelve in detailed routing and
the ECO, and eight for sign-off. It took 102 minutes and reproduced P18's
flow results exactly (global route +0.134 ns, ECO +0.181 ns). It ended in
SIGNOFF OPEN with 26 checks passed and two open, both on rows of
``signoff/pending``:

.. code-block:: text

   OPEN  clocks       41 of 42 items passed, 1780 s
           fail port_skew/capture/slow_1p08V_125C/capture_g3: 0.57261 ns (at most 0.5), u_regs.settings[21]$_SDFFE_PP1P_/CLK at 2.112, mean 2.685; 21 of 2409 port registers over
   OPEN  goals        8 of 10 items passed, 0 s
           fail power_mw: 89.638 (at most 87.4)
           fail cell_area_um2: 1.1796e+06 (at most 1.16e+06)
   SIGNOFF OPEN bareilly_ceq (not signed off): 26 passed; open: clocks, goals; not applicable: lock, frozen, rebuilt, levels, faults, record

Every project check that ``make signoff`` runs passed on its outputs. The
ECO stage found two slew misses and seven clock nets over the clock pin
slew, sized the two drivers up and buffered the clock nets, and kept the
routed result with no new miss:

.. code-block:: text

   ECO before repair: setup WNS 0.181 ns, slow hold WNS 0.130 ns, fast hold WNS 0.028 ns, slew 2, capacitance 0, fanout 0 misses
   ECO after routing: setup WNS 0.181 ns, slow hold WNS 0.130 ns, fast hold WNS 0.028 ns, slew 0, capacitance 0, fanout 0 misses

The worst setup path at the slow corner in the ECO's timing is release
1.3's pilot extractor (``u_pilot_b.power_real``).

The table sets run F19 against run F18 (release 1.4).

===========================================  ========================  ========================
Figure                                       Run F18                   Run F19
===========================================  ========================  ========================
Setup, slow, func / shift / capture (ns)     +0.340 / +1.046 / +1.046  +0.181 / +0.987 / +0.987
Hold, fast, func / shift / capture (ns)      +0.070 / +0.031 / +0.031  +0.028 / +0.066 / +0.066
Burst power (mW)                             88.41                     89.64
Cell area (um2)                              1,165,467                 1,179,554
Synthesized cells                            64,151                    65,438
Placed standard cells                        77,615                    79,071
Wire (um)                                    3,953,656                 4,016,816
Static IR drop, VSS                          0.18% (2.21 mV)           0.18% (2.17 mV)
Shift IR drop, VSS                           0.24% (2.56 mV)           0.24% (2.62 mV)
``clk`` mean insertion, slow (ns)            2.434                     2.412
``clk`` spread, all registers (ns)           0.83                      0.75
``scan_en`` port skew, capture group 3 (ns)  0.512                     0.573
Scan flip-flops                              8,008                     8,095
Mutants, all / control                       29 of 30 / 17 of 20       29 of 30 / 17 of 20
===========================================  ========================  ========================

The burst power rose by 1.23 mW: sequential 33.54 mW, combinational
24.74 mW, clock 17.45 mW and macros 13.91 mW. The combiner synthesizes on
its own to 183,330 um2 against 174,974 um2 for release 1.4's, because both
branches' products are registered apart (52 more bits), the imaginary
product of branch A is held for the sum (26) and the shifts are held for
three sums.

4 Function
==========

The bench passed 17 of 17 items on the RTL and gatesim 24 of 24 on the
netlists. The four noise sets count these LLRs against the transmitted
bits, the same as the model:

.. code-block:: text

   BENCH farpath: vector set noise_a8: 32 of 104832 LLRs disagree with the transmitted bits, limit 70
   BENCH mode1: vector set noise_b30: 128 of 52416 LLRs disagree with the transmitted bits, limit 180
   BENCH mode2: vector set noise_a14: 120 of 52416 LLRs disagree with the transmitted bits, limit 200
   BENCH reacquire: vector set noise_b15: 79 of 104832 LLRs disagree with the transmitted bits, limit 200

On release 1.4's RTL, run with no failure limit, the same sets differ
from the model vectors on 1,831 to 6,541 beats and count 114, 231, 291
and 327 disagreeing LLRs. The older sets in those runs differ too, by 70
to 407 beats each, since every set with two live branches changes.
Mutants left the same four survivors as in release 1.4 (23, 90, 94 and
100). ``make sim-ones`` passed all twelve runs on the development
build at the same RTL and testbench.

5 Not run or left
=================

- ``make cell-kinds``, ``power-units``, ``repair-nets`` and
  ``power-estimate`` were not run on run F19, so the power rise is not
  split by unit and kind beyond the figures above.
- The residual disagreements in the noise sets were traced in the model
  only: in mode 2 they lie on carriers whose noise code lies far below the
  dead branch's real noise, and in mode 1 most come from the widest
  filter, which passes a flat channel up to 14% low at ``INTERP_TAPS`` 4.
- ``signoff run --release`` was not run, because its bars allow nothing
  open.
