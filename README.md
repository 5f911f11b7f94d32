# Bareilly-CEQ

Bareilly-CEQ is the two-branch channel estimator and soft demapper of an
ISDB-T receiver. It takes the carriers of both antenna branches from the
FFT, estimates each branch's channel from the scattered pilots, combines the
branches by maximal ratio and emits 5-bit LLRs toward the time
deinterleaver, 48 core cycles after each carrier. It is one flat hard block
on IHP SG13G2 at 120 MHz with ten single-port SRAM macros.

![Routed block](doc/images/layout_routed.png)

The routed block of release 1.5.1, from run F20's final database (`make
picture`), with cells coloured by unit (the SRAMs' diodes with their bank
ports):
pilot banks (A0 to A3, B0 to B3) in the west corners, work banks (W0, W1)
on the north and south edges, carriers in from the west, LLRs out to the
east, the register port on the north edge and the test pins on the south
edge.

## Release

Version 1.5.1 is built from commit b5fdb2d by run F20, `make signoff
RECORD=--record` from a clean clone (section 3 of `runs/f20_release.rst`
gives how the run went). It keeps release 1.5's RTL, outline, pins, pin
order, macro slots and clock distribution, and mends two faults of
release 1.5's layout that sign-off, as then configured, did not show.

| Fault of release 1.5 | Mend in release 1.5.1 | Check |
|---|---|---|
| The TopMetal1 trunks under the taps are 80 um wide and break the kit's rule Slt.c.TM1 (TopMetal1 wider than 30 um needs a slit), which only the kit's extra rules check; sign-off ran the main rules alone | each rail's trunk is three 24 um straps with 4 um slits, and the slits and tap gaps are closed to signal routing on TopMetal1 (specification, section 15); sign-off runs the extra rules | sign-off `drc`, main and extra rules |
| Two nets break the antenna rule once the gates and wire inside the SRAMs count and a driver or diode counts only from the metal that joins it: an SRAM input (`A_BIST_ADDR[6]` of bank B1, 254 on Metal3) and a gate behind an SRAM output (254 on Metal4); `check_antennas` knows a macro only by its LEF and counts a driver at every layer | a diode beside every SRAM input and every gate that an SRAM output drives (2,200), and an antenna stage after the ECO that measures the GDS and puts a diode beside each input of every cell whose gate is over the ratio (section 16.4) | `make antenna-gds` on the final GDS, in `make signoff` |

The two faults are those of release 1.5's GDS as measured by the kit's
maximal deck and the stricter antenna deck; that GDS was not measured
again here.

Run F20 ended in **SIGNOFF OPEN**: 26 checks passed, `drc` with the
kit's main and extra rules among them (862 rules, no marker), and the two
that failed, `clocks` and `goals`, failed only on items that
`signoff/pending` lists, so release 1.5.1 is not signed off. `goals`
misses release 1.3's burst power and cell area goals, the area by more
than release 1.5 did because of the diodes, and `clocks` finds the
registers that `scan_en` reaches in capture group 3 spread 76 ps wider
than port registers may be. `make antenna-gds` found no marker on the
final GDS. Every project check passed on run F20's outputs. `signoff run
--release` was not run, because its bars allow nothing open. The targets
tables below and `runs/signoff.csv` are those of run F20. The pin tables
generated from run F20's abstract are identical to release 1.5's, so the
outline, pins and pin order stay.

Version 1.5 was built from commit 5a623ed by run F19 and not signed off
(its power, cell area and `scan_en` port skew items stand open, and its
layout holds the two faults above); it mends the combining beside a
branch of noise alone (design review, V6). Version 1.4 was built from
commit d2368d4 by run F18 and not signed off
(its power, cell area and `scan_en` port skew items stand open). Version
1.3 was built from commit 2f37806 by run F14 and not signed off. Version
1.2 stays released from commit b958e18 (run F13), version 1.1.1 from
commit dfd7c42 (run F12), version 1.1 from commit 437edf1 (run F11) and
version 1.0 from commit 6dfc04d (run F6), each buildable from its commit.
ECO 1 of release 1.2 (`eco/` and `signoff/bareilly_ceq_eco1*.toml`) stays
in the tree, outside the build and CI; it runs at commit b958e18. The
databases of releases 1.0 to 1.1.1 keep the BIST controller fault of
design review V1, which the RTL has carried the fix of since release 1.3.

### Mutants

Sign-off draws 50 mutants from release 1.5's RTL and caught 29 of 30 over
all modules and 17 of 20 in control logic in run F20, against bars of 26
and 14. Three survivors change no port in functional mode, and the fourth
changes only `IR_CYCLES` when a snapshot copy runs into a symbol that
starts in ACQUIRE, which no test checks exactly (design review, section
3):

| Mutant | Why no run catches it |
|---|---|
| Branch A's count-stage valid reset to 1 | extra valid cycles reload held values, and stage 3 needs `carrier_accept` (specification, section 9) |
| Branch B's held first-write flag inverted | the mutated flag alternates, and every carrier reads it an odd number of edges after it was taken (section 4.3) |
| Bit 1 of the start phase stuck at 1 in the written-flag lookup | only first-round codes change, and they are rewritten before any symbol emits (section 3.4) |
| Branch B's held bank write enable stuck at 1 | only symbols before the acquisition write more, and the first round rewrites every word; a snapshot copy that runs into such a symbol can stall a few cycles more |

The arguments hold in functional mode. In capture only one clock group
moves at a time, and the datapath outputs carry no specified values there.

### Open

Each item below is a row of `signoff/pending` with its best figure and
cause.

- Burst power 89.68 mW against the 87.4 mW goal of release 1.3 (run F20;
  89.64 mW in run F19, 88.41 mW in run F18 and best 88.02 mW in run F14,
  on the RTL of releases 1.5, 1.4 and 1.3). Release 1.5's combiner registers both branches'
  products apart and adds a sum stage. The repair left draws about 6.5 mW
  (run F14), most of it in the fanout trees that the kit's limit of eight
  needs, and the flops and the clock network draw 51 mW. The slew limit
  (trials Q5, Q8, Q10), fanout trees built by location (Q6) and the
  placement density (run F14, and 0.85 in run F15) were each tried.
- Cell area 1,191,507 um2 against 1,160,000 um2 (run F20; 1,179,554 um2
  in run F19, 1,165,467 um2 in run F18, best 1,162,972 um2 in run F14).
  Release 1.5.1's 2,392 antenna diodes take 13,020 um2, 2,200 of them at
  the SRAMs. The combiner synthesizes on its own to 183,330 um2 against
  release 1.4's 174,974 um2. A slew limit
  of 1.25 ns reached 1,156,756 um2 at global route on release 1.3's RTL
  (Q10) but left +0.001 ns of setup there.
- Port skew of `scan_en` in capture: of the 2,409 registers that it
  reaches in group 3, the earliest (the register file, at 2.119 ns) lies
  0.576 ns from their mean of 2.695 ns against 0.5 ns at the slow corner,
  and 21 lie over (run F20; run F19: 0.573 ns, 21 over; run F18:
  0.512 ns, 4 over). `scan_en`
  reaches every scan flop, so its port registers are the whole group, and
  the group's spread is the open clock spread below.
- Mean `clk` insertion 2.411 ns against 2.2 ns (run F20; best 2.323 ns,
  run F8). The trunk from the west pin to the hub, the group mux's load
  and five tree levels over a group that spans the die set it.
- `clk` spread 0.74 ns over all registers and 0.39 to 0.60 ns within the
  groups against 0.5 ns and 0.35 ns (run F20; run F19: 0.75 and 0.40 to
  0.61 ns; best 0.68 ns and 0.29 to 0.66 ns, run F8). Groups 0 and 3
  spread most, which was not analysed further.
- Macro lead 0.77 to 1.06 ns (run F20) against the window of 1.55 to
  5.41 ns. The hub offers no earlier clock, and hold buffers on the macro
  inputs meet the input hold.

The clock targets were missed by the tree trials D1 to D8, by runs F7 and
F8, and by the region trials R1 to R6 and runs F9 to F11
(`runs/d1_clock_distribution.rst`, `runs/f8_release.rst`,
`runs/r1_clock_regions.rst`, `runs/f9_release.rst`).

These are known limits that no sign-off check fails on:

- With the slit trunks the static drop rose by about a third: 0.24% on
  VSS in the burst (limit 1.6%) and 0.33% in shift (limit 2%), against
  0.18% and 0.24% in run F19. Where the current crowds was not traced.
- The antenna stage measures the ECO's database once. A net that its own
  reroute pushes over the ratio would be found only by `make antenna-gds`
  on the final GDS, which found none in run F20.

- Beside a dead branch the result follows the block's own estimates, as
  maximal ratio does. Where the dead branch's change-power code lies far
  below its real noise, its CSI is comparable to the live branch's and it
  takes a real share. With 15 LSB on branch B in mode 2 (set
  `noise_b15`), 79 of 104,832 LLRs disagree with the transmitted bits in
  the model and the testbench, and none in the model with branch B
  silent.
- At `INTERP_TAPS` 4 the widest filter (3) passes a flat channel of 1,280
  as 1,106 to 1,279 between the grid pilots, 14% low at worst (model).
  Symbols that use it, those before the first chosen filter applies and
  those of channels with the longest echoes, lose some 64QAM bits. In
  mode 1 with a clean branch alone, 112 to 117 of 52,416 LLRs disagree
  with the transmitted bits (model, the noise sets' channel).
- `macro_clock_early` in the route settings (1.25 ns) only sets a warning
  threshold for the macro clock lead, and it lies below the lead window of
  1.55 to 5.41 ns derived from the tree (specification, section 13.3).

## Targets and results

Figures come from run F20 (`make signoff RECORD=--record` from a clean
clone, at commit b5fdb2d from the antenna stage on, on six threads,
twelve in detailed routing and the ECO, and eight for sign-off), unless
the last column names another source. Sign-off timing uses extracted parasitics at max RC for the slow
corner and min RC for the fast one, 5% derates and the uncertainties of
the specification.

| Target | Required | Measured | Source |
|---|---|---|---|
| Symbol of both branches, mode 3 | at most 11,234 cycles | 11,234 | sign-off `bench`, `+test=workload` |
| Both impulse responses | within a symbol (plan 9,000) | 8,600 cycles | sign-off `bench` |
| Carrier-to-LLR latency | at most 52, fixed | 48, spread 0 | sign-off `bench`, every beat of every run |
| Bit-exact against the model | every beat | 19 vector sets, every beat, with `TAPS_A` and `TAPS_B` after every snapshot | sign-off `bench` |
| Live branch beside a branch of noise alone | within each set's limit | 79, 120, 32 and 128 disagreeing LLRs against limits of 200, 200, 70 and 180 | sign-off `bench`, noise sets |
| Gate-level runs, synthesized and final netlist | every run from 4 starts | 24 of 24 | sign-off `gatesim` |
| Final netlist against the RTL | equal | outputs, clocks, resets and 1,816 macro inputs proved; the next states of 228 of 8,456 registers rest on 64 random runs of 20,000 cycles with no difference, and are not proved | sign-off `rtl` |
| RTL coverage over all runs | 90% of lines and of branches | 99.84% / 99.82% | sign-off `coverage` |
| Mutants caught | 26 of 30 / 14 of 20 | 29 of 30 / 17 of 20; the four survivors are given under Release | sign-off `mutants` |
| Memory BIST, every read reported | every planted fault | 37 of 37 planted coupling faults in a pilot and a work bank | `make mbist-faults` |
| Setup, slow corner, 3 modes | met | +0.219 ns func, +0.866 ns shift, +0.866 ns capture | sign-off `slack` |
| Hold, fast corner, 3 modes | met | +0.047 ns func, +0.069 ns shift, +0.069 ns capture | sign-off `slack` |
| Scan ports, `scan_en` included | 4 ns | met in shift and capture at every corner; `scan_en` at worst 0.866 ns of setup (slow) and 0.422 ns of hold (fast) at its 8,682 endpoints | sign-off `slack`, `make check-scan-enable` |
| Clock pin slew, typical corner | at most 150 ps | 116 ps | sign-off `clocks` |
| Static IR drop, functional burst | 1.6% at the burst peak | 0.23% (2.78 mV) on VDD, 0.24% (2.92 mV) on VSS at 89.7 mW | sign-off `ir` |
| Static IR drop, shift | 2% at 1.25 x the larger peak | 0.33% (3.59 mV) at 112.1 mW | `make ir-shift` |
| Burst and shift peaks | stated | 89.7 mW burst, 37.9 mW shift | sign-off `power`, `make ir-shift` |
| Burst power, release 1.3 goal | at most 87.4 mW | 89.68 mW, open | sign-off `goals` |
| Cell area, release 1.3 goal | at most 1,160,000 um2 | 1,191,507 um2, open | sign-off `goals` |
| DRC, LVS, routing | clean | 0 DRC markers from the kit's main and extra rules (862 rules), LVS clean, 0 router violations | sign-off `drc`, `lvs`, `routing` |
| Antennas | none | 0 nets over the ratio by the technology LEF; 0 markers in the GDS with the SRAMs' gates and wire, a driver or diode counted only from the metal that joins it | sign-off `antenna`, `make antenna-gds` |
| Die area | at most 3,725,000 um2 | 3,709,069 um2 (2,428.80 x 1,527.12 um) | sign-off `goals` |
| Utilization | 54% at the floorplan | 54.0% at the floorplan, 58.8% routed | sign-off `placement` |
| Placed instances | about 33,000 (estimate) | 81,260 standard cells placed with the ten macros, 2,392 of them antenna diodes, 65,438 synthesized | sign-off `placement`, `size` |

The estimate of about 33,000 instances is set against the synthesized
netlist in the specification's table of cells by unit. `INTERP_TAPS` is at
its smallest value, 4, and nothing was added or cut to reach a size.

## Project's own checks

Each was run on the final database and views of run F20 by `make signoff`,
unless noted, and each has been seen to fail on a bad input, as noted.

| Check | Command | Result on F20 | Seen failing on |
|---|---|---|---|
| Scan shift through all eight chains, group pulses in turn, capture of one group | `make scan-sim` | SCAN PASS, 2,410 pulses a group through chains of 704 to 1,205 flops | a swapped chain, a capture gate fault, a mid-pattern test reset |
| `scan_en` timing at every test enable and group gate enable | `make check-scan-enable` | PASS in shift and capture at slow and fast on the antenna stage's extraction: 8,095 scan flops, 581 clock gates, 4 group gates and 2 other endpoints, worst setup 0.866 ns (slow) and hold 0.422 ns (fast) | release 1.3's constraints (no path to 8,581 pins), release 1.3's tree (hold -0.965 ns) |
| Shift IR drop, both peaks stated | `make ir-shift` | 0.30% (3.25 mV) on VDD, 0.33% (3.59 mV) on VSS | the old grid (2.4% and 2.7%), a missing activity file |
| Clock insertion and skew per clock and group | `make clock-skew` | clk 2.411 ns mean, 0.742 ns spread at slow, 0.39 to 0.60 ns within the groups; macros 0.77 to 1.06 ns ahead (run F19: 2.412 ns, 0.745 ns, 0.78 to 1.07 ns) | the tree without early macro taps |
| Floorplan, pins, layers and chains | `make check-final` | targets met | its own fault test (`make check-floorplan`) |
| Antenna ratios of the final GDS, the SRAMs' own gates and wire included, a driver or diode counted only from the metal that joins it | `make antenna-gds` | ANTENNA GDS PASS: 31 rules read, 0 markers (1,926 s) | the same GDS with its 2,392 diodes taken out (`make antenna-gds-bad`, run on F20's GDS beside its sign-off: 670 markers on 176 gate polygons, ratios up to 1,713); a hand-drawn layout of an inverter with 200 x 10 um of Metal2 on its input, not kept (12 markers, ratio 8,672), which passed with a diode joined on Metal1 |
| Four-state reset simulation | `bash scripts/xcheck.sh` | 357 cycles checked, 0 with an unknown control output | a copy whose `m_llr_tvalid` keeps its value in reset (19 cycles unknown) |
| Abstract against the final database | `make check-abstract` | 237 pins, sides, layers and size equal; the pin tables are identical to release 1.5's | a moved pin, an open TopMetal1, pins under obstructions, a wider block |
| Timing models against the block's port timing | `make check-model` | largest difference 0.084 ns slow, 0.052 ns typ, 0.036 ns fast; 0.167 ns allowed | the fast models timed at slow, an LLR arc 0.3 ns early |
| Shift-group map against the shift simulation | `make check-scan-map` | 8,095 flops on 8 chains, every position, group and the pulse order | two swapped positions, a missing flop, a wrong pulse order |
| Shift power of each group | `make shift-groups` | largest group 0 at 44.5 mW (41.2 mA) while it pulses, slow corner | group activity files whose macros lost their enables' states |
| Memory BIST against planted coupling faults | `make mbist-faults` | 39 of 39 marches as expected, no listed miss (in `make signoff` and CI) | the controller of release 1.1.1, which misses four cases (`make mbist-faults-bad`, in `make signoff` and CI) |
| RTL bench from an all-ones start | `make sim-ones` | all twelve runs pass on release 1.5's RTL and testbench, run in the development build (not part of `make signoff`) | the bank port's client check before the reset fix |
| Cells added by the flow, by kind; power by unit and kind; repair buffers by root net; power estimate at global route | `make cell-kinds`, `make power-units`, `make repair-nets`, `make power-estimate` | not run on run F20; run F14's results stand in the record of run F14 | as listed in the record of run F14 |

The planted faults of the view checks ran too: 9 faults caught, 0 missed.

## RTL freeze

The RTL is frozen at the commit "Keep every RTL register's name and
encoding through synthesis; drop two constant bits". Synthesized at that
commit the block has 63,841 cells with 903,903 um2 of cell area, or
1,019,927 um2 with every flip-flop at its scan twin's area, and ten macros
with 937,964 um2. At 54% starting utilization and 1.6 to 1 that gives a
core of 2,408.64 x 1,504.44 um and a die of 2,428.80 x 1,527.12 um
(3,709,069 um2), which the floorplan script holds as constants. The
specification's die-size section derives it. After the freeze an RTL change needs a reason from a report, a
review or a failing test, named in its commit message.

Since the freeze the RTL has changed six times, each for a failing test.
The bank port's client check waits for the first reset in simulation
(release 1.1), which left the netlist unchanged. The memory BIST controller
takes the compare flags of the march's last read into `mbist_fail`
(design review V1; ECO 1 of release 1.2, and in the RTL since release
1.3). Release 1.4 mends the carrier map, the combining of a branch without
signal and the order of the snapshot copy (design review V2 to V4).
Release 1.5 mends the combining beside a branch of noise alone (design
review V6). The block now synthesizes to 65,438 cells (sign-off `size`,
runs F19 and F20).

## Using the repository

The tools are those installed on the machine: Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, Python
3 with numpy and pytest, and the sign-off command `signoff`, which is the
project's sign-off; only its verdict SIGNOFF PASS counts as signed off.

| Command | Purpose |
|---|---|
| `make ci` | the test command that CI calls (`.ci/run`) |
| `make place` | synthesis, floorplan, scan, power grid and placement |
| `make gds` | clock trees, test-mode hold, routing, ECO, antenna stage, final database and GDS |
| `make views` | the hand-off views from `build/final`: abstract, netlists, timing models, SPEF and SDC for each corner and mode, and the shift-group map |
| `make check-views` | the views against the final database, the block's timing and the shift simulation, then each check's planted faults |
| `make signoff` | the whole `signoff run` of `signoff/bareilly_ceq.toml` on the final database, then the views, the own checks and both memory BIST fault targets, with `make antenna-gds` beside them |
| `make checks` | the project's own checks on the final database, `check-views` among them |
| `make early` | `signoff run --early` on the placed database |
| `make check-scan-enable` | setup and hold from `scan_en` to every test enable and group gate enable in shift and capture, at both corners (`SCAN_ENABLE_STAGE` names the stage, `antenna` in `make checks`) |
| `make check-floorplan` | floorplan and scan targets, with the check's own fault test |
| `make antenna-gds` | antenna ratios of the final GDS by the kit's antenna deck, made stricter at run time (in `make signoff`) |
| `make antenna-gds-bad` | the same on the final GDS with every diode taken out, which must fail |
| `make picture` | unit map and placement density of the final database (`PICTURE_ODB` names another) |
| `make cell-table` | synthesized cells and area by unit |
| `make cell-kinds` | cells that the flow added, by kind (`KINDS_INSTANCES` also writes the kind of every cell) |
| `make power-units` | sign-off's instance power by unit and by cell kind |
| `make repair-nets` | every electrical repair buffer by the net it serves, and every net's placement estimate against its extraction |
| `make power-estimate` | burst power estimate of a checkpoint with the pin activity of a sign-off run (an estimate on placement parasitics) |
| `make sram-timing` | SRAM setup, hold and read delay from the Liberty tables, and the macro clock lead |
| `make sim-ones` | every testbench run from an all-ones start, with the RTL assertions on |
| `make mbist-faults` | March C- through the BIST controller and a pilot and a work bank port with planted coupling faults, against the listed misses in `tests/mbist/known_misses` |
| `make mbist-faults-bad` | the same cases on a copy of the controller with the deliberate test fault of `tests/mbist/frozen_controller.patch`, which they must fail |
| `python3 model/gen_cases.py` | regenerates the test vectors in `tests/cases` |

Each stage is rebuilt when the content of its inputs changes. `build/`
holds every result and is rebuilt from the committed files.

## Hand-off views

`make views` builds the views from the final database in `build/final`:
both netlists, the abstract, a timing model of each corner written in a
session of its own, SPEF at sign-off's RC scale, the SDC of each mode and
corner, and the shift-group map. The integration notes describe each
view.

The views are not committed. Every view, the abstract and the timing
models among them, is rebuilt from the final database of a commit by
`make gds views`, so the chip team takes a commit and builds its views.
The pin tables of the integration notes are generated from the abstract
by `scripts/pin_tables.py` and committed with the notes.

## Documents

- `doc/specification.rst`: the datasheet, with the bit-exact signal
  processing, pipeline, memories, clock trees, power grid, placement and
  repair.
- `doc/interface.rst`: ports, registers, ordering rules and resets.
- `doc/integration.rst`: conditions on the chip and hand-off views.
- `doc/design_review.rst`: faults found in the plan and what covers them.
- `runs/runs.rst`: the table of runs and the records of those that decided
  something.
