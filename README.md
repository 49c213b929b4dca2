# Saida-MBT

Saida-MBT is the egress microburst telemetry engine of a 51.2T switch. It
watches the depth of all 4,096 egress queues of 64 ports, detects each burst
against per-profile start and end thresholds, and exports one 128-bit record
per burst on a 256-bit AXI4-Stream, in end-time order. Eight identical
`saida_slice` partitions, each serving eight ports and 512 queues with four
sample lanes, sit in one row under the top level `saida_mbt`, which merges
their record streams, distributes the chip timestamp and holds the profiles
behind AXI4-Lite. The target is ASAP7 at 1.1 GHz with 80 register-file macros
and a bump-fed power grid.

![the top level](runs/saida_mbt_small.png)

The routed top of run top-9c (`make readme-image TOP_STAGE=final`): the
eight slices in a row along the north edge, drawn as blocks, the band of
merge nodes, timestamp and control stages below them, and the export and
register block at the east end. `runs/saida_mbt_routed.png` is the same
picture at full size.

The specification is `doc/plan.rst`, the port and register reference is
`doc/interface.rst`, the review of the plan is `doc/design_review.rst`, and
what chip integration needs is in `doc/integration.rst`.

## Targets and results

Each figure names the run in `runs/` that produced it and the commit that the
run was built from. Sign-off figures come from the `signoff` command at SS
(0.63 V, 100 C) with 5% derates and extracted parasitics; "flow" marks the
flow's own reports.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| slice: setup and hold, every mode and corner | 909 ps, no negative slack | setup +30.2 ps, hold +1.0 ps (sign-off) | slice-12 | `b37526f` |
| top: setup and hold, every mode and corner | 909 ps, no negative slack | setup -72.0 ps at SS, hold -10.7 ps at FF on one scan hop (sign-off of the routed database, before its ECO) | top-9c | `b857186` |
| top: port register skew, clock slew | 45 ps, 60 ps | 30.4 ps, 39.8 ps (sign-off) | top-9c | `b857186` |
| samples applied per cycle (engine) | at least 32 | 32 | slice-10 sign-off bench | `6f8366c` |
| sample to export record, no contention | at most 20 cycles | 16 | slice-10 sign-off bench | `6f8366c` |
| slice utilization | 52% | 53.7% routed | slice-12 | `b37526f` |
| channels between slices | at most 10 um | 3.456 um | top-6 to top-9c | `10aaf20` |
| SLVT share of cells | at most 35% | slice 2.7% after the ECO, top 1.6% after the tree | slice-10, top-9c | `6f8366c`, `b857186` |
| static IR drop per rail at 1.25 x burst-storm power | 3% (1.8% top, 0.6% slice at 1x) | top 1.91% VDD, 1.26% VSS; slice 0.50%, 0.51%; sum at most 2.41% | top-6, slice-8 | `10aaf20`, `158d0d5` |
| slice power, SS, burst-storm activity | | 28.6 mW (sign-off) | slice-12 | `b37526f` |
| top power, SS, burst-storm activity | | 240.6 mW (sign-off, 228.5 mW of it the register files) | top-9c | `b857186` |
| slice instances | about 24,000 | 36,745 (35,024 cells, 1,711 taps, 10 macros) | slice-10 | `6f8366c` |
| top instances | about 12,000 | 37,470 placed cells (sign-off), 1,027 of them hold buffers (flow) | top-9c | `b857186` |

The static drop figures are estimates, because the register file has only a
typical model; the specification's power section states the SRAM power
assumption. The slice is about 40% and the top about three times over the
plan's size estimates (`runs/slice_size.rst`).

## Status

The design is **not signed off**, and release 1.0 has not been cut. The
slice passes its sign-off but fails two of the project's own checks; the
top is routed but not signed off.

Closed:

* The slice's sign-off passes: slice-12, the slice of commit `b37526f`
  built from an empty build folder, ended **SIGNOFF PASS**, 29 checks
  (`runs/reports/slice-12_signoff.txt`), with the figures that slice-11's
  recorded run wrote to `runs/signoff.csv`. Slice-10 had passed before
  (`runs/reports/slice-10_signoff.txt`, and inside `make signoff` from a
  clean worktree of commit `b857186`). The top has not yet been built on
  slice-12's views.
* The control bus and the timestamp no longer cross the strip in one cycle,
  and every `cfg_clk` signal the bridge reads is first taken into a
  `core_clk` register beside the AXI4-Lite registers (commit `d029d75`,
  after a review of the specification change, rows 19 to 24 of the design
  review). The bench passes, with the sustained workload at 32 samples a
  cycle, and no mutant survives at either level (both function checks of
  that `make signoff`).
* The top's clock is a designed spine whose horizontal runs all lie on M6,
  each slice pin on a buffer of its own. Top-9c routed with no violation,
  and its flow reads -72.0 ps of setup and +11.4 ps of hold at SS with
  extracted parasitics (`runs/top_backend.rst`).

Open (the sign-off misses are also rows of `signoff/pending`):

* Slice-10's scan chains forked (87 flip-flops a slice could not be
  unloaded). With the reordering of commit `47a09ce`, slice-12's eight
  chains hold all 5,701 flip-flops and the scan shift check passes on its
  netlist; no top has been built on a slice with whole chains, so the
  engine's scan shift is not yet shown (`runs/slice_backend.rst`).
* Slice utilization is 53.7% against the 52% target within 1.5 points, so
  the project's target check fails.
