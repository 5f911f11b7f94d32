# Bareilly-CEQ

Bareilly-CEQ is the two-branch channel estimator and soft demapper of an
ISDB-T receiver. It takes the carriers of both antenna branches from the
FFT, estimates each branch's channel from the scattered pilots, combines the
branches by maximal ratio and emits 5-bit LLRs toward the time
deinterleaver, 48 core cycles after each carrier. It is one flat hard block
on IHP SG13G2 at 120 MHz with ten single-port SRAM macros.

![Placed block](doc/images/layout_placed.png)

The picture shows the placed block of the frozen RTL: pilot banks in the
west corners, work banks beside them on the north and south edges, logic in
the centre and east, and the power grid on top.

**The design is not signed off.** The first full pass (run F1 in
`runs/runs.rst`) ended with SIGNOFF FAIL; every open item is listed in
`signoff/pending` with its figure. The first ECO on its routed database
(run E1) repaired timing but stopped in routing, and the ECO script has
been changed since without a new run.

## Targets and results

Figures come from the whole sign-off run of run F1 (`make signoff` in a
clean clone of commit "Give the router its layers by set_routing_layers
only", with the two later fixes to GDS streaming; RTL before the freeze),
unless the last column names another run. Sign-off timing uses
extracted parasitics, 5% derates and the uncertainties of the
specification.

| Target | Required | Measured | Run |
|---|---|---|---|
| Symbol of both branches, mode 3 | at most 11,234 cycles | 11,234 | bench, `+test=workload` |
| Both impulse responses | within a symbol (plan 9,000) | 8,600 cycles | bench, `FIGURE ir_cycles` |
| Carrier-to-LLR latency | at most 52, fixed | 48, spread 0 | bench, every beat of every run |
| Bit-exact against the model | every beat | 8 vector sets, every beat | bench |
| Gate-level runs, synthesized and final netlist | every run from 4 starts | 24 of 24 | sign-off `gatesim` |
| Memory BIST on the final netlist | passes | passes | sign-off `gatesim`, `+test=mbist` |
| RTL coverage over all runs | 90% of lines and of branches | 99.92% / 99.82% | sign-off `coverage` |
| Mutants caught | 26 of 30 / 14 of 20 | 27 of 30 / 16 of 20 | sign-off `mutants` |
| Setup, slow corner, 3 modes | met | -1.29 ns func, -1.15 ns shift, -1.63 ns capture (not met) | sign-off `slack` |
| Hold, fast corner, 3 modes | met | -0.060 ns func, -0.025 ns shift and capture (not met) | sign-off `slack` |
| Static IR drop, functional burst | 1.6% at the burst peak | 0.18% (2.2 mV) at 93.8 mW | sign-off `ir` |
| Static IR drop, shift | 2% at 1.25 x the larger peak | 0.24% (2.6 mV) at 117.3 mW | `make ir-shift`, F1 |
| Burst and shift peaks | stated | 93.8 mW burst, 39.1 mW shift | sign-off `power`, `make ir-shift`, F1 |
| DRC, LVS, routing | clean | 0 DRC markers, LVS clean, 0 router violations | sign-off `drc`, `lvs`, `routing` |
| Antennas | none | 47 nets over the ratio (not met) | sign-off `antenna` |
| Utilization | 54% at the floorplan | 54.0% at the floorplan, 57.8% routed | F1 |
| Placed instances | about 33,000 | 73,015 (not met) | F1 |

## Project's own checks

Each was run on run F1's final database and each has been seen to fail on
a bad input, as noted.

| Check | Command | Result on F1 | Seen failing on |
|---|---|---|---|
| Scan shift through all eight chains, group pulses in turn, capture of one group | `make scan-sim` | SCAN PASS, 2,324 pulses a group, chains of 704 to 1,162 flops | a swapped chain, a capture gate fault, a mid-pattern test reset |
| Shift-group map (hand-off view) | `make scan-map` | 8,028 flops on 8 chains, equal to the stitch report | a swapped chain |
| Shift IR drop, both peaks stated | `make ir-shift` | 0.24% on VDD and VSS | the old grid (2.4% and 2.7%), a missing activity file |
| Clock insertion and skew per clock and group | `make clock-skew` | clk 3.02 ns mean, 0.58 ns spread at slow; macros 0.63 ns ahead | the tree without early macro taps |
| Floorplan, pins, layers and chains | `make check-final` | targets met | its own fault test (`make check-floorplan`) |
| Four-state reset simulation | `bash scripts/xcheck.sh` | 357 cycles, no unknown control output | a copy whose `m_llr_tvalid` keeps its value in reset (19 cycles unknown) |
| Abstract against the final database | `make check-abstract` | 237 pins, sides, layers and size equal; Metal1 to TopMetal1 covered outside the pins | a moved pin, an open TopMetal1, pins under obstructions, a wider block |
| Timing models against the block's port timing | `make check-model` | largest difference 0.181 ns at slow (not met: `s_axil_rvalid`, an unbuffered port), 0.118 ns typ, 0.077 ns fast, 0.167 ns allowed | the fast models timed at slow, an LLR arc 0.3 ns early |
| Shift-group map against the shift simulation | `make check-scan-map` | 8,028 flops, every position, group and the pulse order | two swapped positions, a missing flop, a wrong pulse order |
| Shift power of each group | `make shift-groups` | 46.7 mW (43.2 mA) for the largest group at slow, 68.8 mW (52.1 mA) at fast; the groups add up to the whole | group activity files whose macros lost their enables' states (13.6% over the whole) |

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

Run F1 was made on the RTL before the freeze. The frozen RTL and
the synthesis change that comes with it have passed design, bench,
coverage, mutants, equiv and rtl on the synthesized netlist, and placement
with early sign-off, but have not yet been taken to GDS.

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
| `make signoff` | the whole `signoff run`, then the views and the own checks |
| `make checks` | the project's own checks on the final database, `check-views` among them |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan and scan targets, with the check's own fault test |
| `make picture` | unit map and placement density of the final database (`PICTURE_ODB` names another) |
| `make cell-table` | synthesized cells and area by unit |
| `make sram-timing` | SRAM setup, hold and read delay from the Liberty tables, and the macro clock lead |
| `python3 model/gen_cases.py` | regenerates the test vectors in `tests/cases` |

Each stage is rebuilt when the content of its inputs changes. `build/`
holds every result and is rebuilt from the committed files.

## Hand-off views

The views are built from the final database by `make views` in about two
and a half minutes, with four sessions of one thread at a time, and
`make check-views` takes about two more (run F1's database). The
integration notes describe each view.

The views are not committed. Every view, the abstract and the timing
models among them, is rebuilt from the final database of a commit by
`make gds views`, so the chip team takes a commit and builds its views.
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
