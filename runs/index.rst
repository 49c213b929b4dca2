Runs
====

Each run is named by level and number. Figures are from the flow's own
reports at the SS corner (0.63 V, 100 C) with 5% derates, 10% on the register
file, and 27 ps setup and 10 ps hold uncertainty. Clocks are ideal before the
clock tree. Area is the instance count and the core utilization (cells, taps
and macros over the core).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - slice-1
     - ``cbdbec6``
     - synthesis
     -
     -
     -
     -
     -
     - 31,156 cells
   * - slice-2
     - ``30175e9``
     - placement
     - 0 (+2.7)
     - 0
     - +9.8
     -
     -
     - 30,523 cells, 51.2%
   * - slice-3
     - ``c5c874d``
     - placement
     - 0 (+2.3)
     - 0
     - +9.5
     -
     -
     - 32,698 cells, 51.5%

   * - slice-4
     - ``6ab7613``
     - placement
     - 0 (+5.4)
     - 0
     - +9.8
     -
     -
     - 32,538 cells, 51.4%
   * - slice-5
     - ``6ab7613`` RTL, backend scripts of this commit
     - global route
     - -34 (before repair)
     - -1,745
     - +4.2 (FF)
     - 0
     -
     - 710 hold buffers
   * - slice-6
     - ``f4d31ab``
     - detailed route, extracted
     - -9.9
     - -99.9
     - -1.7 (FF)
     - 0
     - 0
     - 34,023 cells, 53.4%
   * - slice-7
     - ``f4d31ab`` route, ECO of this commit
     - ECO, GDS, whole sign-off
     - +23.8 (sign-off)
     - 0
     - +0.1 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 34,023 cells, 53.4%
   * - slice-8
     - ``85c45b8`` to ``158d0d5`` (slice-7's placement)
     - clock tree to ECO, GDS, whole sign-off
     - +31.3 (sign-off)
     - 0
     - +2.8 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 34,025 cells, 53.4%
   * - slice-9
     - ``52a618d`` (slice-8's swaps)
     - slew ECO, stopped in detailed route (DRT-1231), twice
     -
     -
     -
     -
     -
     - one buffer added
   * - top-1
     - ``b3b02e5`` (earlier RTL)
     - placement
     - -290
     - -1,729
     - +7
     -
     -
     - 25,584 cells
   * - top-2
     - ``a8800dd``
     - placement
     - 0 (+5.1)
     - 0
     - +6.8
     -
     -
     - 25,681 cells
   * - top-3
     - ``8a9697c``
     - clock tree (route stopped)
     - -835
     - -350,000
     - -535 (FF)
     - 0 at global route
     -
     - 28,510 cells, 1,864 hold buffers
   * - top-4
     - ``f4d31ab`` to ``d6b4b51``
     - global route (trial on placed slice views, not a result)
     - -246
     - -216,000
     - -199 (SS)
     - 0
     -
     - 26,943 cells, 1,880 hold buffers
   * - top-5
     - ``34f1b36``, route fill of ``8cf6e79``
     - detailed route, GDS, whole sign-off
     - -411 (sign-off)
     - -99,790
     - -68 (sign-off, SS)
     - 0
     - 0 (router)
     - 30,789 cells, 3,691 hold buffers

   * - top-6
     - ``10aaf20``, on slice-7's views
     - detailed route, GDS, whole sign-off on record
     - -226.8 (sign-off)
     - -145,479 (flow)
     - -97.4 (sign-off, FF)
     - 0
     - 0 (router)
     - 40,777 cells, 8,038 hold buffers
   * - top-7
     - ``8f9c5fd``, on top-6's placement and slice-7's views
     - detailed route, GDS
     - -209.2 (flow, extracted)
     - -58,620 (flow)
     - -43.1 (flow, SS)
     - 0
     - 0 (router)
     - 38,360 cells, 4,872 hold buffers
   * - slice-10
     - ``6f8366c``, slice-8's netlist
     - floorplan to ECO, GDS, whole sign-off on record
     - +28.0 (sign-off)
     - 0
     - +0.3 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 35,024 cells, 53.7%
   * - top-8
     - ``d029d75`` RTL, ``984775e`` flow, on slice-10's views
     - synthesis to global route; detailed route stopped with the session
     - -114.3 (global route)
     - -25,453
     - +8.9 (global route)
     - 0
     -
     - 37,158 cells, 1,231 hold buffers
   * - top-9a
     - ``b857186`` without the clock layers and slice buffers, on slice-10's views
     - synthesis to global route
     - -111.6 (global route)
     - -12,286
     - -16.3 (global route)
     - 0
     -
     - 1,419 hold buffers
   * - top-9b
     - top-9a's placement, clock nets on M5 to M7
     - tree to global route
     - -111.2 (global route)
     - -24,760
     - -0.7 (global route)
     - 0
     -
     - 1,222 hold buffers
   * - top-9c
     - ``b857186``, route in ``make signoff``; ECO at ``1af7e0d``
     - synthesis to detailed route and extraction
     - -72.0 (flow, extracted)
     - -6,205
     - +11.4 (flow, SS)
     - 0
     - 0 (router)
     - 1,027 hold buffers
   * - slice-11
     - ``91c2ca4``, slice-10's placement, from the tree stage
     - tree to ECO, GDS, views; whole sign-off ran (figures in ``signoff.csv``, verdict lost with the machine)
     - +30.2 (sign-off)
     - -258 (flow, before ECO)
     - +1.0 (sign-off)
     - 0
     - 0 (router)
     - 973 hold buffers at the tree, 53.7%
   * - top-10
     - ``91c2ca4``, on slice-10's views
     - synthesis to global route; detailed route lost with the machine
     - -62.4 (global route)
     - -2,204
     - +3.4 (global route)
     - 0
     -
     - 534 delay buffers, 7 hold cells
   * - slice-12
     - ``b37526f``, from an empty build folder
     - synthesis to ECO, GDS, views, whole sign-off: SIGNOFF PASS
     - +30.2 (sign-off)
     - 0
     - +1.0 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 53.7%
   * - slice-13
     - ``681a2f5``, ``make signoff`` from an empty build folder
     - synthesis to ECO, GDS, views, whole sign-off: SIGNOFF PASS
     - +30.2 (sign-off)
     - 0
     - +1.0 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 53.7%
   * - top-11
     - ``681a2f5``, ``make signoff`` on slice-13
     - synthesis to ECO, GDS, whole sign-off: SIGNOFF FAIL (equiv, rtl, gate simulation, power, ir from a scan reorder fault; slack open)
     - -17.9 (sign-off)
     - -170 (sign-off)
     - +6.5 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 37,881 cells, 79.1%
   * - top-12
     - ``7939b62`` flow from the tree stage on top-11's placement, ECO margin of ``53e2089``
     - tree stage to ECO, GDS, whole sign-off: SIGNOFF OPEN (slack)
     - -0.7 (sign-off)
     - -0.7 (sign-off)
     - +4.2 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 38,753 cells, 79.1%
   * - top-12b
     - ``eb8e1c1`` second ECO round script, by hand on top-12's ECO database
     - second ECO round (sizing only), detailed route, extraction; no sign-off
     - -0.8 (flow)
     - -0.8 (flow)
     -
     - 0
     - 0 (flow)
     - 38,753 cells, 79.1%
   * - top-12c
     - ``eb8e1c1`` ECO script at a 50 ps margin, by hand on top-12's routed database
     - ECO, detailed route, extraction; sign-off slack alone
     - +5.6 (sign-off)
     - 0 (sign-off)
     - +3.4 (sign-off)
     - 0
     - 0 (flow)
     - 79.2%
   * - top-13
     - ``eb8e1c1``, ``make signoff`` from an empty build folder
     - synthesis to ECO; stopped in the second ECO round, no sign-off
     - -10.1 (flow)
     - -19.7 (flow)
     -
     - 0
     - 0 (flow)
     -
   * - slice-14
     - ``eb8e1c1``, ``make signoff`` from an empty build folder
     - synthesis to ECO, GDS, views, whole sign-off: SIGNOFF PASS (lock run alone); SIGNOFF PASS, 29 checks, in ``make signoff`` of ``96c21d3``
     - +30.2 (sign-off)
     - 0
     - +1.0 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 53.7%
   * - top-14
     - ``96c21d3``, ``make signoff`` on top-13's build folder (stages through detailed route kept); sign-off at ``c6b161c``
     - ECO at a 50 ps margin, GDS, whole sign-off: SIGNOFF PASS
     - +0.5 (sign-off)
     - 0 (sign-off)
     - +6.3 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 38,826 cells, 79.2%
   * - top-15
     - ``8c84427``, the ECO on top-14's build folder (stages through detailed route top-13's)
     - ECO with the slice-output hold derate, GDS, whole sign-off: SIGNOFF PASS, 30 checks; flat timing passes
     - +6.2 (sign-off)
     - 0 (sign-off)
     - +7.1 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 39,254 cells
   * - slice-15
     - ``8c84427``, ``make signoff`` from an empty build folder
     - synthesis to ECO, GDS, views, whole sign-off: SIGNOFF PASS, 29 checks (byte-identical to slice-14)
     - +30.2 (sign-off)
     - 0
     - +1.0 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 53.7%
   * - top-16
     - ``8c84427``, ``make signoff`` from an empty build folder
     - synthesis to ECO, GDS, whole sign-off: SIGNOFF PASS, 30 checks (byte-identical to top-15); release 1.0
     - +6.2 (sign-off)
     - 0 (sign-off)
     - +7.1 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 39,254 cells

   * - area-1
     - ``293c7ba`` with the change: root BUFx12, leaves BUFx8
     - clock tree, from slice-15's placement
     - +33.6
     - 0
     - +6.2 (FF)
     -
     -
     - 53.19%
   * - area-2
     - ``293c7ba`` with the change: root BUFx16f, ``-tree_buf`` BUFx8, leaves BUFx6f
     - clock tree, from slice-15's placement
     - +14.6
     - 0
     - +6.8 (FF)
     -
     -
     - 53.53%
   * - area-3
     - ``293c7ba`` with the change: root BUFx8, leaves BUFx6f
     - clock tree, from slice-15's placement
     - +28.3
     - 0
     - +7.3 (FF)
     -
     -
     - 52.90%
   * - area-4
     - ``293c7ba`` with the change: root and leaves BUFx8
     - clock tree, from slice-15's placement
     - +39.3
     - 0
     - +5.0 (FF)
     -
     -
     - 52.97%
   * - area-5
     - ``293c7ba`` with the change: timing-driven placement keeps none of its repair
     - placement (from slice-15's floorplan)
     - -4.6
     - -21.3
     -
     -
     -
     - 51.43% placed (slice-15: 51.44%)
   * - area-6
     - ``293c7ba`` with the change: area-4, hold cells HB1xp67 and HB2xp67 only
     - clock tree, from slice-15's placement
     - +39.3
     - 0
     - +5.0 (FF)
     -
     -
     - 52.96%
   * - area-7
     - ``293c7ba`` with the change: area-4, sink clusters of 20
     - clock tree, from slice-15's placement
     - +31.2
     - 0
     - +5.0 (FF)
     -
     -
     - 52.89%
   * - area-8
     - ``293c7ba`` with the change: area-4, fanout limit 40
     - clock tree, from slice-15's global placement
     - +7.6
     - 0
     - +5.5 (FF)
     -
     -
     - 53.01%
   * - area-9
     - ``293c7ba`` with the change: area-4, ``-balance_levels``
     - clock tree, from slice-15's placement
     - +39.3
     - 0
     - +5.0 (FF)
     -
     -
     - 52.97%
   * - area-10
     - ``293c7ba`` with the change: area-4, fanout limit 32 (the settings of ``e135aad``)
     - clock tree and global route, overflow 0, from slice-15's global placement
     - +33.5 (global route +3.3)
     - 0
     - +5.1 (global route +2.8) (FF)
     - 0
     -
     - 52.80%
   * - area-11
     - ``293c7ba`` with the change: area-10, the platform's ABC area script
     - clock tree, from slice-15's synthesis
     - +39.6
     - 0
     - +7.5 (FF)
     -
     -
     - 52.68%
   * - area-12
     - ``293c7ba`` with the change: area-10, one ABC restructuring round
     - clock tree, from slice-15's synthesis
     - +28.0
     - 0
     - +6.7 (FF)
     -
     -
     - 53.32% of a 14,036.5 um2 core
   * - slice-16
     - ``e135aad``, ``make signoff`` from an empty build folder, stopped after the slice's sign-off
     - synthesis to ECO (swaps), GDS, views, whole sign-off: SIGNOFF FAIL (hold, record)
     - +14.3 (sign-off)
     - 0
     - -3.1 (sign-off, one scan input)
     - 0
     - 0 (sign-off drc)
     - 52.80%
   * - slice-17
     - ``45d2fee``, swap and ECO stages on slice-16's routed database
     - ECO with hold repair, GDS, views, whole sign-off: every check passes but the record
     - +13.8 (sign-off)
     - 0
     - +5.5 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 52.80%
   * - top-18
     - ``45d2fee``, on slice-17's views, ``make signoff`` in slice-17's build folder
     - synthesis to detailed route; the ECO stopped on GRT-0703 in its setup repair
     - -34.6 (routed, flow extraction)
     - -439.5
     - +2.5 (routed, SS)
     - 0
     - 0 (detailed route)
     -
   * - slice-18
     - ``befcedd``, ``make signoff`` from an empty build folder
     - synthesis to ECO, GDS, views, whole sign-off: SIGNOFF PASS, 29 checks
     - +13.8 (sign-off)
     - 0
     - +5.5 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 52.80%
   * - top-19
     - ``befcedd``, on slice-18's views, in the same ``make signoff``
     - synthesis to ECO and GDS, whole sign-off: SIGNOFF FAIL on slack and record, 28 checks pass
     - -42.4 (sign-off)
     - -410.7 (sign-off)
     - +3.0 (sign-off, FF)
     - 0
     - 0 (sign-off drc)
     -
   * - top-19b
     - ``3f68af5``, ECO on top-19's routed database, hold repair at a 45 ps setup margin with HB1xp67
     - ECO, sign-off slack check only
     - -22.5 (sign-off)
     - -22.5 (sign-off)
     - +2.3 (sign-off, FF)
     - 0
     - 0 (detailed route)
     -
   * - top-19c
     - ``3812478``, ECO on top-19's routed database, estimates scaled by 1.3
     - ECO (flow's extraction; not signed off)
     - -3.9 (flow)
     - -3.9 (flow)
     -
     - 0
     - 0 (detailed route)
     -
   * - slice-19
     - ``3812478``, ``make signoff`` from an empty build folder (slice-18's figures)
     - synthesis to ECO, GDS, views, whole sign-off: SIGNOFF PASS, 29 checks
     - +13.8 (sign-off)
     - 0
     - +5.5 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 52.80%
   * - top-20
     - ``3812478``, moved to ``23fe953`` before its ECO, on slice-19's views, in the same ``make signoff``
     - synthesis to ECO and GDS, whole sign-off: SIGNOFF FAIL on electrical (45 slew pins, 324.3 against 320 ps)
     - +37.6 (sign-off)
     - 0
     - +3.8 (sign-off)
     - 0
     - 0 (detailed route)
     -
   * - slice-20
     - ``c8313b0``, built for ``make signoff`` of ``6b80f28`` (the same slice inputs; slice-19's figures)
     - synthesis to ECO, GDS, views, whole sign-off: SIGNOFF PASS, 29 checks
     - +13.8 (sign-off)
     - 0
     - +5.5 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 52.80%
   * - top-21
     - ``6b80f28`` (the top's RTL of ``64247e0``), on slice-20's views, ``make signoff``
     - synthesis to ECO and GDS, whole sign-off: SIGNOFF FAIL on slack (one hold endpoint, -3.8 ps at FF) and clocks (111.6 ps of clock slew at TT)
     - +21.2 (sign-off)
     - 0
     - -3.8 (sign-off)
     - 0
     - 0 (detailed route)
     -
   * - top-21b
     - ``1da8e2e``, ``make top-eco2`` on top-21's ECO database: 5 leaf clock buffer copies for 9 far registers, 253 hold delay cells before 252 pins from flat timing of top-21
     - second ECO round, GDS, whole sign-off: SIGNOFF PASS, 30 checks; flat timing passes; rebuilt byte for byte by ``make signoff`` of ``999e917``
     - +21.0 (sign-off)
     - 0
     - +2.8 (sign-off)
     - 0
     - 0 (sign-off drc)
     -
   * - area-13
     - ``e135aad`` with the change: placement density 0.70
     - clock tree, from slice-15's floorplan
     - +38.8
     - 0
     - +5.6 (FF)
     -
     -
     - 52.91%

Records:

* ``slice_size.rst`` (slice-1): collision buffer depth and the slice's size
* ``slice_placement.rst`` (slice-2 to slice-4): placed slices, the record queue and the outline
* ``top_placement.rst`` (top-1, top-2): the strip floorplan and the merged registers
* ``slice_backend.rst`` (slice-5 to slice-13): the slice's clock tree,
  routing, ECO, IR drop and whole sign-off runs
* ``slice_area.rst`` (area-1 to area-13): the slice's area by class at the
  tree stage and the attempts to bring it under 52.0%, with their tables in
  ``reports/area_runs_tree_stage.txt``
* ``top_backend.rst`` (top-3 to top-21b): the top's clock trees, routing,
  RTL and scan changes and whole sign-off runs, and the trials on top-9c's
  databases (clock gate copies, repair at global route)
* ``power.rst`` (top-6, top-7, slice-8): static drop per rail at each level
  and their sum at 1x and 1.25x, and the point-to-point resistance from the
  bumps to every register file, with the drop maps ``saida_mbt_ir.png`` and
  ``saida_slice_ir.png``
* ``routing.rst`` (slice-8, slice-9, top-7, top-9c): why ECO routes stopped on
  DRT-1231 (first-route wires cut on the pin at a gcell line) and where the
  first pass's violations come from (scan flip-flops on M2)
* ``reports/make_signoff_b857186.txt``: the step times and verdicts of
  ``make signoff`` from a clean worktree of commit ``b857186``: the slice's
  sign-off passed, the top's ECO stopped on missing SLVT fill, so the top's
  sign-off, flat timing and targets had nothing to read, and the scan shift
  check failed on slice-10's forked chains
* ``reports/ci_b37526f.txt``: ``.ci/run`` from a clean worktree of commit
  ``b37526f`` with an empty HOME on eight cores beside a slice flow: 14
  steps passed, 15 minutes 12 seconds
* ``reports/slice-12_signoff.txt``: slice-12's whole sign-off run (SIGNOFF
  PASS, 29 checks) and the scan shift check on its netlist (8 chains pass)
* ``reports/make_signoff_681a2f5.txt``: ``make signoff`` from a clean
  checkout of commit ``681a2f5`` with an empty build folder (slice-13 and
  top-11), 3 hours 57 minutes: step times, both sign-off verdicts, the scan
  shift, flat timing and target checks, and the equivalence check run on
  each of top-11's stage databases
* ``reports/top-12_signoff.txt``: top-12's whole sign-off run (SIGNOFF OPEN,
  28 checks passed, slack open at -0.7 ps on one endpoint)
* ``reports/top-12_checks.txt``: the project's flat timing, scan shift and
  target checks on top-12 with slice-13
* ``reports/top-12c_slack.txt``: the slack check on top-12c's database
* ``reports/make_signoff_96c21d3.txt``: ``make signoff`` of ``96c21d3``
  (slice-14, top-14): step times, both sign-off verdicts, reset simulation,
  scan shift, flat timing and targets
* ``reports/top-14_signoff.txt``: top-14's whole sign-off at ``c6b161c``
* ``reports/top-14_p2p_resistance.txt``: point-to-point resistance on
  top-14's routed grid
* ``reports/top-15_checks.txt``: top-15's ECO, its whole sign-off at
  ``8c84427`` and flat timing on it
* ``reports/ci_e135aad.txt``: ``.ci/run`` from a clean worktree of commit
  ``e135aad`` with an empty HOME on eight cores beside a ``make signoff``:
  16 steps passed, about 10 minutes
* ``reports/ci_8f91476.txt``: the same from commit ``8f91476`` (the slice's
  ECO change in) on five cores beside a top flow: 16 steps passed, about 16
  minutes
* ``reports/top-18_eco_stop.txt``: top-18's stage times, its flow timing at
  each stage and the ECO's stop on GRT-0703
* ``reports/slice-16_signoff.txt``, ``reports/slice-17_signoff.txt``: the
  slice's sign-off runs of release 1.1 and the area by class at every stage
  of slice-15 and slice-17
* ``reports/ci_befcedd.txt``: ``.ci/run`` from a clean worktree of commit
  ``befcedd`` with an empty HOME on eight cores beside ``make signoff``'s
  slice flow: 16 steps passed, about 10.5 minutes
* ``reports/make_signoff_befcedd.txt``: ``make signoff`` from a clean
  checkout of commit ``befcedd`` with an empty build folder (slice-18,
  top-19): step and tool times, both sign-off verdicts, reset simulation,
  scan shift, flat timing, targets and the slice's area by class
* ``reports/slice-18_signoff.txt``, ``reports/top-19_signoff.txt``: the two
  levels of that run: stage times, the flow's timing at each stage, the
  ECOs and the whole sign-off runs
* ``reports/top-19_slack.txt``: the slack check on top-19's
  routed database before its ECO, and the hold paths at FF into
  ``g_band[1]``'s head registers on its ECO database
* ``reports/top-19b_eco.txt``, ``reports/top-19c_eco.txt``: the two ECO
  trials on top-19's routed database (hold repair settings; estimate scale),
  the wire calibration on top-19b and the enable buffer's first session
* ``reports/ci_67df332.txt``: ``.ci/run`` from a clean worktree of commit
  ``67df332`` with an empty HOME on five cores: 16 steps passed, 14 minutes
* ``reports/make_signoff_3812478.txt``: ``make signoff`` from a clean
  checkout of ``3812478`` with an empty build folder, moved to ``23fe953``
  and ``fad0630`` on the way (slice-19, top-20)
* ``reports/ci_64247e0.txt``: ``.ci/run`` from a clean worktree of commit
  ``64247e0`` with an empty HOME on eight cores: 18 steps passed, 11 minutes
* ``reports/ci_17b0740.txt``: the same from commit ``17b0740`` on fifteen
  cores: 18 steps passed
* ``reports/make_signoff_6b80f28.txt``: the two ``make signoff`` runs of the
  top's RTL repair (``566f1cc``, stopped in the top's tree stage, and
  ``6b80f28``), with slice-20 and top-21
* ``reports/slice-20_signoff.txt``, ``reports/top-21_signoff.txt``: the two
  levels of that run, with the top's stage times, flow timing, ECO, whole
  sign-off, the clock pins over the slew limit and the stopped second round
* ``reports/top-21b_signoff.txt``: top-21b's second ECO round and its whole
  sign-off; ``reports/top-21b_checks.txt``: flat timing, scan shift and the
  targets check on it with slice-20; ``reports/top-21b_signoff_6e4f660.txt``:
  its second sign-off run, with the configuration of ``6e4f660``;
  ``reports/top-21b_handoff.txt``: ``make handoff`` on top-21b and slice-20
* ``reports/make_signoff_999e917.txt``: ``make signoff`` of commit
  ``999e917`` on the build folder of slice-20, top-21 and top-21b, 3 hours
  18 minutes: both ECOs and the second round ran again and gave the same
  databases byte for byte; SIGNOFF PASS at both levels, record included;
  10 steps passed, the targets check failed on slice utilization
* ``reports/ci_1da8e2e.txt``: ``.ci/run`` from a clean worktree of commit
  ``1da8e2e`` with an empty HOME on seven cores: 18 steps passed, 11 minutes
* ``reports/ci_6e4f660.txt``: the same from commit ``6e4f660`` on five
  cores: 18 steps passed, 942 s
* ``reports/ci_e59f78c.txt``: the same from commit ``e59f78c`` on fifteen
  cores: 18 steps passed, 461 s
* ``reports/ci_7b15918.txt``: the same from commit ``7b15918`` on fifteen
  cores: 18 steps passed, 403 s
* ``reports/ci_8ec19ca.txt``: the same from commit ``8ec19ca`` on fifteen
  cores: 18 steps passed, 351 s
* ``reports/make_signoff_8c84427.txt``: ``make signoff`` from a clean
  checkout of commit ``8c84427`` with an empty build folder (slice-15,
  top-16), 4 hours 1 minute: step and tool times, both sign-off verdicts,
  scan shift, flat timing and targets
