Static drop and point-to-point resistance of the grid (top-6, top-7, slice-8, top-12, slice-13)
==============================================================================================

The supply enters from 32 VDD and 31 VSS bumps on M9, runs down the top's M8
and M7 straps to the slices' M6 pins, and reaches each register file through
the slice's M5 straps and the macro's own M4 pins. The static drop limit is
3% per rail at 1.25 times burst-storm power, shared as 1.8% for the top and
0.6% for a slice at burst-storm power (specification, Power grid and bumps).

Static drop at burst storm
--------------------------

The figures are sign-off's ir check on top-6 and on slice-8. Sign-off solves
the grid at the power of its own power check on the workload run, with no
scale factor (239.5 mW at the top, of which 8 x 28.7 mW for the slices, and
28.7 mW in a slice). Static drop in a resistive grid is linear in current, so
the 1.25 times figures below are the sign-off figures multiplied by 1.25, not
a separate run. The sum adds the worst point of each level, which lie in
different places, so it bounds the drop at any cell from above.

.. code-block:: text

   saida_mbt (top-6)
   drop/VDD  1.5311 % (at most 1.8), 9.65 mV at u_slice1 (191.808, 86.514)
   drop/VSS  1.0043 % (at most 1.8), 6.33 mV at clkbuf_3_6_2_core_clk_regs (809.244, 27)
   total     239.5 mW on the run test=workload, mode func, corner SS
   saida_slice (slice-8)
   drop/VDD  0.39635 % (at most 0.6), 2.5 mV at clkbuf_leaf_95_core_clk_regs (63.612, 118.53)
   drop/VSS  0.41063 % (at most 0.6), 2.59 mV at clkbuf_leaf_95_core_clk_regs (63.612, 118.26)
   total     28.7 mW on the run test=workload, mode func, corner SS

.. list-table:: Static drop at SS (0.63 V), percent of the supply
   :header-rows: 1

   * - Level
     - Rail
     - Burst storm
     - 1.25 x burst storm
     - Limit at 1.25 x
   * - top (top-6)
     - VDD
     - 9.65 mV, 1.53%
     - 12.06 mV, 1.91%
     - 2.25%
   * - top (top-6)
     - VSS
     - 6.33 mV, 1.00%
     - 7.91 mV, 1.26%
     - 2.25%
   * - slice (slice-8)
     - VDD
     - 2.50 mV, 0.40%
     - 3.12 mV, 0.50%
     - 0.75%
   * - slice (slice-8)
     - VSS
     - 2.59 mV, 0.41%
     - 3.23 mV, 0.51%
     - 0.75%
   * - both levels
     - VDD
     - 12.14 mV, 1.93%
     - 15.18 mV, 2.41%
     - 3%
   * - both levels
     - VSS
     - 8.91 mV, 1.41%
     - 11.14 mV, 1.77%
     - 3%

Both rails hold the limit at both levels. The stopped sign-off run of top-7
had finished its ir check, and its solver logs give 9.66 mV (1.53%) on VDD
and 5.68 mV (0.90%) on VSS at 240 mW.

Each register file counts as 1.8 mW (``power.macro_mw``). Sign-off and the
flow read a run-time copy of the macro Liberty without internal and leakage
power. That copy leaves out the kit's 1.345 pJ on every edge of each of the
two clock pins (about 5.9 mW a macro at 1.1 GHz), 0.013 pJ a transition on
its other inputs and 0.129 mW of leakage. The 1.8 mW therefore stands for
the whole macro, and every figure here is an estimate because the macro has
only a typical model. Glitch power is not counted, because the workload's
activity comes from a run without cell delays.

At the top each slice is a single instance. The drop analysis draws its
28.7 mW at the middle of each of its M6 pin straps, and the top's worst VDD
point is at the pins of ``u_slice1``.

.. figure:: saida_mbt_ir.png

   Static drop of top-12 from sign-off's voltage files (top-6 in earlier
   commits), VDD above and VSS below. Each slice is drawn in the colour of the drop at its pins. The
   scale at the bottom runs from no drop (dark blue) to the top's limit of
   11.3 mV (red).

.. figure:: saida_slice_ir.png

   Static drop of slice-13 (slice-8 in earlier commits) fed at its M6 pins, VDD left and VSS right, on
   the scale from no drop to the slice's limit of 3.8 mV. The ten register
   files are drawn in the colour of their own drop.

