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

![routed slice](runs/saida_slice_routed.png)

![routed top](runs/saida_mbt_routed.png)

The routed slice (run slice-8): eight bank register files on the east and
west edges, the two record FIFO register files at the bottom, sample lanes
in from the north. The routed top (run top-7): the eight slices in a row,
the band of merge nodes, timestamp and control stages below them, and the
export and register block at the east end.

The specification is `doc/plan.rst`, the port and register reference is
`doc/interface.rst`, and the review of the plan is `doc/design_review.rst`.

## Status

The design is **not signed off**.

**RTL freeze** is declared at commit `8528a20`: the RTL under `rtl/` and the
register file model under `models/` as of that commit are frozen. Each later
change to them needs a reason from a sign-off report, a review or a failing
test, named in its commit message. The top's remaining timing misses are
laid to the clock tree and to hold repair in `runs/top_backend.rst`, not to
the RTL.

The slice (run slice-8) is routed with no DRC violation, streamed to GDS and
has a whole `signoff` run on record: SIGNOFF OPEN, 27 checks pass, among them
slack, ir, drc and lvs, and electrical is open (`runs/reports/slice-8_signoff.txt`).

The top level (run top-6) carries the RTL changes that the routed top-5 called
for: the merge nodes register their slice's record stream, the scan lockup
latches stand in the RTL, and each scan chain starts beside its pin. It is
routed with no DRC violation and streamed to GDS with slice-8 merged in, and
has a whole `signoff` run on record (`-D stage=final --record`, 1 hour 28
minutes): 25 checks pass, among them drc, lvs, equiv, rtl, structure,
crossings, macros, ir, power, bench and mutants; slack, clocks, electrical
and levels are open on their pending rows; the verdict reads FAIL only on
the pending row for the missing record, which the run itself filled and
which is now removed (`runs/reports/top-6_signoff.txt`).

Run top-7 rebuilds top-6's clock tree and hold repair on the same placement:
the clock gates hang on the register tree, groups are padded rather than
moved, and hold repair sees the slow corner's setup in its first session.
It is routed with no DRC violation and streamed to GDS; the flow's extracted
timing reads setup -209.2 ps (TNS -58,620 ps, top-6 -145,479 ps) and hold
-43.1 ps at SS, with 4,872 hold cells against 8,038 (`runs/top_backend.rst`).
Its worst paths still carry hold buffers that the fast-corner session put on
D inputs shared with a cfg_clk crossing. A whole sign-off run of top-7 was
stopped at the landing time before drc ended; up to then it read setup
-209.2 ps at SS over 1,289 endpoints and -7.9 ps at TT, hold -61.6 ps at FF,
and 123 slew pins, none on a clock pin (`runs/top_backend.rst`); top-6 stays
the top's run on record.
The figures below name the run in `runs/` that produced them.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock at the SS corner, 5% derates, 27 ps uncertainty | 909 ps | slice: setup +31.3 ps, hold +2.8 ps; top: setup -226.8 ps, hold -15.3 ps (SS) and -97.4 ps (FF); sign-off, extracted | slice-8, top-6 |
| core clock, the top's flow after routing | 909 ps | setup -209.2 ps, hold -43.1 ps at SS (flow's extraction, not sign-off) | top-7 |
| samples applied per cycle (engine) | at least 32 | 32 | sign-off bench on top-6's RTL (`--only lock,design,bench,coverage`) |
| sample to export record, no contention | at most 20 cycles | 16 | sign-off bench on top-6's RTL |
| slice utilization | 52% | 53.4% routed | slice-8 |
| SLVT share of cells | at most 35% | slice 0.9%, top 3.1% after hold repair | slice-8, top-6 |
| channels between slices | at most 10 um | 3.456 um | top-6 |
| static IR drop, 1.25 x burst-storm power | 3% (1.8% top, 0.6% slice) | slice 0.40% VDD, 0.41% VSS; top 0.78% VDD, 0.56% VSS | slice-8, top-6 |
| slice power, SS, burst-storm activity | | 28.7 mW | slice-8 |
| slice instances | about 24,000 | 35,746 (34,025 cells, 1,711 taps, 10 macros) | slice-8 |
| top instances | about 12,000 | 31,396 placed cells, 40,777 routed (8,038 of them hold buffers); 38,360 routed (4,872 hold buffers) | top-6; top-7 |

