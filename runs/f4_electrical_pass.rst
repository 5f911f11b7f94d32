======================================
Run F4: electrical fixes, timing lost
======================================

1 Setup
=======

Run F4 was ``make signoff RECORD=--record`` in a clean clone of commit
4608749, run F3's flow with three changes aimed at its electrical misses:
a second level of buffers where a split leaf net has over eight parts,
design repair at placement with the case analysis of ``test_mode`` lifted
as well as ``scan_en``, and 40% of each capacitance limit kept free by
design repair at global route. The pending list was emptied. The run's own
checks were stopped after sign-off.

2 Result
========

SIGNOFF FAIL on routing, drc, slack, clocks and electrical.

=======================  ==========  ==========
Figure                   Run F3      Run F4
=======================  ==========  ==========
global route, setup      -0.138 ns   -0.144 ns
extraction, setup        +0.047 ns   -1.322 ns
sign-off setup, func     +0.047 ns   -1.317 ns
sign-off setup, shift    +1.380 ns   -0.086 ns
sign-off setup, capture  +0.866 ns   -0.476 ns
hold, worst, fast        +0.031 ns   +0.022 ns
clock pin slew, typ      148 ps      174 ps
=======================  ==========  ==========

The worst path is the one that run F2 had shown, from a pilot bank's
request register on the west edge to ``u_transform.exponent[7]``. After
routing, ``_081677_`` (a ``sg13g2_nand4_1``) drove 127 fF at 2.27 ns of
slew, where global route had estimated a net that repair left alone. Run
F3 had met the same path by 0.05 ns. The two runs differ only in the
changes above, so the path's outcome rests on how one weak gate's net is
estimated and routed, not on a margin.

The ECO found -1.322 ns and repaired and routed the block again. It
reached -1.317 ns setup and +0.036 ns fast hold, and the script kept that
result because its worst slack was better. That route, however, left 16,521
Metal2, 2,190 Metal3 and 896 Metal4 minimum-area violations and ten
spacing violations that sign-off's router check and the DRC deck found,
although the router had reported none. An ECO that routes the block again
is not safe to keep on slack alone.

The fanout miss remained: ``clkbuf_0__054259_`` drove 16 loads again. It
is the tree builder's own root buffer below a clock gate with 60 sinks,
not a split net, so the second split level did not reach it. The
capacitance misses on the SRAM outputs were gone, and two pins of bank B2
(``A_ADDR[4]``, ``A_BIST_ADDR[7]``) now exceeded their 0.595 ns slew
limit at 0.86 ns.

3 Follow-up
===========

Repair now holds every net to a slew of 0.75 ns inside the flow, which
covers weak drivers on long nets. A pass with that limit set in every
session (commit b186756) stopped at scan stitching after 14 minutes::

  [ERROR FLW-0030] Synchronizer stage u_clock_reset.u_sync_core.stage_1$_DFF_P_ has no second stage in its group.

Timing-driven global placement had kept a buffer between the two stages
of the core reset synchronizer under the tighter limit. The limit is now
set only in the repair stages (placement, clock tree, global route, ECO),
after stitching. The leaf split also splits any tree buffer that drives
more than eight loads; on run F4's tree that left no buffer above eight.
Neither change has been through a whole run.

A pass at commit 90d30ce with both changes read -0.101 ns setup at
global route and, on the extraction of its routed database, -0.126 ns
setup, +0.104 ns slow hold and +0.027 ns fast hold in ``func``. Its ECO
had started to repair when the pass was stopped, so it has no sign-off
result and no row in the run table.
