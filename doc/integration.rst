Saida-MBT integration
=====================

``saida_mbt`` is a strip of 1,050.048 x 150.048 um, 21 by 3 bump pitches,
placed between the egress scheduler to the north and the packet buffer to
the south. Its eight ``saida_slice`` partitions stand in one row along the
north edge, and the band below them and the east region hold the top's own
logic. Sample lanes enter on the north edge, the timestamp, resets and scan
inputs on the west edge, and the export, AXI4-Lite and scan outputs leave on
the east edge. The south edge carries no signals. The block takes one clock
(``core_clk``), makes ``cfg_clk`` from it and takes two asynchronous resets.
Its supply comes only from bumps that land on its M9 grid. Signals are
routed on M2 to M7 at the top and on M2 to M6 inside the slices, and M8 and
M9 carry power only.

Each figure below names the run that produced it. The pins are placed by
the floorplan scripts, unchanged since commit ``d029d75``, so they are the
same in every run since top-6.

Pins
----

Signal pins on the north edge are on M5 (0.024 x 0.2 um), those on the west
and east edges on M4 (0.084 x 0.024 um). Adjacent pins are at least 0.096 um
apart. Positions are pin centres in die coordinates, with the origin at the
lower left corner of the die. The LEF and DEF give the position of each bit.

.. list-table:: North edge, M5, y = 150.048 um
   :header-rows: 1

   * - Pins
     - Lanes
     - x span (um)
   * - ``smp_valid[3:0]``, ``smp_queue[35:0]``, ``smp_depth[79:0]``
     - 0 to 3 (slice 0)
     - 38.748 to 96.732
   * - ``smp_valid[7:4]``, ``smp_queue[71:36]``, ``smp_depth[159:80]``
     - 4 to 7 (slice 1)
     - 163.164 to 221.148
   * - ``smp_valid[11:8]``, ``smp_queue[107:72]``, ``smp_depth[239:160]``
     - 8 to 11 (slice 2)
     - 287.580 to 345.564
   * - ``smp_valid[15:12]``, ``smp_queue[143:108]``, ``smp_depth[319:240]``
     - 12 to 15 (slice 3)
     - 411.996 to 469.980
   * - ``core_clk``
     -
     - 502.860
   * - ``smp_valid[19:16]``, ``smp_queue[179:144]``, ``smp_depth[399:320]``
     - 16 to 19 (slice 4)
     - 536.412 to 594.396
   * - ``smp_valid[23:20]``, ``smp_queue[215:180]``, ``smp_depth[479:400]``
     - 20 to 23 (slice 5)
     - 660.828 to 718.812
   * - ``smp_valid[27:24]``, ``smp_queue[251:216]``, ``smp_depth[559:480]``
     - 24 to 27 (slice 6)
     - 785.244 to 843.228
   * - ``smp_valid[31:28]``, ``smp_queue[287:252]``, ``smp_depth[639:560]``
     - 28 to 31 (slice 7)
     - 909.660 to 967.644
   * - ``smp_ready``
     -
     - 1000.764

Each lane port stands straight above the slice pin that it feeds. The 30
pins of a lane are adjacent, in the order ``smp_valid``, then ``smp_queue``
and ``smp_depth`` from their lowest bit, and span 2.784 um. Within a slice's
span the four lanes start at 0, 24.768, 30.432 and 55.200 um from its first
pin.

.. list-table:: West edge, M4, x = 0
   :header-rows: 1

   * - Pins
     - y span (um)
   * - ``ts_value[47:0]``
     - 21.948 to 27.516
   * - ``scan_in[7:0]``
     - 22.812 to 27.228
   * - ``cfg_rst_n``
     - 21.852
   * - ``test_mode``
     - 22.716
   * - ``scan_en``
     - 24.636
   * - ``core_rst_n``
     - 27.132

The west pins are interleaved in one group facing the band, where the
timestamp pipeline starts.

.. list-table:: East edge, M4, x = 1050.048 um
   :header-rows: 1

   * - Pins
     - y span (um)
   * - ``m_axis_tkeep[15:0]``, ``m_axis_tlast``, ``s_axil_bresp[0]``,
       ``s_axil_rresp[0]``
     - 0.732 to 2.460
   * - ``s_axil_wdata[31:20]``
     - 2.556 to 3.612
   * - ``scan_out[7:0]``
     - 27.228 to 27.900
   * - ``cfg_phase``
     - 58.332
   * - ``m_axis_tkeep[31:16]``
     - 58.428 to 59.868
   * - ``m_axis_tdata[255:0]``
     - 59.964 to 94.236
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - 82.524, 88.188
   * - ``s_axil_*`` apart from the bits above (100 pins)
     - 77.532 to 94.140

