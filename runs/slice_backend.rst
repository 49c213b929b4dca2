Slice clock tree and global route (slice-5)
===========================================

``make slice-cts`` builds the tree for ``core_clk`` on the placed slice-4
database with M5 wire parasitics, then reads the SDC again with
``clock_tree_built`` set and repairs setup and hold with the SS and FF
libraries loaded. The ten register files are clocked ahead of their bank
registers, so that their 50 ps hold requirement is met without delay
buffers in front of ``wdata``. Hold repair inserted 710 buffers, none of them
on the 4,918 nets of the modify loops.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - after the tree, before repair
     - global route, before repair
   * - setup WNS, SS
     - -56.2
     - -34.0
   * - setup TNS, SS
     - -3,251
     - -1,745
   * - hold WNS, SS
     - -35.4
     - +15.2
   * - hold WNS, FF
     - -30.3
     - +4.2
   * - setup WNS, FF
     - +216.6
     - +181.5

Global routing on M2 to M6 ended with no overflow on any layer, with 29.6% of
the routing resources used and 343,083 um of wire.

Not finished in this run: repair after global route, detailed routing, fill,
extraction, GDS and the views from the routed database. Those, the clock tree
of the top and a whole ``signoff`` run at both levels are still to be done.

Slice to GDS (slice-6)
======================

Commit ``f4d31ab`` (flow) on slice-4's placement, rebuilt from the checkout:
synthesis, floorplan and placement gave the same database as slice-4 (32,538
cells, +5.4 ps). Eight threads from the clock tree on.

Clock tree: the clock tree stage now repairs setup with a 40 ps margin, since
slice-5 lost about 39 ps between its estimate and global route and the
repair after global route did not finish. Each register file climbed the
branch of its nearest register until it led that register's fan-in by about
50 ps; the kept levels led by 34.9 to 61.2 ps at the slow corner.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - clock tree, after repair
     - global route
     - extracted, after detailed route
   * - setup WNS / TNS, SS
     - +39.8 / 0
     - +3.3 / 0
     - -9.9 / -99.9
   * - hold WNS, SS
     - +21.1
     - +13.6
     - +5.8
   * - hold WNS, FF
     - +7.2
     - +0.8
     - -1.7
   * - modify loop slack, SS
     - +39.8
     - +16.1
     - +23.8

* Hold repair: 710 buffers, none on the 4,922 nets of the modify loops.
* Global route on M2 to M6 with layer adjustments of 0.5, 0.4, 0.15, 0.15
  and 0.15: no overflow; M2 51.8%, M3 52.8%, M4 31.8%, M5 20.1%, M6 5.7%
  used, 31.4% in all.
* Detailed route: 11,478 violations after the first pass, 1,842, 1,215 and
  28 after the next three, none at the end; about 87 minutes on eight
  threads, 20 to 27 minutes a pass for the first three.
* After routing: 34,023 cells, 1,711 taps, 10 macros and 48,982 fill and
  decap cells; utilization 53.4%; register clock latency 206 to 252 ps at
  the slow corner (mean 234 ps), 124 to 153 ps at the fast one.
* Misses at extraction: setup on 16 endpoints, the worst a clock gate's
  enable from the control unit (-9.9 ps); hold on one scan input (-1.7 ps at
  the fast corner); slew on 29 pins of one buffered net of fanout 60 (up to
  344 ps against 320).

