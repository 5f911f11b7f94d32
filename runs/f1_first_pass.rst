===========================================
Run F1: first full pass to GDS and sign-off
===========================================

1 Setup
=======

Run F1 ran ``make signoff`` in a clean clone, on the RTL before the
freeze, with the new power grid, the early macro taps and the test-mode
constraints of run C1. Stages used six threads and detailed routing
twelve. Synthesis to GDS took about 2.5 hours, of which the antenna
repair after global routing took about an hour (the scan enable net,
unbuffered, had 8,141 pins) and detailed routing 15 minutes with no
violation left. The whole ``signoff run`` then took 23 minutes with eight
cores.

2 Verdict
=========

``SIGNOFF FAIL``: 23 checks passed; rtl, antenna, slack, clocks,
electrical and record failed; lock, frozen, rebuilt, levels and faults had
nothing to judge (the clean clone has no lock folder beside it).

The checks that passed include bench and gatesim (24 of 24 runs on the
synthesized and final netlists, memory BIST among them), coverage,
mutants, equiv, crossings, placement, macros, grid, routing (no router
violation), power, ir, drc, lvs and sdc.

==============================  ======================================
Figure                          Value
==============================  ======================================
placed cells                    73,015
utilization                     57.8% (cells and macros over the core)
die                             2,425 x 1,524 um
wire length                     4,122 mm, 516,533 vias
burst power (workload window)   93.8 mW
static IR drop                  0.18% (2.2 mV)
DRC markers                     0
clock latency, clk, slow        3.14 ns mean at the registers
==============================  ======================================

3 Failures and causes
=====================

**rtl**: 985 registers and 64 SRAM mask inputs did not pair with the RTL.
Synthesis had recoded four state registers one-hot under their RTL names,
folded 28 registers into ROM read ports and merged twin flip-flops, and
two table bits were constant. equiv against the synthesized netlist
passed, so the layout matches synthesis. Fixed in synthesis and RTL at
the freeze commit; not yet rerun to GDS.

**electrical** and most of **slack** in the test modes: ``scan_en`` drove
8,140 pins from the port, because functional mode holds it by case
analysis and placement repair skipped it (slew up to 740 ns). The shift
phase counter (-1.15 ns) and the capture group enables (-1.63 ns) miss
setup through it. Sixty ports had no buffer of their own. Fixed in the
placement stage for the next run.

**slack**, ``func`` setup -1.29 ns on 102 endpoints, from
``u_transform.copy_captured`` to the work bank write data: drivers sized at
placement for shorter wires (an ``o21ai_1`` driving 186 fF with a 2.8 ns
slew). Hold misses of up to 0.06 ns on BIST address inputs of a pilot
bank, and of 0.03 ns from ``scan_in[5]``. Taken by the ECO stage (run E1).

**antenna**: 47 nets over the ratio (worst 569 against 200), left after one
repair round at global routing. Taken by the ECO stage.

**clocks**: ``test_clk`` reaches the shift phase counter and the test reset
synchronizer with no tree buffer, and 13 to 17 clock pins behind one gate
see 278 ps of slew at the typical corner against 150 ps.

**record**: there was no ``runs/signoff.csv`` yet.

4 Own checks on the final database
==================================

The scan simulation passed (all eight chains, 2,324 pulses a group, and in
capture only the selected group clocked), the shift-group map matched the
stitch report, the clock tree check passed (macros 0.63 ns ahead of the
registers' 3.02 ns mean), the shift IR drop was 0.24% at 117.3 mW (shift
peak 39.1 mW, burst peak 93.8 mW) and the four-state reset check passed.
The floorplan check first reported 12 broken chains, because its walk
stopped at hold delay cells; with those followed it passed.