The pins at the bottom of the east edge are constant outputs (the interface
fixes them) and write data bits that no register reads. Above 77.5 um the
AXI4-Lite pins are interleaved with ``m_axis_tdata``.

The slices stand unturned (R0) with their origins at x = 6.912 + 124.416 s
um (slice ``s``) and y = 27.540 um. A slice is 120.96 x 119.88 um, so the
channels between slices are 3.456 um wide and the east region starts at
x = 998.784 um. The slice pins of slice-10, relative to the slice's origin,
are below. Every slice pin is on M5 (0.024 x 0.084 um, the clock pin 0.024 x
0.4 um). The clock pin stands on the south edge between the two halves of
``rec_data``, where the slice's two record FIFO macros meet, and faces the
clock spine in the band. The slice's supply pins are its 22 VDD and 22 VSS
M6 straps.

.. list-table:: Slice pins (slice-10)
   :header-rows: 1

   * - Pins
     - Edge
     - x span (um)
   * - ``smp_valid``, ``smp_queue``, ``smp_depth`` (lanes 0 to 3)
     - north
     - 31.836 to 89.820
   * - ``scan_in[7:0]``, ``scan_en``, ``test_mode``, ``core_rst_n``, ``ctl_*``
     - south
     - 30.108 to 36.348
   * - ``ts_value[47:0]``
     - south
     - 36.444 to 40.956
   * - ``rec_data[63:0]``
     - south
     - 41.052 to 47.100
   * - ``core_clk``
     - south
     - 60.492
   * - ``rec_data[127:64]``
     - south
     - 70.908 to 76.956
   * - ``rec_valid``, ``rec_ready``, ``rec_horizon[47:0]``
     - south
     - 77.052 to 81.756
   * - ``sts_ready``, ``sts_done``, ``sts_rdata[31:0]``
     - south
     - 81.852 to 85.020
   * - ``scan_out[7:0]``
     - south
     - 85.116 to 85.788

Clocks
------

``core_clk`` is the only clock input. Its pin stands on the north edge above
the channel between slices 3 and 4, at the middle of the slice row. A root
buffer below the pin drives a trunk down that channel to the band, where a
balanced binary spine runs along the band with one node over each half,
quarter and eighth of the slice row. The node over each pair of slices
drives a buffer beside each of the two slices' clock pins, and the node over
each slice drives two taps, below which the local trees of the band's
registers and clock gates are built. The east region's registers hang on
five taps below a node of their own, fed from the node over slices 6 and 7,
and the divider's clock gate hangs on that node. The structure is described
in the specification (Clock distribution). The slices and ``cfg_clk`` are
balanced against the top's registers at SS, and two buffers ahead of every
tap bring the top's registers level with the slices'.

.. list-table:: Clock insertion delay from the ``core_clk`` pin at SS (top-13, whose tree, hold stage and routes top-14 and top-16 carry on)
   :header-rows: 1

   * - Stage
     - ``core_clk`` registers, min / mean / max (ps)
     - slice ``core_clk`` pins (ps)
     - slice registers against the top's mean (ps)
   * - after the clock tree
     - 531.6 / 545.6 / 600.3
     - 325.5 to 333.4
     - +4.5 to +12.4
   * - at global route
     - 558.5 / 585.1 / 637.4
     - 343.8 to 364.2
     - -16.7 to +3.7
   * - after detailed route, extracted
     - 539.8 / 573.4 / 650.9
     - 338.0 to 370.2
     - -10.8 to +21.4

These are the flow's figures, read after the clock tree with estimated
wires, at global route, and on the routed database with the flow's
extraction. They were taken at SS with the functional constraints, so they
include the driving cell on the clock port. The flow takes a slice's
registers to see the arrival at the slice's pin plus the slice's own
insertion delay, the maximum rise clock tree path of the slice's SS Liberty
model (224.6 ps). The slice's Liberty models (slice-15, equal to slice-13's and slice-14's)
give its clock tree path as 140.5 to 234.3 ps at SS, 106.5 to 177.7 ps at TT
and 88.1 to 147.2 ps at FF (minimum to maximum, rise and fall).

