# Bareilly-CEQ

Bareilly-CEQ is the two-branch channel estimator and soft demapper of an
ISDB-T receiver. It takes the carriers of both antenna branches from the
FFT, estimates each branch's channel from the scattered pilots, combines the
branches by maximal ratio and emits 5-bit LLRs toward the time
deinterleaver, 48 core cycles after each carrier. It is one flat hard block
on IHP SG13G2 at 120 MHz with ten single-port SRAM macros.

![Placed block](doc/images/layout_placed.png)

The picture shows the placed block of run P1 (pilot banks in the west,
work banks beside them, logic in the centre and east; power straps on top).

## Targets and results

The figures below come from commit "Add constraints by mode, the
Yosys/OpenROAD flow through placement" and the later RTL commits up to the
one that adds this table. Runs are described in `runs/runs.rst`. Figures at
placement use ideal clocks and estimated wires.

| Target | Required | Measured | Run |
|---|---|---|---|
| Symbol of both branches, mode 3 | at most 11,234 cycles | 11,234 | bench, `+test=workload` |
| Both impulse responses | within a symbol (plan 9,000) | 8,600 cycles | bench, `FIGURE ir_cycles` |
| Carrier-to-LLR latency | at most 52, fixed | 48, spread 0 | bench, every beat of 11 runs |
| Bit-exact against the model | every beat | 8 vector sets, every beat | bench |
| RTL coverage over all runs | 90% of lines and of branches | 99.92% of lines, 99.82% of branches | `--only coverage` |
| Setup, slow corner, func, placed | within 5% of 8.333 ns | +0.024 ns WNS | P1 |
| Setup, slow corner, shift / capture, placed | met | +2.19 / +1.69 ns | P1 |
| Placed instances | about 33,000 | 68,873 | P1 (not met, see below) |
| Utilization | 54% | 54.0% at floorplan, 55.6% placed, die 2,425 x 1,524 um | P1 |
| Static IR drop | 2% at 1.25 x peak (1.6% at the peak) | 5.1% at 257 mW (tool default activity) | P1 (not met) |
| Mutants caught | 85% of 30 / 70% of 20 | 27 of 30 (1 more proved equivalent) / 16 of 20 | CI, `--only design,bench,mutants` |
| Hold, routing, DRC, LVS, sign-off timing | pass | not run yet | |

## What is open

- **Size.** The full-size RTL synthesizes to 62,573 cells at `INTERP_TAPS`
  = 4 and places 68,873 instances, twice the planned 33,000. The plan's
  unit estimates assumed far smaller arithmetic than the specified
  bit-exact datapath needs (transform 15,100 cells against 7,500, each
  interpolator about 12,000 against 4,000, combiner 14,000 against 5,000).
  The back end and the transform already share their multipliers over the
  cycles each carrier has. Nothing was padded or cut.
- **IR drop.** The grid fed from the five taps per rail drops 5.1% at the
  tool's default activity. The drop at the workload's activity and a
  re-sized grid are the next work.
- **Sign-off.** Clock tree, routing, GDS and the whole `signoff run` are the
  first full pass and have not been run. The design is not signed off.
- The CI sign-off run (`lock,design,bench,mutants`) passes with nothing
  pending; every later check is still to be run.

## Using the repository

The tools are those installed on the machine: Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with numpy and
pytest, and the sign-off command `signoff`, which is the project's
sign-off; only its verdict SIGNOFF PASS counts as signed off.

| Command | Purpose |
|---|---|
| `make ci` | the test command that CI calls (`.ci/run`) |
| `make place` | synthesis, floorplan, scan, power grid, placement, each stage rebuilt when its inputs' content changes |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan and scan targets, with the check's own fault test |
| `make ir` | static IR drop from the five taps per rail |
| `python3 model/gen_cases.py` | regenerates the test vectors in `tests/cases` |

`build/` holds every result and is rebuilt from the committed files.

## Documents

- `doc/specification.rst`: the datasheet, with the bit-exact signal
  processing, pipeline, memories and clock structure.
- `doc/interface.rst`: ports, registers, ordering rules and resets.
- `doc/integration.rst`: conditions on the chip and hand-off views.
- `doc/design_review.rst`: faults found in the plan and what covers them.
