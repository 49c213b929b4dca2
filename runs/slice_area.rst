Slice area recovery (area-1 to area-13)
=======================================

Release 1.0's slice (slice-15) is 53.69% utilized on its routed database,
against the specification's ceiling of 52.0% (cells, taps and macros over the
core of 14,241.7 um2; Saida-MBT specification, Floorplan). The outline is
frozen, so the cell area has to go: at most 5,015 um2 of cells beside the
50 um2 of taps and 2,341 um2 of macros.

Every run below started from slice-15's databases and went as far as the
clock tree stage, where the area is decided: the stages after it add no
cell (global route and detailed route repair nothing, and the slice's ECO
only swaps threshold voltages). Each was judged by ``scripts/area_by_class.tcl``
on its tree-stage database; the tables are in
``runs/reports/area_runs_tree_stage.txt``.

Where slice-15's area is
------------------------

Placement ends at 51.44% (7,325.6 um2); the tree stage adds 320 um2 and
ends at 53.69%. By class, at the tree stage:

* Clock tree: 738 buffers, 210.7 um2 (1.48 points). The tree builder gives
  each of the 58 gated clock nets a tree of its own, and puts the root
  buffer (BUFx16f, 0.321 um2) at its root and at its first branches: 440
  BUFx16f, each driving 4 to 18 loads. The leaves are BUFx12 with about
  ten registers each.
* Hold cells: 973 HB4xp67, 99.3 um2 (0.70 points). By cause: 372 on scan
  hops between leaf clock nets, 350 on paths from input ports, 251 on
  functional paths, none on paths into the register files. The register
  files' 50 ps hold time is met by their clock lead (the macro clock taps),
  not by hold cells: the README's and ``slice_backend.rst``'s statement that
  about 1.5 points are hold buffers for the register files was wrong.
* Placement buffering: 1,832 buffers from timing-driven placement's repair
  (163.0 um2; 292 of them, with the fanout buffers, distribute ``scan_en``
  to 5,701 scan enables), 815 fanout buffers for the fanout limit of 24
  (61.9 um2), 453 port buffers (33.0 um2).
* Setup repair at the tree stage resized 1,005 cells, 830 of them by
  threshold voltage alone; the combinational logic grew by 0.6 um2 there.
  The 40 ps setup margin of the tree stage costs no measurable area.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change against slice-15
     - cells um2
     - utilization
     - tree slack SS
     - register clock spread SS
     - hold cells
   * - slice-15
     - (release 1.0)
     - 5,255.2
     - 53.69%
     - +43.8 ps
     - 39.7 ps
     - 973
   * - area-1
     - root buffer BUFx12, leaves BUFx8
     - 5,184.0
     - 53.19%
     - +33.6 ps
     - 42.5 ps
     - 694
   * - area-2
     - root BUFx16f, tree buffer BUFx8 (``-tree_buf``), leaves BUFx6f
     - 5,232.4
     - 53.53%
     - +14.6 ps
     - 40.5 ps
     - 981
   * - area-3
     - root BUFx8, leaves BUFx6f
     - 5,143.8
     - 52.90%
     - +28.3 ps
     - 39.8 ps
     - 755
   * - area-4
     - root BUFx8, leaves BUFx8
     - 5,153.7
     - 52.97%
     - +39.3 ps
     - 41.2 ps
     - 653
   * - area-5
     - timing-driven placement keeps none of its repair
       (``-keep_resize_below_overflow 0``)
     - 4,933.9 placed
     - 51.43% placed
     - (not run on)
     -
     -
   * - area-6
     - area-4, hold cells HB1xp67 and HB2xp67 only
     - 5,152.7
     - 52.96%
     - +39.3 ps
     - 41.2 ps
     - 901
   * - area-7
     - area-4, sink clusters of 20 (``-sink_clustering_size 20``)
     - 5,141.9
     - 52.89%
     - +31.2 ps
     - 56.5 ps
     - 885
   * - area-8
     - area-4, fanout limit 40
     - 5,158.4
     - 53.01%
     - +7.6 ps
     - 53.4 ps
     - 1,019
   * - area-9
     - area-4, ``-balance_levels``
     - 5,153.7
     - 52.97%
     - +39.3 ps
     - 41.2 ps
     - 653
   * - area-10
     - area-4, fanout limit 32
     - 5,129.0
     - 52.80%
     - +33.5 ps
     - 41.2 ps
     - 652
   * - area-11
     - area-10, synthesis with the platform's area script for ABC
     - 5,111.4
     - 52.68%
     - +39.6 ps
     - 69.6 ps
     - 701
   * - area-12
     - area-10, synthesis with one restructuring round in ABC
     - 5,093.5
     - 53.32% of a core of 14,036.5 um2
     - +28.0 ps
     - 57.1 ps
     - 955
   * - area-13
     - area-10, placement density 0.70 (0.62)
     - 5,145.1
     - 52.91%
     - +38.8 ps
     - 60.1 ps
     - 829

