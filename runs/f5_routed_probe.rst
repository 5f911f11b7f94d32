=============================================
Run F5: sign-off of the routed database alone
=============================================

1 Setup
=======

Run F5 was ``make signoff`` in a clean clone of commit 90d30ce (the flow of
commit 7d1c937; the two differ only in documents), stopped in its ECO
stage. Its routed database (the detailed-route checkpoint, before any
ECO) was then taken as the ECO's result by hand, carried through ``make
final gds``, and judged with ``signoff run signoff/bareilly_ceq.toml --out
build/signoff/base -j 8`` (23 minutes). The probe shows what the ECO has to
mend; it is not a release run.

2 Result
========

SIGNOFF FAIL. Checks that passed include lvs, drc (no marker), routing,
antenna, power (98.3 mW), ir, gatesim, equiv, crossings and every hold
check.

==========================  ====================================================
Check                       Run F5, routed database without ECO
==========================  ====================================================
setup, func, slow           -0.126 ns on 1 of 17,184 endpoints:
                            ``u_bank_port_a1.c1_req`` to ``u_transform.exponent[7]``
hold, worst, fast           +0.027 ns
electrical, slew            ``u_bank_port_b2`` SRAM ``A_BIST_MEN`` 0.606 ns
                            against 0.595 ns, all modes
electrical, capacitance     SRAM outputs ``A_DOUT[19]`` (bank B3) 70.2 fF and
                            ``A_DOUT[48]``, ``A_DOUT[49]`` (bank W1) 67.7 fF
                            against 64 fF
electrical, fanout          no miss (the split of tree buffers over eight
                            loads cleared run F3's fanout of 16)
clock pin slew, typ         152 ps against 150 ps on 3 of 7,979 pins
routing, drc                clean, so their pending rows failed as stale
record                      setup differs from the recorded +0.047 ns
==========================  ====================================================

3 Clock pin slew
================

The three pins are registers of ``u_carrier_a.map_data`` below the clock
gate ``_054325_``. Their tree buffers (``clkbuf_3_4_1__054325_`` and
``clkbuf_3_5_1__054325_``, both ``sg13g2_buf_8``) stand at an H-tree tap
about 450 um from their six and seven registers, whose own spread is under
260 um, so each net carries 0.21 pF. The tree stage splits leaf nets by the
spread of their sinks and does not count the driver's distance, so neither
net was split. The flow's extraction read 0.215 ns at the slow corner on
the pin that sign-off read at 152 ps at the typical corner.

4 What the ECO does with it
===========================

The ECO repairs against the Liberty limits only (the flow's 0.75 ns slew
limit of the earlier stages found 90 more pins that sign-off does not
count), buffers a clock net at the centre of its sinks with repeaters from
its driver where a register pin reads over 0.19 ns at the slow corner, and
routes only the nets whose cells or pins changed. A first version of this
ECO on this database stopped in the router with DRT-1010 (non-orthogonal
wires at macro and port pins, on nets it had not touched); a second
detailed route of the same database without extraction in the session
routed clean, so extraction now runs in a session of its own.

5 ECO on the probe's database
=============================

The final ECO (commit 6dfc04d) was run on the same routed database in the
probe's folder, followed by ``make final gds`` and ``signoff run``. It
ended in SIGNOFF PASS (func setup +0.034 ns, hold +0.027 ns, clock pin
slew 105 ps, no electrical miss). That folder was not a clean clone, so
the release rests on run F6, which repeated the result from one.
