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

The routed top of run top-21b after its second ECO round (`make
readme-image`): the eight slices in a row along the north edge, drawn as
blocks, the band of merge nodes, timestamp and control stages below them,
and the export and register block at the east end. `runs/saida_mbt_routed.png` is the same
picture at full size.

The specification is `doc/plan.rst`, the port and register reference is
`doc/interface.rst`, the review of the plan is `doc/design_review.rst`, and
what chip integration needs is in `doc/integration.rst`.

## Targets and results

Each figure names the run in `runs/` that produced it and the commit that the
run was built from. Sign-off figures come from the `signoff` command at SS
(0.63 V, 100 C) with 5% derates and extracted parasitics; "flow" marks the
flow's own reports. Slice-15 and top-16 are the levels of one `make signoff`
from a clean checkout of commit `8c84427` with an empty build folder
(`runs/reports/make_signoff_8c84427.txt`). Slice-15 is byte-identical to
slice-13 and slice-14, and top-16 to top-15 (the same ECO run on top-14's
build folder).

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| slice: setup and hold, every mode and corner | 909 ps, no negative slack | setup +30.2 ps, hold +1.0 ps (sign-off) | slice-15 | `8c84427` |
| top: setup and hold, every mode and corner | 909 ps, no negative slack | setup +6.2 ps at SS, hold +7.1 ps at FF (sign-off) | top-16 | `8c84427` |
| top: port register skew, clock slew | 45 ps, 60 ps | 31.2 ps at SS, 49.0 ps (sign-off) | top-16 | `8c84427` |
| engine, flat timing of both netlists | no negative slack | worst hold +2.7 ps at FF, worst setup +6.2 ps at SS (project's check) | top-16, slice-15 | `8c84427` |
| samples applied per cycle (engine) | at least 32 | 32 (sign-off bench) | top-16, slice-15 | `8c84427` |
| sample to export record, no contention | at most 20 cycles | 16 (sign-off bench) | top-16, slice-15 | `8c84427` |
| slice utilization | at most 52.0% routed | 53.69% routed | slice-15 | `8c84427` |
| slice utilization, release 1.1 | at most 52.0% routed | 52.80% routed; sign-off setup +13.8 ps, hold +5.5 ps | slice-18 (same figures as slice-17) | `befcedd` |
| channels between slices | at most 10 um | 3.46 um | top-16 | `8c84427` |
| SLVT share of cells | at most 35% | 2.9% of both levels' cells (project's check) | top-16, slice-15 | `8c84427` |
| static IR drop per rail at burst-storm power | 1.8% top, 0.6% slice (3% at 1.25 x, both levels) | top 1.53%, slice 0.47%; sum 2.00%, 2.50% at 1.25 x (sign-off) | top-16, slice-15 | `8c84427` |
| slice power, SS, burst-storm activity | | 28.6 mW (sign-off) | slice-15 | `8c84427` |
| top power, SS, burst-storm activity | | 240.8 mW (sign-off, most of it the register files) | top-16 | `8c84427` |
| slice instances | about 24,000 | 35,004 cells (targets check), 10 macros | slice-15 | `8c84427` |
| top instances | about 12,000 | 39,254 cells (targets check), 2,047 hold cells at the hold stage and 563 in the ECO (flow) | top-16 | `8c84427` |

The static drop figures are estimates, because the register file has only a
typical model; the specification's power section states the SRAM power
assumption. The slice is about 40% and the top about three times over the
plan's size estimates (`runs/slice_size.rst`).

## Status

The top's RTL changed after release 1.0, for three faults of its reset
release and export count (see Reset release and export count repair). Its
new layout, top-21b, on the unchanged slice (slice-20), gives **SIGNOFF
PASS** at both levels: the slice with 29 checks, the top with 30, record
included (setup +21.0 ps at SS, hold +2.8 ps at FF;
`runs/reports/top-21b_signoff_6e4f660.txt`). Flat timing of the two passes in both
modes at every corner (worst hold +2.4 ps at FF). Top-21b is top-21, from
`make signoff` of commit `6b80f28`, after a second ECO round (`make
top-eco2` at `1da8e2e`). `make signoff` of commit `999e917`, on that build
folder, ran both levels' ECOs and the second round again, got the same
databases byte for byte, and passed every step but the targets check
(`runs/reports/make_signoff_999e917.txt`). The rest of this section and the table above are release 1.0's,
whose RTL the top no longer has.