* The top is not signed off. Top-9c's routed database, before its ECO,
  was judged by a whole sign-off run: setup -72.0 ps at SS (399 of 19,189
  endpoints), hold -10.7 ps at FF on one scan hop, 8 pins over the slew
  limit at SS, and the scan outputs' nets read with fighting drivers (the
  scan stitch kept the port's name on the net that the port left, fixed in
  commit `54854da`); the clocks check now passes (port register skew
  30.4 ps, clock slew 39.8 ps). In `make signoff` of commit `b857186`,
  top-9c's ECO had stopped on missing SLVT fill after its repairs (fixed in
  commit `1af7e0d`), so the top's sign-off, flat timing and target checks
  there had nothing to read.
* The worst top paths run from a merge node's head or horizon registers
  into the next node's clock gate enables and head registers through weak
  drivers on long wires. Repair at global route took top-9c's database from
  -102.6 to -62.4 ps in a trial; the stage now runs it (commit `e5372db`),
  but no top has been built with it.
* The flow changes after commit `b857186` (scan reordering, repair at
  global route, ECO fill, scan output net names) reopen the slice from its
  tree stage and the top from its placement, so the next `make signoff`
  rebuilds them. Top-9c's ECO, started at commit `1af7e0d` on the routed
  database, rewired the nets of every cell within 2 um of its 378 changes
  (19,561 nets), nearly a whole detailed route, and had not ended when
  these notes were written; neither had a second sign-off run of the
  routed top with its GDS, so the top has no drc or lvs verdict.
* The top's insertion delay at SS is about 560 ps at the registers, over the
  aim of half the period: a slice's pin is about 640 um of wire from the
  clock pin.
* The top's `levels` check stays open until the top is signed off.
* The hand-off views and the point-to-point analysis were built from top-7
  with slice-8; the integration notes describe top-9c with slice-10 up to
  global route.

## Building

The flow is the project's own Yosys and OpenROAD Tcl, driven by make. A stage
is rebuilt when the content of its inputs changes. `CPUS` and `THREADS` pin
the tools to cores (four by default); every tool run appends its wall time
to `build/stage_times.log`.

| Command | What it does |
|---|---|
| `make slice-place` | slice: synthesis, scan, floorplan, placement (`build/saida_slice`) |
| `make slice-cts`, `slice-groute`, `slice-route`, `slice-eco` | slice: clock tree and setup and hold repair, global route, detailed route and extraction, ECO |
| `make slice-gds` | slice GDS and layout picture from the ECO's database |
| `make slice-views` | slice abstract LEF and Liberty at SS, TT and FF, one corner a session, from the ECO's database (`VIEWS_FROM=final` or `place` for earlier ones) |
| `make top-place` | top level through placement (`build/saida_mbt`) |
| `make top-cts`, `top-hold`, `top-groute`, `top-route`, `top-eco` | top: clock spine and setup repair at SS, hold repair with both corners then the crossings at FF, global route, detailed route, ECO |
| `make top-gds` | top GDS with the slice merged in (`TOP_STAGE=final` for the routed database) |
| `make handoff` | hand-off views in `build/handoff/` from each level's last database (`TOP_STAGE=final` or `SLICE_STAGE=final` for a routed one): the top's GDS with the slice merged in, its abstract LEF and its Liberty at SS, TT and FF, one corner a session, each level's netlist and SPEF of each corner, and the SDC of each mode, then checks them (`make handoff-bad` must fail) |
| `make power-p2p` | point-to-point resistance from the bumps to every register file on the routed grids (`make power-p2p-bad` must fail) |
| `make signoff` | every level to GDS, the `signoff` command and the project's own scripts, the slice's sign-off beside the top's flow |
| `make ci` | the test command: what CI runs |
| `make check-floorplan` | holds the placed slice to the floorplan and scan targets |
| `make xcheck` | four-state reset simulation in Icarus |
| `make readme-image` | the small layout picture above |

Tools: Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout,
NumPy, ImageMagick (for the README picture), GNU time, the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`), and the installed `signoff` command,
which is the project's sign-off and is not part of this repository.

## Continuous integration

`.ci/run` installs make, python3 and time where they are missing and calls
`make ci`, which runs `scripts/ci_steps.sh`: the function checks of both
levels (`signoff run --only lock,design,bench,coverage,mutants`), the slice
flow through global placement (`make ci-flow`), the top synthesis, the early
sign-off of each level (the slice on its placed database, the top on its
netlist), and the floorplan, scan shift and reset checks with their
bad-input runs. The steps run side by side in four groups, each pinned to
its own share of the cores: on 15 cores the slice flow gets three, the top's
function checks six, the slice's four, and the top synthesis with the short
checks two. Global placement gains little from more threads and sets the
wall time. Each step's log is kept in `build/ci/logs` and printed with its
wall time. On 3 cores CI took 36 and 52 minutes (the machine shared with a
detailed route); the CI run of commit `d816ea2` took 728 s. `.ci/run` from a
clean worktree of commit `b37526f`, with an empty HOME and eight cores beside
a slice flow on the other seven, passed all 14 steps in 912 s
(`runs/reports/ci_b37526f.txt`); the top's mutants (901 s) set its wall time.

## Sign-off

`signoff/saida_slice.toml` and `signoff/saida_mbt.toml` configure the
`signoff` command for the two levels, with the specification's limits in
`signoff/*.limits.toml`. Each judges its level's ECO database by default;
`-D stage=final` judges the routed one before the ECO, and `-D slice=...`
or `-D top=...` a build folder other than `build/saida_slice` or
`build/saida_mbt`. `make ci` runs its design, bench, coverage and mutant
checks at both levels, the slice flow through global placement, its early
checks on each level, and the project's own floorplan, scan shift and reset
checks.
