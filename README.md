# Okushiri-SPG

Okushiri-SPG is the sparse matrix-multiply (SpGEMM) engine of a direct-solver accelerator. It computes
C = A x B for FP32 matrices in CSR form, one 1,024-column panel of B a job, by Gustavson's method: a
symbolic phase builds each C row's column bitmap and counts it, and a numeric phase adds every product
into its slot, so C leaves the engine compacted and in column order, bit-exact against the reference
model. The engine is a top level (`spg_engine`: AXI4 read and write masters, register port, dispatcher,
B-panel cache, 4x8 crossbar, allocator and write merge, 12 SRAMs) and one tile partition (`spg_tile`:
symbolic unit, two multiply lanes, issue check, drain, 10 SRAMs) hardened once and placed four times,
in ASAP7 at 1.11 GHz. The engine is built with `LANES` = 2, two lanes a tile in place of the planned
four, so it retires 8 products a cycle on a stream without bank conflicts.

![the engine after routing: the spine's placement density above the four tiles](doc/images/spg_engine_routed.png)

## Status

The engine is **not signed off**. At commit 72d3d65 the tile's whole sign-off run gave SIGNOFF PASS, and
the top's whole run failed three checks: setup at SS on one input path (-16.9 ps), the static IR drop at the
tiles (4.9%, which the check computes with each tile's power at one node, a `tool:` row) and the clock slew
of one register at TT (65.7 ps against 60 ps). What is open stands in `signoff/pending`, and the run record
Sign-off 2 gives the details. RTL freeze is declared at
commit 3553715: since then an RTL change needs a reason from a report, a review or a failing test. The one
change since is the stepping-B hooks of f284c3f (kept grant and missing-column buffers), which the design
review's stepping-B item asks of stepping A. The
figures below come from the commits that the table names.

| target | specification | measured | commit and run |
|---|---|---|---|
| core clock, setup at SS (0.63 V, 100 C) | 900 ps, 27 ps uncertainty, 5% OCV | tile +40.3 ps; top -16.9 ps on one endpoint (sign-off, both modes) | 72d3d65, run record Sign-off 2 |
| hold at FF | 8 ps uncertainty | tile +4.7 ps, top passes (sign-off) | as above |
| throughput | at least 950 products a lane per 1,000 cycles | 972 (`+test=workload`) | 7a9450f, sign-off bench |
| size | under 213,000 placed cells at `LANES` = 2 (320,000 planned at 4 lanes, less the third that 2 lanes were to save), 52 SRAMs | 372,871 placed cells at `LANES` = 2, 52 SRAMs | run record Sizing: LANES |
| tile utilization | 62% | 62.0% placed, 64.3% with the cells added by routing | 953e602, run record Tile route 1 |
| top outline, channels | about 2.2:1, at most 12 um | 699.0 x 317.8 um (2.199:1), 10.69 um | 953e602, run record Top route 1 |
| SLVT share | at most 32% of cells | tile 0.5%, top 2.8% | tile 953e602, top 8c23dd1 |
| routing layers | tile M1 to M6, top to M7 | signals on M2 to M6 and M2 to M7 | layout check in CI |
| static IR drop | tile 1.0%, top 2.0% | tile 0.68%; top 4.9% at the tiles' single load nodes, 0.86% at its own cells (sign-off) | 72d3d65 |
| spare cells | 3% of tile cell area, 2% at the top, one group within 40 um | tile 3.25%, 20.4 um; top 2.41%, 32.7 um | tile 953e602, top 8c23dd1 |
| spare tile pins | four, with a spare flop beside each | four, flops 1.8 to 1.9 um away | target checks |
| B-request latency | at most 7 cycles | 6 cycles uncontended | latency check, 326ebe3 |
| DRC and LVS | no class of error beyond a stock block's | both levels pass (tile 51 of 255 windows, top 448 of 2,240) | 72d3d65 |
| sign-off verdict | SIGNOFF PASS at every level | tile SIGNOFF PASS; top SIGNOFF FAIL on slack, IR drop and clocks | 72d3d65, run record Sign-off 2 |

## Documents

| document | contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the specification: units, data flow, pipeline, memories, budgets, floorplan and clocking |
| [doc/interface.rst](doc/interface.rst) | ports, registers, data in memory and every outcome where requests meet |
| [doc/design_review.rst](doc/design_review.rst) | the review table: failing cases, fixes and the tests that cover them |
| [doc/integration.rst](doc/integration.rst) | what chip integration must provide and receives |
| [runs/README.rst](runs/README.rst) | the table of layout runs and the record of each run that decided something |
| [tools/README.rst](tools/README.rst) | which tool runs each step, and their versions |

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing the Debian packages it needs. It
checks the reference model and the generated cases, runs the sign-off command's lock, design, bench and
mutant checks on the engine, takes both levels through the flow at full size, and runs the early
sign-off of each level on its placed layout. It ends with a line `N passed, N failed`.

| command | what it does |
|---|---|
| `make ci` | the checks of a landing, as above |
| `make LEVEL=spg_tile place` (or `spg_engine`, and `floorplan`, `cts`, `route`) | one level through a stage; each stage's database is kept in `build/<level>/` and redone only when its inputs change |
| `make LEVEL=spg_tile abstract` | the tile's LEF and Liberty views for the top |
| `make handoff` | the hand-off views of every level and stepping in `build/handoff/` (see the integration notes) |
| `make LEVEL=spg_engine handoff-check` | the handed-off SDC timed on the handed-off netlist and SPEF, against the final stage |
| `make signoff` | every level and stepping from a clean checkout through its whole sign-off run and the project's own checks |
| `make cases` | the test cases in `tests/cases/`, from `model/gen_cases.py` |
| `make spg_engine_b-bench` | stepping B's RTL patches of `eco/` on a copy of the tree, with every bench run and the directed runs of both changes |
| `make LEVEL=spg_tile STEPPING=b signoff-inputs` | the synthesis of the patched RTL and the design description that `signoff/spg_tile_b.toml` reads beside the hand-off views (likewise `spg_engine`) |
| `make LEVEL=spg_tile base-layers-check` (or `spg_engine`) | the level's stepping-B GDS against stepping A's on every layer through M1 and in every cell placement; `make base-layers-test` must see it fail on a copy of the stepping-B tile with one cell moved |

The project needs the tools that `tools/README.rst` lists, the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME`, Verilator, OpenROAD, KLayout, Python 3, and the machine's sign-off command `signoff`,
which is the project's sign-off: only its verdict SIGNOFF PASS signs a level off. `build/` is made by the
flow and is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL: `spg_pkg.sv`, `tile/`, `top/`, wrappers in `lib/` and the SRAM models in `models/` |
| `tb/` | the self-checking engine testbench |
| `model/` | the reference model, its self-test and the case generator |
| `tests/cases/` | generated test cases and the inputs that show each own check failing |
| `constraints/` | the SDC of each level and mode |
| `flow/` | one script a stage, and each level's settings and floorplan |
| `scripts/`, `mk/` | the project's own checks and their make rules |
| `signoff/` | the sign-off configurations, the locked limits and the list of open items (`pending`) |
| `designs/` | the design descriptions that sign-off reads |
| `tools/` | everything that names the implementation tools |
| `runs/` | the run table and run records |

## Open items

- The top's sign-off misses above. The layout sessions after the clock tree count the port budgets from an earlier
  point than sign-off (283 ps against 552 ps on the failing path), since the constraints are read before any parasitics exist; reading them again after the
  parasitics in each stage is the next change. The flat timing of the routed top with its tiles (run record
  Flat timing 2) shows the same input path at -6.2 ps.
- The stepping-B arbitration change at two lanes is proved equal to its patched RTL and leaves 89.6 ps on
  the issue check (run record Stepping B 3), and the changed tile passes the frozen, routing and slack checks
  of `signoff/spg_tile_b.toml` in both modes and equals stepping A through M1 (run record Stepping B 5).
  The other checks of that configuration have not been run. The missing-column flag exists as RTL patches of
  both levels that pass the bench with their directed tests (run record Stepping B 4), but its layout change
  and the top's change script are not written, so `signoff/spg_engine_b.toml` and the top's comparison
  through M1 cannot run yet.
- Two mutants of the tile's draw survive the testbench. Neither changes anything that the engine's ports
  show (design review, R25 and R26).
- A core reset pulse that falls and rises between two clock edges lets the read master present the
  abandoned job's address for one cycle (design review, R27). `+test=short_reset` shows it and is not among
  the runs that sign-off makes.
- The top synthesizes to 72,615 cells against its estimate of 32,000, so the engine places 372,871 cells
  against the 213,000 planned at two lanes. The run record Sizing: LANES gives the top's cells by unit.
- The locked planned sizes are twice the requirement's estimates (a row in `signoff/pending`).

`runs/signoff.csv` is written by `signoff run --record` and holds the figures of the last recorded run.