Release 1.0: one `make signoff` from a clean checkout of commit `8c84427` with an empty
build folder ran in 4 hours 1 minute and gave **SIGNOFF PASS** at both
levels: the slice with 29 checks, the top with 30, lock included. Of the
project's own checks in the same run, the reset four-state simulation, the
scan shift (8 chains) and flat timing in both modes at every corner pass;
the targets check fails on the slice's utilization alone
(`runs/reports/make_signoff_8c84427.txt`).

Closed:

* Slice sign-off: setup +30.2 ps at SS, hold +1.0 ps at FF (slice-15).
* Top sign-off: setup +6.2 / +156.6 / +211.2 ps and hold +21.2 / +12.7 /
  +7.1 ps at SS / TT / FF (top-16 and top-15, `runs/reports/top-15_checks.txt`),
  equivalence with synthesis and with the RTL, the gate-level bench, power,
  IR, lvs, drc, clocks, structure, electrical and levels.
* Flat timing of the engine: the ECO's hold repair now derates the slice
  models' early delays as the hold stage does (commit `8c84427`); the
  slice-to-band hold miss of top-14 (-5.2 ps at FF) is gone, worst hold
  +2.7 ps at FF.
* The control bus and the timestamp no longer cross the strip in one cycle,
  and every `cfg_clk` signal the bridge reads is first taken into a
  `core_clk` register beside the AXI4-Lite registers (commit `d029d75`,
  after a review of the specification change, rows 19 to 24 of the design
  review). The bench passes, with the sustained workload at 32 samples a
  cycle, and no mutant survives at either level.
* The top's clock is a designed spine whose horizontal runs all lie on M6,
  each slice pin on a buffer of its own (`runs/top_backend.rst`).
* Hand-off views: `make handoff` built and checked every view from top-16
  and slice-15 in the build folder of that run; `make power-p2p` on it gave
  the same table as on top-14 (`runs/reports/top-14_p2p_resistance.txt`),
  the grids being unchanged.

Open:

* Slice utilization (release 1.0, slice-15) is 53.69% against the
  specification's ceiling of 52.0%. The area by class
  (`scripts/area_by_class.tcl`, `runs/slice_area.rst`) puts the tree
  stage's 2.25 points on 738 clock buffers (1.48 points) and 973 hold cells
  (0.70), none of them on paths into the register files; the earlier
  statement here that about 1.5 points were hold buffers for the register
  files' hold time was wrong. Release 1.1 (below) takes it to 52.80%.
* The top's setup margin at SS is 6.2 ps. The ECO repairs to a 50 ps margin
  because the nets it changes are timed on estimates, which read the band's
  worst paths about 40 ps better than their extracted wires (top-12b).
* The top's insertion delay at SS is 572 ps, over the aim of half the
  period: a slice's pin is about 640 um of wire from the clock pin.
* `runs/signoff.csv` holds top-21b's figures (written by its sign-off run)
  and slice-17's, which slice-19 and slice-20 repeat.

## Release 1.0

Release 1.0 is commit `8c84427` with the databases of top-16 and slice-15,
all from one `make signoff` of a clean checkout with an empty build folder
(`runs/reports/make_signoff_8c84427.txt`). The commit after it, `293c7ba`,
changes records only; later commits change the flow and the top's RTL.

| Level | Verdict | Setup / hold (sign-off) | Run |
|---|---|---|---|
| `saida_slice` | SIGNOFF PASS, 29 checks | +30.2 ps at SS / +1.0 ps at FF | slice-15 |
| `saida_mbt` | SIGNOFF PASS, 30 checks | +6.2 ps at SS / +7.1 ps at FF | top-16 |