Both pictures were made by ``make power-ir-maps`` (``scripts/ir_map.py``)
with ``IR_TOP`` set to top-6's sign-off folder.

Static drop of top-12 and slice-13
----------------------------------

Sign-off's ir check on top-12 (``reports/top-12_signoff.txt``) and on
slice-13 (``reports/make_signoff_681a2f5.txt``), at the power of each run's
own workload (240.7 mW at the top with 8 x 28.55 mW for the slices, 28.55 mW
in a slice), and the 1.25 times figures multiplied from them as above:

.. code-block:: text

   saida_mbt (top-12)
   drop/VDD  1.5257 % (at most 1.8), 9.61 mV at u_slice1 (191.808, 86.514)
   drop/VSS  0.89603 % (at most 1.8), 5.64 mV at u_slice3 (440.64, 86.13)
   saida_slice (slice-13)
   drop/VDD  0.47429 % (at most 0.6), 2.99 mV at macro_clock_tap_9 (49.788, 17.01)
   drop/VSS  0.34079 % (at most 0.6), 2.15 mV at clkbuf_leaf_13_core_clk (49.572, 22.14)

.. list-table:: Static drop at SS (0.63 V), percent of the supply
   :header-rows: 1

   * - Level
     - Rail
     - Burst storm
     - 1.25 x burst storm
     - Limit at 1.25 x
   * - top (top-12)
     - VDD
     - 1.53%
     - 1.91%
     - 2.25%
   * - top (top-12)
     - VSS
     - 0.90%
     - 1.12%
     - 2.25%
   * - slice (slice-13)
     - VDD
     - 0.47%
     - 0.59%
     - 0.75%
   * - slice (slice-13)
     - VSS
     - 0.34%
     - 0.43%
     - 0.75%
   * - both levels
     - VDD
     - 2.00%
     - 2.50%
     - 3%
   * - both levels
     - VSS
     - 1.24%
     - 1.55%
     - 3%

The project's target check reads the same sum: "static drop 1.53% top +
0.47% slice = 2.00% at burst-storm power, 2.50% at 1.25 times". The drop
maps ``saida_mbt_ir.png`` and ``saida_slice_ir.png`` were drawn from top-12
and slice-13 (``make power-ir-maps`` with ``IR_TOP`` at top-12's sign-off
folder and ``P2P_TOP_ODB`` at its routed database); the captions above
describe the same drawing. The point-to-point analysis below was rerun on
top-14's routed database and slice-14's ECO database (commit ``96c21d3``,
``runs/reports/top-14_p2p_resistance.txt``): every resistance and drop of its
table equals top-7's with slice-8 to the last digit, since neither level's
grid has changed since; the figures below stand for the final top.

Point-to-point resistance from the bumps to the register files
--------------------------------------------------------------

``make power-p2p`` extracts the VDD and VSS grids of top-7's routed database
and of slice-8's, places the slice grid at the eight slice origins, and
solves the conductance network for the resistance from the bumps to the
supply pins of each of the 80 register files. It follows the route of the
reference document "point-to-point resistance extraction", section 3.1: an
extracted resistor network, 1 A injected at one probe with the other probe
grounded, and a nodal solve. The run took 4 to 7 minutes on one core shared
with other jobs.

.. code-block:: text

   saida_mbt VDD: 935142 nodes, 812604 resistors, 262598 nodes after series reduction, front of 1810, 140 s
   saida_slice VDD: 24722 nodes, 33484 resistors, 13490 nodes after series reduction, front of 1406, 8 s
   saida_mbt VSS: 905853 nodes, 795788 resistors, 257254 nodes after series reduction, front of 1793, 150 s
   saida_slice VSS: 25067 nodes, 34091 resistors, 13571 nodes after series reduction, front of 1432, 7 s

The network is built as follows:

* Every wire of the special nets becomes resistors between the nodes along
  its length, sheet resistance times length over width. Nodes stand at via
  positions, where two wires of one layer touch, at the feed points and at
  the middle of each macro pin shape.
* A via is its cut resistance over its cut count. A bar cut counts as the
  cuts of its cut class (a V5 bar of 0.024 x 0.288 um is eight). Via arrays
  are split into parts of at most 0.25 um on a side, each with its share of
  the cuts, and the long V1 arrays under the rails are split at every node
  on the rail.
