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

The engine is delivered in stepping D: stepping B's tile and a top laid out anew from the RTL of `rtl/`
with the patches of steppings B to D. The write merge marks a tag as placed only for a row that has
entries, an AXI master counts as idle for a job error's drain only in a cycle that pushes no request,
and the functional constraints bound the reset ports' paths through the synchronizers' clears at 0.9 ns
(design review R34 to R36). Release 2.0 is commit 4e6da45. Its release run from a clean checkout
(`make THREADS=12 signoff RELEASE=1`, run record Release 3) gives SIGNOFF PASS for the tile in steppings A
and B and for stepping D's top, with every figure as in the recorded runs of Stepping D 1 (layout of
007c9e5), and every own check passes.

Release 1.1 (commit 1dd4a93, run record Release 2) delivered steppings A and B of both levels. Steppings
A to C of the top are not delivered, and `make signoff`, `make handoff` and CI build only stepping D; their
faults stand in the integration notes (Known limitations), and their change scripts (`eco/spg_engine_b.tcl`,
`eco/spg_engine_c.tcl`, with `mk/eco_b.mk` and `mk/eco_c.mk`) run at commit 1c163d0.

The tile is as released in 1.1: stepping A's layout and stepping B, its metal-only respin, made by
`eco/spg_tile_b.tcl` on it, proved equal to the RTL with the stepping-B patches, with no cell and no clock
wire moved and nothing changed through M1. The RTL of every stepping is the RTL of `rtl/` with the
patches of `eco/` for that stepping. What is open stands in `signoff/pending` and under Open items. The
figures below come from the commits and runs that the table names.

| target | specification | measured | commit and run |
|---|---|---|---|
| core clock, setup at SS (0.63 V, 100 C) | 900 ps, 27 ps uncertainty, 5% OCV | tile +47.7 ps in both steppings, stepping D's top +12.8 ps (sign-off, both modes) | Stepping D 1 |
| hold at FF | 8 ps uncertainty | tile +8.9 ps, stepping D's top +10.0 ps (sign-off) | Stepping D 1 |
| reset ports through the synchronizers' clears | at most 0.9 ns (`set_max_delay -ignore_clock_latency`) | 181.6 ps of slack at SS on the worst path (sign-off) | Stepping D 1 |
| flat timing of the engine | setup at SS and hold at FF, both modes | func +25.4 / +9.3 ps, shift +646.7 / +9.3 ps | Stepping D 1 (`make flat-timing`) |
| clock-pin slew at TT | at most 60 ps | tile 24.6 ps, top 27.6 ps (sign-off); project aim 55 ps | Stepping D 1; 318411f, run record Closure 1 (aim) |
| throughput | at least 950 products a lane per 1,000 cycles | 974 (`+test=workload`) | Stepping D 1 (sign-off bench) |
| size | 372,871 placed cells at `LANES` = 2 and 52 SRAMs, the planned size as the run record Sizing: LANES corrects it from 320,000 at 4 lanes (the top places 105,423 cells against its estimate of 32,000, and two lanes save 18% of a tile, not a third) | 372,871 placed cells at `LANES` = 2 in stepping A, 52 SRAMs; stepping D's top synthesizes to 72,851 cells against stepping A's 72,774 | dd50018, run record Sizing: LANES; Stepping D 1 |
| tile outline and utilization | at most 24,200 um2, 62% | 24,172 um2; 64.9% of the core at final | 318411f, final report |
| top outline, channels | at most 222,400 um2, about 2.2:1, at most 12 um | 699.0 x 317.8 um (2.199:1), 10.69 um | Stepping D 1 (target checks) |
| SLVT share | at most 32% of cells | tile 0.6%, top 2.4% | Stepping D 1 (target checks) |
| routing layers | tile M1 to M6, top to M7 | signals on M2 to M6 and M2 to M7 | layout check in CI |
| static IR drop | tile 1.0%, top 2.0% | tile 0.68% (sign-off); top 0.529% VDD and 0.529% VSS (sign-off) | Stepping D 1 |
| spare cells | 3% of tile cell area, 2% at the top, one group within 40 um | tile 3.24%, 31.4 um, keeping 2,222 of 2,248 after stepping B; top 2.34%, 32.7 um, all unused in stepping D | Stepping D 1 (target checks); 4f2fc41, run record Sign-off 6 (tile after stepping B) |
| spare tile pins | four, with a spare flop beside each | four, flops 1.8 to 1.9 um away | Stepping D 1 (target checks) |
| issue-check margin for stepping B | at least 60 ps at SS in stepping A | +108.5 ps; +89.5 ps after both stepping-B changes | 318411f and a364a69, run records Stepping B 3 and Sign-off 5 |
| B-request latency | at most 7 cycles | 6 cycles uncontended | Stepping D 1 (latency check) |
| DRC and LVS | no class of error beyond a stock block's | the tile in both steppings and stepping D's top pass (sign-off) | Stepping D 1 |
| sign-off verdict, release 2.0 | SIGNOFF PASS at every level | the tile in steppings A and B and stepping D's top SIGNOFF PASS in the release run, as in the recorded runs | 4e6da45, Release 3; Stepping D 1 |
| sign-off verdict, release 1.1 | SIGNOFF PASS at every level | both steppings of both levels SIGNOFF PASS in the release run | 1dd4a93, Release 2 |

