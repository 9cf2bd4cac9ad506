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

Release 1.1 is commit 1dd4a93, and it is signed off: its release run, `make THREADS=12 signoff RELEASE=1`
from a clean checkout (run record Release 2), gives SIGNOFF PASS for both steppings of both levels, every
figure equal to the recorded whole runs of commit 6ce9bab (run record Sign-off 7), and every own check
passes. Release 1.1 changes only the top's power grid over the tiles and its supply pins (run record Top
grid over the tiles 1), stepping B of the top as made again on it, the project's own drop check and
documents. The RTL, the tile, the outlines and every locked limit are release 1.0's. Release 1.0 (commit
ee19514, run record Release 1) failed sign-off's static drop at the top in both steppings, 4.88% on VDD
and 4.96% on VSS against 2.0% at each tile's supply terminal, where the top's M7 straps stood up to 6.8 um
of the tile's M6 pins away from the point at which sign-off draws a tile's current. The top's grid now
stands a stack of vias over that point and a pair of M7 and M9 straps every 5.508 um over each tile, and
the drop is 0.538% on VDD and 0.529% on VSS. Since release 1.1 the grid script reads the tile's pin pattern
instead of taking its pitch as a number, and writes the same grid byte for byte (design review G5).

Stepping C, the second metal-only respin of the top, carries the short-reset fix of design review R27: a
core reset pulse between two clock edges now resets every unit as one across an edge does, and no AXI port
opens before the masters leave reset. `eco/spg_engine_c.tcl` makes it on stepping B's routed top with seven
spare cells and 16 rerouted nets, and stepping C takes stepping B's tile. It is proved equal to the RTL with
stepping B's and stepping C's patches, moves no cell and no clock wire, changes nothing through M1 against
steppings B and A, and passes `+test=short_reset` at twelve seeds, which steppings A and B fail. Its
recorded whole run on the build of release 1.1 gives SIGNOFF PASS, with `+test=short_reset` among its bench runs (run record Stepping C 1). Release
1.2 is to be the commit whose release run from a clean checkout, `make THREADS=12 signoff RELEASE=1` over
all five configurations, passes; that run has not been made yet.

Stepping B, the metal-only respin with both late changes, is made by the scripts in `eco/` on stepping A's
routed databases; at both levels it is proved equal to the RTL with the stepping-B patches, moves no cell
and no clock wire, and changes nothing through M1. What is open stands in `signoff/pending` and under Open
items. RTL freeze is declared at commit 3553715: since then an RTL change needs a reason from a report, a
review or a failing test. The one change since is the stepping-B hooks of f284c3f (kept grant and
missing-column buffers), which the design review's stepping-B item asks of stepping A. Stepping B changes
the RTL only by the patches in `eco/`. The figures below come from the commits and runs that the table
names; "Sign-off 7" is the run record of the whole runs at 6ce9bab.

