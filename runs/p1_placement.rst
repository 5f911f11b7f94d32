===================================
Run P1: placement of the shared RTL
===================================

1 Setup
=======

Run P1 placed the RTL with ``INTERP_TAPS`` = 4, after the combiner,
demapper and transform had been changed to share their multipliers over
the cycles that each carrier or butterfly has. The flow ran ``make place``
with six threads, from synthesis to detailed placement, on a die of
2,425 x 1,524 um at 54.0% utilization.

2 Size
======

Synthesis gave 62,573 cells (8,028 scan flip-flops, 110 clock gates) and
placement 68,873 instances. The first full RTL had given 85,776 cells at 6
taps and 94,015 placed instances (run P0), so sharing saved about a quarter,
but the block is still about twice the planned 33,000 instances. The tap
count moves the size by about 2,300 cells a tap, so 4 taps is the value
nearest the plan.

The unit counts below come from synthesis of each unit alone.

==================  =============  ============
Unit                Before (P0)    After (P1)
==================  =============  ============
Transform           25,653         15,091
Combiner            22,384         13,971
Demapper            4,852          2,844
==================  =============  ============

3 Timing
========

Placed setup slack at the slow corner, with scan flops, clock gates, 5%
derates and uncertainty, was met in every mode.

=========  =============
Mode       WNS (ns)
=========  =============
func       +0.024
shift      +2.186
capture    +1.691
=========  =============

The worst ``func`` paths run from the transform's schedule counter
(``u_transform.events[18]``) to the write data registers of the work bank
ports, which sit at the macros on the north and south edges while the
engine is in the centre::

  (0.024, u_transform.events[18], u_bank_port_w1.c2_wdata[0])
  (0.052, u_transform.events[18], u_bank_port_w0.c2_wdata[0])
  (0.105, u_transform.product.real_part.sum[3], u_bank_port_w1.c2_wdata[9])

A register stage ahead of the work bank write data would add margin before
the clock tree.

4 IR drop
=========

``make ir`` on the placed database of the run before P1, fed only from the five taps per rail and
with the tool's default switching activity, reported 257 mW and a worst
drop of 55.4 mV on VDD and 53.8 mV on VSS, 5.1% and 5.0% of the 1.08 V
supply of that analysis, against the 1.6% limit at the peak. Wider TopMetal1 and Metal5 straps
improved it by only 10 to 20%. The drop peaks at the centre and east of
the die, farthest from the taps. The grid has not been re-sized, and the
drop at the workload's activity has not been run.

5 Not run
=========

Clock tree, hold repair, routing, extraction and every sign-off check
beyond ``--early`` were not run.