* The slice's grid joins the top's through the top's V6 vias, which land on
  the slice's M6 straps.
* All feed points of the rail in ``signoff/saida_mbt.bumps.toml`` (480 on
  VDD, 465 on VSS) are shorted as the reference node, each as a 2 um square
  of its M9 stripe, as sign-off takes them.
* A macro's current enters at the middle of each of its M4 pin shapes, which
  are tied together, as in the drop analysis. The pin metal is part of the
  path.

The network is reduced exactly (dangling and series nodes) and eliminated
west to east on a dense front, which leaves the conductance matrix of the 80
macro probes. Its inverse gives each macro's resistance. Its row sums times
2.86 mA (1.8 mW at 0.63 V) give the drop at each macro when every register
file draws 1.8 mW and nothing else draws current.

.. list-table:: Resistances from the platform's RC data (``setRC.tcl``) and, for M8 and M9, the extraction rules' values that ``flow/top/layer_rc.tcl`` sets
   :header-rows: 1

   * - Layer
     - Ohm per square
     - Via
     - Ohm per cut
   * - M1, M2, M3
     - 1.268, 0.832, 0.654
     - V1, V2, V3
     - 17.2
   * - M4, M5
     - 0.487, 0.463
     - V4, V5
     - 11.8
   * - M6, M7
     - 0.380, 0.401
     - V6, V7
     - 8.2
   * - M8, M9
     - 0.338, 0.356
     - V8
     - 6.3

Sign-off's drop analysis takes 0.401 ohm per square for M8 and M9 whatever
``set_layer_rc`` says, so its top-level figures are slightly higher than this
network would give.

Before the full run, the extraction was compared with OpenROAD's own
``analyze_power_grid`` in the same setting, with 0.63 W on one instance and
none elsewhere, as the reference document's section 6 advises for a known
case.

.. list-table:: Cross-check against ``analyze_power_grid`` (ohm, VDD / VSS)
   :header-rows: 1

   * - Case
     - analyze_power_grid
     - Before
     - After
   * - slice-8 fed at its pins, ``g_bank[3]``
     - 0.419 / 0.406
     - 0.693 / 0.682
     - 0.415 / 0.402
   * - slice-8 fed at its pins, ``u_record_fifo.u_high``
     - 0.419 / 0.453
     - 0.693 / 0.813
     - 0.415 / 0.449
   * - top-7 from the bumps to ``u_slice0``'s pins
     - 0.180 / 0.083
     - 0.204 / 0.113
     - 0.180 / 0.087

Before the fix the script took each V5 bar as one cut, which put the slice's
V5 cuts at eight times their resistance, and it met every via array and
every feed point at a single point, which lengthened the M8 and M9 paths at
the top. Cuts are now counted by cut class, arrays are split into parts of
at most 0.25 um and a feed point takes its 2 um square. The remaining 5% on
VSS at the top was not traced further. The two tools place their nodes on the
wide M8 and M9 straps differently.

Results
~~~~~~~

The full table (macro, slice, rail, resistance) is in
``runs/reports/top-7_p2p_resistance.txt``. The resistance is 0.60 to 0.93 ohm
on VDD and 0.65 to 1.21 ohm on VSS. Of that, 0.37 to 0.45 ohm lies inside the
slice when the slice is fed over its whole M6 pins, as in its own sign-off.
About half of the slice's part is the macro's own M4 pins from their middles
to the V4 vias. The rest of each path lies in the top's grid and in the
slice's M6 straps between the M7 crossings, which the slice's own analysis
does not see because it feeds each strap over its whole length.

.. list-table:: Per slice, ohm (worst macro in brackets)
   :header-rows: 1

   * - Slice
     - VDD worst
     - VDD mean
     - VSS worst
     - VSS mean
   * - ``u_slice0``
     - 0.928 (``g_bank[2]``)
     - 0.777
     - 1.206 (``g_bank[0]``)
     - 0.877
   * - ``u_slice1``
     - 0.843 (``g_bank[4]``)
     - 0.783
     - 0.930 (``g_bank[4]``)
     - 0.832
   * - ``u_slice2``
     - 0.927 (``g_bank[0]``)
     - 0.772
     - 0.900 (``u_record_fifo.u_high``)
     - 0.801
   * - ``u_slice3``
     - 0.924 (``g_bank[0]``)
     - 0.789
     - 0.888 (``u_record_fifo.u_high``)
     - 0.813
   * - ``u_slice4``
     - 0.812 (``u_record_fifo.u_high``)
     - 0.755
     - 0.953 (``g_bank[4]``)
     - 0.820
   * - ``u_slice5``
     - 0.832 (``g_bank[4]``)
     - 0.773
     - 0.935 (``g_bank[4]``)
     - 0.822
   * - ``u_slice6``
     - 0.919 (``g_bank[0]``)
     - 0.774
     - 0.898 (``u_record_fifo.u_high``)
     - 0.805
   * - ``u_slice7``
     - 0.929 (``g_bank[0]``)
     - 0.786
     - 0.892 (``u_record_fifo.u_high``)
     - 0.802