| target | specification | measured | commit and run |
|---|---|---|---|
| core clock, setup at SS (0.63 V, 100 C) | 900 ps, 27 ps uncertainty, 5% OCV | tile +47.7 ps, top +43.6 ps, stepping B's top +43.5 ps (sign-off, both modes) | 6ce9bab, Sign-off 7 |
| hold at FF | 8 ps uncertainty | tile +8.9 ps, top +9.5 ps, stepping B's top +7.3 ps (sign-off) | as above |
| stepping C's top, setup and hold | no more than 3 ps below stepping B's | setup +43.4 ps, hold +7.3 ps (sign-off, both modes); its AXI outputs through the new gates +33.0 ps at SS in the flow, where stepping B's worst path is +35.9 ps | 2799d78, Stepping C 1 |
| flat timing of the engine | setup at SS and hold at FF, both modes | func +49.2 / +6.0 ps, shift +691.7 / +6.0 ps; the hold at FF is 3.3 ps below release 1.0's +9.3 ps (see Open items) | 6ce9bab, Sign-off 7 (`make flat-timing`) |
| clock-pin slew at TT | at most 60 ps | tile 24.6 ps, top 31.8 ps in both steppings (sign-off); project aim 55 ps | 6ce9bab, Sign-off 7; 318411f, run record Closure 1 (aim) |
| throughput | at least 950 products a lane per 1,000 cycles | 974 (`+test=workload`) | ee19514, release 1 (sign-off bench) |
| size | 372,871 placed cells at `LANES` = 2 and 52 SRAMs, the planned size as the run record Sizing: LANES corrects it from 320,000 at 4 lanes (the top places 105,423 cells against its estimate of 32,000, and two lanes save 18% of a tile, not a third) | 372,871 placed cells at `LANES` = 2, 52 SRAMs | dd50018, run record Sizing: LANES |
| tile outline and utilization | at most 24,200 um2, 62% | 24,172 um2; 64.9% of the core at final | 318411f, final report |
| top outline, channels | at most 222,400 um2, about 2.2:1, at most 12 um | 699.0 x 317.8 um (2.199:1), 10.69 um | ee19514, release 1 (target checks) |
| SLVT share | at most 32% of cells | tile 0.6%, top 3.1% | 6ce9bab, Sign-off 7 (target checks) |
| routing layers | tile M1 to M6, top to M7 | signals on M2 to M6 and M2 to M7 | layout check in CI |
| static IR drop | tile 1.0%, top 2.0% | tile 0.68% (sign-off); top 0.538% VDD and 0.529% VSS, 0.530% at every tile's terminal (sign-off, stepping A; stepping B 0.538% and 0.529%); 0.69% at the tiles' pins with their current under their instances, 1.37% with the tile's own drop (own check) | 6ce9bab, Sign-off 7; run record Top grid over the tiles 1 (own check) |
| spare cells | 3% of tile cell area, 2% at the top, one group within 40 um | tile 3.24%, 31.4 um; top 2.34%, 32.7 um; after stepping B the tile keeps 2,222 of 2,248 and the top 2,482 of 2,546, an unused cell of every kind within 39.3 um; after stepping C the top keeps 2,475, within 34.3 um | ee19514, release 1 (target checks); 4f2fc41, run record Sign-off 6 (after stepping B); 2799d78, Stepping C 1 |
| spare tile pins | four, with a spare flop beside each | four, flops 1.8 to 1.9 um away | ee19514, release 1 (target checks) |
| issue-check margin for stepping B | at least 60 ps at SS in stepping A | +108.5 ps; +89.5 ps after both stepping-B changes | 318411f and a364a69, run records Stepping B 3 and Sign-off 5 |
| B-request latency | at most 7 cycles | 6 cycles uncontended | ee19514, release 1 (latency check) |
| DRC and LVS | no class of error beyond a stock block's | both levels and steppings pass (sign-off) | 6ce9bab, Sign-off 7 |
| sign-off verdict | SIGNOFF PASS at every level | tile and top SIGNOFF PASS in the release run and in the recorded whole runs | 1dd4a93, Release 2; 6ce9bab, Sign-off 7 |
| sign-off verdict, stepping B | SIGNOFF PASS at every level | tile and top SIGNOFF PASS in the release run and in the recorded whole runs | 1dd4a93, Release 2; 6ce9bab, Sign-off 7 |
| sign-off verdict, stepping C | SIGNOFF PASS, with `+test=short_reset` among its runs | SIGNOFF PASS in a recorded whole run on the release 1.1 build; the release run is still to be made | 2799d78, Stepping C 1 |