What is open, and why (the sign-off misses are also rows of
`signoff/pending`):

* Top setup, -227 ps at SS over 1,927 endpoints. The register tree still
  spreads about 150 ps, because the tree builder's own clock net repair adds
  buffers after its balancing, and hold repair at the fast corner put some
  of its 8,038 buffers on flip-flop outputs shared with paths that are
  critical at the slow corner (`runs/top_backend.rst`).
* Top hold at FF (-97 ps, mostly scan hops between clock branches, the
  worst behind four wire buffers of the clock gates' own tree), 84 pins
  over the slew limit (the worst two leaf buffer inputs of the register
  tree, 517 ps) and one output over its capacitance limit. No ECO has run on
  the top.
* Slice slew: 20 to 25 pins of one net of fanout 60 over the 320 ps limit
  (up to 366 ps at FF). The ECO that splits it stopped twice on a pin
  without access point (DRT-1231), so the slice keeps its swaps-only ECO.
* The top's `levels` check stays open while the slice is open.
* The merge nodes' A side (the decision on the upstream head and the ready
  back into it) and `m_axis_tready` into the export gate are among the
  top's near-critical paths; after RTL freeze, a change there needs a
  sign-off report that shows them as the cause.
* Own scripts on the recorded runs (slice-8 and top-6): the scan shift
  simulation passes through all eight chains of the whole engine, 52,789
  flip-flops (`runs/reports/top-6_scan_shift.txt`); the targets check passes
  (`runs/reports/top-6_targets.txt`); flat timing fails at every corner in
  functional mode (setup -226.8 ps at SS, hold -97.4 ps at FF, as sign-off)
  and in shift mode on hold (-453 ps at SS), where the check itself misreads
  cfg_clk's latency through the held divider gate
  (`runs/reports/top-6_flat_timing.txt`); that weakness of the check is open.
* The slice is about 40% and the top about three times over the plan's size
  estimates (`runs/slice_size.rst`).

## Building

The flow is the project's own Yosys and OpenROAD Tcl, driven by make. A stage
is rebuilt when the content of its inputs changes.

| Command | What it does |
|---|---|
| `make slice-place` | slice: synthesis, scan, floorplan, placement (`build/saida_slice`) |
| `make slice-cts`, `slice-groute`, `slice-route`, `slice-eco` | slice: clock tree and setup and hold repair, global route, detailed route and extraction, ECO |
| `make slice-gds` | slice GDS and layout picture from the ECO's database |
| `make slice-views` | slice abstract LEF and Liberty at SS, TT and FF, one corner a session, from the ECO's database (`VIEWS_FROM=final` or `place` for earlier ones) |
| `make top-place` | top level through placement (`build/saida_mbt`) |
| `make top-cts`, `top-hold`, `top-groute`, `top-route`, `top-eco` | top: clock tree and setup repair at SS alone, hold repair at FF alone, global route, detailed route, ECO at SS then FF |
| `make top-gds` | top GDS with the slice merged in (`TOP_STAGE=final` for the routed database) |
| `make signoff` | every level to GDS, the `signoff` command and the project's own scripts |
| `make ci` | the test command: what CI runs |
| `make check-floorplan` | holds the placed slice to the floorplan and scan targets |
| `make xcheck` | four-state reset simulation in Icarus |

Tools: Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout,
the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), and the
installed `signoff` command, which is the project's sign-off and is not part
of this repository.

## Sign-off

`signoff/saida_slice.toml` and `signoff/saida_mbt.toml` configure the
`signoff` command for the two levels, with the specification's limits in
`signoff/*.limits.toml`. Each judges its level's ECO database by default;
`-D stage=final` judges the routed one before the ECO. `make ci` runs its
design, bench, coverage and mutant checks at both levels, the slice flow
through global placement, its early checks on each level, and the project's
own floorplan, scan shift and reset checks.
