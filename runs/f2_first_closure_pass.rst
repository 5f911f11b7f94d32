====================================
Run F2: first closure pass, stopped
====================================

1 Setup
=======

Run F2 was ``make signoff RECORD=--record`` in a clean clone of commit
"Continue the global-route stage's long commands with one backslash", on
the frozen RTL and the fixed outline (2,428.80 x 1,527.12 um). It was the
first run with parasitic estimates at sign-off's RC scale, repair on
global-route parasitics, antenna rounds after detailed routing, split leaf
nets and a root buffer on ``test_clk``. It stopped in the ECO stage.

Two earlier starts of the same pass were stopped within the first half
hour on script faults (a test clock buffer searched by a name that
``insert_buffer`` had changed, and a doubled line continuation), and are
not listed in the table.

2 Correlation
=============

Before the run, the new in-session extraction (``extract_corners``) was
tried on run F1's final database. It read what sign-off had read on the
same database to the picosecond:

=====================  ===========  ====================
Figure                 F1 sign-off  F1, flow extraction
=====================  ===========  ====================
setup WNS, func, slow  -1.286 ns    -1.286 ns
hold WNS, func, fast   -0.060 ns    -0.060 ns
=====================  ===========  ====================

3 Stages
========

Setup slack is the worst in ``func`` at the slow corner. Up to the tree the
flow estimates placement parasitics, at global route the router's, and in
the ECO it extracts.

=====================  =============  ==========================================
Stage                  Setup WNS      Notes
=====================  =============  ==========================================
stitch                 -0.917 ns      before repair
place                  -0.104 ns      44 chained rebuffer cells removed
hold_capture           +0.004 ns      fast hold -0.029 ns; capture -0.492 ns
global route, before   -0.935 ns      hold -0.163 ns
global route, after    -0.118 ns      hold +0.043 ns at fast, no overflow
detail route           --             0 violations, antenna check clean
ECO extraction         -0.609 ns      hold +0.003 ns at fast
=====================  =============  ==========================================

The leaf split added 113 buffers. Global routing took under a minute and
the antenna rounds put in 211 diodes and 157 jumpers at global route and 64
diodes after detailed routing, after which ``check_antennas`` found no net
over the ratio. Detailed routing ended without violations.

4 Findings
==========

Capture missed setup by 0.49 ns after the tree. The group gates stand by
the ``test_clk`` pin on the south edge, while the tree builder puts each
group mux at its tree's root near the centre. The gate of group 3 drove
391 fF at 2.46 ns of slew. Repeaters every 300 um on these nets, tried on
the same placement, gave +0.92 ns in shift and +0.44 ns in capture.

The router's estimate was optimistic on the worst path. From
``u_bank_port_a1.c0_req`` at the west edge to ``u_transform.exponent[7]``,
global route read -0.118 ns after repair and extraction -0.609 ns. The
cross-die net driven by ``_081662_`` (a ``sg13g2_nand3_1``) reads 64.5 fF
of wire on the router's estimate, 68.1 fF on the placement estimate and
99.2 fF extracted, all at the slow corner. Over the whole block the
router's estimate (written with ``estimate_parasitics -global_routing
-spef_file``) and the extraction compare as below. The estimate is high on
short nets and low on long ones, so repair at global route under-serves
the die-crossing paths and hold looks better there than extracted.

========================================  =====================
Nets (router's estimate, slow corner)     Extracted / estimated
========================================  =====================
all 66,617 nets over 1 fF, total          0.91
median net                                0.59
2,308 nets over 50 fF, total              1.24
========================================  =====================

The ECO repaired on the extraction (12 cells upsized, 98 hold buffers) and
then routed the touched nets incrementally::

  Rerouting 1696 nets.
  [INFO DRT-0199]   Number of violations = 611986.
  [ERROR DRT-0206] checkConnectivity error.

As in run E1, an incremental route of this database does not converge.

5 ECO with a full route
=======================

The ECO was then changed to remove every signal wire after its repair and
to route the block again from the repaired placement, and that version was
run on run F2's routed database (24 minutes on 12 threads). The route
converged to no violations and no antenna net, but the timing did not
hold:

==========================  ==========  ===========  ===========
Point                       Setup WNS   Hold, slow   Hold, fast
==========================  ==========  ===========  ===========
extraction before repair    -0.609 ns   +0.047 ns    +0.003 ns
in session after repair     -0.341 ns   --           +0.050 ns
extraction after the route  -0.703 ns   -0.201 ns    -0.106 ns
==========================  ==========  ===========  ===========

Setup repair stopped at -0.341 ns, because it could not buffer the
die-crossing net (RSZ-0075 ``makeBufferedNet failed``, 573 times). The
new route moved the clock wires as well, and the worst hold path is now a
shift path from a gated branch at 2.75 ns to a register branch at
3.64 ns in group 0. Three changes followed. Repair now buffers every wire
over 500 um, clock gates whose registers arrive over 0.2 ns ahead of their
group's mean get buffers at their clock pin, and the ECO keeps its result
only when it improves the worst slack over setup and both hold corners,
and otherwise hands on the routed database unchanged.
