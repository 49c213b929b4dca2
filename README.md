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

The routed top of run top-12 after its ECO (`make readme-image TOP_STAGE=eco`): the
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
| top: setup and hold, every mode and corner | 909 ps, no negative slack | setup -0.7 ps at SS on one endpoint, hold +4.2 ps at FF (sign-off) | top-12 | `7939b62` flow, ECO margin of `53e2089` |
| top: port register skew, clock slew | 45 ps, 60 ps | 30.0 ps, 49.5 ps at TT (sign-off) | top-12 | `7939b62`, `53e2089` |
| samples applied per cycle (engine) | at least 32 | 32 | slice-10 sign-off bench | `6f8366c` |
| sample to export record, no contention | at most 20 cycles | 16 | slice-10 sign-off bench | `6f8366c` |
| slice utilization | 52% | 53.7% routed | slice-12 | `b37526f` |
| channels between slices | at most 10 um | 3.456 um | top-6 to top-9c | `10aaf20` |
| SLVT share of cells | at most 35% | slice 2.7% after the ECO, top 1.6% after the tree | slice-10, top-9c | `6f8366c`, `b857186` |
| static IR drop per rail at burst-storm power | 1.8% top, 0.6% slice (3% at 1.25 x, both levels) | top 1.53% VDD, 0.90% VSS; slice 0.47%, 0.34% (sign-off); sum at 1.25 x at most 2.50% | top-12, slice-13 | `7939b62`, `681a2f5` |
| slice power, SS, burst-storm activity | | 28.6 mW (sign-off) | slice-12 | `b37526f` |
| top power, SS, burst-storm activity | | 240.7 mW (sign-off, 228.4 mW of it the register files) | top-12 | `7939b62`, `53e2089` |
| slice instances | about 24,000 | 36,745 (35,024 cells, 1,711 taps, 10 macros) | slice-10 | `6f8366c` |
| top instances | about 12,000 | 38,753 placed cells (sign-off), 2,023 hold buffers at the hold stage (flow) | top-12 | `7939b62`, `53e2089` |

The static drop figures are estimates, because the register file has only a
typical model; the specification's power section states the SRAM power
assumption. The slice is about 40% and the top about three times over the
plan's size estimates (`runs/slice_size.rst`).

## Status

The design is **not signed off**, and release 1.0 has not been cut. The
slice passes its sign-off; the top's sign-off is open on one setup endpoint.

`make signoff` ran from a clean checkout of commit `681a2f5` with an empty
build folder in 3 hours 57 minutes (`runs/reports/make_signoff_681a2f5.txt`):
6 of its 9 steps passed; the top's sign-off, flat timing and targets failed.
Top-12 then carried top-11's placement on from the tree stage with the
fixes of commits `7939b62` and `53e2089`; it is not a run of `make signoff`.

Closed:

* The slice's sign-off passes: slice-13, the slice of that run, ended
  **SIGNOFF PASS**, 29 checks, with slice-12's figures to the last digit
  (`runs/slice_backend.rst`).
* Top-12's sign-off ended **SIGNOFF OPEN**: 28 checks passed, among them
  equivalence with synthesis and with the RTL, the gate-level bench, power,
  IR (1.53% VDD, 0.90% VSS), lvs, drc, clocks (port register skew 30.0 ps,
  clock slew 49.5 ps), structure, electrical and levels; hold passes at
  every corner (`runs/reports/top-12_signoff.txt`).
* The engine's scan shift passes: eight chains through the top and all
  eight slices, 6,771 to 6,784 flip-flops each (top-11 and top-12 with
  slice-13).
* The control bus and the timestamp no longer cross the strip in one cycle,
  and every `cfg_clk` signal the bridge reads is first taken into a
  `core_clk` register beside the AXI4-Lite registers (commit `d029d75`,
  after a review of the specification change, rows 19 to 24 of the design
  review). The bench passes, with the sustained workload at 32 samples a
  cycle, and no mutant survives at either level.
* The top's clock is a designed spine whose horizontal runs all lie on M6,
  each slice pin on a buffer of its own (`runs/top_backend.rst`).

Open (the sign-off misses are also rows of `signoff/pending`):

* Top setup: -0.7 ps at SS on one endpoint (top-12), on the merge chain: a
  node's head and horizon registers into the next node's head registers and
  clock gate enables through the 48-bit time comparison and one crossing of
  the band, where the gate's clock arrives about 190 ps ahead of the
  launching register's. A second ECO round, setup repair alone
  (`make top-eco2`), stopped in repair_timing on top-12 (a crash in buffer
  removal, then RSZ-0074 on a net whose global route tree missed a pin); it
  has no result, and the first ECO's database stays the signed-off stage.
* Top-11, the top of `make signoff` of `681a2f5`, failed equivalence: the
  tree stage's scan reorder moved a buffer shared by a chain's end and
  functional logic (fixed in commit `7939b62`; the slice's tree stage is
  byte-identical with the fix). No `make signoff` has run with the fix.
* Flat timing of the engine (top-12 with slice-13) fails: setup -1.9 ps at
  SS, and hold -8.6 ps at FF on sample inputs into a slice's lane registers,
  whose input delay is budgeted against the top's clock latency while the
  slice's registers take the clock 55 ps later. The slice-to-band hold
  misses of top-11 (-8.2 ps) are gone (`runs/reports/top-12_checks.txt`).
* Slice utilization is 53.7% against the 52% target within 1.5 points, so
  the project's target check fails.
* The top's insertion delay at SS is 583 ps, over the aim of half the
  period: a slice's pin is about 640 um of wire from the clock pin.
* The hand-off views and the point-to-point analysis were built from top-7
  with slice-8; the integration notes give pins and clocks of top-9c.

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