A whole ``signoff`` run on this database (``-D stage=final``) gave the same
slack as the flow (setup -9.92 ps, hold -1.60 ps), passed placement, grid,
macros, routing, drc, lvs, corners, clocks, sdc, constrained, exceptions,
size, design, bench, coverage and mutants, and could not read the netlist:
the clock tree stage had named each register file's tap net after its tap
buffer, and Yosys refuses a cell and a net of one name, so equiv, rtl,
structure, crossings, power, ir and the final netlist's gate simulation did
not run, and parasitics found ten nets without them (STA-1652, the SPEF node
names read as the buffer's pins). The ECO stage renames such nets.

Slice ECO (slice-7)
===================

The ECO stage first repaired slew, setup and hold with resizing and
buffering (``flow/scripts/eco.tcl``): 2 slew buffers, 15 setup buffers, 111
resized cells and 68 hold buffers. Legalizing with every cell free moved a
third of the slice, so the cells that repair left alone are now locked while
the rest are legalized (143 cells changed). Its detailed route then stopped
twice on DRT-1231, a pin without an access point beside the changed cells,
first with only the changed nets rewired and then with every net of the
7,448 cells within 2 um of a change rewired; each attempt rerouted for more
than an hour. Neither result is kept.

The slice's ECO is now threshold-voltage swaps alone
(``flow/scripts/eco_swap.tcl``): a cell takes its twin of another flavour,
with the same outline and pins, so nothing moves and no wire changes. Setup
paths at the slow corner take SLVT, hold paths at the fast corner take RVT,
and the drivers of pins over the slew limit take SLVT. The stage also
renames the ten macro clock tap nets apart from their buffers.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - slice-6, extracted
     - slice-7, extracted
   * - setup WNS / TNS, SS
     - -9.9 / -99.9
     - +23.8 / 0
   * - hold WNS, SS
     - +5.8
     - +15.2
   * - hold WNS, FF
     - -1.7
     - +0.1
   * - pins over the 320 ps slew limit
     - 29 (signoff, SS)
     - 23 (flow, SS)

Swaps: 38 cells from LVT to SLVT and one from LVT to RVT; SLVT is 0.9% of
the cells. The 23 pins over the slew limit are the A2 inputs of one net of
fanout 60, driven by a placement buffer (up to 363 ps against 320): an SLVT
driver took 3 ps off, and the wire's own delay is the rest. That net needs
a second buffer, which means rerouting; it stays open (see the sign-off
record below).

Sign-off of slice-7
-------------------

``signoff run signoff/saida_slice.toml`` on slice-7's database, every check
in both modes. The first run took 26 minutes on six jobs and ended FAIL: 26
checks passed, and ir, electrical and record failed (there was no row for
the slice in ``runs/signoff.csv`` yet). With the two misses below listed in
``signoff/pending``, a second whole run with ``--record`` wrote that row and
ended SIGNOFF OPEN: 26 passed, ir and electrical open
(``runs/reports/slice-7_signoff.txt`` holds its summary).

* ir: static drop 0.71% on VDD and 0.82% on VSS against the slice's 0.6%
  share, worst at a register file's clock driver below the record FIFO.
* electrical: 19 to 23 pins over the 320 ps slew limit (336 ps at SS, 341 ps
  at TT, 363 ps at FF), all on the one net named above.

Passed: lock, design, bench (samples per cycle 32, record latency 16
cycles), coverage, mutants (two survivors named in the summary), gatesim on
the synthesized and the final netlist, size, equiv, rtl, structure,
crossings, placement, macros, grid, routing, power (28.7 mW at SS with the
burst-storm activity), drc, lvs, corners, parasitics, slack (setup +23.8 ps,
hold +0.1 ps), clocks, sdc, constrained, exceptions and goals. Not
applicable: frozen, antenna (the kit has no antenna rules), rebuilt,
levels and faults. Both open items are in ``signoff/pending``.

Clock drivers on the straps (slice-8)
=====================================

slice-7's static drop was worst at the register files' clock drivers
(``macro_clock_driver_*``, BUFx12f, about 27 uW each against well under
1 uW for a logic cell). Each stood at the end of a row beside its macro's
keep-out, where the rails reach the nearest M5 strap only 4 um away, so the
driver's current crossed 4 um of M1 and M2 rail:

.. code-block:: text

   macro_clock_driver_9,VDD,M1,49.5180,26.1900,0.625516
   macro_clock_driver_3,VDD,M1,11.5020,26.1900,0.626440

The clock tree stage now puts each driver on the nearest VDD and VSS M5 strap
pair on the logic side of its macro, in the row's orientation, and holds it
there (FIRM) while the cells around it are legalized. The first attempt set
the orientation after the location, which left the drivers of MX rows half
a row low and off both rails; the stage's supply check stopped it
(PSM-0069). The same stage now runs ``repair_design`` with a 20% slew and
capacitance margin after the tree. slice-8 was built from slice-7's placement
with commit ``85c45b8`` onwards (clock tree, global route, detailed route on
eight threads, swaps).

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-7
     - slice-8
   * - clock tree stage, setup / hold SS / hold FF (ps)
     -
     - +40.0 / +21.1 / +7.2, 710 hold buffers
   * - global route, setup SS / hold FF (ps)
     -
     - -9.4 / +1.0, no overflow
   * - routed and extracted, setup SS / hold FF (ps)
     - -9.9 / -1.7
     - -26.8 / -1.9, 0 DRC violations
   * - after the swaps (flow, ps)
     - +23.8 / +0.1
     - +31.3 / +1.9 (48 cells LVT to SLVT, 5 LVT to RVT)
   * - static drop VDD / VSS (sign-off)
     - 0.71% / 0.82%
     - 0.40% / 0.41%
   * - pins over the 320 ps slew limit (sign-off, FF)
     - 23, up to 363 ps
     - 25, up to 366 ps
   * - cells, utilization
     - 34,023, 53.4%
     - 34,025, 53.4%

The abstract LEF that slice-8's views give is byte for byte slice-7's, so a
top built on slice-7's views meets slice-8's layout unchanged.

Sign-off of slice-8
-------------------

``signoff run signoff/saida_slice.toml --record`` on slice-8's database, 24
minutes on six jobs: SIGNOFF FAIL with 26 checks passed. ir failed only
because its pending row no longer failed, and electrical stayed open on the
same net of fanout 60 (20 pins at SS up to 339 ps, 25 at FF up to 366 ps):
the repair with a margin after the tree passed it on the placement
estimate. With the ir row removed, a second whole run with ``--record`` (39
minutes on five jobs, ``runs/reports/slice-8_signoff.txt``) ended SIGNOFF
OPEN: 27 checks passed, electrical open. Setup +31.3 ps, hold +2.8 ps,
power 28.7 mW, drc and lvs pass. The run wrote the slice's row of
``runs/signoff.csv``.

Slew ECO attempts (slice-9)
===========================

The ECO stage was run on slice-8's swapped database with slew repair alone.
``repair_design`` found the one violation and left it, so the stage now
splits a net that stays over the limit: the half of its loads further from
the driver move to a copy of the driver placed among them. For net3965 that
added one BUFx10 and rewired the nets of the cells around it. Both attempts
stopped in the detailed route's first iteration, about 40 minutes in on
three threads, on the same pin:

.. code-block:: text

   [ERROR DRT-1231] Pin start_threshold\[186\]$_DFF_P_/SE does not have access point

The first attempt rewired the 175 nets of the 88 cells within 2 um of the new
buffer, the second the 595 nets of the 392 cells within 5 um. Neither result
is kept, and the slice stays at slice-8 with its swaps-only ECO. Why that
pin has no access point was not analysed; wider rewiring did not change it.
Not tried: padding around the new buffer, and a fanout limit at the clock
tree stage, which means a new route of the slice.

Clock pin on the south edge and a fanout limit (slice-10)
=========================================================

Two changes from slice-8, each at its cause. The slice's ``core_clk`` pin
moves from the middle of the north edge to the middle of the south edge, at
the seam of the FIFO macros, so that the top's clock spine in the band feeds
it with a short stub; its M5 feed runs up over the macros, which block only
M1 to M4. Nets above fanout 24 are split at placement and after the tree
(``saida_slice_MAX_FANOUT``): slice-8's only sign-off miss was one net of
fanout 60 and 27 um across whose wire, not its load, made up to 366 ps of
slew at FF, and which the placement estimate had passed. Commit
``6f8366c``, on eight then seven threads, from the synthesized netlist of
slice-8 (the RTL of the slice has not changed).

.. list-table::
   :header-rows: 1

   * - Figure (flow's reports)
     - slice-8
     - slice-10
   * - setup at SS before repair after the tree
     - -56.0 ps
     - -151.5 ps
   * - setup, hold at SS after the tree's repairs
     - +40.0, +21.1 ps
     - +43.7, +16.0 ps
   * - hold buffers
     - 710
     - 993
   * - register clock latency at SS after routing
     - 206 to 252 ps, mean 234 ps
     - 201 to 245 ps, mean 229 ps
   * - detailed route: violations after each pass
     - 11,478, 1,842, 1,215, 28, 0
     - 11,349, 1,715, 1,131, 24, 3, 3, 0; 1 h 37 min on seven threads
   * - extracted setup, hold at SS; hold at FF
     - -9.9, -1.7 ps; -1.7 ps
     - -13.7, -4.6 ps; -5.9 ps
   * - after the threshold-voltage swaps (159 cells to SLVT, 3 to RVT)
     - +31.3 ps setup at sign-off
     - setup +28.0 ps, hold +7.8 ps at SS, -2.2 ps at FF
   * - cells, utilization
     - 34,023, 53.4%
     - 35,024, 53.7%
   * - slew misses in the flow's report after the ECO
     - one net of fanout 60
     - none

The fanout limit costs 95 ps of setup before repair, which the tree's setup
repair takes back, and about 280 more hold buffers. The views give an
insertion delay of 224.6 ps at SS and 142.0 ps at FF (slice-8: 229.6 and
146.2 ps) and a clock pin capacitance of 11.6 fF.

Sign-off of slice-10
--------------------

The first whole run with ``--record`` ended SIGNOFF FAIL on one item only:
electrical passed, so its pending row no longer matched a failure and had to
go. The second run read the testbench while it was being changed, and its
mutant check's clean run failed on ``test=cfg_reset``; it is not counted. The
third, from a clean worktree of commit ``00f005c`` on six jobs, ended
**SIGNOFF PASS**: 28 checks passed, among them slack, electrical, clocks,
drc, lvs, ir, power, bench, coverage and mutants
(``runs/reports/slice-10_signoff.txt``). Setup +28.0 ps, hold +0.3 ps at the
worst corner, 28.6 mW.

Slice-10 was signed off again inside ``make signoff`` from a clean worktree
of commit ``b857186`` (its stages unchanged, so nothing was rebuilt):
**SIGNOFF PASS**, 29 checks.

Forked scan chains in slice-10
------------------------------

The sign-off command does not trace scan chains. Tracing slice-10's routed
netlist with the project's scan shift check fails:

.. code-block:: text

   chain 0: saida_slice: the chain from scan_in[0] has 2 successors after 666 flip-flops at net _00794_
   chain 4: saida_slice: the chain from scan_in[4] has 2 successors after 466 flip-flops at net _00842_
   chain 5: saida_slice: the chain from scan_in[5] has 2 successors after 97 flip-flops at net _00821_
   chains hold 3564 of 5701 scan flip-flops
   SCAN SHIFT FAIL: the chains do not trace

Five flip-flops each feed two scan inputs, one of them through a buffer, so
chains 0, 4 and 5 fork and 87 flip-flops a slice load in shift but never
reach a scan output. The cause is slice-10's fanout limit: placement split
nets above fanout 24, among them flip-flop outputs that also carry the
chain, and put a buffer between a flip-flop and its successor's scan input.
The reordering after the tree took every flip-flop whose scan input was not
driven by a flip-flop as the head of a chain, found 17 chains instead of 8,
reordered each piece alone and left each buffer on the old last flip-flop of
its piece.

The reordering now follows buffers back from a scan input to the flip-flop
that feeds it, so a piece behind a buffer stays in its chain, and stitches
the chain directly. A clock tree run of slice-10's placement with the new
script (``build/trial-scan``, tree stage only) reordered 5,701 flip-flops in
8 chains, with the hops between leaf clock nets down from 3,860 to 843, and
the check's trace of that database gave chains of 712 and 713 flip-flops
holding all 5,701 (the simulation was not run on that stage's netlist, whose
clock tap nets share instance names until the ECO renames them). No slice
has been rebuilt with it; the change reopens the slice from its tree stage,
and the top's tree stage with it, in the next ``make signoff``.

Slice-11: the scan reorder fix
------------------------------

Slice-11 is slice-10's placement rebuilt from the clock tree stage with the
reordering of commit ``47a09ce``, at commit ``91c2ca4``, on seven threads
(``make slice-gds slice-views VIEWS_FROM=eco CPUS=0-6 THREADS=7``). From the
flow's logs:

.. code-block:: text

   scan: 5701 flip-flops in 8 chains reordered, hops between leaf clock nets from 3860 to 843
   hold buffers at the tree stage: 973 (slice-10: 993)
   detailed route: Number of violations = 0 (first pass 11,308 violations, 19 min 56 s)
   extracted slow setup: worst -16.0 ps, total -258 ps (before the ECO)
   extracted hold: worst -3.5 ps slow, -5.4 ps fast (before the ECO)
   register clock latency slow: mean 228.5 ps, spread 42.5 ps

The ECO (threshold-voltage swaps, 164 s), the GDS and the three views
(about 43 s each) followed. The core utilization is 53.7% again, as in
slice-10, against the 52% target: placement ends at 51.4%, and the tree
stage adds 2.25 points. This record first put about 1.5 points of that on
hold buffers for the register files' 50 ps hold time; the area by class
(``slice_area.rst``) shows otherwise: the tree stage adds 738 clock buffers
(1.48 points) and 973 hold cells (0.70 points), none of them on paths into
the register files. That miss stays listed.

Its whole sign-off run (``signoff run signoff/saida_slice.toml -j 7
--record``) ended and wrote its figures to ``runs/signoff.csv``: setup
+30.2 ps, hold +1.0 ps, 28.55 mW, 282,658 um of wire. The machine was
replaced before the run's report, verdict and layout picture were copied
out, so slice-11 has no verdict on record; slice-12, the same commit's
slice rebuilt from a clean build folder, stands in for it (below, when it
has ended).

Detailed route threads. Slice-11's detailed route took 1 hour 33 minutes on
seven threads, its first pass 19 min 56 s; slice-10's took 1 hour 44 minutes
on fourteen, its first pass 24 min 36 s. Fewer threads were faster on this
design, so ``make signoff`` now builds the slice on seven.

Slice-12: slice-11's commit from a clean build folder
-----------------------------------------------------

Slice-12 is the slice of commit ``b37526f`` (whose slice inputs are those of
``91c2ca4``) built from synthesis in an empty build folder on seven threads,
the first 15 minutes beside a CI run on the other eight cores:

.. code-block:: text

   synthesis to ECO, GDS and three views: 5,990 s
   detailed route: 1 h 2 min 24 s, Number of violations = 0
   sign-off (-j 7): 1,330 s, SIGNOFF PASS saida_slice: 29 passed
   setup +30.2 ps, hold +1.0 ps, 28.55 mW, 282,658 um of wire
   scan shift check on the sign-off's netlist: SCAN SHIFT PASS: 8 chains, 841 shifts

Its figures are slice-11's to the last digit, so slice-11's record in
``runs/signoff.csv`` is reproduced. The scan chains no longer fork: eight
chains of 712 and 713 flip-flops hold all 5,701. The excerpt is
``reports/slice-12_signoff.txt``; ``saida_slice_routed.png`` is slice-12's
ECO database. The top has not been built on slice-12's views.

Slice-13: the slice of a whole ``make signoff``
-----------------------------------------------

Slice-13 is the slice of ``make signoff`` run from a clean checkout of
commit ``681a2f5`` with an empty build folder (its slice inputs are those of
``b37526f``), on seven threads: synthesis to GDS in 3,205 s (detailed route
41 minutes, 0 violations), views in 67 s, and its sign-off beside the top's
flow, **SIGNOFF PASS**, 29 checks. Setup +30.2 ps, hold +1.0 ps, 28.55 mW and
282,658 um of wire are slice-12's figures to the last digit
(``reports/make_signoff_681a2f5.txt``). The scan shift check on its netlist
passed inside the top's (8 chains of 712 and 713 flip-flops).