The insertion delays that the timing views carry are read on the routed
database with extracted parasitics, one corner a session, with the
functional constraints less their driving cell, derates and uncertainty.
The figures of the signed-off top are under Views.

The chip's clock must deliver the following at the ``core_clk`` pin:

* a period of 909 ps (1.1 GHz) in functional mode and 5.0 ns (200 MHz) in
  shift mode,
* an edge that leads the clock of the chip registers at the block's ports by
  the block's mean insertion delay at each corner, because the port budgets
  count from the block's register nearest that mean,
* a running clock during reset, as the power-on reset needs it,
* a transition no slower than that of a ``BUFx4_ASAP7_75t_R``, the driver
  that the block's constraints assume on all inputs.

The block's constraints carry 27 ps of setup and 10 ps of hold uncertainty
on each clock.

``cfg_clk`` is made inside the block by a clock gate that passes every other
pulse of ``core_clk``, so its period is 1,818 ps and its rising edges fall on
every other rising edge of ``core_clk``. It does not leave the block. The
AXI4-Lite ports are timed on ``cfg_clk``, and the chip takes their phase
from ``cfg_phase``, a ``core_clk`` output that is high in the core cycle
that ends at a ``cfg_clk`` rising edge. The chip's AXI4-Lite master runs on
``core_clk`` and samples and drives ``s_axil_*`` only at the end of a cycle
in which ``cfg_phase`` is high. While both domains are in reset, from the
core edge that the interface document gives (Clocks and resets) until either
domain leaves reset, ``cfg_clk`` pulses on each core cycle and ``cfg_phase``
stays high. With ``test_mode``
high, the gate passes all pulses and ``cfg_clk`` is ``core_clk``
undivided.

In top-13 the mean clock arrival of the ``cfg_clk`` registers came 7.1 ps
after that of the ``core_clk`` registers at SS once routed and extracted
(580.5 against 573.4 ps), and 21.3 ps after it at FF in the hold stage
(371.7 against 350.4 ps). The AXI4-Lite budgets count from
the mean of the ``cfg_clk`` registers.

Resets
------

``core_rst_n`` resets the core domain and ``cfg_rst_n`` the configuration
domain. Both are active low and asynchronous. A falling input masks its
domain's ready and valid outputs at once, before any clock edge
(``smp_ready`` and ``m_axis_tvalid``, or the AXI4-Lite ready and valid
outputs). The release is synchronized inside by two edges of the domain's
own clock, so the chip can release a reset at any point of a cycle. The
timing of the reset ports is in the port budgets under Views.

At power-on both inputs are asserted with ``core_clk`` running. How long
they must overlap, and which overlap clears the queues' profiles, is given
in the interface document (Clocks and resets). A reset of one domain alone
leaves the other running:

.. list-table::
   :header-rows: 1

   * - Reset
     - What the chip sees
   * - ``core_rst_n`` alone
     - Samples are ignored and no records leave until ``smp_ready`` rises
       again, after the slices have rewritten their banks and received the
       profile table. The AXI4-Lite port stays up, and an operation that
       needs the core domain ends with SLVERR or waits for ``STATUS`` bit 0,
       by the rule of the interface document (Register operations). Queue
       profiles and the profile table are kept.
   * - ``cfg_rst_n`` alone
     - Sample processing and export go on. The AXI4-Lite slave drops an
       operation in progress without a response, so the master must abandon
       it. The profile table is kept.
   * - both, overlapping
     - As for each reset alone, and the profile table returns to its reset
       values. The queues' profiles return to 0 when the overlap meets the
       rule of the interface document.

Supply and bumps
----------------

The block has one supply domain, VDD and VSS, analysed at the SS corner
(0.63 V). Bumps stand on a 50 um grid from the die's lower left corner,
centred at (25 + 50i, 25 + 50j) um, with VDD where i + j is even and VSS
where it is odd, 32 VDD and 31 VSS bumps in all.

.. list-table:: Bump map
   :header-rows: 1

   * - Row, y (um)
     - VDD bumps, x (um)
     - VSS bumps, x (um)
   * - 125
     - 25, 125 to 1025 in steps of 100 (11)
     - 75, 175 to 975 in steps of 100 (10)
   * - 75
     - 75, 175 to 975 in steps of 100 (10)
     - 25, 125 to 1025 in steps of 100 (11)
   * - 25
     - 25, 125 to 1025 in steps of 100 (11)
     - 75, 175 to 975 in steps of 100 (10)

