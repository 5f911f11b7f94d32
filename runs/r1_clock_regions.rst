=======================================
Runs R1 to R6: clock region trials
=======================================

1 Cause
=======

Run F8 missed the clock power goal by 6.3 mW (27.34 against 21 mW). Its
2,029 clock gate copies stood at the leaves, each with at most 23 fF of
registers, so the tree that fed them clocked every cycle down to the
copies. Sign-off's instance power of run F8 splits the clock network as
below.

=========================================  =====  ==========
Cells                                      Count  Power (mW)
=========================================  =====  ==========
tree buffers (``sg13g2_buf_8``)            622    12.74
gate copies and gates (``sg13g2_slgcp_1``) 2,135  8.61
leaf buffers (``sg13g2_buf_2``)            674    4.60
trunks, roots, dummy loads and muxes       243    1.40
=========================================  =====  ==========

The gates' outputs are open for about a tenth of the workload, so a gated
register costs the network little below its gate and a great deal above
it.

2 Region drivers
================

Each register now hangs below a leaf buffer, and each leaf buffer below a
region driver, a copy of the register's clock gate or a ``sg13g2_buf_1``
for a free register (the clock tree section of the specification). The
tree ends at the region drivers, 969 on run F8's placement against 2,703
leaf drivers, and the leaf buffers of a gated region clock only when its
gate is open.

3 Trials on run F8's placement
==============================

Each trial reran the tree stage on run F8's placed database up to the
macro branches, without the repair that follows. The figures are
``make clock-skew`` at that point (placement parasitics, slow corner,
``func``). The power column is the ``Clock`` row of ``report_power`` at the
typical corner with placement parasitics and sign-off's activity of run
F8 by pin name, where a gate copy takes its gate's activity and a leaf
buffer below a gate takes the gate's output activity. It is an estimate.
On run F8's own tree stage it reads 26.6 mW, where sign-off read 27.34 mW
on the routed block.

====  ==============================================  =========  ========  ============  ============  ==========
Run   Change                                          Mean (ns)  All (ns)  Groups (ns)   Lead (ns)     Clock (mW)
====  ==============================================  =========  ========  ============  ============  ==========
F8    gate copies of 23 fF at the leaves              2.346      0.458     0.28 to 0.42  0.71 to 0.94  26.6
R1    region drivers of 30 fF over leaf buffers       2.506      0.591     0.38 to 0.51  0.86 to 1.10  17.4
R2    R1 with a trunk from each mux to its tree       2.631      0.607     0.39 to 0.51  1.06 to 1.29  17.5
R3    R1 with tree buffers 600 um apart               2.448      0.698     0.48 to 0.61  0.80 to 1.04  16.9
R4    R1 with region drivers of 45 fF                 2.533      0.692     0.48 to 0.61  0.88 to 1.11  15.8
R5    R3 with clusters of 200 um                      2.446      0.700     0.43 to 0.51  0.81 to 1.04  15.8
R6    R2 with trunk repeaters every 300 um            2.594      0.655     0.39 to 0.51  1.01 to 1.35  17.6
====  ==============================================  =========  ========  ============  ============  ==========

- R1 saves about 9 mW of estimated clock power and costs 0.16 ns of mean
  insertion and 0.13 ns of spread. The region level adds one stage of
  0.11 to 0.28 ns, whose delay follows its load.
- Most regions hold one or two leaves, since the 30 fF limit counts the
  wire between the leaves' centres. A region with one leaf arrives about
  0.1 ns early, and a gate copy is about 50 ps slower than a
  ``sg13g2_buf_1`` with the same leaves, so free registers arrive earlier
  than gated ones.
- In R2 and R6 the mux drives only its trunk and the macro branches, but
  the tree builder moved the trunk's head to the tree's root and repaired
  the wire to it with a ``sg13g2_buf_16``. The extra stages cost 0.09 to
  0.13 ns, and the macro lead grew by the same amount.
- Longer buffer spacing (R3) and larger clusters (R5) remove one level
  from the long branches and shorten the mean by 60 ps, but widen the
  spread by 0.1 ns. Heavier regions (R4) save 1.6 mW and widen the spread
  as well.

R1 is the distribution of runs F9 to F11.

4 Not checked
=============

The trials stop before repair, hold repair and routing, and the power
column rests on run F8's activity by pin name.
