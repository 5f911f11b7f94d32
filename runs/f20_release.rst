=====================================================================
Probes P19 and P20 and run F20: release 1.5.1, slits and SRAM diodes
=====================================================================

Release 1.5.1 keeps release 1.5's RTL and mends two faults of its layout
that sign-off, as configured for release 1.5, did not show. The
TopMetal1 trunks under the taps, 80 um wide, break the kit's rule
Slt.c.TM1 (TopMetal1 wider than 30 um needs a slit), which only the kit's
extra rules check, and sign-off ran the main rules alone on this die. Two
nets break the antenna rule once the gates and wire inside the SRAMs
count and a driver or diode counts only from the metal that joins it to
the gate: an SRAM input and a gate behind an SRAM output, which
``check_antennas`` cannot see. Release 1.5's GDS was not measured again
here.

The mends: each trunk is three straps of 24 um with 4 um slits, and the
slits and tap gaps are closed to signal routing on TopMetal1
(specification, section 15); sign-off runs the extra rules; every SRAM
input and every gate that an SRAM output drives has a diode of its own,
and an antenna stage after the ECO measures the GDS with the kit's
antenna deck made stricter and puts diodes beside the inputs of every
cell whose gate it marks (section 16.4). ``make antenna-gds`` runs the
same measurement on the final GDS.

1 Probe P19
===========

Probe P19 is the development build of commit d28035b (slit trunks, SRAM
diodes, extra rules), ``make gds`` on six threads, stopped after detailed
routing. The diodes went in at global route:

.. code-block:: text

   Global route before repair: setup WNS -1.002 ns, hold WNS 0.043 ns
   SRAM diodes: 1816 SRAM inputs and 384 gates driven by SRAMs, 2200 diodes added or reconnected.
   global_route func setup WNS 0.120 ns TNS 0.000 ns, slow hold WNS 0.259 ns, fast hold WNS 0.087 ns

On the placed database the diodes lay 40.7 um from their pins on average
(the macro halo) and 72.7 um at most. Detailed routing ended with 5 to 12
Metal5 shorts between ``tie_93_out`` and the supply straps of the macro
grid over pilot bank B3, after 64 iterations. The net joins six byte-mask
pins on B3's north edge to two flops south of the macro, and global
routing had sent it over the macro under the trunk of the south tap at
1/4 of the width, through the new slits, which are narrower than a
TopMetal1 wire with its spacing. The slits and the tap gaps were then
closed to signal routing (commit e9068ac).

On P19's routed database, streamed to GDS, sign-off's ``drc`` with the
extra rules passed in 8,956 s (3 of 3 items; under a machine load of
about twice its cores), and ``make antenna-gds`` marked the gates of three
cells away from the SRAMs:

.. code-block:: text

   'Ant.b_Metal2': 2 markers
     gate at (492.330, 545.540), sum_m1_m2 261.0
   'Ant.b_Metal3': 4 markers
     gate at (802.385, 980.140), sum_m1_m3 200.7
   'Ant.b_Metal4': 6 markers
     gate at (1007.295, 501.780), sum_m1_m4 200.3
   31 rules read, 30 markers

The gates are inputs of ``extract_b_wdata[18]`` (a scan flop beside bank
B3), ``_084313_`` and ``_073081_``, on nets that ``check_antennas`` passes
because it counts their driver at every layer. That led to the antenna
stage (commit b5fdb2d). The stage's diode and reroute steps were tried on
P19's routed database with this marker list: 10 diodes on the 10 input
nets of the three cells, whose wires were taken off; the route itself was
not finished, since P19's shorts kept the router in its last iterations.

2 Probe P20
===========

Probe P20 is P19's hold-stage database with the trunk gaps closed, routed
and taken through the ECO and the final stage of commit d28035b by hand
on six threads (twelve in routing). Global routing read +0.098 ns of
setup, detailed routing ended with no violation, and the ECO kept its
repair at +0.182 ns of setup and +0.021 ns of fast hold. ``signoff run
--only`` over the layout and timing groups passed ``placement``,
``structure``, ``antenna``, ``grid``, ``macros``, ``parasitics``,
``electrical``, ``slack``, ``routing``, ``lvs`` and ``drc`` with the
extra rules (4,246 s); ``clocks`` failed only because nothing failed under
the pending row of ``scan_en``'s port skew in capture. ``make
antenna-gds`` on P20's final GDS (1,690 s) marked the gates of two
clock gates away from the SRAMs (``_113170__leaf3`` at 200.4 and
``_113223__leaf13`` at 200.9, ``sg13g2_slgcp_1``).

3 Run F20
=========

Run F20 is ``make signoff RECORD=--record`` in a clean clone of commit
8a2f072 on six threads, twelve in detailed routing and the ECO, and eight
for sign-off. Once the ECO had finished, the clone was moved to commit
b5fdb2d, which adds the antenna stage and changes no input of any stage
before it, and ``make signoff RECORD=--record`` was started again there:
it kept every stage up to the ECO, as their inputs' content was
unchanged, and ran the antenna stage, the final stage, the GDS, sign-off,
the views and the own checks. The first part took 106 minutes to the end
of the ECO, beside probe P20 and P19's checks, which loaded the machine to
about twice its cores; the second part took 173 minutes (the antenna
stage 42, sign-off 106 with ``drc`` the longest check, then the views and
the own checks) and exited 0.

Global routing read -1.206 ns before repair and +0.141 ns after it, with
the SRAM diodes in place:

