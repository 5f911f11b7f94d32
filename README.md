# Bareilly-CEQ

Bareilly-CEQ is the two-branch channel estimator and soft demapper of an
ISDB-T receiver. It takes the carriers of both antenna branches from the
FFT, estimates each branch's channel from the scattered pilots, combines the
branches by maximal ratio and emits 5-bit LLRs toward the time
deinterleaver, 48 core cycles after each carrier. It is one flat hard block
on IHP SG13G2 at 120 MHz with ten single-port SRAM macros.

![Routed block](doc/images/layout_routed.png)

The routed block of release 1.3, from run F14's final database (`make
picture`), with cells coloured by unit:
pilot banks (A0 to A3, B0 to B3) in the west corners, work banks (W0, W1)
on the north and south edges, carriers in from the west, LLRs out to the
east, the register port on the north edge and the test pins on the south
edge.

## Release

Version 1.3 is built from commit 2f37806 by run F14, one uninterrupted
`make signoff RECORD=--record` from a clean clone of that commit. Release
1.3 is release 1.2's function re-implemented for power and area, with the
same outline, pins, pin order, macro slots, power grid, clock distribution
and scan chains. Its RTL is release 1.2's, with ECO 1 folded into
`rtl/ceq_mbist.sv` (see RTL freeze), and its flow recovers the cells that
release 1.2's repair added (specification, section 16).

Run F14 took 89 minutes and ended in **SIGNOFF FAIL** on one check,
`goals`: release 1.3's burst power goal (88.02 mW against 87.4 mW) and
cell area goal (1,162,972 um2 against 1,160,000 um2) are missed. Every
other check of sign-off passed, as did every project check on run F14's
outputs (record of run F14). With the two goals now rows of
`signoff/pending`, sign-off of the same results gives SIGNOFF OPEN (28
checks passed, `goals` open, in 32 minutes with its own output folder), so
release 1.3 is not signed off. `signoff run --release` was not run,
because its bars allow nothing open. The targets tables below and
`runs/signoff.csv` are those of run F14.

Version 1.2 stays released from commit b958e18 (run F13), version 1.1.1
from commit dfd7c42 (run F12), version 1.1 from commit 437edf1 (run F11)
and version 1.0 from commit 6dfc04d (run F6), each signed off and
buildable from its commit. ECO 1 of release 1.2, its patches, its stage
(`eco/eco1.tcl`), its netlist comparison, its configuration
(`signoff/bareilly_ceq_eco1.toml`) and its make targets are in commit
b958e18 and left main with the fold.

### Recovery of release 1.3

Run B1 is release 1.2's flow on the folded RTL. It showed where release
1.2's 10,054 electrical repair cells came from (record of run B1): a
global placement that repaired against Liberty's slew limit and a
placement repair that buffered the same nets again at 0.6 ns, a slew target
that buffered short nets no sign-off limit asks for, a `scan_en` tree of
20 levels, and a slew margin that followed no measured bound. Trials Q1 to
Q10 took the causes one at a time and were judged at placement or global
route (record of runs Q1 to Q10). Release 1.3 keeps these changes:

- global placement repairs against the flow's slew limit, and the wire
  length rule goes;
- the flow's slew limit is 1.0 ns with a 10% margin, the 90th percentile
  of the measured ratio of extracted to estimated slew, and the SRAM
  inputs' 0.6 ns gets a 40% margin at global route;
- `scan_en` and `test_mode`, held in every mode, get trees of the fewest
  buffers the fanout limit allows and are repaired to 1.6 ns;
- tie loads are grouped by location into groups of eight;
- global placement runs at a target density of 0.78.

Power recovery by downsizing was tried and is not used: it swapped repair
buffers for delay cells and left setup at -0.217 ns (trial Q4). The table
sets run F14 against run F13 by kind (`make cell-kinds`, `make
power-units`).

| Item | Run F13 (release 1.2) | Release 1.3 target | Run F14 |
|---|---|---|---|
| Burst power, sign-off `power_mw` | 91.04 mW | at most 87.4 mW | 88.02 mW, open |
| Combinational and clock network | 26.55 and 17.73 mW | clock at most 21 mW | 24.01 and 17.22 mW |
| Sequential and macros | 32.91 and 13.85 mW | kept | 32.94 and 13.85 mW |
| Cell area, sign-off `cell_area_um2` | 1,202,078 um2 | at most 1,160,000 um2 | 1,162,972 um2, open |
| Setup, func, slow | +0.238 ns | at least +0.10 ns | +0.174 ns, met |
| Electrical repair (`make cell-kinds`) | 10,054 cells, 109,588 um2, 8.62 mW | fewer | 7,962 cells, 70,239 um2, 6.45 mW |
| Cells resized by the flow | 1,234 cells, +10,759 um2 | fewer | 598 cells, +5,278 um2 |
| Hold buffers | 803 | at most 803 | 770, met |
| Clock tree | 3,072 cells, 43,665 um2 | kept | 3,087 cells, 43,644 um2 |
| Placed standard cells | 79,332 | | 77,655 |
| Wire length | 4,376,131 um | | 3,948,841 um |
| Shift power, slow | 38.3 mW | | 37.5 mW |
| Shift IR drop, VDD and VSS | 0.21% and 0.23% | at most 2% | 0.19% and 0.23% |
| `clk` mean insertion and spread, slow | 2.511 ns, 0.73 ns | 2.2 ns, 0.5 ns (release 1.1) | 2.432 ns, 0.68 ns, open |

Against run B1, the same RTL on release 1.2's flow (91.46 mW, 1,205,838
um2), the power fell by 3.44 mW and the cell area by 42,866 um2. Of the
first, 2.25 mW is in the combinational group and 1.21 mW in the clock
network, whose wires the denser placement shortened.

### Survivors of release 1.1

Sign-off's mutant check of release 1.1 left seven survivors. Three are
caught since release 1.1.1, and the specification shows that the other
four change nothing that a port shows in functional mode. The design
review (section 3) gives every case. Release 1.3's configuration draws
the same 50 mutants from the folded RTL as release 1.2's did, with the
same verdicts in run F14 and in CI: 30 of 30 and 16 of 20, with the same
four survivors.

| Mutant | Release 1.1.1 |
|---|---|
| Bit 1 of branch B's prebuffered grid-3 pilot inverted | caught by `+test=mode1` (faded set) |
| Bit 6 of the transform's sine table inverted | caught by `+test=echo12` (threshold set) |
| Work bank W0's `A_BIST_CLK` inverted | caught by `+test=mbist` (march over a busy transform engine) |
| Branch A's count-stage valid reset to 1 | not caught: the mutated netlist holds the valid high in every cycle, extra valid cycles reload held values, and stage 3 needs `carrier_accept` (specification, section 9) |
| Branch B's held first-write flag inverted | not caught: the mutated netlist's flag alternates every cycle, and every carrier reads it an odd number of edges after it was taken, when it is right (specification, section 4.3) |
| Bit 1 of the start phase stuck at 1 in the written-flag lookup | not caught: only first-round codes change, and they are rewritten before any symbol emits (specification, section 3.4) |
| Snapshot inverted as the load condition of the transform's phase | not caught: the phase is stable for two cycles before any snapshot (specification, section 6.1; `make formal`) |

The arguments for the count-stage valid, the first-write flag and the
start phase hold in functional mode. In capture only one clock group
moves at a time, and the datapath outputs carry no specified values
there.

### Known fault of release 1.1.1

The memory BIST controller of release 1.1.1 takes `mbist_fail` one cycle
before the compare of the march's last read (word 511 in the last element)
reaches it, so a fault that only that read shows is not reported. ECO 1
fixed it in release 1.2, and release 1.3 carries the fix in its RTL. The
fault is still present in the databases of releases 1.1.1, 1.1 and 1.0.
`make mbist-faults` catches all 37 planted faults with no listed miss,
and `make mbist-faults-bad` applies `tests/mbist/frozen_controller.patch`,
a deliberate test fault that restores release 1.1.1's controller in a
copy, and passes only because the same cases then miss four faults.
Design review section 3 (V1) gives the case.

### Clock distribution of release 1.1

Release 1.1 takes the same frozen RTL and outline and builds a designed
clock distribution: the group muxes and gates at a hub, trunks from the
clock pins, a copy of each clock gate or a buffer as the region driver
over the leaf buffers of every register, one tree per group, and branches
of their own for the macros (specification, section 14.1). The table
gives the targets of release 1.1 for both releases.

| Item | Release 1.0 (run F6) | Release 1.1 target | Release 1.1 (run F11) |
|---|---|---|---|
| `clk` mean register insertion, slow, func | 3.26 ns | at most 2.2 ns | 2.511 ns, open |
| `clk` register spread within each group, slow | 0.48 to 0.73 ns | at most 0.35 ns | 0.39 to 0.57 ns, open |
| `clk` register spread over all registers, slow | 1.07 ns | at most 0.5 ns | 0.73 ns, open |
| Macro clock lead | 0.47 to 0.74 ns (window stated 1.26 to 2.02) | inside the window derived from the tree | 0.95 to 1.20 ns against 1.55 to 5.41 ns, open |
| Func setup, slow, routed database before the ECO | -0.126 ns (probe F5) | at least +0.10 ns | +0.237 ns (probe P11), met |
| Hold, fast, every mode, before the ECO | +0.027 ns | met | +0.051 ns (probe P11), met |
| Clock pin slew, typical, before the ECO | 152 ps (probe F5), 105 ps after | at most 150 ps, no clock net left to the ECO | 116.8 ps (probe P11), no clock net buffered by the ECO, met |
| Clock network power, sign-off `clock_power_mw` | 24.97 mW | at most 21 mW | 17.73 mW, met |
| Burst power, sign-off `power_mw` | 98.32 mW | below 98.3 mW | 91.04 mW, met |
| Hold buffers inserted (`make cell-kinds`) | 1,723 | fewer than in 1.0 | 803, met |

Everything else of release 1.0 is kept in release 1.1: the limits, the
outline, the macro slots, the pin sides, the RTL apart from the bank
port's simulation check, SIGNOFF PASS in every mode and every project
check. The flow's test-mode timing loads one corner a session, as
sign-off does, and agrees with sign-off on every endpoint of run F6
(`runs/d1_clock_distribution.rst`). A region for the transform engine
cost 14% of placed wire length for 28 ps of slack (run P3), so the
placer's position is kept.

### Open

Release 1.3 misses two of its own targets, and the three clock targets of
release 1.1 stay missed. Each is a row of `signoff/pending` with its best
figure and cause:

- Burst power 88.02 mW against 87.4 mW (run F14). The repair that is left
  draws 6.45 mW, most of it in the fanout trees that the kit's limit of
  eight needs, and the flops and the clock network, which the release
  keeps, draw 50.2 mW. The slew limit (trials Q5, Q8, Q10), fanout trees
  built by location (Q6) and the placement density (run F14, and 0.85 in
  run F15, which left setup at +0.040 ns on its routed block) were each
  tried.
- Cell area 1,162,972 um2 against 1,160,000 um2 (run F14). A slew limit of
  1.25 ns reached 1,156,756 um2 at global route (Q10) but left +0.001 ns
  of setup there and 808 hold buffers, over run F13's 803.
- Mean insertion 2.432 ns against 2.2 ns (best 2.323 ns, run F8): the trunk
  from the west pin to the hub, the group mux's load and five tree levels
  over a group that spans the die set it, and the region level adds a
  stage.
- Register spread 0.68 ns over all registers and 0.37 to 0.54 ns within
  the groups (best 0.68 ns and 0.29 to 0.66 ns, run F8): the region and
  leaf stages' delays follow their loads, and free registers arrive
  earlier than gated ones.
- Macro lead 0.87 to 1.09 ns against the window of 1.55 to 5.41 ns: the
  hub offers no earlier clock, and hold buffers on the macro inputs meet
  the input hold.

The clock targets were missed by the tree trials D1 to D8, by runs F7 and
F8, and by the region trials R1 to R6 and runs F9 to F11
(`runs/d1_clock_distribution.rst`, `runs/f8_release.rst`,
`runs/r1_clock_regions.rst`, `runs/f9_release.rst`).

These are known limits of the flow that no sign-off check fails on:

- The ECO stage counts antenna diodes as fanout, where sign-off does not,
  and keeps a result that has fewer misses than the routed database it
  started from, even when one of its misses is new. In run F9
  it traded two SRAM output loads for a new slew miss at bank B2's
  `A_ADDR[4]`, which sign-off then failed (`runs/f9_release.rst`). A second
  ECO round on the remaining misses is not built.
- `macro_clock_early` in the route settings (1.25 ns) only sets a warning
  threshold for the macro clock lead, and it lies below the lead window of
  1.55 to 5.41 ns derived from the tree (specification, section 13.3).

## Targets and results

Figures come from run F14 (`make signoff RECORD=--record` in a clean clone
of commit 2f37806, on six threads, twelve in detailed routing and the
ECO, and eight for sign-off), unless the last column names another
source. Sign-off timing uses extracted parasitics at max RC for the slow
corner and min RC for the fast one, 5% derates and the uncertainties of
the specification.

| Target | Required | Measured | Source |
|---|---|---|---|
| Symbol of both branches, mode 3 | at most 11,234 cycles | 11,234 | sign-off `bench`, `+test=workload` |
| Both impulse responses | within a symbol (plan 9,000) | 8,600 cycles | sign-off `bench` |
| Carrier-to-LLR latency | at most 52, fixed | 48, spread 0 | sign-off `bench`, every beat of every run |
| Bit-exact against the model | every beat | 10 vector sets, every beat | sign-off `bench` |
| Gate-level runs, synthesized and final netlist | every run from 4 starts | 24 of 24 | sign-off `gatesim` |
| Final netlist against the RTL | equal | 25,993 of 26,205 compare points proved; the next states of 212 registers rest on 64 random runs of 20,000 cycles with no difference, and are not proved | sign-off `rtl` |
| RTL coverage over all runs | 90% of lines and of branches | 99.84% / 99.82% | sign-off `coverage` |
| Mutants caught | 26 of 30 / 14 of 20 | 30 of 30 / 16 of 20; the four survivors change no port (see Release) | sign-off `mutants` |
| Memory BIST, every read reported | every planted fault | 37 of 37 planted coupling faults in a pilot and a work bank | `make mbist-faults` |
| Setup, slow corner, 3 modes | met | +0.174 ns func, +2.465 ns shift, +1.841 ns capture | sign-off `slack` |
| Hold, fast corner, 3 modes | met | +0.058 ns func, +0.074 ns shift, +0.074 ns capture | sign-off `slack` |
| Clock pin slew, typical corner | at most 150 ps | 116 ps | sign-off `clocks` |
| Static IR drop, functional burst | 1.6% at the burst peak | 0.16% on VDD, 0.19% (2.27 mV) on VSS at 88.0 mW | sign-off `ir` |
| Static IR drop, shift | 2% at 1.25 x the larger peak | 0.23% (2.50 mV) at 110.0 mW | `make ir-shift` |
| Burst and shift peaks | stated | 88.0 mW burst, 37.5 mW shift | sign-off `power`, `make ir-shift` |
| Burst power, release 1.3 | at most 87.4 mW | 88.02 mW, open | sign-off `goals` |
| Cell area, release 1.3 | at most 1,160,000 um2 | 1,162,972 um2, open | sign-off `goals` |
| DRC, LVS, routing | clean | 0 DRC markers, LVS clean, 0 router violations | sign-off `drc`, `lvs`, `routing` |
| Antennas | none | 0 nets over the ratio | sign-off `antenna` |
| Die area | at most 3,725,000 um2 | 3,709,069 um2 (2,428.80 x 1,527.12 um) | sign-off `goals` |
| Utilization | 54% at the floorplan | 54.0% at the floorplan, 58.0% routed | sign-off `placement` |
| Placed instances | about 33,000 (estimate) | 77,665 placed with the ten macros (77,655 standard cells, sign-off `placed_cells`), 64,268 synthesized | sign-off `size` |

The estimate of about 33,000 instances is set against the synthesized
netlist in the specification's table of cells by unit. The folded RTL
synthesizes to 437 more cells than the frozen RTL of release 1.1.1
because ABC maps the whole netlist again. `INTERP_TAPS` is at its smallest
value, 4, and nothing was added or cut to reach a size.

## Project's own checks

Each was run on the final database and views of run F14 by `make signoff`,
unless noted, and each has been seen to fail on a bad input, as noted.

| Check | Command | Result on F14 | Seen failing on |
|---|---|---|---|
| Scan shift through all eight chains, group pulses in turn, capture of one group | `make scan-sim` | SCAN PASS, 2,324 pulses a group through chains of 707 to 1,162 flops | a swapped chain, a capture gate fault, a mid-pattern test reset |
| Shift IR drop, both peaks stated | `make ir-shift` | 0.19% (2.03 mV) on VDD, 0.23% (2.50 mV) on VSS | the old grid (2.4% and 2.7%), a missing activity file |
| Clock insertion and skew per clock and group | `make clock-skew` | clk 2.432 ns mean, 0.68 ns spread at slow; macros 0.87 to 1.09 ns ahead (run F13: 2.511 ns, 0.73 ns, 0.95 to 1.20 ns) | the tree without early macro taps |
| Cells added by the flow, by kind | `make cell-kinds` | 13,387 added: 7,962 electrical repair (70,239 um2), 3,087 clock tree, 770 hold, 152 setup, 203 port, 146 diodes, 1,083 ties (run F13: 10,054 electrical repair, 109,588 um2, 803 hold); run after `make signoff` | a missing stage database, the final netlist given as the synthesized one |
| Power by unit and kind | `make power-units` | 88.02 mW, of which 6.45 mW in electrical repair (run F13: 8.62 mW); run after `make signoff` | a kinds table without some cells, a power table without the fill, a netlist without a cell, a short line |
| Repair buffers by root net, estimates against extraction | `make repair-nets` | 7,962 buffers on 3,813 root nets; run after `make signoff` | a missing power table, a cut power table, a missing SPEF |
| Burst power estimate at global route | `make power-estimate` | 86.07 mW on run F14's global-routed database (an estimate; sign-off read 88.02 mW on the routed one) | a missing activity file |
| RTL bench from an all-ones start | `make sim-ones` | every bench test of release 1.1.1 passes with assertions on (run on commit 70ab85e, whose testbench is release 1.1.1's; not part of `make signoff`) | the bank port's client check before the reset fix |
| Snapshot phase of the phase logic | `make formal` | proved by k-induction in under a second (in CI; not part of `make signoff`) | a wrong property, copies whose acquisition keeps the age, whose forced phase sets age 4, or whose `n` counts idle cycles |
| Memory BIST against planted coupling faults | `make mbist-faults` | 39 of 39 marches as expected, no listed miss (in `make signoff` and CI) | the controller of release 1.1.1, which misses four cases (`make mbist-faults-bad`, in `make signoff` and CI) |
| Floorplan, pins, layers and chains | `make check-final` | targets met | its own fault test (`make check-floorplan`) |
| Four-state reset simulation | `bash scripts/xcheck.sh` | 357 cycles checked, 0 with an unknown control output | a copy whose `m_llr_tvalid` keeps its value in reset (19 cycles unknown) |
| Abstract against the final database | `make check-abstract` | 237 pins, sides, layers and size equal; the abstract is byte-identical to run F13's | a moved pin, an open TopMetal1, pins under obstructions, a wider block |
| Timing models against the block's port timing | `make check-model` | largest difference 0.084 ns slow, 0.052 ns typ, 0.036 ns fast; 0.167 ns allowed | the fast models timed at slow, an LLR arc 0.3 ns early |
| Shift-group map against the shift simulation | `make check-scan-map` | 7,979 flops on 8 chains, every position, group and the pulse order | two swapped positions, a missing flop, a wrong pulse order |
| Shift power of each group | `make shift-groups` | largest group 0 at 44.5 mW (41.2 mA) while it pulses, slow corner | group activity files whose macros lost their enables' states |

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

Since the freeze the RTL has changed twice. The bank port's client check
waits for the first reset in simulation (release 1.1, a failing all-ones
start), which left the netlist unchanged. The memory BIST controller takes
the compare flags of the march's last read into `mbist_fail` (release
1.2's ECO 1, design review section 3, V1). Release 1.2 applied that change
as a patch on the routed database, and from release 1.3 it is part of
`rtl/ceq_mbist.sv`, so the block synthesizes to 64,278 cells with
907,141 um2 of cell area.

## Using the repository

The tools are those installed on the machine: Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, Python
3 with numpy and pytest, and the sign-off command `signoff`, which is the
project's sign-off; only its verdict SIGNOFF PASS counts as signed off.

| Command | Purpose |
|---|---|
| `make ci` | the test command that CI calls (`.ci/run`) |
| `make place` | synthesis, floorplan, scan, power grid and placement |
| `make gds` | clock trees, test-mode hold, routing, ECO, final database and GDS |
| `make views` | the hand-off views from `build/final`: abstract, netlists, timing models, SPEF and SDC for each corner and mode, and the shift-group map |
| `make check-views` | the views against the final database, the block's timing and the shift simulation, then each check's planted faults |
| `make signoff` | the whole `signoff run` of `signoff/bareilly_ceq.toml` on the final database, then the views, the own checks and both memory BIST fault targets |
| `make checks` | the project's own checks on the final database, `check-views` among them |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan and scan targets, with the check's own fault test |
| `make picture` | unit map and placement density of the final database (`PICTURE_ODB` names another) |
| `make cell-table` | synthesized cells and area by unit |
| `make cell-kinds` | cells that the flow added, by kind (`KINDS_INSTANCES` also writes the kind of every cell) |
| `make power-units` | sign-off's instance power by unit and by cell kind |
| `make repair-nets` | every electrical repair buffer by the net it serves, and every net's placement estimate against its extraction |
| `make power-estimate` | burst power estimate of a checkpoint with the pin activity of a sign-off run (an estimate on placement parasitics) |
| `make sram-timing` | SRAM setup, hold and read delay from the Liberty tables, and the macro clock lead |
| `make sim-ones` | every testbench run from an all-ones start, with the RTL assertions on |
| `make formal` | the proof of the snapshot phase on the phase logic (`tests/formal`) |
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