The static IR drop at the top is judged twice. Sign-off's check draws each tile's whole power at one
terminal a net, joined to the centres of the tile's M6 pin shapes. The project's own check (`make -j2
ir-own`) draws it both that way and from the pin shapes over the tile's own instances, where the row
buffers put most of it near the tile's east and west edges: 0.69% at the top (limit 2.0%) and 1.37% with
the tile's own 0.68% added (limit 3.0%), on stepping D's layout (run record Stepping D 1).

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
mutant checks on stepping D's engine, takes the tile, its stepping-B views and stepping D's top through
the flow at full size, and runs the early sign-off of the tile and of stepping D's top on their placed
layouts. It ends with a line `N passed, N failed`.

| command | what it does |
|---|---|
| `make ci` | the checks of a landing, as above |
| `make LEVEL=spg_tile place` (or `LEVEL=spg_engine STEPPING=d`, and `floorplan`, `cts`, `route`) | one level through a stage; each stage's database is kept in `build/<level>/` (`build/spg_engine_d/` for the top) and redone only when the content of its inputs changes |
| `make LEVEL=spg_tile abstract` | the tile's LEF and Liberty views for the top |
| `make handoff` | the hand-off views of the tile in steppings A and B and of the top in stepping D in `build/handoff/` (see the integration notes) |
| `make handoff-compare REFERENCE=<folder>` | every file of `build/handoff/` against another build's hand-off folder: equal byte for byte, a GDS equal record for record but the date stamps of its library and structure headers; `make handoff-compare-test` must see it pass a copy that differs in one date stamp and fail one with a point moved by one database unit |
| `make LEVEL=spg_engine STEPPING=d handoff-check` (or `LEVEL=spg_tile`) | the handed-off SDC timed on the handed-off netlist and SPEF, against the final stage |
| `make THREADS=12 signoff` | the tile in steppings A and B and the top in stepping D from a clean checkout through the flow, then each one's whole sign-off run with `--record` (the two tiles side by side, then the top) and the project's own checks, printing each verdict; `RELEASE=1` makes the runs `--release` runs, which compare their figures with the recorded ones |
| `make cases` | the test cases in `tests/cases/`, from `model/gen_cases.py` |
| `make spg_engine_d-bench` | the patches of steppings B to D on a copy of the tree, with every bench run, `+test=short_reset` at seeds 1 to 12 and the runs of stepping D's mends, which must fail on stepping C's RTL |
| `make LEVEL=spg_engine STEPPING=d equivalence` | stepping D's routed netlist against its RTL; `equivalence-fault` must see a copy with one gate changed fail |
| `make spg_engine_b-bench` | stepping B's RTL patches of `eco/` on a copy of the tree, with every bench run and the directed runs of both changes |
| `make LEVEL=spg_tile STEPPING=b signoff-inputs` | the synthesis of the patched RTL and the design description that `signoff/spg_tile_b.toml` reads beside the hand-off views (likewise `LEVEL=spg_engine STEPPING=d`) |
| `make flat-timing` | the routed top with its four tiles timed flat at SS and FF, in both modes |
| `make flat-port-reference` | the chip ports' setup and hold at SS and FF, timed flat with their budgets counted from the constraints' reference pin (the register nearest the mean clock arrival of all the engine's registers), from the register nearest the top's own mean, and from any clock pins that `REFERENCE_PINS` names |
| `make reset-settling` | the settling time at SS of each register that samples the core reset synchronizer's asynchronous fall, timed flat, with every path and with the synchronizer's output at its reset value, and into the register front end's core side |
| `make clock-tree` | each level's clock trees at SS, TT and FF, with the worst clock-pin slew against a 55 ps aim at TT |
| `make -j2 ir-own` | the top's static drop from the last sign-off runs' power in two cases: each tile drawn at one terminal a net, as sign-off draws it (`ir-own-terminal`), and each tile's current on the pin shapes over its own instances (`ir-own-instances`); `IR_DEF=FILE` judges another layout or a candidate grid from `scripts/grid_trial.tcl` |
| `make grid-pins-test` | the top's grid script on the built grid stage: it must define its grid with the tile's abstract, and stop on a copy of the abstract with one VDD pin shape 1 nm off the pitch |
| `make LEVEL=spg_engine spg_engine_b` (at commit 1c163d0) | the top's stepping-B change on stepping A's routed top, with `spg_engine_b-equivalence` against the patched RTL and `spg_engine_b-timing` for the flag and clear paths |
| `make LEVEL=spg_tile clock-wires-check` (or `spg_engine` at commit 1c163d0) | every clock net of the level's stepping B against stepping A, segment by segment, and at the top stepping C's against stepping B; `make clock-wires-test` must see it fail on a DEF with one clock segment moved |
| `make LEVEL=spg_tile m1-cut-changes` (or `spg_engine` at commit 1c163d0) | the nets whose V1 cuts stepping B changes, which the stepping-B configuration names under `[frozen]` |
| `make LEVEL=spg_tile spares-left` (or `spg_engine` at commit 1c163d0) | the level's spare cells by kind in stepping A and B: how many the change uses, how many are left, and the farthest point of the core from an unused one |
| `make spg_engine_c-bench` (at commit 1c163d0) | stepping B's and stepping C's patches on a copy of the tree, with every bench run of stepping B and `+test=short_reset` at seeds 1 to 12; the short-reset run must also fail on the RTL of steppings A and B |
| `make LEVEL=spg_engine spg_engine_c` (at commit 1c163d0) | stepping C's change on stepping B's routed top; `spg_engine_c-equivalence` proves it equal to the patched RTL (`spg_engine_c-equivalence-test` must see stepping B's top fail against it), `spg_engine_c-timing` times the changed paths, `spg_engine_c-scan-check` shifts every chain of stepping C, and `spg_engine_c-reset-probes` runs the reset probes of the design review's R30 to R33 |
| `make LEVEL=spg_tile base-layers-check` (or `spg_engine` at commit 1c163d0) | the level's stepping-B GDS against stepping A's on every layer through M1 and in every cell placement, and at the top stepping C's against steppings B and A; `make base-layers-test` must see it fail on a copy of the stepping-B tile with one cell moved |

To rebuild and sign off a release from a clean checkout: check out its commit (release 2.0 at 4e6da45,
release 1.1 at 1dd4a93, release 1.0 at ee19514), make `build` an empty folder (or a link to one), and run `make
THREADS=12 signoff RELEASE=1`; without `RELEASE=1` the runs are `--record` runs, which renew
`runs/signoff.csv`. One level and stepping at a time: `make LEVEL=spg_tile
STEPPING=a handoff-level` (`STEPPING=b` with the target `signoff-inputs` as well for the tile's stepping B,
and `LEVEL=spg_engine STEPPING=d handoff-level signoff-inputs` for the top), then `signoff run
signoff/spg_tile.toml -D build=build` (`spg_tile_b.toml` for stepping B); the top's run,
`signoff/spg_engine_d.toml`, adds `-D tile=build/spg_tile_b` and starts after the tile's run has ended.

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

- Beside u_tile3 the spine's grid leaves 17 VDD pieces of M7 only 32 nm wide at the east edge of the core
  (design review G3), in stepping D as in stepping A (run record Stepping D 1). They carry no current and
  change no figure.
- The surviving mutants of the tile's draw (lane 1's add-valid bit in the issue check's busy flag, and the
  reset of lane 0's add-valid register) are still not caught. Tests aimed at each stay in the bench, a third
  attempt with each mutant applied by hand and probed found no cycle in which the tile's outputs could
  differ, and the design review (R25 and R26) gives why neither changes anything that the engine's ports
  show.
- Four mutants of the engine's draw survive (design review R28). Three change nothing that the bench can
  reach: a changed step of the count that ends the wait after a core reset, which still ends it in the
  same cycle, upper bits of the fetcher's row-pointer address that are never read, and a write-merge data
  word while its strobes are low. The fourth, in the dispatcher's count of row-pointer beats, shows only in
  a job of more than four million rows. A fifth, a flush of 16 cycles, is now caught by the bench.
- The write merge does not clear its per-tag state when a job starts, the masters' 8-bit outstanding
  counts wrap without a check, and under a job error the fetcher drops a request that the read master has
  not taken without a handshake on that internal interface (design review R37 to R39, low, not fixed).
- Steppings C and D give the crossbar, the allocator and the write merge exactly the three reset edges they need
  after a short pulse, so a runt that clears only the synchronizer's first flop, or a short reset in test
  mode, can still leave stale tile outputs in them (design review R30 and R31, listed misses of the reset
  probes). Every register of the reset pipeline samples the asynchronous fall of the reset, and has at least
  231.2 ps at SS to settle into the register front end; no failure rate is computed, since the cell library
  gives no metastability constant (R32, run record Reset settling 1). The port gate of R27 changes no outcome
  that a simulation reaches, so a mutant that removes it would survive (R33).
- The flow's output-port slacks are 8 to 44 ps below sign-off's, for setup and hold (run record Closure 1).
  That record put it down to the flow's sessions holding two corners, but flat timing, with one corner,
  shows the same kind of difference, which fits the two timers taking the budget's reference pin at
  opposite edges (run record Flat port hold 1). Input-port slacks agree within 3.4 ps.
- Release 1.0 did not sign the engine off: both tops' release runs failed sign-off's static drop at the
  tiles' terminals (run record Release 1). The tiles' release runs passed.
- Release 1.0's GDS files carry the date of their build in their headers, so a GDS rebuilt from ee19514
  differs from the released one in those bytes; `make handoff-compare` allows exactly those and nothing
  else. After the release the GDS merge writes no dates (`scripts/merge_gds.py`): two merges of the
  release build's tile a minute apart gave the same bytes, equal to the released GDS record for record but
  the dates, and sign-off's LVS and DRC passed on it (run record Release 1).
- The top places 105,423 cells against its estimate of 32,000, so the engine places 372,871 cells at two
  lanes, the planned size as the run record Sizing: LANES corrects it. That record gives the top's cells by
  unit.
- The locked planned sizes are twice the requirement's estimates (a row in `signoff/pending`).

`runs/signoff.csv` is written by `signoff run --record` and holds the figures of the last recorded run.
