=========================================
Run F3: closure pass, timing and antennas
=========================================

1 Setup
=======

Run F3 was one uninterrupted ``make signoff RECORD=--record`` in a clean
clone of commit fe70af7 ("Give the kept routed database a fresh time
stamp, so that make does not take it for stale"), six threads for the flow
and twelve for detailed routing. On top of run F2 it had repair of every
wire over 500 um, buffers ahead of early clock gates, repeaters on the
gated test clocks, a root buffer on ``axil_clk``, hold repair to 0.1 ns at
global route and the ECO that keeps the routed database unless it improves
it. The flow and sign-off took 68 minutes.

Two passes were started at earlier commits of the same work and stopped,
one at placement to take the repeaters (commit aee002e) and one in
detailed routing when run F2's ECO results came in (commit 10be042).

2 Stages
========

=====================  ==========  ==========  ==========  ===================
Stage (func)           Setup WNS   Hold, slow  Hold, fast  Parasitics
=====================  ==========  ==========  ==========  ===================
stitch                 -0.917 ns   --          --          placement
place                  +0.041 ns   --          --          placement
hold_capture           -0.040 ns   +0.109 ns   -0.014 ns   placement
global route, before   -1.025 ns   --          -0.057 ns   router
global route, after    -0.138 ns   +0.238 ns   +0.057 ns   router
detail route           +0.047 ns   +0.132 ns   +0.047 ns   extraction
sign-off               +0.047 ns   +0.143 ns   +0.047 ns   sign-off's
=====================  ==========  ==========  ==========  ===================

The ECO found the routed database meeting timing and kept it::

  ECO before repair: setup WNS 0.047 ns, slow hold WNS 0.132 ns, fast hold WNS 0.047 ns
  ECO: worst slack 0.047 ns, so the routed database is kept.

The flow's extraction and sign-off agree to the picosecond on setup and
fast hold in ``func``. In shift the flow read +1.065 ns setup and +0.027 ns
fast hold, and sign-off +1.380 ns and +0.031 ns. The 0.3 ns difference in
shift setup was not traced.

Global routing ended without overflow (35.1% of the resources used). The
antenna rounds put in 120 diodes and 87 jumpers at global route and 28
diodes after detailed routing, and sign-off's antenna check found no net.
Detailed routing ended with no violations.

The placement density of the routed block is shown below (``make picture``
on run F3's final database). Standard cells fill 53.4% of the area outside
the macro halos on average and 84.8% at the 95th percentile of 20 um bins.

.. image:: ../doc/images/density_f3.png

``make clock-skew`` measured the register arrivals of ``clk`` in ``func`` at
the slow corner by group, before (run F1) and after (run F3) the closure
changes. The group means stay within 0.3 ns of each other, but the spread
inside groups 0 and 3 grew with the split leaf nets and the buffers ahead
of early clock gates. Port registers stayed within 0.26 ns of their
clock's mean (sign-off ``clocks``). The worst setup path of run F3 does
cross between groups, from a pilot bank's request register in group 0 to
``u_transform.exponent[7]`` in group 2, and met by 0.047 ns. The groups
were not balanced further.

=====  =================  =================
Group  F1 mean / spread   F3 mean / spread
=====  =================  =================
0      3.051 / 0.398 ns   3.292 / 0.777 ns
1      3.062 / 0.409 ns   3.429 / 0.478 ns
2      3.004 / 0.560 ns   3.186 / 0.532 ns
3      2.971 / 0.536 ns   3.129 / 0.770 ns
all    3.023 / 0.580 ns   3.262 / 0.929 ns
=====  =================  =================

3 Sign-off
==========

Every check passed on its own figures. The verdict was SIGNOFF FAIL
because five rows of the pending list still described run F1's misses, and
a row under which nothing fails is itself a failure, and because
``electrical`` still failed on three kinds of pin:

- ``clkbuf_0__054259_`` drove 16 buffers. One leaf net had been split into
  16 parts, and the part buffers all hung on the old driver.
- ``_090562_`` (a ``sg13g2_nor2_1`` behind ``test_mode``) drove 283 fF at
  3.2 ns. Functional mode holds ``test_mode`` by case analysis, so design
  repair skipped the net.
- ``A_DOUT[19]`` of bank B3 and ``A_DOUT[48]`` of bank W1 carried 73 and
  67 fF after routing against their 64 fF limit.

The split now groups part buffers again above eight, placement lifts the
case analysis of ``test_mode`` as well as ``scan_en`` during design
repair, and design repair at global route keeps 40% of each capacitance
limit free, since long nets extracted about 1.24 times the router's
estimate in run F2. Those changes go to run F4.

=======================  ==============  ======================
Figure                   Run F1          Run F3
=======================  ==============  ======================
setup, func, slow        -1.286 ns       +0.047 ns
setup, shift, slow       -1.152 ns       +1.380 ns
setup, capture, slow     -1.634 ns       +0.866 ns
hold, worst, fast        -0.060 ns       +0.031 ns
antenna nets             47              0
clock pin slew, typ      278 ps          148 ps
placed cells             73,015          78,879
utilization, routed      57.8%           59.5%
power, workload          93.8 mW         97.6 mW
static IR drop           0.18%           0.19%
=======================  ==============  ======================
