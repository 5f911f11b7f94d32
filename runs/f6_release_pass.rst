==============================
Run F6: release pass, ECO kept
==============================

1 Setup
=======

Run F6 was ``make signoff RECORD=--record`` in a clean clone of commit
6dfc04d: the flow of run F5 with the incremental ECO, and an empty pending
list. The flow ran on six threads (twelve in detailed routing and the
ECO), sign-off on eight. It took 94 minutes to the end of sign-off and
15 more for the views and the project's checks, with other jobs sharing
the machine. ``signoff run
--release`` then ran on the same results.

2 ECO
=====

The flow reproduced run F5's routed database (place, tree and hold figures
equal to the picosecond), and the ECO found what the F5 probe had listed.

::

  ECO before repair: setup WNS -0.126 ns, slow hold WNS 0.104 ns, fast hold WNS 0.027 ns, slew 1, capacitance 3, fanout 0 misses
  ECO: 2 clock nets over the clock pin slew limit.
  ECO: 3 buffers at macro outputs.
  ECO: 10 cells added, resized or moved; 24 nets touched, 16 of them lost their wires.
  ECO after routing: setup WNS 0.034 ns, slow hold WNS 0.104 ns, fast hold WNS 0.027 ns, slew 0, capacitance 0, fanout 0 misses
  ECO after routing: 0 routing violations, 0 nets over the antenna ratio

Setup repair resized two gates and swapped pins on three on the path from
``u_bank_port_a1.c1_req`` to ``u_transform.exponent[7]``. Each long clock
leaf got a ``sg13g2_buf_8`` at its sinks and one repeater, each overloaded
SRAM output a ``sg13g2_buf_4`` at its pin, and design repair put one
buffer on the net to bank B2's ``A_BIST_MEN``. The router ended with no
violation, after one antenna round that added two diodes.

3 Result
========

SIGNOFF PASS, 28 checks passed, with lock, frozen, rebuilt, levels,
faults and record (renewed by ``--record``) not applicable. ``signoff run
--release`` on the same results took 29 minutes and ended in SIGNOFF PASS
with 29 checks passed. The flow's figures after the ECO equal sign-off's.

=========================  ============  =============  ============
Figure                     Run F5 probe  Run F6, flow   Run F6
=========================  ============  =============  ============
setup, func, slow          -0.126 ns     +0.034 ns      +0.034 ns
setup, shift, slow         +0.949 ns     +0.779 ns      +1.082 ns
setup, capture, slow       +0.620 ns     +0.477 ns      +0.780 ns
hold, worst, fast          +0.027 ns     +0.027 ns      +0.027 ns
clock pin slew, typ        152 ps        --             105 ps
SRAM output load, worst    70.2 fF       --             under 64 fF
power, burst               98.3 mW       --             98.3 mW
=========================  ============  =============  ============

The flow's own shift and capture figures read lower than sign-off's. The
cause was not traced, since both pass with margin. Hold, DRC, LVS, antenna, IR (0.20% on VSS) and
every function check passed as in the probe.

The placement density of the final database (``make picture``) is in
``density_f6.png``: cell area over free area averages 54.2%, with a 95th
percentile of 86.0% in 20 um bins outside the macro halos.

4 Left
======

The ECO's setup margin on the pilot-bank-to-transform path is 34 ps. The
tree stage still leaves leaf nets whose driver stands far from its sinks,
which the ECO buffers. Neither the flow nor the ECO models the typical
corner, so the clock slew limit is held by a slow-corner stand-in of
0.19 ns.
