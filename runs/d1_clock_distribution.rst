==========================================
Runs D1 to D8: clock distribution trials
==========================================

1 Cause
=======

On run F6 the tree builder ran below each group mux, the muxes stood where
the placer left them, the group gates stood by the ``test_clk`` pin and the
macros took the tree's delay strings. ``make clock-skew`` at the tree stage
of run F6 (placement parasitics) reads 3.38 ns mean register insertion at
the slow corner and 0.70 ns spread over all registers. The path of a gated
register of ``u_carrier_a`` shows where the time goes:

.. code-block:: text

     1    0.124    0.209    0.177    0.177 ^ clk (in)
     1    0.172    0.080    0.212    0.389 ^ wire22934/X (sg13g2_buf_16)
     2    0.030    0.048    0.246    0.635 ^ clkbuf_0_clk/X (sg13g2_buf_8)
     3    0.104    0.100    0.165    0.927 ^ clkbuf_1_0_1_clk/X (sg13g2_buf_8)
     2    0.052    0.180    0.344    1.270 ^ u_clock_reset.u_mux_g0.u_cell/X (sg13g2_mux2_2)
     2    0.128    0.120    0.208    2.100 ^ delaybuf_124_clk/X (sg13g2_buf_8)
     4    0.218    0.184    0.259    2.360 ^ clkbuf_leaf_7_clk_g0/X (sg13g2_buf_8)
     1    0.010    0.083    0.170    3.011 ^ _110165_/GCLK (sg13g2_slgcp_1)
     6    0.032    0.045    0.134    3.469 ^ clkbuf_4_13__f__054326_/X (sg13g2_buf_8)

The 110 functional clock gates hold 4,831 of the 7,837 ``clk`` registers,
and 4,398 of those sit below a gate whose registers span more than 300 um.
Each such gate carries a tree of its own below a leaf of its group's tree,
three or four buffer levels deeper than a free register, and the strings
of 100 um buffers and delay buffers that balance them make up the rest.

2 Trials on run F6's placement
==============================

Each trial reran only the tree stage (``flow/cts.tcl``) on run F6's placed
database, with the hub, trunks and leaf drivers of the specification's
clock tree section. The figures are ``make clock-skew`` at the tree stage
(``STAGE=cts``, placement parasitics, slow corner, ``func``) and the
``Clock`` row of ``report_power`` at the slow corner with the tool's
default activity, so the power column compares trials and is an estimate,
not sign-off's figure.

===  =================================================================================  =========  ========  ============  ============  ==========
Run  Change                                                                             Mean (ns)  All (ns)  Groups (ns)   Lead (ns)     Clock (mW)
===  =================================================================================  =========  ========  ============  ============  ==========
F6   release 1.0 tree                                                                   3.381      0.698     0.44 to 0.67  0.53 to 0.71  9.51
D1   hub, leaves of 6 within 50 um on sg13g2_buf_1, sg13g2_buf_16 tree                  2.361      0.768     0.30 to 0.55  0.76 to 1.07  15.3
D2   D1 with the hub cells held, sg13g2_buf_8 tree                                      2.494      0.617     0.34 to 0.61  0.86 to 1.05  11.8
D3   D2 with leaves of 8 within 80 um, 600 um trunk spacing                             2.419      0.760     0.44 to 0.52  0.84 to 1.04  9.44
D4   D3 with a sg13g2_buf_16 tree                                                       2.281      0.663     0.44 to 0.48  0.77 to 0.95  12.2
D5   D3 with a sg13g2_buf_16 at each mux output                                         2.500      0.701     0.44 to 0.52  0.89 to 1.00  9.48
D6   leaves by load (23 fF gate copy, 50 fF sg13g2_buf_2), sg13g2_buf_4 and buf_8 tree  2.430      0.729     0.32 to 0.72  0.86 to 1.05  10.8
D7   D6 with macro branches, leaves of at most 8, trunk to the axil_clk mux             2.347      0.458     0.28 to 0.42  0.71 to 0.94  11.0
D8   D7 with a sg13g2_buf_16 tree                                                       2.259      0.495     0.28 to 0.38  0.60 to 0.83  14.1
===  =================================================================================  =========  ========  ============  ============  ==========

- D1's muxes did not stay at the hub. The tree builder left them at the
  placer's positions, so the clk trunk's last stage drove 222 fF to four
  muxes spread over 740 um. From D2 on the hub cells are legalized and
  then held (``FIRM``).
