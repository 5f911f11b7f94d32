=====================================================
Run B1: electrical repair of release 1.2, an analysis
=====================================================

Release 1.2 (run F13) spends 91.04 mW in the functional burst and
1,202,078 um2 of standard cells, of which the flow added 15,499 cells and
177,975 um2. ``make cell-kinds`` calls 10,054 of them (109,588 um2)
electrical repair, more than the clock tree, the hold buffers and the tie
cells together. This record sets out where that repair comes from and what
sign-off needs of it, before any flow setting changes.

1 Baseline
==========

Run B1 is the RTL of release 1.2 with ECO 1 folded into
``rtl/ceq_mbist.sv`` (commit ddb2be6), built by the unchanged flow of
release 1.1.1 to the final database, with sign-off's ``power``, ``ir``,
``timing`` and ``electrical`` checks on it (``signoff run ... --only
power,ir,timing,electrical``, own output folder). The fold makes ABC map
the whole netlist again, so run B1 and not run F13 is the reference for
the flow changes of release 1.3. The table gives both.

==================================  ==============  ==============
Figure                              Run F13         Run B1
==================================  ==============  ==============
Synthesized cells                   63,831 + ECO    64,278
Placed standard cells               79,332          79,850
Cell area                           1,202,078 um2   1,205,838 um2
Electrical repair (cell-kinds)      10,054 cells    10,055 cells
Electrical repair area              109,588 um2     107,451 um2
Resized by repair                   --              1,212 cells, +10,647 um2
Hold buffers                        803             773
Burst power                         91.04 mW        91.46 mW
Setup, func, slow                   +0.238 ns       +0.027 ns
Hold, fast, worst mode              +0.051 ns       +0.030 ns
==================================  ==============  ==============

Run B1 misses the release 1.1 setup margin of +0.10 ns with the flow that
met it on the frozen netlist. Its worst path starts at
``u_bank_port_a0.c2_req`` in the west corner and ends at
``u_transform.exponent[5]`` in the centre, through eight repair buffers, so
the margin depends on the new netlist's placement and not on a setting.

2 Burst power
=============

Sign-off groups the burst power as follows.

================  ========  ========
Group (mW)        Run F13   Run B1
================  ========  ========
Sequential        32.91     32.91
Combinational     26.55     26.26
Clock network     17.73     18.43
Macros            13.85     13.86
Leakage           0.02      0.02
Total             91.04     91.46
================  ========  ========

``make cell-kinds KINDS_INSTANCES=...`` writes the kind of every cell, and
``make power-units`` sums sign-off's instance power by kind and by unit
(a gate without a name takes the unit of the cells that it drives). The
next table gives run B1 by kind.

====================  ======  ========  ===========  ========
Kind                  Cells   Internal  Switching    Total mW
====================  ======  ========  ===========  ========
Synthesized flops     7,983   29.87     3.03         32.91
Synthesized logic     56,269  6.70      11.41        18.11
Clock tree            3,249   8.38      9.54         17.92
Macros                10      13.81     0.04         13.86
Electrical repair     10,055  2.22      6.08         8.30
Setup repair          178     0.06      0.08         0.14
Hold repair           773     0.10      0.02         0.13
Port buffers          198     0.03      0.05         0.08
Tie cells, diodes     1,145   0.00      0.00         0.00
====================  ======  ========  ===========  ========

By unit, the electrical repair power of run B1 is largest in the transform
engine (1.81 mW), the combiner (1.68 mW), the work banks' ports (1.29 mW)
and the two interpolators (0.83 and 0.94 mW). Registers named after
top-level nets, such as the bank read data, count as their own unit here,
with 0.71 mW.

========================  ======  =====  =====  =====  ==========  ========
Unit (mW)                 Cells   Logic  Flops  Clock  Electrical  Total
========================  ======  =====  =====  =====  ==========  ========
Work bank ports           2,744   0.25   1.43   1.22   1.29        14.90
Combiner                  16,308  5.52   4.66   2.47   1.68        14.44
Interpolator A            10,419  2.84   5.93   2.83   0.83        12.44
Interpolator B            9,722   2.88   5.82   2.35   0.94        11.98
Transform engine          15,067  3.59   3.84   1.80   1.81        11.08
Carrier inputs A, B       3,490   1.06   2.40   0.84   0.52        4.92
Symbol control            3,733   0.16   1.15   0.78   0.10        2.20
Demapper                  1,896   0.58   1.02   0.30   0.07        1.97
Pilot bank ports          2,353   0.05   0.15   0.40   0.17        3.93
Pilot extraction A, B     5,277   0.31   1.52   0.59   0.19        2.62
Registers, clocks, BIST   1,261   0.09   0.78   0.47   0.00        1.34
Top-level registers       7,590   0.81   4.21   3.87   0.71        9.65
========================  ======  =====  =====  =====  ==========  ========

The totals include the macros (10.70 mW in the work banks, 3.16 mW in the
pilot banks) and the small kinds. The electrical repair buffers draw 8.30 mW,
of which 6.08 mW is switching, and 31,640 um2 of them (381 root nets) never
switch in the workload. The flops are scan twins of the kit's smallest
reset flop and the clock network keeps release 1.1's distribution, so the
electrical repair and the logic that it drives are where the flow's own
cells can give power back.

3 Repair by rule
================

Four rounds of design repair run in the flow of release 1.2. The table
names each with the buffers it left in run B1's final database.