Each bump lands on M9 with a 16 um square pad. The M9 straps run vertically
and the M8 straps horizontally, 2.0 um wide, one VDD and VSS pair every 6.25
um, so each pad covers three M9 straps of its net, the same three at each
bump. The block's layout holds no pad or bump shapes, so the chip's bump
layers must place the pads at these centres. Sign-off models each pad as
five feed points on each of its three straps (480 on VDD and 465 on VSS),
listed in ``signoff/saida_mbt.bumps.toml``, which ``make top-bumps``
generates from the top's grid. The straps also end at the die edges, where
the DEF shows them as supply pins on M7, M8 and M9. The rest of the grid,
down to the slices' M6 supply pins, is in the specification (Power grid and
bumps).

The static drop limit of 3% at 1.25 times burst-storm power is 2.4% at
burst-storm power, and the drops of the two levels add. It is shared as
1.8% for the top, from the bumps to the slice pins and the top's cells, and
0.6% inside a slice. Each SRAM macro is taken to draw 1.8 mW at burst-storm
activity.

.. list-table:: Static IR drop at burst-storm power, SS, from sign-off
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - top, bumps to slice pins and top cells
     - 1.8% (11.3 mV)
     - 0.78%
     - 0.56%
     - top-6
   * - slice
     - 0.6% (3.8 mV)
     - 0.40%
     - 0.41%
     - slice-8
   * - sum of the two levels
     - 2.4% (15.1 mV)
     - 1.18%
     - 0.97%
     -

At 1.25 times burst-storm power the sums become 1.48% and 1.21% against the
3% limit. The ir check of top-7's stopped sign-off run passed, but its
figures are not on record. The engine draws 239.5 mW at SS with the
burst-storm activity (top-6 sign-off, each slice at 28.7 mW from
slice-8), which is 380 mA from 0.63 V, or 11.9 mA per VDD bump on average
(14.8 mA at 1.25 times). These figures rest on the assumed macro power and
on a register file that has only a typical model, so they are estimates.

Views
-----

``make handoff`` builds the views into ``build/handoff/`` and checks them.
Each level's views come from its ECO database, or from its routed database
where no ECO has run.

.. list-table::
   :header-rows: 1

   * - View
     - One per
     - Contents
   * - GDS
     - block
     - the top's layout with the slice's layout merged in
   * - LEF
     - block
     - abstract of the top: outline, pins and blockages
   * - Liberty
     - corner (SS, TT, FF)
     - timing model of ``saida_mbt``
   * - Verilog
     - level
     - netlist of the top with its eight ``saida_slice`` instances, and
       netlist of the slice
   * - SPEF
     - level and corner (SS, TT, FF)
     - parasitics of the top and of the slice, extracted from the database
       that the views come from
   * - SDC
     - level and mode (``func``, ``shift``)
     - the constraints of the top and of the slice

Each Liberty model is written in a session of its corner from the top's
database, with the top's SPEF and the slice's Liberty model of that corner
and with propagated clocks, so its arcs include the insertion delays. It
carries no driving cell, derate or uncertainty, so the chip applies them,
with the specification's 5% derates. The kit's extraction rules hold one
process corner, so the SPEF of the three corners holds the same parasitics
and only the libraries change.

A timing session holds one corner. With two corners in one session,
``cfg_clk``'s latency up to its divider mixes them, and the tools report
hold misses on ``cfg_clk`` paths that do not exist at either corner (run
top-3).

.. list-table:: One session
   :header-rows: 1

   * - Timing with
     - Libraries of the corner
     - Parasitics
   * - the Liberty model
     - the kit's cells, ``saida_mbt``
     - none
   * - the top's netlist
     - the kit's cells, ``saida_slice`` (``make slice-views``, in
       ``build/saida_slice/views/``)
     - the top's SPEF of the corner
   * - the slice's netlist
     - the kit's cells and the register file
     - the slice's SPEF of the corner

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - SDC
     - Case analysis
     - Clocks
   * - ``func``
     - ``constraints/saida_mbt_func.sdc``
     - ``scan_en`` = 0, ``test_mode`` = 0
     - ``core_clk`` 909 ps, ``cfg_clk`` 1,818 ps generated at the divider's
       gate output (edges 1, 2 and 5 of ``core_clk``)
   * - ``shift``
     - ``constraints/saida_mbt_shift.sdc``
     - ``scan_en`` = 1, ``test_mode`` = 1
     - ``core_clk`` 5.0 ns, ``cfg_clk`` equal to it