Every figure of the table under Targets and results belongs to the release.
The project's checks of the same run: reset simulation, scan shift and flat
timing pass; the targets check fails on slice utilization (53.7%, target
52% within 1.5, cause above). The other open items, with their figures and
causes, are those under Status: the top's 6.2 ps setup margin, its 572 ps
insertion delay and the unrecorded `runs/signoff.csv`.

## Reset release and export count repair

Commit `64247e0` mends three faults of the top's RTL; the slice's RTL and
scripts are unchanged.

* The divider's hold reads `cfg_run` itself, not its `core_clk` copy. When
  the configuration domain left reset before the core domain, `cfg_clk` rose
  on two core edges in a row and a write offered from the release was taken
  909 ps after the previous `cfg_clk` edge; it is now taken at the third
  edge, as the interface gives.
* The AXI4-Lite slave sets its held flags only on the readies that its port
  shows. The two synchronizers of `cfg_rst_n` can release one edge apart,
  and the slave then took a transfer that its port showed as not ready, as
  it did in the two edges after `cfg_rst_n` fell.
* The export counts only the beats that `m_axis_tvalid` showed, so a
  `RECORDS_EXPORTED` read at a core reset's clear edge no longer counts
  beats of the cycles after the fall.

Each has a test that fails on the RTL before the change and passes after
it: `test=power_on` and `test=core_reset` of the sign-off bench, and
`make check-reset-release`, a bench of its own that forces one
synchronizer's first stage (the sign-off bench may not reach inside the
design, and its mutant runs could not build one that did). The interface,
the plan and the design review say what the repaired design does. The top
was rebuilt on the unchanged slice by `make signoff` of commit `6b80f28`
(slice-20, top-21), and top-21's ECO database then took a second ECO
round, `make top-eco2` at commit `1da8e2e` (top-21b, `runs/top_backend.rst`).