==============  ===============================================  ========  ==========
Prefix          Rule that inserts it                             Cells     Area (um2)
==============  ===============================================  ========  ==========
``place``       timing-driven global placement: repair against   5,137     44,005
                the kit's limits (fanout 8, Liberty's 2.5074 ns
                slew), then buffering by timing, kept
``wire``        design repair at placement, after the tree and   2,816     44,776
                at global route: the flow's 0.75 ns slew limit
                with a 20% margin (0.6 ns), capacitance with a
                20% margin (40% at global route) and 500 um of
                wire
``fanout``      the same rounds, the kit's fanout limit          1,770     13,379
others          the same rounds: slew at a load                  328       5,220
                (``load_slew``), wire length (``max_length``)
                and capacitance (``max_cap``)
==============  ===============================================  ========  ==========

``scripts/repair_nets.tcl`` walks every repair buffer up to the first
driver that is not a buffer and classes the root net by its driver and
sinks (``make repair-nets``). The table gives run B1's root nets by class.

==========================  =====  ======  ==========  ========
Class                       Nets   Cells   Area (um2)  Power mW
==========================  =====  ======  ==========  ========
Logic within one unit       2,531  3,891   32,877      3.91
Long nets between units     974    2,994   39,258      3.13
Clock gate enables          68     247     3,838       0.72
Macro data                  273    565     8,139       0.39
Macro address and control   96     466     7,161       0.08
Register enables, selects   6      39      312         0.06
``scan_en``                 1      1,749   14,700      0.00
Resets                      6      93      951         0.00
``test_mode``               1      11      214         0.00
Total                       3,956  10,055  107,451     8.30
==========================  =====  ======  ==========  ========

By the sinks they serve, the same buffers fall in three groups:

- 1,790 root nets with more than eight sinks carry 6,445 buffers
  (56,361 um2, 4.28 mW). The kit's fanout limit, which sign-off's
  ``electrical`` check applies, needs ceil((n - 8) / 7) buffers for n
  sinks, 3,641 for the 1,789 nets other than ``scan_en``, against 4,696
  placed. ``scan_en`` (8,672 sinks) needs 1,238 and has 1,749, in a tree
  20 levels deep with 40 buffers that drive only another buffer.
- 1,375 root nets with eight sinks or fewer over at most 500 um carry 1,713
  buffers (19,060 um2, 1.95 mW). Their median unbuffered load is 54 fF,
  mostly on X1 gates (xnor2, o21ai, nand2). No fanout limit applies, and
  the flow's 0.6 ns slew target is what buffers them.
- 791 root nets with eight sinks or fewer over more than 500 um carry 1,897
  buffers (32,030 um2, 2.08 mW), at a median unbuffered load of 154 fF.
  The slew target and the 500 um wire rule buffer them.

In all, 1,409 repair buffers drive only another buffer, and the BIST data
net (an ``sg13g2_inv_1`` to 384 macro pins) runs through 97 buffers in 23
levels. 729 root drivers were also upsized by repair, 378 of them scan
flops.

4 Estimates against extraction
==============================

Every margin of the repair rests on the ratio between the placement
estimate and the routed extraction. ``scripts/estimate_vs_extract.tcl``
times every signal net of the final database at the slow corner twice,
once on placement estimates and once on the flow's extraction, each in a
session of its own. The table gives run B1's ratios (run F13's differ by
at most 0.05).

=========================  ======  =====  =====  =====  =====
Extracted over estimated   Nets    p50    p90    p99    max
=========================  ======  =====  =====  =====  =====
Capacitance, all nets      76,943  0.990  1.109  1.320  2.431
Capacitance, 100-500 um    10,104  1.021  1.261  1.534  2.431
Worst load slew, all nets  76,943  0.995  1.078  1.329  3.030
Slew, 100-500 um           10,104  1.004  1.205  1.434  2.868
Slew, over 500 um          205     0.714  1.086  1.284  1.291
=========================  ======  =====  =====  =====  =====

The largest slew ratios come from short nets whose estimate is a few
picoseconds. On nets over 100 um, extraction read up to 1.52 times the
estimate in run F13. After extraction, 20 nets of run B1 exceed 0.75 ns
(all X1 gates on 95 to 450 um, none driven by a repair buffer) and none
exceeds 1.0 ns, against the kit's 2.5074 ns. No net breaks a Liberty
capacitance limit.

5 What sign-off needs
=====================

- Sign-off's ``electrical`` check applies Liberty's slew (2.5074 ns for the
  cells, 0.6 and 1.0 ns at some macro pins), capacitance and the fanout
  limit of eight. It does not apply the flow's 0.75 ns, which is the flow's
  own choice for timing, so the buffers on nets with eight sinks or fewer
  are needed only where timing or a Liberty limit asks for them.
- The fanout trees are needed, but 1,055 of their buffers on switching nets
  and 511 on ``scan_en`` lie above the limit's minimum.
- ``scan_en`` and ``test_mode`` are held by case analysis in every mode,
  so their trees meet only Liberty's limits at sign-off. Buffering them to
  0.6 ns gives nothing.
- The slew margin of 20% lies above the ratio's 90th percentile (1.08) and
  below its 99th (1.33), so it neither protects every net nor follows a
  measured bound. The capacitance margin of 20% covers the 99th percentile
  of nets up to 100 um (1.21) and protects Liberty's limits, which
  sign-off checks.
- Timing-driven global placement repairs against Liberty's 2.5 ns slew,
  because its script sets no flow limit, and placement repair then finds
  1,753 slew violations on those nets and buffers them again at 0.6 ns.

These findings set trials Q1 to Q10, which have a record of their own.