The eight slices meet the bump pattern at four offsets. Slices ``k`` and
``k+4`` lie 497.7 um apart, 2.3 um short of ten bump pitches, and slices 1
to 3 agree with slices 5 to 7 within 0.06 ohm for every macro. Slice 0
differs from slice 4 by up to 0.29 ohm, because it lies against the die's
west edge.

The weakest paths are:

#. ``u_slice0/g_bank[0]`` on VSS, 1.21 ohm, 0.39 ohm of it in the slice.
   The bank sits in the die's north-west corner, under the VDD bump at
   (25, 125) um. The nearest VSS bumps are 50 um away at (25, 75) and
   (75, 125) um, and the die edge leaves no bump to the west. Slice 4, at
   nearly the same offset away from the edge, gives 0.92 ohm.
#. ``u_slice0/g_bank[3]`` on VSS, 1.03 ohm, the south-west bank of the same
   slice, for the same reason.
#. The north banks ``g_bank[0]`` and ``g_bank[4]`` of the other slices, 0.92
   to 0.95 ohm on one rail or the other. They stand above the last bump row
   at y = 125 um, so their current leaves to the south only.

With every register file at 1.8 mW and no other current, the worst drop at a
macro is 4.0 mV (0.64%) on VDD and 4.4 mV (0.69%) on VSS, both in slice 0.

A grid file with a register file whose M5 strap has no V5 to the M6 strap
(``tests/cases/p2p_disconnected_macro.grid``) stops the script, and
``make power-p2p-bad`` fails with::

   ERROR: p2p_case VDD: no feed point reaches u_cut

With the missing V5 added to the same file, the script gives 48.8 ohm on VDD
for both macros. A missing or unreadable grid or bump file also stops it.

Not covered
~~~~~~~~~~~

* No drop analysis was run here. The 1.25 times figures come from the
  sign-off figures by linearity.
* The bumps, the package and the macro's internal grid are not in the
  network, and the resistances are the RC data's at a single temperature.
* The analysis is not a sign-off check and does not run in CI.
* The cross-check against ``analyze_power_grid`` was run once in a session
  of its own and is not part of the flow.
* Current density was not judged.

Static drop of top-14 and slice-14
----------------------------------

The sign-offs of ``make signoff`` of commit ``96c21d3``
(``reports/make_signoff_96c21d3.txt``) read 9.61 mV (1.53%) on VDD at
``u_slice1`` and 5.65 mV (0.90%) on VSS at ``u_slice3`` for the top, and
2.99 mV (0.47%) on VDD and 2.15 mV (0.34%) on VSS for the slice, at
burst-storm power with 1.8 mW a register file; the specification's power
section gives them at 1.25 times and summed. The drop maps
``saida_mbt_ir.png`` and ``saida_slice_ir.png`` are now drawn from these
runs (``make power-ir-maps`` on that build folder).

Static drop of top-16 and slice-15
----------------------------------

The sign-offs of ``make signoff`` of commit ``8c84427`` from an empty build
folder (``reports/make_signoff_8c84427.txt``) read the same figures as
top-14's and slice-14's: 9.61 mV (1.53%) on VDD at ``u_slice1`` and 5.65 mV
(0.90%) on VSS at ``u_slice3`` for the top, 0.47% on VDD for the slice; the
targets check summed 2.00%, and 2.50% at 1.25 times. The drop maps are
drawn from that run (``make power-ir-maps`` in its build folder), and
``make power-p2p`` there gave the table of
``reports/top-14_p2p_resistance.txt`` unchanged. The specification's drop
table still names top-14 and slice-14, whose figures these equal.
