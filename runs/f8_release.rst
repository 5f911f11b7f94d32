========================================
Runs F7 and F8: release 1.1 sign-off
========================================

1 Setup
=======

Both runs are one ``make signoff RECORD=--record`` in a clean clone, on six
threads (twelve in detailed routing and the ECO, eight for sign-off), with
other runs sharing the machine. Run F7 built commit 5ac628f, run F8 commit
32d1535, which differs from it only in design repair after the tree and at
global route. Probes P7 and P8 took each run's routed database before the
ECO as the ECO's result by hand, carried it through ``flow/final.tcl`` and
the GDS, and ran ``signoff run signoff/bareilly_ceq.toml --only timing``
on it (9 minutes each).

2 Run F7
========

SIGNOFF FAIL on ``electrical`` and ``goals``. Every other check passed,
``equiv`` among them with the 2,029 clock gate copies.

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 1234 pins over; worst _110148__leaf33/SCE 6.61 ns (at most 2.507)
   fail clock_power_mw: 27.284 (at most 21)
   fail power_mw: 101.05 (at most 98.3)

The gate copies' test enables hang on the ``scan_en`` buffers that
placement built for 110 clock gates and about 7,500 scan flops. Design
repair after the tree skips a net that functional mode holds, so the
copies added about 2,000 loads to those buffers unrepaired. The ECO
repairs to the same holds and found only 5 of the misses. Commit 32d1535
lifts the holds on ``scan_en`` and ``test_mode`` around design repair after
the tree and at global route, as placement already did; at the tree stage
on run F6's placement this left 6 slew misses, all on the pilot banks'
tied ``A_BM`` pins, which global-route repair clears.

3 Run F8
========

SIGNOFF FAIL on ``electrical`` and ``goals``; 26 checks passed (lock,
frozen, rebuilt, levels, faults and record not applicable). ``make views
checks`` passed: 9 planted view faults caught, models within 0.084, 0.052
and 0.036 ns, SCAN PASS, XCHECK PASS. Flow and sign-off took 106 minutes.

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_bank_port_w1.g_work.sram.macro/A_DOUT[48] 64.83 fF (at most 64)
   fail clock_power_mw: 27.343 (at most 21)
   fail power_mw: 101.14 (at most 98.3)

The ECO buffered the three macro outputs that its own extraction read over
64 fF (bank B3 ``A_DOUT[20]``, ``A_DOUT[3]``, bank A3 ``A_DOUT[19]``);
sign-off's extraction reads a fourth, bank W1 ``A_DOUT[48]``, 0.83 fF
over. The ECO needs a margin on the macro outputs' limit, which has not
been through a run.

The figures below compare run F8 with release 1.0.

==============================  ========================  ========  ================================
Figure                          Run F6 (1.0)              Probe P8  Run F8
==============================  ========================  ========  ================================
Setup, func, slow (ns)          +0.034 (-0.126 in F5)  +0.290    +0.328
Hold, fast, every mode (ns)     +0.027                    +0.052    +0.052
Clock pin slew, typ (ps)        105 (152 in F5)           112       112
Clock nets buffered by the ECO  2                         --        1 (a tree net at 0.216 ns, slow)
Clock network power (mW)        24.97                     --        27.34
Burst power (mW)                98.32                     --        101.14
Placed standard cells           80,134                    --        80,364
Cell area (um2)                 1,236,775                 --        1,249,487
IR drop, burst                  0.19% VDD                 --        0.195%
==============================  ========================  ========  ================================

4 Clock network
===============

``make clock-skew`` on run F8's final database reads the ``clk`` registers
at 2.323 ns mean at the slow corner (run F6: 3.26 ns), from 2.071 to
2.749 ns, so 0.68 ns of spread (run F6: 1.07 ns), and 0.29 to 0.66 ns
within the groups (group 3 0.29, group 1 0.35, group 2 0.46, group 0 0.66;
run F6: 0.48 to 0.73). At the tree stage the spread was 0.46 ns (run D7
on run F6's placement); routing widened group 0's, whose latest registers
stand by the pilot banks A. The macros lead the registers' mean by 0.78
to 0.99 ns (run F6: 0.47 to 0.74 ns) against the window of 1.38 to
5.09 ns that the specification's macro clock lead section derives from
this tree. Sign-off's clock network power rose from 24.97 to 27.34 mW: the
2,029 gate copies clock every cycle whether their registers are enabled
or not, and the wire from the former gate positions to the leaves is no
longer gated. The 219 dummy loads of the tree builder add to it.

5 Added cells
=============

``make cell-kinds`` counts the standard cells that the flow adds to the
synthesized netlist by the checkpoint in which each first appears and by
its instance name. Run F6 is release 1.0 (commit 6dfc04d).

=====================  ========  =========  ========  =========
Kind                   F6 cells     F6 um2  F8 cells     F8 um2
=====================  ========  =========  ========  =========
clock tree                3,343     68,728     3,570     87,681
hold repair               1,723     28,136       713     11,643
setup repair                192      1,822       186      1,715
port buffers                200      1,452       200      1,452
electrical repair         9,671    104,426    10,720    115,017
antenna diodes              107        582        77        419
tie cells                 1,083      7,860     1,083      7,860
unclassified                  0          0         0          0
removed by the flow         -16       -116       -16       -116
total                    16,303    212,889    16,533    225,670
placed standard cells    80,134  1,236,775    80,364  1,249,487
=====================  ========  =========  ========  =========

Run F8's clock tree holds 2,029 clock gate copies, 674 leaf buffers, 622
tree buffers and 219 dummy loads of the tree builder, 25 trunk, root and
macro branch buffers and one buffer of the ECO. Run F6's held 3,343
buffers and dummy loads, many of them in delay strings. Hold buffers fell
from 1,723 to 713 (660 after the tree, 53 at global route). The
electrical repair grew by about 1,050 buffers, most of them on
``scan_en`` for the gate copies' test enables. The placed count includes
no fill (113,161 cells in run F6, 112,003 in run F8); sign-off's
``placed_cells`` counts the same standard cells, and the README's count
of release 1.0 (80,144) added the ten macros.

6 Not checked
=============

``signoff run --release`` was not run on run F8's results. The power
figures rest on sign-off's workload activity; the trials' power estimates
of ``runs/d1_clock_distribution.rst`` rest on default activity.
