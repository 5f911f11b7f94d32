=====================================
Run C1: first clock tree and hold
=====================================

1 Setup
=======

Run C1 took the placed database of run P1 (old power grid) through
``make hold``: clock trees below the group muxes, setup and hold repair in
``func``, then hold repair in ``shift`` and in ``capture``, each mode in a
session of its own. Six threads, placement parasitics, propagated clocks.

2 What went wrong
=================

Three faults showed in the reports of the first attempt.

Scan inputs were timed against the raw test clock, whose registers sit
about 3 ns earlier than the group trees. Hold repair in ``shift`` then put
eight delay cells (7.9 ns) on every ``scan_in`` path, which broke the
functional bound on those ports::

  scan_in[6] -> hold19013 ... hold18994 (8 x sg13g2_dlygate4sd3_1)
  u_symbol_ctrl.power_b[10]/SCD   slack -0.030 (func, max_delay 8.333)

Hold repair in ``capture`` treated paths between groups as if both groups
pulsed on the same edge, and put 1.3 ns on paths such as
``u_bank_port_a2.c2_req`` to ``u_transform.exponent``, which took ``func``
setup to -0.961 ns.

Setup repair strung 20 ``rebuffer`` cells one after another on a side path
(``u_transform.product.first_re[15]``, -0.42 ns).

3 Fixes
=======

Each scan port is now timed against its group's generated clock at that
group's mean arrival. Capture has a copy of ``test_clk`` at each group
gate, and hold between groups is cut there, because only the selected group
pulses. Chained rebuffer cells are removed after setup repair and the
second pass only resizes and clones. A later run of the same flow on the
new grid showed a fourth fault of the same kind: the test reset
synchronizer, also on the raw test clock, got 2.5 ns of delay cells on the
shared reset trunk in ``shift``, which left ``func`` setup at -0.30 ns on
reset loads. The tester holds ``test_rst_n`` high through every pattern,
so that hold check is cut in both test modes.

=====================  ===============  ===============
Figure                 First attempt    After the fixes
=====================  ===============  ===============
func setup WNS         -0.961 ns        +0.005 ns
shift setup WNS        +0.083 ns        +0.291 ns
capture setup WNS      +0.083 ns        +0.069 ns
fast hold WNS, func    +0.014 ns        +0.050 ns
hold cells, shift      71               1
hold cells, capture    111              0
=====================  ===============  ===============

The "after" column is run F1's ``hold_capture`` stage on the new grid
(placement parasitics).

4 Macro clocks
==============

The tree builder matched the SRAM clock pins to the registers with strings
of up to ten delay buffers, so the macros were clocked 0.04 ns ahead of the
registers' mean on average and three of them after it. The early tap of
the specification was then added as a step of the clock tree stage. In run
F1 the ten macros lead the registers' mean by 0.50 to 0.75 ns at the slow
corner, and ``scripts/clock_skew.tcl`` fails on the tree without the step
(leads of -0.07 to +0.14 ns, under its 0.25 ns floor).