The SDC files find the register nearest each clock's mean arrival through
the ``sdc.tcl`` of the installed sign-off command, which they source. The
Tcl variable ``clock_tree_built`` must be set to 1 before an SDC is read
with a routed netlist. Without it the clocks stay ideal and the port delays
count from the ideal edge. The SDC also sets a ``BUFx4_ASAP7_75t_R`` driver
on all inputs and a 5 fF load on all outputs, which the chip replaces with
the real ones.

.. list-table:: Port budgets, functional mode (delay outside the block)
   :header-rows: 1

   * - Ports
     - Clock
     - Max (ps)
     - Min (ps)
   * - ``smp_valid``, ``smp_queue``, ``smp_depth``
     - ``core_clk``
     - 320
     - 0
   * - ``ts_value``
     - ``core_clk``
     - 500
     - 0
   * - ``m_axis_*``, ``smp_ready``, ``cfg_phase``
     - ``core_clk``
     - 410
     - 0
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - ``core_clk``
     - 410
     - 0
   * - ``s_axil_*``
     - ``cfg_clk``
     - 900
     - 0
   * - ``core_rst_n``, ``cfg_rst_n``
     - ``core_clk``, ideal edge
     - 0, and at most 909 from the pin to the synchronizers
     - no hold check

In shift mode each port has 2,000 ps each way at 5.0 ns, and the resets
5,000 ps from the pin.

Scan
----

There are eight chains. Chain ``i`` starts at ``scan_in[i]`` and runs east
along the band through nine segments of the top's own flip-flops, with chain
``i`` of slice ``k`` between segments ``k`` and ``k`` + 1. The first segment
holds band flip-flops west of the middle of slice 0, the next seven those
between the middles of adjacent slices, and the last the east region's, and
the last flip-flop of that segment drives ``scan_out[i]``. The specification
gives the stitching rule (Levels, modes and clocks). Each chain is shifted at
200 MHz (5.0 ns) with ``scan_en`` and ``test_mode`` high. Every hop of a
chain runs from a flip-flop's QN output to the next scan input, and no hop
passes an inverter, so a chain with an odd number of flip-flops inverts.

.. list-table:: Chain lengths in flip-flops, top-9c at global route with slice-10
   :header-rows: 1

   * - Chain
     - Top segments, west to east
     - Top
     - Each slice
     - Total
     - Output
   * - 0
     - 35, 87, 115, 104, 108, 104, 104, 94, 326
     - 1,077
     - 695
     - 6,637
     - inverted
   * - 1
     - 36, 88, 115, 105, 109, 105, 104, 94, 324
     - 1,080
     - 713
     - 6,784
     - not inverted
   * - 2
     - 35, 87, 115, 104, 108, 104, 104, 94, 326
     - 1,077
     - 712
     - 6,773
     - inverted
   * - 3
     - 36, 88, 115, 105, 108, 105, 104, 94, 324
     - 1,079
     - 713
     - 6,783
     - inverted
   * - 4
     - 35, 87, 115, 104, 108, 104, 103, 93, 326
     - 1,075
     - 707
     - 6,731
     - inverted
   * - 5
     - 35, 87, 115, 104, 109, 104, 104, 94, 324
     - 1,076
     - 648
     - 6,260
     - not inverted
   * - 6
     - 36, 88, 115, 105, 108, 105, 104, 94, 326
     - 1,081
     - 713
     - 6,785
     - inverted
   * - 7
     - 35, 87, 115, 104, 108, 104, 104, 94, 324
     - 1,075
     - 713
     - 6,779
     - inverted

The lengths count the flip-flops between ``scan_in[i]`` and ``scan_out[i]``,
which is what a shift sees. The chains were traced on top-9c's global-route
database from each scan input port through the scan inputs and QN outputs of
the flip-flops, the lockup latches and the slices' scan pins, and inside the
slice on slice-10's netlist. The top holds 8,620 scan flip-flops, every one
of them on a chain, and each slice 5,701.

Each slice scan input is driven by a lockup latch on ``core_clk``, open
while the clock is low, so that a slice whose clock arrives later than the
sender's cannot take the next bit. The latch input is the upstream scan
output ANDed with ``scan_en``, so the slice scan inputs hold at 0 in
functional mode. The 64 latches add no bit to a chain's length. Only the
reset synchronizers and the divider's toggle register are kept out of the
chains.

