# Bareilly-CEQ

Bareilly-CEQ is the two-branch channel estimator and soft demapper of an
ISDB-T receiver. It takes the carriers of both antenna branches from the
FFT, estimates each branch's channel from the scattered pilots, combines the
branches by maximal ratio and emits 5-bit LLRs toward the time
deinterleaver, 48 core cycles after each carrier. It is one flat hard block
on IHP SG13G2 at 120 MHz with ten single-port SRAM macros.

![Routed block](doc/images/layout_routed.png)

The routed block of release 1.2, from run F13's database of ECO 1 (`make
picture PICTURE_ODB=build/eco1/build/final/bareilly_ceq.odb`), with cells
coloured by unit:
pilot banks (A0 to A3, B0 to B3) in the west corners, work banks (W0, W1)
on the north and south edges, carriers in from the west, LLRs out to the
east, the register port on the north edge and the test pins on the south
edge.

## Release

Version 1.2 is released from commit b958e18. Release 1.2 is release 1.1.1
with ECO 1, a functional ECO of the memory BIST controller on the routed
database of release 1.1.1. Run F13, one uninterrupted `make signoff
RECORD=--record` from a clean clone of that commit, rebuilt the frozen
design's routed database, applied ECO 1 and ended in **SIGNOFF PASS** for
`signoff/bareilly_ceq_eco1.toml`, with `frozen` and every project check
passing on the ECO's outputs. `signoff run signoff/bareilly_ceq_eco1.toml
--release` on run F13's results passed too, with 30 checks, in 25 minutes
(`runs/f13_eco1.rst`). The
targets tables below and `runs/signoff.csv` are those of run F13.

Run F13 ran only the ECO's configuration. The frozen design's
configuration, `signoff/bareilly_ceq.toml`, was not run in run F13; run
F12 signed it off for release 1.1.1, CI runs its lock, design and bench on
every landing, and `make signoff-base` runs it whole.

Version 1.1.1 stays released from commit dfd7c42 (run F12), version 1.1
from commit 437edf1 (run F11) and version 1.0 from commit 6dfc04d (run
F6), each signed off and buildable from its commit.

### ECO 1

The RTL, testbench, constraints and flow of release 1.1.1 are frozen, so
that `make` rebuilds its routed database. ECO 1 is kept in `eco/`:

- `eco/ceq_mbist.patch` takes the compare flags of the march's last read
  into `mbist_fail` in the cycle that sets `mbist_done`, with no new
  register and no change to the cycle of `mbist_done` (specification,
  section 12).
- `eco/mbist_faults.patch` extends the fault cases to a work bank and to
  both ends of the array, and lists no miss.
- make copies the frozen design to `build/eco1`, applies both patches and
  synthesizes the copy with the base script and settings.
  `eco/netlist_diff.py` compares the two synthesized netlists on random
  patterns at every register, clock gate and macro input and finds one
  changed input, `mbist_fail`'s next state, with a cone of five cells.
- `eco/eco1.tcl` adds those cells to the frozen final database, removes
  the three gates that no longer drive a load, places the new cells in
  free sites with every start cell locked, routes the touched nets
  incrementally, checks antennas and fills. `eco/eco1_check.tcl` keeps
  the result only if it misses nothing that the start database met. The
  base final, GDS and view stages then run in the copy.

`signoff/bareilly_ceq_eco1.toml` includes the block's limits unchanged,
keeps every mode, crossing, scan setting, exception, workload and release
1.1 goal of the base configuration, and adds a `[frozen]` table against
the frozen design's final database and the ECO's own goals. The table
gives them against run F13.

| ECO 1 goal | Bound and reason | Run F13 |
|---|---|---|
| Cells added | at most 10: the five cone cells and an antenna diode on each new net | 5 |
| Cells removed | at most 3: the dead gates of the old cone | 3 (`_109568_`, `_109569_`, `_109570_`, under `except`) |
| Cells moved | 0 | 0 |
| Nets rerouted | at most 25: the 18 nets of the added and removed cells' pins and a few neighbours that the router moves | 21 |
| Setup, slow, each mode | run F12's less 20 ps | +0.238 ns func, +2.413 ns shift, +1.905 ns capture |
| Hold, slow and fast, each mode | run F12's less 5 ps | +0.195/+0.056 ns func, +0.216/+0.051 ns shift, +0.216/+0.051 ns capture |
| Burst power | run F12's plus 0.5%, 91.49 mW | 91.04 mW |
| IR drop | run F12's plus 0.01 points, 0.196% | 0.19% |

Nothing changed at the pins: the abstract and pin tables equal release
1.1.1's. The clock-to-output of `mbist_fail` is up to 18 ps shorter at the
slow corner, and every other arc of the timing models moved by at most
10 ps (integration notes, section 9).

### Survivors of release 1.1

Sign-off's mutant check of release 1.1 left seven survivors. Three are
caught since release 1.1.1, and the specification shows that the other
four change nothing that a port shows in functional mode. The design
review (section 3) gives every case. The ECO's configuration draws the
same 50 mutants from the patched RTL, and run F13 gave the same verdicts:
30 of 30 and 16 of 20, with the same four survivors.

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
fixes it in release 1.2. The fault is still present in the database of
release 1.1.1 (and of 1.1 and 1.0), and the frozen design's `make
mbist-faults` still shows it as its one listed miss. The ECO's fault cases
(`make eco1-mbist-faults`) catch all 37 planted faults, and the frozen
controller misses four of them (`make eco1-mbist-faults-frozen`). Design
review section 3 (V1) gives the case.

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

These targets of release 1.1 are missed, and stay missed in releases
1.1.1 and 1.2, whose runs F12 and F13 repeat run F11's clock tree. Each is a row of
`signoff/pending` with its best figure and cause:

- Mean insertion 2.511 ns (best 2.323 ns, run F8): the trunk from the
  west pin to the hub, the group mux's load and five tree levels over a
  group that spans the die set it, and the region level adds a stage.
- Register spread 0.73 ns over all registers and 0.39 to 0.57 ns within the
  groups (best 0.68 ns and 0.29 to 0.66 ns, run F8): the region and leaf
  stages' delays follow their loads, and free registers arrive earlier
  than gated ones.
- Macro lead 0.95 to 1.20 ns against the window of 1.55 to 5.41 ns: the hub offers
  no earlier clock, and hold buffers on the macro inputs meet the input
  hold.

Each was missed by the tree trials D1 to D8, by runs F7 and F8, and by the
region trials R1 to R6 and runs F9 to F11 (`runs/d1_clock_distribution.rst`,
`runs/f8_release.rst`, `runs/r1_clock_regions.rst`, `runs/f9_release.rst`).

These are known limits of the flow that no sign-off check fails on:

- The ECO stage keeps a result that has fewer misses than the routed
  database it started from, even when one of its misses is new. In run F9
  it traded two SRAM output loads for a new slew miss at bank B2's
  `A_ADDR[4]`, which sign-off then failed (`runs/f9_release.rst`). A second
  ECO round on the remaining misses is not built.
- `macro_clock_early` in the route settings (1.25 ns) only sets a warning
  threshold for the macro clock lead, and it lies below the lead window of
  1.55 to 5.41 ns derived from the tree (specification, section 13.3).

## Targets and results

Figures come from run F13 (`make signoff RECORD=--record` in a clean clone
of commit b958e18, on six threads, twelve in detailed routing and the
ECOs, and eight for sign-off) on the database of ECO 1, unless the last
column names another source. Sign-off timing uses extracted parasitics at max RC for the
slow corner and min RC for the fast one, 5% derates and the uncertainties
of the specification.

| Target | Required | Measured | Source |
|---|---|---|---|
| Symbol of both branches, mode 3 | at most 11,234 cycles | 11,234 | sign-off `bench`, `+test=workload` |
| Both impulse responses | within a symbol (plan 9,000) | 8,600 cycles | sign-off `bench` |
| Carrier-to-LLR latency | at most 52, fixed | 48, spread 0 | sign-off `bench`, every beat of every run |
| Bit-exact against the model | every beat | 10 vector sets, every beat | sign-off `bench` |
| Gate-level runs, synthesized and final netlist | every run from 4 starts | 24 of 24 | sign-off `gatesim` |
| RTL coverage over all runs | 90% of lines and of branches | 99.84% / 99.82% | sign-off `coverage` |
| Mutants caught | 26 of 30 / 14 of 20 | 30 of 30 / 16 of 20; the four survivors change no port (see Release) | sign-off `mutants` |
| Memory BIST, every read reported | every planted fault | 37 of 37 planted coupling faults in a pilot and a work bank | `make eco1-mbist-faults` |
| Setup, slow corner, 3 modes | met | +0.238 ns func, +2.413 ns shift, +1.905 ns capture | sign-off `slack` |
| Hold, fast corner, 3 modes | met | +0.056 ns func, +0.051 ns shift, +0.051 ns capture | sign-off `slack` |
| Clock pin slew, typical corner | at most 150 ps | 117 ps | sign-off `clocks` |
| Static IR drop, functional burst | 1.6% at the burst peak | 0.17% on VDD, 0.19% (2.24 mV) on VSS at 91.0 mW | sign-off `ir` |
| Static IR drop, shift | 2% at 1.25 x the larger peak | 0.23% (2.5 mV) at 113.8 mW | `make ir-shift` |
| Burst and shift peaks | stated | 91.0 mW burst, 38.3 mW shift | sign-off `power`, `make ir-shift` |
| DRC, LVS, routing | clean | 0 DRC markers, LVS clean, 0 router violations | sign-off `drc`, `lvs`, `routing` |
| Antennas | none | 0 nets over the ratio | sign-off `antenna` |
| Die area | at most 3,725,000 um2 | 3,709,069 um2 (2,428.80 x 1,527.12 um) | sign-off `goals` |
| Utilization | 54% at the floorplan | 54.0% at the floorplan, 59.1% routed | sign-off `placement` |
| Placed instances | about 33,000 (estimate) | 79,342 placed with the ten macros (79,332 standard cells, sign-off `placed_cells`), 64,268 synthesized from the patched RTL | sign-off `size` |

The estimate of about 33,000 instances is set against the synthesized
netlist in the specification's table of cells by unit. The patched RTL
synthesizes to 437 more cells than the frozen RTL because ABC maps the
whole netlist again; the routed block gained two. `INTERP_TAPS` is at
its smallest value, 4, and nothing was added or cut to reach a size.

## Project's own checks

Each was run on the final database and views of ECO 1 by `make signoff`
in run F13 (as `make eco1-checks`), unless noted, and each has been seen to
fail on a bad input, as noted. Run F13 printed the same results as runs
F11 and F12.

| Check | Command | Result on F13 | Seen failing on |
|---|---|---|---|
| Scan shift through all eight chains, group pulses in turn, capture of one group | `make scan-sim` | SCAN PASS, 2,324 pulses a group through chains of 707 to 1,162 flops | a swapped chain, a capture gate fault, a mid-pattern test reset |
| Shift IR drop, both peaks stated | `make ir-shift` | 0.21% (2.26 mV) on VDD, 0.23% (2.48 mV) on VSS | the old grid (2.4% and 2.7%), a missing activity file |
| Clock insertion and skew per clock and group | `make clock-skew` | clk 2.511 ns mean, 0.73 ns spread at slow; macros 0.95 to 1.20 ns ahead (run F6: 3.26 ns, 1.07 ns, 0.47 to 0.74 ns) | the tree without early macro taps |
| Cells added by the flow, by kind | `make cell-kinds` | 15,499 added, 3,072 clock tree, 803 hold (run F6: 16,303, 3,343, 1,723) | a missing stage database, the final netlist given as the synthesized one |
| RTL bench from an all-ones start | `make sim-ones` | every bench test of release 1.1.1 passes with assertions on (run on commit 70ab85e, whose testbench is release 1.1.1's; not part of `make signoff`) | the bank port's client check before the reset fix |
| Snapshot phase of the phase logic | `make formal` | proved by k-induction in under a second (in CI; not part of `make signoff`) | a wrong property, copies whose acquisition keeps the age, whose forced phase sets age 4, or whose `n` counts idle cycles |
| Memory BIST of ECO 1 against planted coupling faults | `make eco1-mbist-faults` | 39 of 39 marches as expected, no listed miss (in `make signoff` and CI) | the frozen controller, which misses four cases (`make eco1-mbist-faults-frozen`, probe P13) |
| Memory BIST of the frozen design | `make mbist-faults` | 8 of 9 marches as expected; the victim-511 case is the one listed miss, the known fault of release 1.1.1 (in CI; not part of `make signoff`) | an empty miss list, another case listed, the planted faults turned off |
| Floorplan, pins, layers and chains | `make check-final` | targets met | its own fault test (`make check-floorplan`) |
| Four-state reset simulation | `bash scripts/xcheck.sh` | 357 cycles checked, 0 with an unknown control output | a copy whose `m_llr_tvalid` keeps its value in reset (19 cycles unknown) |
| Abstract against the final database | `make check-abstract` | 237 pins, sides, layers and size equal | a moved pin, an open TopMetal1, pins under obstructions, a wider block |
| Timing models against the block's port timing | `make check-model` | largest difference 0.084 ns slow, 0.052 ns typ, 0.036 ns fast; 0.167 ns allowed | the fast models timed at slow, an LLR arc 0.3 ns early |
| Shift-group map against the shift simulation | `make check-scan-map` | 7,979 flops on 8 chains, every position, group and the pulse order | two swapped positions, a missing flop, a wrong pulse order |
| Shift power of each group | `make shift-groups` | largest group 0 at 44.8 mW (41.5 mA) while it pulses, slow corner | group activity files whose macros lost their enables' states |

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
| `make signoff` | release 1.2: the frozen design's flow, ECO 1, the whole `signoff run` of `signoff/bareilly_ceq_eco1.toml`, then the ECO's views and the own checks |
| `make signoff-base` | the whole `signoff run` of the frozen design, then its views and the own checks |
| `make eco1` | the patched copy in `build/eco1`, its synthesis, the netlist difference and the ECO stage on the frozen final database |
| `make eco1-gds`, `make eco1-views`, `make eco1-checks` | the base final, GDS and view stages and the own checks, on the ECO's database in the copy |
| `make eco1-mbist-faults` | the ECO's fault cases on the patched controller; `eco1-mbist-faults-frozen` runs them on the frozen controller, which must fail |
| `make checks` | the project's own checks on the final database, `check-views` among them |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan and scan targets, with the check's own fault test |
| `make picture` | unit map and placement density of the final database (`PICTURE_ODB` names another) |
| `make cell-table` | synthesized cells and area by unit |
| `make sram-timing` | SRAM setup, hold and read delay from the Liberty tables, and the macro clock lead |
| `make sim-ones` | every testbench run from an all-ones start, with the RTL assertions on |
| `make formal` | the proof of the snapshot phase on the phase logic (`tests/formal`) |
| `make mbist-faults` | March C- through the BIST controller and a pilot bank port with planted coupling faults, against the listed misses in `tests/mbist/known_misses` |
| `python3 model/gen_cases.py` | regenerates the test vectors in `tests/cases` |

Each stage is rebuilt when the content of its inputs changes. `build/`
holds every result and is rebuilt from the committed files.

## Hand-off views

`make eco1-views` builds the views of release 1.2 from the final database
of ECO 1 in `build/eco1/build/final`, with the base view scripts, and
`make views` those of the frozen design from `build/final`. Each builds
both netlists, the abstract, a timing model of each corner written in a
session of its own, SPEF at sign-off's RC scale, the SDC of each mode and
corner, and the shift-group map. In run F11, `make views checks` took 7
minutes after the 86 minutes of flow and sign-off, with at most four
sessions of one thread at a time for the views. The integration notes
describe each view.

The views are not committed. Every view, the abstract and the timing
models among them, is rebuilt from the final database of a commit by
`make eco1-views` (release 1.2) or `make gds views` (earlier releases), so
the chip team takes a commit and builds its views.
The pin tables of the integration notes are generated from the abstract
by `scripts/pin_tables.py` and committed with the notes.

## Documents

- `doc/specification.rst`: the datasheet, with the bit-exact signal
  processing, pipeline, memories, clock trees and power grid.
- `doc/interface.rst`: ports, registers, ordering rules and resets.
- `doc/integration.rst`: conditions on the chip and hand-off views.
- `doc/design_review.rst`: faults found in the plan and what covers them.
- `runs/runs.rst`: the table of runs and the records of those that decided
  something.