.. code-block:: text

   SRAM diodes: 1816 SRAM inputs and 384 gates driven by SRAMs, 2200 diodes added or reconnected.
   global_route func setup WNS 0.141 ns TNS 0.000 ns, slow hold WNS 0.248 ns, fast hold WNS 0.078 ns
   ECO before repair: setup WNS 0.219 ns, slow hold WNS 0.187 ns, fast hold WNS 0.047 ns, slew 2, capacitance 0, fanout 0 misses
   ECO after routing: setup WNS 0.219 ns, slow hold WNS 0.187 ns, fast hold WNS 0.047 ns, slew 0, capacitance 0, fanout 0 misses

The router's own antenna repair added 139 diodes at global route and 50
after detailed routing. The antenna stage measured the ECO's GDS and
marked one cell:

.. code-block:: text

   Antenna stage: 12 markers on the gates of 1 cells.
   Antenna stage: hold27426 (sg13g2_dlygate4sd3_1), 12 markers up to a ratio of 202.9, 1 diodes added.
   Antenna stage: 1 diodes on 1 nets, 1 of them lost their wires.
   Antenna stage: 0 routing violations and 0 antenna nets after routing.

``make antenna-gds`` on the final GDS, beside sign-off, found no marker
(1,926 s). On the same GDS with its 2,392 diodes taken out (``make
antenna-gds-bad``'s steps, run by hand beside sign-off) the deck marked
176 gate polygons with 670 markers, at ratios up to 1,713.4, and the
check failed as it must.

Sign-off ended in SIGNOFF OPEN with 26 checks passed and two open, both
on rows of ``signoff/pending``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6382 s
   OPEN  clocks       41 of 42 items passed, 5574 s
           fail port_skew/capture/slow_1p08V_125C/capture_g3: 0.57595 ns (at most 0.5), u_regs.settings[21]$_SDFFE_PP1P_/CLK at 2.119, mean 2.695; 21 of 2409 port registers over
   OPEN  goals        8 of 10 items passed, 0 s
           fail power_mw: 89.679 (at most 87.4)
           fail cell_area_um2: 1.1915e+06 (at most 1.16e+06)
   SIGNOFF OPEN bareilly_ceq (not signed off): 26 passed; open: clocks, goals; not applicable: lock, frozen, rebuilt, levels, faults, record

``drc`` ran the kit's main deck and its extra rules (862 KLayout rules,
the extra ones in five parts) with no marker; it was the longest check.

The table sets run F20 against run F19 (release 1.5).

===========================================  ========================  ========================
Figure                                       Run F19                   Run F20
===========================================  ========================  ========================
Setup, slow, func / shift / capture (ns)     +0.181 / +0.987 / +0.987  +0.219 / +0.866 / +0.866
Hold, fast, func / shift / capture (ns)      +0.028 / +0.066 / +0.066  +0.047 / +0.069 / +0.069
Burst power (mW)                             89.64                     89.68
Cell area (um2)                              1,179,554                 1,191,507
Placed standard cells                        79,071                    81,260
Antenna diodes                               --                        2,392
Wire (um)                                    4,016,816                 4,028,089
Static IR drop, VDD / VSS                    0.17% / 0.18%             0.23% / 0.24%
                                             (2.00 / 2.17 mV)          (2.78 / 2.92 mV)
``clk`` mean insertion, slow (ns)            2.412                     2.411
``clk`` spread, all registers (ns)           0.75                      0.74
``scan_en`` port skew, capture group 3 (ns)  0.573                     0.576
Mutants, all / control                       29 of 30 / 17 of 20       29 of 30 / 17 of 20
===========================================  ========================  ========================

Every project check that ``make signoff`` runs passed on its outputs:
SCAN PASS, the scan map and its planted faults (9 caught, 0 missed),
CLOCK TREE PASS, the final floorplan targets, the abstract (237 pins),
the models (0.084, 0.052 and 0.036 ns), ``scan_en`` in both modes at both
corners (worst setup 0.866 ns slow, hold 0.422 ns fast), the shift IR
drop (0.30% on VDD and 0.33% on VSS at 112.1 mW), MBIST FAULTS PASS (39
marches) and MBIST FAULTS BAD. ``bash scripts/xcheck.sh`` passed in the
development checkout (357 cycles, 0 unknown).

The cell area rose by 11,953 um2, about the 13,020 um2 of the diodes
(2,200 at the SRAMs, 189 from the router's repair, one from the antenna
stage and two from the ECO's rounds). The static drop rose by about a
third on both rails, in the burst and in shift (shift 0.20% / 0.24% in
run F19), with the trunks' TopMetal1 cut from one strap of
80 um to three of 24 um; where the current crowds was not analysed. The
function checks gave release 1.5's results again: bench 17 of 17, the
noise sets 79, 120, 32 and 128 disagreeing LLRs, gatesim 24 of 24,
coverage 99.84% of lines and 99.82% of branches, the same four surviving
mutants (23, 90, 94 and 100).

4 Not run or left
=================

- Release 1.5's GDS was not measured again with the kit's extra rules or
  the stricter antenna deck; the faults of release 1.5 are described as
  they were found on it.
- The antenna stage measures the ECO's database once; a net that its own
  reroute pushes over the ratio is found only by ``make antenna-gds`` on
  the final GDS, which found none in run F20.
- A marker on a gate whose pins all have diodes already is left by the
  stage and fails ``make antenna-gds``; none occurred.
- The rise of the static drop with the slit trunks was not traced.
- ``make cell-kinds``, ``power-units``, ``repair-nets``,
  ``power-estimate`` and ``sim-ones`` were not run on run F20.
- ``signoff run --release`` was not run, because its bars allow nothing
  open.