What each attempt gave
----------------------

* Clock tree buffers (area-1 to area-4). BUFx8 at the root and the leaves
  (area-4) cut the tree from 210.7 to 141.9 um2 (811 buffers) and raised the
  mean register insertion at SS from 243.0 to 260.7 ps, with the spread
  about the same (41.2 against 39.7 ps). The hold cells fell from 973 to
  653 with it, most on functional paths (251 to 40). Tree-stage slack: +39.3
  against +43.8 ps. area-3's BUFx6f leaves took 20 um2 less tree but 10 um2
  more hold cells and 11 ps of slack; ``-tree_buf`` (area-2) did not reach
  the root-type buffers of the gated trees.
* Placement buffering (area-5). With none of the placer's repair kept,
  placement's own repair on the final placement found 746 slew and 568
  fanout violations and inserted 2,049 buffers: the placed area came out
  the same (4,933.9 against 4,934.9 um2). The buffers fix slew against the
  library's 320 ps limit on nets that timing does not need; they are not
  timing buffers.
* Fanout limit (area-8, area-10). At 32 the fanout splits fall from 815 to
  469 buffers (-26 um2); at 40 to 286 (-40 um2), but that placement gave a
  tree with a spread of 53.4 ps, 366 more hold cells and +7.6 ps of slack.
* Hold cells and the tree's arrangement (area-6, area-7, area-9). The hold
  repair with only the two smallest delay cells placed 901 cells for the same
  area; larger sink clusters saved 36 um2 of tree and cost 24 um2 of hold
  cells at a 56.5 ps spread; ``-balance_levels`` changed nothing.
* Synthesis (area-11, area-12). The platform's area script for ABC gave the
  same logic area (2,572.8 against 2,574.5 um2) in more cells and 16 um2
  fewer placement buffers; one restructuring round gave 69 um2 less logic
  but 31 um2 more hold cells, and a smaller netlist shrinks the outline
  that the floorplan derives from it (a core of 14,036.5 um2), which the
  frozen outline forbids. Neither was taken.