| Level | Verdict | Setup / hold (sign-off) | Run |
|---|---|---|---|
| `saida_slice` | SIGNOFF PASS, 29 checks | +13.8 ps at SS / +5.5 ps at FF | slice-20 (slice-19's figures) |
| `saida_mbt` | SIGNOFF PASS, 30 checks, record included | +21.0 ps at SS / +2.8 ps at FF | top-21b |

* Top-21b: setup +21.0 / +139.1 / +194.5 ps and hold +16.4 / +8.6 / +2.8
  ps at SS / TT / FF; clock slew 34.6 ps at TT; port register skew 25.4
  ps; 236.2 mW; drop 1.49% on VDD; no drc marker. The first sign-off run
  (`-D stage=eco2 --record`) passed 29 checks and wrote `runs/signoff.csv`
  (`runs/reports/top-21b_signoff.txt`); a second, with the configuration of
  commit `6e4f660`, whose default stage is `eco2`, passed 30 with record
  (`runs/reports/top-21b_signoff_6e4f660.txt`).
* Top-21 had failed sign-off on two items. Its clock slew was 111.6 ps at
  TT against 60 ps, on six register clock pins 54 to 80 um from their leaf
  buffers, whose leaf nets the router laid on M1 to M4. Its one hold miss
  was -3.8 ps at FF from `g_band[3]`'s head register into `g_band[4]`'s
  spare register, which the ECO's hold repair had left at +3.9 ps in its
  own view. Flat timing of top-21 also failed 114 hold endpoints at FF, 113
  of them on paths from input ports (-9.9 ps from `m_axis_tready` into
  `export_valid`; 103 sample bits into the slices' lane registers, to
  -2.8 ps): flat, the port clock is taken from the register nearest the
  mean of all the engine's registers, mostly the slices', where the top's
  own sign-off takes it from the top's registers, later.
* The second round (`saida_mbt_ECO2_*` in `flow/saida_mbt.mk`) moves every
  register more than 45 um from its leaf clock buffer onto a copy of that
  buffer placed among them (5 copies for 9 registers), and puts 253 HB1xp67
  delay cells before the 252 hold pins that flat timing of top-21 read
  under 2.5 ps (`flow/top/eco2_hold_pins.txt`, written by `make
  top-eco2-hold-pins`). It repairs nothing else; it took 64 minutes and
  routed with no violation. The list belongs to top-21's database: a
  rebuilt top, whose tree stage does not repeat bit for bit, may need
  another.
* The project's checks on top-21b with slice-20: flat timing passes in both
  modes at every corner (worst setup +13.9 ps at SS, worst hold +2.4 ps at
  FF), the scan shift passes (8 chains), and the targets check fails on the
  slice's utilization alone, 52.80% (`runs/reports/top-21b_checks.txt`).
  The reset four-state simulation and the configuration reset release bench
  passed in the same `make signoff` of `6b80f28` and in CI of `1da8e2e`,
  the RTL being unchanged since.
* `make handoff` built and checked every view of top-21b and slice-20
  (`runs/reports/top-21b_handoff.txt`).
* `make signoff` of commit `999e917`, on the build folder of slice-20,
  top-21 and top-21b, took 3 hours 18 minutes
  (`runs/reports/make_signoff_999e917.txt`). Since `flow/scripts/eco.tcl`
  had changed, it ran the slice's ECO, the top's first ECO and the second
  round again; each database and the slice's views came out byte for byte
  as before (the second round at the 8 threads that
  `saida_mbt_ECO2_THREADS` pins). Both levels gave SIGNOFF PASS with
  record passing; the reset checks, the scan shift and flat timing passed;
  the targets check failed on the slice's utilization alone. What was not
  run: a `make signoff` of the final commit from an empty build folder; the
  stages before the ECOs were kept by their content stamps.
* Weaknesses of this result: the hold margin at FF is +2.8 ps at sign-off
  and +2.4 ps flat; the top's sign-off and flat timing take the port clock
  from different registers, so a port hold miss can show in flat timing
  alone; and the tree stage still leaves registers up to 84 um from their
  leaf buffer, which only the second round mends.
* The first `make signoff`, of `566f1cc`, stopped in the top's tree stage
  on RSZ-3006: the stage held every clock gate, and the long-wire repair
  could not buffer a held gate's enable. Commit `6b80f28` holds the tree's
  buffers alone and keeps the gates from swaps with `dont_use`. That run
  (`runs/reports/make_signoff_6b80f28.txt`) ended 8 passed, 3 failed: the
  top's sign-off, flat timing and the targets check. Its slice stages were
  built at `c8313b0`, whose slice inputs are those of `6b80f28`.

## Release 1.1 (deferred)

Release 1.1 recovers slice area with both levels signed off; nothing else
changes in it. Its work is deferred behind the repair above, and its last
run is the one below. Its slice is that of commit `45d2fee`: the clock tree on
BUFx8 at the root and the leaves, a fanout limit of 32, and hold repair with
delay cells after the ECO's swaps; the targets check holds the routed slice
to at most 52.0% (`runs/slice_area.rst`). The top's ECO changed on the way
(`runs/top_backend.rst`): setup repair without buffer removal (`befcedd`);
the hold repair at a 45 ps setup margin with HB1xp67 cells, and the
estimates of the nets that repair touches scaled by 1.3 to match the
extraction (`3812478`, from the calibration of `make top-wire-calibration`);
and a buffer on clock gate enables with a slow edge and little setup slack
(`67df332`).

The last run is one `make signoff` started from a clean checkout of
`3812478` with an empty build folder (slice-19 and top-20). The worktree
moved to `23fe953` before the top's ECO (the enable buffer and comments),
and the script was stopped for 30 minutes after the top's flow while the
top's rows of `runs/signoff.csv` were recorded from top-20's database
(`fad0630`), so it is not one run of one commit
(`runs/reports/make_signoff_3812478.txt`):

| Level | Verdict | Setup / hold (sign-off) | Run |
|---|---|---|---|
| `saida_slice` | SIGNOFF PASS, 29 checks, record included | +13.8 ps at SS / +5.5 ps at FF | slice-19 (slice-18's figures) |
| `saida_mbt` | SIGNOFF FAIL on electrical, 29 checks pass, record and drc included | +37.6 ps at SS / +3.8 ps at FF | top-20 |

* Top-20 fails on slew: 45 scan enable pins of `u_ts_pipe` at 324.3 ps
  against 320 ps at SS, driven by `hold17417`, a hold-stage cell that the
  ECO's hold repair resized to a `BUFx2` after the ECO's slew repair had
  run. Nothing repairs slew after the hold repair; that is the open item
  for the top. Its slack, clocks, power, IR, lvs, equivalence and the
  function checks pass (setup +37.6 / +149.4 / +205.2 ps and hold +18.0 / +12.7 / +3.8 ps at SS / TT / FF; port register skew 25.9 ps; clock slew 50.1 ps; 236.4 mW; drop 1.49% on VDD and 0.88% on VSS).
* Top-19 (`befcedd`) had failed on setup (-42.4 ps): hold cells of the
  largest size on `g_band[1]`'s head registers, and a clock gate enable
  that the setup repair read 52 ps better on estimates than extracted,
  because a net that a rolled-back move touched keeps an estimate. Top-19b
  and top-19c, ECO trials on top-19's routed database, showed the hold
  settings and the estimate scale; top-20's slack passes with both and the
  enable buffer.
* The project's checks in the same run: the reset four-state simulation and
  the scan shift (8 chains) pass, flat timing passes in both modes at every
  corner, and the targets check fails on the slice's utilization alone
  (`runs/reports/make_signoff_3812478.txt`); the run ended 8 passed, 2
  failed (top sign-off, targets).
* Slice utilization 52.80% on the routed ECO database (53.69% in release
  1.0), above the 52.0% ceiling by 0.80 points (114 um2), so the targets
  check fails on it. Thirteen runs at the tree stage (area-1 to area-13)
  tried the tree's buffers, the placer's repair, the fanout limit, the hold
  cells, the sink clusters, synthesis and placement density. What remains
  is 163 um2 of placement buffers for the library's slew limit, 67 um2 of
  hold cells (345 on scan hops between leaf clock nets, 244 on input
  ports), 142 um2 of clock tree and 36 um2 of fanout splits; a change of
  the logic or of the scan order across leaf clock nets was not tried
  (`runs/slice_area.rst`). By class, release 1.0 against release 1.1 at
  the routed ECO database: clock tree 210.7 / 141.9 um2, hold cells 99.3 /
  67.2, fanout buffers 61.9 / 35.9, placement buffers 163.0 / 163.3, logic
  2,574.7 / 2,574.5, sequential cells and clock gates 2,099.9 / 2,099.8.
  Against release 1.0's slice, slice-19 gives up 16.4 ps of setup at SS and
  gains 4.5 ps of hold at FF.
* The top is not signed off in this release, so the specification's drop
  table and the integration notes' arrivals and model arcs stay those of
  release 1.0. Top-20's hand-off views were built and checked (`make
  handoff`, run with the ECO databases held as they were): the clock to
  `m_axis_tvalid` is 831.3 / 638.5 / 528.5 ps at SS / TT / FF.
* The top's tree stage does not repeat bit for bit between runs at the same
  thread count: top-20's differs from top-19's by 0.3 ps of hold total, and
  its routed setup before the ECO by 11 ps.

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
| `make top-eco2` | top: the second ECO round, with copies of leaf clock buffers beside far registers and delay cells before the pins of `flow/top/eco2_hold_pins.txt` |
| `make top-eco2-hold-pins` | writes `flow/top/eco2_hold_pins.txt` from flat timing at FF of the views in `build/signoff` (`HOLD_PINS_RUN` names their run) |
| `make top-gds` | top GDS with the slice merged in, of the second ECO round (`TOP_STAGE=eco` for the first, `final` for the routed database) |
| `make handoff` | hand-off views in `build/handoff/` from each level's last database (`TOP_STAGE=final` or `SLICE_STAGE=final` for a routed one): the top's GDS with the slice merged in, its abstract LEF and its Liberty at SS, TT and FF, one corner a session, each level's netlist and SPEF of each corner, and the SDC of each mode, then checks them (`make handoff-bad` must fail) |
| `make power-p2p` | point-to-point resistance from the bumps to every register file on the routed grids (`make power-p2p-bad` must fail) |
| `make signoff` | every level to GDS, the `signoff` command and the project's own scripts, the slice's sign-off beside the top's flow |
| `make ci` | the test command: what CI runs |
| `make check-floorplan` | holds the placed slice to the floorplan and scan targets |
| `make area-by-class` | the slice's cell area by class and hold cause at each stage database, with the utilization as the targets check measures it (`build/checks/area_by_class_saida_slice.txt`; `make area-by-class-bad` must fail) |
| `make check-targets` | holds both levels to the targets that the sign-off command does not measure (slice utilization at most 52.0%, SLVT share, channels, straps, summed drop) |
| `make xcheck` | four-state reset simulation in Icarus |
| `make check-reset-release` | a bench of its own (`tb/saida_reset_release_tb.sv`, Verilator) that releases `cfg_rst_n`'s two synchronizers on different edges by forcing a first stage, and offers writes as `cfg_rst_n` falls; the sign-off bench may not reach inside the design (`make check-reset-release-bad` must fail, on the slave patched to take on its unmasked readies) |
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
netlist), and the floorplan, area by class, scan shift, reset and reset
release checks with their bad-input runs. The steps run side by side in four groups, each pinned to
its own share of the cores: on 15 cores the slice flow gets three, the top's
function checks six, the slice's four, and the top synthesis with the short
checks two. Global placement gains little from more threads and sets the
wall time. Each step's log is kept in `build/ci/logs` and printed with its
wall time. On 3 cores CI took 36 and 52 minutes (the machine shared with a
detailed route); the CI run of commit `d816ea2` took 728 s. `.ci/run` from a
clean worktree of commit `b37526f`, with an empty HOME and eight cores beside
a slice flow on the other seven, passed all 14 steps in 912 s
(`runs/reports/ci_b37526f.txt`); the top's mutants (901 s) set its wall time.
The same from commit `e135aad` passed all 16 steps in about 10 minutes
beside a `make signoff` (`runs/reports/ci_e135aad.txt`). The same from commit
`befcedd` passed all 16 steps in about 10.5 minutes on eight cores beside
the slice flow of a `make signoff` (`runs/reports/ci_befcedd.txt`). From
commit `1da8e2e`, with an empty HOME on seven cores beside the top's second
ECO round, all 18 steps passed in 10 min 37 s (`runs/reports/ci_1da8e2e.txt`),
from commit `6e4f660` on five cores beside a sign-off run in 942 s
(`runs/reports/ci_6e4f660.txt`), from commit `e59f78c` on fifteen cores
in 461 s (`runs/reports/ci_e59f78c.txt`), from commit `7b15918` on
fifteen cores in 403 s (`runs/reports/ci_7b15918.txt`), and from commit
`8ec19ca` on fifteen cores in 351 s (`runs/reports/ci_8ec19ca.txt`).

## Sign-off

`signoff/saida_slice.toml` and `signoff/saida_mbt.toml` configure the
`signoff` command for the two levels, with the specification's limits in
`signoff/*.limits.toml`. Each judges its level's last ECO database by
default (the top's second round, `eco2`); `-D stage=eco` judges the top's
first round, `-D stage=final` the routed one before the ECO, and `-D slice=...`
or `-D top=...` a build folder other than `build/saida_slice` or
`build/saida_mbt`. `make ci` runs its design, bench, coverage and mutant
checks at both levels, the slice flow through global placement, its early
checks on each level, and the project's own floorplan, scan shift and reset
checks.