``scan_en`` selects the scan inputs of the flip-flops and is the test enable
of the ``core_clk`` clock gates, so gated registers are clocked while
shifting. ``test_mode`` is static. It opens the divider's clock gate, so the
``cfg_clk`` registers shift with ``core_clk``, and the slices do not read it.
Both are 0 in functional mode.

In slice-10, chains 0, 4 and 5 fork. At one point of chains 0 and 4 and at
three points of chain 5, a flip-flop's scan output drives two scan inputs,
one of them through a fanout buffer that placement's repair put on the net,
and one branch ends without reaching the slice's scan output. The 17, 6
and 64 flip-flops on those branches (87 per slice, 696 in the engine) load
while shifting but cannot be unloaded, so they are not observable through
scan. The slice's stitch put 712 or 713 flip-flops on each chain. The
reordering after the clock tree found 17 chains instead of 8, because it
took the pieces between fanout buffers as chains of their own.

No scan shift simulation of top-9c or slice-10 is on record. The last one
(``make check-scan-shift``) passed through all eight chains on top-11's
netlist with slice-13's: 6,771 to 6,784 flip-flops a chain, 6,912 shifts
(``runs/reports/make_signoff_681a2f5.txt``).

Sign-off and what is not signed off
-----------------------------------

Both levels are signed off by the ``signoff`` command: the slice
(slice-20) in ``make signoff`` of commit ``6b80f28``, the top (top-21b) on
the top of that run after a second ECO round (``make top-eco2`` at commit
``1da8e2e``), which copies leaf clock buffers beside far registers and puts
delay cells before the hold pins that flat timing of the first round read
under 2.5 ps (the README, Reset release and export count repair). No single
``make signoff`` of the final commit was run. Release 1.0 (commit
``8c84427``, top-16 and slice-15) predates the top's RTL repair.

The slice (slice-20, whose figures are slice-19's) passes its sign-off,
**SIGNOFF PASS**, 29 checks: setup +13.8 ps, hold +5.5 ps, drop 0.36% on
VDD at burst-storm power.

.. list-table:: The top, top-21b (SIGNOFF PASS, 30 checks)
   :header-rows: 1

   * - Item
     - Figure
   * - setup, SS / TT / FF
     - +21.0 / +139.1 / +194.5 ps
   * - hold, SS / TT / FF
     - +16.4 / +8.6 / +2.8 ps, both modes
   * - port register skew, SS
     - 25.4 ps against 45.45 ps (``core_clk``), 15.1 ps against 90.9 ps
       (``cfg_clk``)
   * - clock slew against 60 ps, TT
     - 34.6 ps
   * - power at SS, burst-storm workload
     - 236.2 mW, most of it the register files
   * - static drop against 1.8%
     - 1.49% on VDD, 0.88% on VSS
   * - equivalence, RTL, gate-level bench, structure, electrical,
       crossings, clocks, lvs, drc, levels, lock, record
     - pass

The mean clock arrival at the port registers, which the timing views carry
and the port budgets count from, is 606.6 / 475.8 / 400.4 ps for
``core_clk`` and 607.9 / 479.2 / 405.6 ps for ``cfg_clk`` at SS / TT / FF
(top-21b's sign-off). ``make handoff`` built and checked every view of
top-21b and slice-20; the top's Liberty models give the clock to
``m_axis_tvalid`` as 897.6 / 688.8 / 568.7 ps at SS / TT / FF.

Flat timing of both levels (top-21b with slice-20) passes in both modes at
every corner: worst setup +13.9 ps at SS, worst hold +2.4 ps at FF. It
takes the port clock from the register nearest the mean of all the
engine's registers, most of them the slices', which at FF is about 28 ps
before the top's mean; the top's own sign-off takes it from the top's
registers. The second ECO round's delay cells are what make the input
port paths pass in both views.

Not met, or failing the project's own checks:

* The slice's utilization is 52.80% against the 52% target within 1.5
  points; the project's targets check holds it to 52.0% and fails.
* The top's hold margin at FF is 2.8 ps at sign-off and 2.4 ps flat.

Capture with ``test_mode`` high and ``scan_en`` low has no constraints and
is not timed, and no fault coverage was measured. Antennas are not checked,
because the kit has no antenna rules. The register file has only a typical
model and is timed at SS and FF with 10% derates, so the slice's timing
around it is an estimate.