* Placement density (area-13, run beside the release's ``make signoff`` on
  ``e135aad``'s settings). At 0.70 the placer's slew buffers fell by 41
  (2.5 um2), and the tree's spread rose to 60.1 ps with 177 more hold cells.

area-10's settings (BUFx8 root and leaves, fanout limit 32) were taken into
the flow: at the tree stage 52.80% (-126.2 um2 against slice-15), at global
route +3.3 ps setup at SS (slice-15: +12.7 ps) with no overflow. That stays
above the 52.0% ceiling by about 114 um2.

What limits it
--------------

What remains above the ceiling is spread thin: 1,833 slew buffers (163 um2),
652 hold cells (67 um2) of which 345 are on scan hops between leaf clock
nets and 244 on input ports held to a minimum input delay of 0 against the
mean register clock, 811 clock buffers (142 um2) and the fanout splits
(36 um2). The hold count follows the tree's spread, which moved between
39.8 and 69.6 ps with small changes of placement, and with it up to 370
hold cells. Cutting a further 114 um2 would take a change of the logic (2,575
um2 of combinational cells) or of the scan chains' order across leaf clock
nets, neither of which was tried.

Slice-16 and slice-17: the settings of area-10 to sign-off
-----------------------------------------------------------

Slice-16 is the slice of ``make signoff`` from a clean checkout of commit
``e135aad`` (area-10's settings) with an empty build folder; its tree stage
repeated area-10 exactly. Global route read +3.3 ps of setup at SS, detailed
route ended with 0 violations, and the flow's extraction read setup -4.5 ps
and hold -5.0 ps at FF before the ECO. The ECO's threshold-voltage swaps (43
cells to SL, 2 to R) brought setup to +14.3 ps and left hold at -1.4 ps at
FF. Sign-off then failed on two checks (``reports/slice-16_signoff.txt``):

* slack: hold -3.1 ps at FF, in both modes, from ``scan_in[6]`` through its
  port buffer, already swapped to R, into the SI pin of
  ``g_bank[0].u_pipe.last_word[7]``; 1 of 12,240 endpoints. The input's
  minimum delay of 0 counts from the register nearest the mean clock arrival
  (128.5 ps at FF) and the flop's clock arrives at 150.3 ps. No swap can
  lengthen that path.
* record: cell area (5,129 against 5,255.2 um2) and power (27.94 against
  28.55 mW) moved by more than 2% from ``runs/signoff.csv``.

The run was stopped there, with the top in its hold stage (top-17).

Commit ``45d2fee`` runs the ECO's hold repair after the swaps
(``flow/scripts/eco.tcl`` from the swap stage, delay cells only, a margin
of 5 ps to cover the 1.7 ps by which sign-off read the endpoint worse than
the flow). On slice-16's routed database (slice-17) it placed 6 hold cells,
rewired 692 nets around them (2 pins with a wire cut on them at a gcell
line), and its detailed route ended with 0 violations; the flow then read
setup +13.8 ps and hold +5.5 ps at FF. The run did not stop on DRT-1231,
as slice-7's and slice-9's had.

Slice-17's sign-off passed every check but the record
(``reports/slice-17_signoff.txt``): setup +13.8 ps, hold +5.5 ps, 27.94 mW,
drop 2.12 mV (0.34%) on VDD and 2.24 mV (0.36%) on VSS. The slice rows of
``runs/signoff.csv`` were recorded from it. Its routed ECO database is
52.80% utilized (7,520.3 um2 over 14,241.7 um2), against slice-15's 53.69%:

.. list-table::
   :header-rows: 1

   * - class
     - slice-15 (um2)
     - slice-17 (um2)
   * - clock tree buffers
     - 210.7 (738)
     - 141.9 (811)
   * - hold cells
     - 99.3 (973)
     - 67.2 (658)
   * - fanout buffers
     - 61.9 (815)
     - 35.9 (469)
   * - slew and capacitance buffers
     - 7.3
     - 9.3
   * - placement buffers
     - 163.0
     - 163.3
   * - combinational logic
     - 2,574.7
     - 2,574.5
   * - sequential cells and clock gates
     - 2,099.9
     - 2,099.8
   * - all cells, taps and macros
     - 7,645.9 (53.69%)
     - 7,520.3 (52.80%)

The slice gave up 16.4 ps of setup margin at SS (+30.2 to +13.8 ps) and
gained 4.5 ps of hold (+1.0 to +5.5 ps). Its register clock arrival at SS at
the tree stage rose from a mean of 243.0 to 260.7 ps with a spread of 41.2
ps (39.7 ps), and the Liberty views' clock tree path from 140.5 to 234.3 ps
to 155.2 to 265.0 ps.

Slice-18: the release's clean run
---------------------------------

Slice-18 is the slice of ``make signoff`` from a clean checkout of commit
``befcedd`` with an empty build folder, whose slice inputs are those of
``45d2fee``. It ran on seven threads throughout (slice-17's swap and ECO
stages ran on four). Its ECO report and every figure of its sign-off equal
slice-17's: 6 hold cells, 0 violations after the ECO's detailed route,
setup +13.8 ps at SS and hold +5.5 ps at FF, 27.94 mW, 5,129.6 um2 of cells,
52.80% utilization, and the same clock tree path in its Liberty views. Its
sign-off gave **SIGNOFF PASS** with 29 checks, the record against slice-17's
rows included (``reports/slice-18_signoff.txt``). Its area by class at
every stage (``reports/make_signoff_befcedd.txt``) equals slice-17's in the
table above; 23 of its 652 tree-stage hold cells are on paths into the
register files, 345 on scan hops between leaf clock nets, 244 on port
inputs and 40 on functional paths.