- D3 and D4 have fewer gate copies (1,492 against 2,149) and the lowest
  power, but a gate copy with seven registers over 80 um drove 0.236 ns of
  slew at the slow corner (``_110164__leaf1``), over the 0.19 ns that
  stands for the 150 ps limit at typical. D6 sizes each leaf by its load
  instead of its count.
- D5's extra buffer added its own delay and gained nothing at the mux.
- In D6 the tree builder first skipped every group net, because the leaf
  buffer (``sg13g2_buf_2``) was also in its buffer list (CTS-0105, "already
  has clock buffer"). The leaf buffer is left out of the list.
- The group trees cost about 1.4 ns from the mux to the leaf drivers in
  D2 to D6: six levels of 0.2 to 0.25 ns with ``sg13g2_buf_8``, 1.2 ns
  with ``sg13g2_buf_16``. In D6 the registers of group 0 near the pilot
  banks A arrive 0.3 to 0.4 ns after those east of x = 1,500 um, which
  sets that group's spread.
- D6 left the macros on their tree's root net at 0.74 to 1.05 ns of slew
  at the slow corner (SRAM limit 0.595 ns), 84 leaf buffers with 9 to 12
  registers and the register file's mux 1.5 mm from its gate with no
  repeater. D7 mends all three, with 2,029 gate copies and 674 leaf
  buffers. Taking the macros out of the trees also brought the group
  means within 0.13 ns, and D7's macro clock pins read at most 0.254 ns.
- D8 gains 88 ps of insertion over D7 for 3 mW more of estimated clock
  power and still misses 2.2 ns.

D6 was carried through test-mode hold repair and global route on the same
placement: setup +0.129 ns and fast hold +0.096 ns in ``func`` (run F6:
-0.101 and +0.061 ns), no overflow, 830 hold buffers at the tree stage.
D7 ended global route at +0.077 ns setup and +0.100 ns fast hold, short of
the 0.2 ns setup margin that repair aims at there. D7 is the distribution
of release 1.1 (run F7).

3 Transform engine region, run P3
=================================

Run P3 placed the transform engine's 1,049 registers in an inclusive
region of 566 x 566 um centred at (1,290, 765) um, between the pilot banks
and the work banks, sized for the unit's 176,317 um2 with scan flops at a
density of 0.55, and carried the same flow to placement.

======================================  ===========  ===========
Figure                                  Run F6       Run P3
======================================  ===========  ===========
Global placement setup WNS (ns)         -0.872       -2.186
Global placement setup TNS (ns)         -8.9         -72.9
Placed wire length, HPWL (um)           3,603,749    4,107,193
Placed setup WNS, ``func`` slow (ns)    -0.002       +0.026
======================================  ===========  ===========

The region cost 14% of wire length for 28 ps of placed slack, and pushed
the interpolators out of the centre. The placer's own position is kept,
and the pilot-bank-to-transform path gets its margin from setup repair at
global route instead.

4 Test-mode setup in the flow
=============================

The flow read shift setup 0.779 ns and capture setup 0.477 ns on run F6's
routed database, where sign-off read 1.082 and 0.780 ns. On the worst
shift path (``u_bank_port_b3.c1_req`` to ``u_transform.exponent[7]``) the
data arrival is equal (20.900 ns) and the capture clock differs up to the
group gate only:

=====================================  ===============  ===============
Line                                   Flow             Sign-off
=====================================  ===============  ===============
``test_clk_root/X``                    0.049            0.121
``u_gate_g2.u_cell/GCLK``              20.187           20.476
Clock reconvergence pessimism          0.000            0.014
Slack                                  0.779            1.082
=====================================  ===============  ===============

With the slow and fast corners loaded in one session, the generated group
clocks take their latency up to the gate from the fast corner at the slow
one. The timing reports now load one corner a session and read the
parasitics before the constraints, and on run F6's database every setup
and hold endpoint of every mode and corner then agrees with sign-off
within 0.1 ps. The hold repairs of run F6 were not changed by the fault.
The same hold repair rerun in shift on run F6's tree inserted the same two
buffers.

5 Not checked
=============

No trial was routed in detail, and the power column rests on default
activity. The trials used run F6's placement, which the release run
rebuilds.
