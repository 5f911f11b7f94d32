=====================================
Run E1: first ECO on the routed block
=====================================

1 Setup
=======

Run E1 took run F1's routed database through the new ECO stage
(``flow/eco.tcl``): parasitics extracted in the session with the
platform's single model, ``scan_en`` given a buffer tree, design rule,
setup and hold repair, legalization, removal of the wires of every net
whose cells moved, were resized or were added, an incremental global route
and detailed routing. Twelve threads.

2 What happened
===============

The repair itself worked. In-session extraction read -0.601 ns setup and
-0.054 ns hold (sign-off, with 1.12 times the capacitance at the slow
corner, had read -1.286 ns). Repair found 75 slew, 4 fanout and 40
capacitance violations, put 1,481 buffers on 111 nets (most on
``scan_en``), resized 15 cells, reached +0.051 ns at nominal parasitics and
added 137 hold buffers.

The router then stopped three times with DRT-1010 (an unsupported
non-orthogonal wire) on nets that the ECO had not touched: first a port
net (``s_axil_rdata[25]`` at the north edge), then about fifty nets at the
SRAM pin rows (y = 202.55, 497.39, 1024.51 and 1319.35 um). The first
route had left short diagonal pin-access segments there that it cannot
read back. With those nets' wires removed as well (4,085 nets), the first
iteration ended with 535,107 violations, against 19,928 in the first
iteration of run F1's whole route, and the run was stopped.

3 Cause and fix
===============

Legalizing the 1,481 new buffers moved routed cells under wires that were
kept, so pins and wires overlapped across the die. The ECO now leaves
``scan_en`` to placement, where it is buffered before routing, and locks
every cell that the repair did not resize while the new cells are
legalized, so that only new and resized cells move. This version has not
been run yet.

=======================  =============  ========================
Figure                   F1 (sign-off)  E1 (in session, nominal)
=======================  =============  ========================
setup WNS, func, slow    -1.286 ns      -0.601 ns before repair,
                                        +0.051 ns after
hold WNS, func           -0.060 ns      -0.054 ns before repair
nets rerouted            --             4,085
first route iteration    19,928         535,107 violations
=======================  =============  ========================