The static IR drop at the top is judged twice. Sign-off's check draws each tile's whole power at one
terminal a net, joined to the centres of the tile's M6 pin shapes. The project's own check (`make -j2
ir-own`) draws it both that way and from the pin shapes over the tile's own instances, where the row
buffers put most of it near the tile's east and west edges: 0.69% at the top (limit 2.0%) and 1.37% with
the tile's own 0.68% added (limit 3.0%).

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
| `make handoff-compare REFERENCE=<folder>` | every file of `build/handoff/` against another build's hand-off folder: equal byte for byte, a GDS equal record for record but the date stamps of its library and structure headers; `make handoff-compare-test` must see it pass a copy that differs in one date stamp and fail one with a point moved by one database unit |
| `make LEVEL=spg_engine handoff-check` | the handed-off SDC timed on the handed-off netlist and SPEF, against the final stage |
| `make THREADS=8 signoff` | every level and stepping from a clean checkout through the flow, then each one's whole sign-off run with `--record` (the two tiles side by side, then the tops one after the other) and the project's own checks, printing each verdict; `RELEASE=1` makes the runs `--release` runs, which compare their figures with the recorded ones |
| `make cases` | the test cases in `tests/cases/`, from `model/gen_cases.py` |
| `make spg_engine_b-bench` | stepping B's RTL patches of `eco/` on a copy of the tree, with every bench run and the directed runs of both changes |
| `make LEVEL=spg_tile STEPPING=b signoff-inputs` | the synthesis of the patched RTL and the design description that `signoff/spg_tile_b.toml` reads beside the hand-off views (likewise `spg_engine`) |
| `make flat-timing` | the routed top with its four tiles timed flat at SS and FF, in both modes |
| `make flat-port-reference` | the chip ports' setup and hold at SS and FF, timed flat with their budgets counted from the constraints' reference pin (the register nearest the mean clock arrival of all the engine's registers), from the register nearest the top's own mean, and from any clock pins that `REFERENCE_PINS` names |
| `make clock-tree` | each level's clock trees at SS, TT and FF, with the worst clock-pin slew against a 55 ps aim at TT |
| `make -j2 ir-own` | the top's static drop from the last sign-off runs' power in two cases: each tile drawn at one terminal a net, as sign-off draws it (`ir-own-terminal`), and each tile's current on the pin shapes over its own instances (`ir-own-instances`); `IR_DEF=FILE` judges another layout or a candidate grid from `scripts/grid_trial.tcl` |
| `make grid-pins-test` | the top's grid script on the built grid stage: it must define its grid with the tile's abstract, and stop on a copy of the abstract with one VDD pin shape 1 nm off the pitch |
| `make LEVEL=spg_engine spg_engine_b` | the top's stepping-B change on stepping A's routed top, with `spg_engine_b-equivalence` against the patched RTL and `spg_engine_b-timing` for the flag and clear paths |
| `make LEVEL=spg_tile clock-wires-check` (or `spg_engine`) | every clock net of the level's stepping B against stepping A, segment by segment, and at the top stepping C's against stepping B; `make clock-wires-test` must see it fail on a DEF with one clock segment moved |
| `make LEVEL=spg_tile m1-cut-changes` (or `spg_engine`) | the nets whose V1 cuts stepping B changes, which the stepping-B configuration names under `[frozen]` |
| `make LEVEL=spg_tile spares-left` (or `spg_engine`) | the level's spare cells by kind in stepping A and B: how many the change uses, how many are left, and the farthest point of the core from an unused one |
| `make spg_engine_c-bench` | stepping B's and stepping C's patches on a copy of the tree, with every bench run of stepping B and `+test=short_reset` at seeds 1 to 12; the short-reset run must also fail on the RTL of steppings A and B |
| `make LEVEL=spg_engine spg_engine_c` | stepping C's change on stepping B's routed top; `spg_engine_c-equivalence` proves it equal to the patched RTL (`spg_engine_c-equivalence-test` must see stepping B's top fail against it), `spg_engine_c-timing` times the changed paths, `spg_engine_c-scan-check` shifts every chain of stepping C, and `spg_engine_c-reset-probes` runs the reset probes of the design review's R30 to R33 |
| `make LEVEL=spg_tile base-layers-check` (or `spg_engine`) | the level's stepping-B GDS against stepping A's on every layer through M1 and in every cell placement, and at the top stepping C's against steppings B and A; `make base-layers-test` must see it fail on a copy of the stepping-B tile with one cell moved |

To rebuild and sign off a release from a clean checkout: check out its commit (release 1.1 at 1dd4a93,
release 1.0 at ee19514), make `build` an empty folder (or a link to one), and run `make
THREADS=12 signoff RELEASE=1`; without `RELEASE=1` the runs are `--record` runs, which renew
`runs/signoff.csv`. One level and stepping at a time: `make LEVEL=spg_tile
STEPPING=a handoff-level` (`STEPPING=b` or `c` with the target `signoff-inputs` as well for a later
stepping), then `signoff run signoff/spg_tile.toml -D build=build` (`spg_tile_b.toml` for stepping B); the
top's runs add `-D tile=build/spg_tile` (or `build/spg_tile_b` for steppings B and C) and start after the
tile's run has ended.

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

- Flat timing of the engine gives hold at FF of +6.0 ps in the functional mode, 3.3 ps below release 1.0's
  +9.3 ps, where the aim was to stay within 3 ps. The path is the read address port's output register
  `u_axi_rd.u_address.out_data[6]` to `axi_rd_araddr[2]`, which sign-off's own timing of the top gives
  +42.3 ps. Of the 36.3 ps between the two, 18.5 ps are the reference register of the port budgets: flat
  timing counts them from the mean clock arrival of all the engine's registers, the tiles' included, and
  sign-off from the top's own (+24.5 ps flat from sign-off's reference pin, `make flat-port-reference`).
  The rest fits sign-off taking that pin's early arrival with no reconvergence credit, where flat timing
  takes the late one. Flat timing is the stricter and passes. Inside the tiles flat hold stays at +9.3 ps
  (run record Flat port hold 1).
- Beside u_tile3 the spine's grid leaves 17 VDD pieces of M7 only 32 nm wide at the east edge of the core
  (design review G3). They carry no current and change no figure, and stay as released.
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
- In steppings A and B a core reset pulse that falls and rises between two clock edges lets both AXI
  masters drive the abandoned job's valid, ready and payload outputs for one cycle (design review R27). The
  interface and the integration notes require `rst_n` low across a rising edge of `clk` for them, and
  `+test=short_reset` fails on their RTL. Stepping C fixes it.
- Stepping C gives the crossbar, the allocator and the write merge exactly the three reset edges they need
  after a short pulse, so a runt that clears only the synchronizer's first flop, or a short reset in test
  mode, can still leave stale tile outputs in them (design review R30 and R31, listed misses of the reset
  probes). Every register of the reset pipeline now samples the asynchronous fall of the reset, and its
  settling time into the register front end was not computed (R32). The port gate of R27 changes no outcome
  that a simulation reaches, so a mutant that removes it would survive (R33).
- Stepping C's release run from a clean checkout has not been made, so release 1.2 is not yet named.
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
