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

The routed top of run top-7 (`make readme-image`): the eight slices in a
row along the north edge, drawn as blocks, the band of merge nodes,
timestamp and control stages below them, and the export and register block
at the east end.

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
| slice: setup and hold, every mode and corner | 909 ps, no negative slack | setup +28.0 ps, hold +0.3 ps (sign-off) | slice-10 | `6f8366c` |
| top: setup and hold, every mode and corner | 909 ps, no negative slack | setup -226.8 ps, hold -97.4 ps at FF (sign-off, on record) | top-6 | `10aaf20` |
| top: setup after the band pipelines and the clock spine | 909 ps | -114.3 ps at global route, hold +8.9 ps (flow); not routed yet | top-8 | `d029d75`, `984775e` |
| samples applied per cycle (engine) | at least 32 | 32 | slice-10 sign-off bench | `6f8366c` |
| sample to export record, no contention | at most 20 cycles | 16 | slice-10 sign-off bench | `6f8366c` |
| slice utilization | 52% | 53.7% routed | slice-10 | `6f8366c` |
| channels between slices | at most 10 um | 3.456 um | top-6, top-8 | `10aaf20` |
| SLVT share of cells | at most 35% | slice 2.7% after the ECO, top 0.6% at global route | slice-10, top-8 | `6f8366c`, `984775e` |
| static IR drop per rail at 1.25 x burst-storm power | 3% (1.8% top, 0.6% slice at 1x) | top 1.91% VDD, 1.26% VSS; slice 0.50%, 0.51%; sum at most 2.41% | top-6, slice-8 | `10aaf20`, `158d0d5` |
| slice power, SS, burst-storm activity | | 28.6 mW (sign-off) | slice-10 | `6f8366c` |
| top power, SS, burst-storm activity | | 239.5 mW (sign-off) | top-6 | `10aaf20` |
| slice instances | about 24,000 | 36,745 (35,024 cells, 1,711 taps, 10 macros) | slice-10 | `6f8366c` |
| top instances | about 12,000 | 37,158 cells with 1,231 hold buffers at global route | top-8 | `984775e` |

The static drop figures are estimates, because the register file has only a
typical model; the specification's power section states the SRAM power
assumption. The slice is about 40% and the top about three times over the
plan's size estimates (`runs/slice_size.rst`).

## Status

The design is **not signed off**: the slice is, the top is not.

Closed:

* The slice is signed off: run slice-10's whole `signoff` run ended
  **SIGNOFF PASS** (`runs/reports/slice-10_signoff.txt`). It moved the
  slice's clock pin to its south edge and split nets above fanout 24 before
  the tree, which cured slice-8's only miss (one net of fanout 60 over the
  slew limit).
* The control bus and the timestamp no longer cross the strip in one cycle,
  and every `cfg_clk` signal the bridge reads is first taken into a
  `core_clk` register beside the AXI4-Lite registers (commit `d029d75`,
  after a review of the specification change, rows 19 to 24 of the design
  review). The bench passes, with the sustained workload at 32 samples a
  cycle.
* Mutants: no survivor at either level (testbench at commit `122f3d8`).
* The project's flat timing check now reads shift mode as sign-off does.

Open (the sign-off misses are also rows of `signoff/pending`):

* The top's sign-off on record is still top-6's (setup -226.8 ps, hold
  -97.4 ps, 84 slew pins, port register skew 90 ps). Top-8, with the band
  pipelines, the designed clock spine and the scan segments, reached global
  route at -114.3 ps of setup with no overflow; its worst paths are inside
  the band (a merge node's horizon into the next node's clock gate enable)
  and await the detailed route and the ECO (`runs/top_backend.rst`).
* The top's insertion delay at SS is about 570 ps at the registers, over the
  aim of half the period: a slice's pin is about 640 um of wire from the
  clock pin.
* The top's `levels` check stays open until the top is signed off.
* Top-7's routed database, with slice-8, is the one the hand-off views, the
  integration notes and the point-to-point analysis were built from.
* The ECO now rewires nets whose first-route wire was cut on their own pin,
  the cause of every DRT-1231 stop (`runs/routing.rst`), but it has not run
  on either level since.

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
detailed route); from those per-step times it is expected to take about 15
minutes on 15 cores, which was not measured.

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
