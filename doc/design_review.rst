Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each row below gives the failing case, its severity, what changed
in the plan and the testbench run or flow run that covers it. Testbench runs
are named by their plusargs (``test=order`` and so on). Rows 15 to 18 come from
a second reading of the plan. Rows 19 to 24 come from a reading of the change
that registers the control bus, its status and the timestamp along the band
and takes the configuration signals into ``core_clk`` copies. Row 25 comes
from a reading of the interface against the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Queues 0, 8 and 16 share bank 0 and queue 1 is in bank 1. All four end
       bursts in cycles T and T+1. Bank 0 applies queue 16 three cycles late,
       so a record stamped at arrival would leave behind a later one.
     - serious
     - Every time is taken in stage 5, when the update is applied. Each slice
       sends a horizon with its stream.
     - ``test=order``, and the order check of every run
   * - 2
     - Banking by ``queue[2:0]`` puts index 5 of ports 0, 2, 4 and 6 in one bank,
       so three of four samples are dropped.
     - serious
     - Bank ``queue[2:0] ^ queue[8:6]``, row ``queue[8:3]``. The specification
       states the drop rates.
     - ``test=incast`` (no drop), ``test=random`` (drop rate)
   * - 3
     - Eight banks end bursts in one cycle and the FIFO takes one a cycle, so
       ends would be lost without a count.
     - serious
     - A record queue of two entries a bank with an order list of eight
       cycles, drained one a cycle in cycle order and then bank order. An end
       that finds no room is counted. A single slot a bank lost records with
       an empty FIFO when one bank ended bursts in consecutive cycles.
     - ``test=order`` (eight simultaneous ends)
   * - 4
     - The merge delivers at most one record a cycle, so two-record beats
       would wait.
     - minor
     - A lone record leaves at once in a half beat.
     - ``test=latency``, ``test=workload``
   * - 5
     - A burst of 22,000,000 units reports 5,222,784, its length modulo 2^24.
     - minor
     - A long flag, set by any update that finds the burst 2^23 or more old;
       the record then reports duration ``0xFFFFFF``.
     - ``test=long``
   * - 6
     - Handshake outputs are unknown before the first edge and stay high into
       a reset, so a port accepts a transfer in reset.
     - serious
     - Every ready and valid output is masked by an asynchronously asserted
       reset synchronizer.
     - ``test=power_on``, ``test=core_reset``, ``test=cfg_reset``, the
       four-state reset simulation
   * - 7
     - A status read in flight at a core reset never completes, and a
       queue-profile write in the first cycle after the reset is lost to the
       bank rewrite.
     - serious
     - The bridge holds operations until the core domain is ready and ends an
       outstanding one with SLVERR.
     - ``test=core_reset``
   * - 8
     - After an export stall of 11 million cycles, 24-bit times of a waiting
       record and an idle slice's horizon are more than 2^23 apart and the
       merge misorders.
     - serious
     - Full 48-bit times in the slices, the records and the merge.
     - ``test=stall``
   * - 9
     - A core reset alone returns every queue to profile 0.
     - serious
     - The rewrite after a core reset alone keeps each word's profile; a reset
       of both domains clears it.
     - ``test=core_reset``, ``test=power_on``
   * - 10
     - Sign-off would count about 8 mW a macro, since the kit Liberty's clock
       energy is added to ``power.macro_mw``.
     - serious
     - A run-time copy of the macro Liberty without internal and leakage power,
       with 1.8 mW as ``power.macro_mw``.
     - the slice's sign-off power report
   * - 11
     - Three record streams of 154 wires cross between slices 6 and 7, about
       600 wires against 656 usable tracks in the band.
     - serious
     - A merge chain with one node under each slice, so one stream crosses
       any point.
     - global route of the top with no overflow in the band
   * - 12
     - Macro hold buffers were not counted, and five of them between the
       update logic and ``wdata`` take 120 ps of the modify loop.
     - serious
     - The macros are clocked early by about their hold time; any remaining
       hold delay goes ahead of the forward select.
     - clock-tree and routed runs of the slice (hold buffer count, loop slack)
   * - 13
     - Scaled from the kit, the top needs about 2.1% of drop, against 1.6%.
     - serious
     - 1.8% for the top and 0.6% for a slice, because M8 and M9 can be made
       wide while slice straps cost signal tracks.
     - point-to-point resistance from the bumps, IR at both levels
   * - 14
     - An M7 pitch that divides the slice width but not the slice pitch meets
       the eight slices at eight offsets.
     - minor
     - The M7 pitch divides the slice pitch and the slice origins lie on that
       grid.
     - the floorplan script's offset check
   * - 15
     - The timestamp wraps after 2^48 units (71 hours). A record from slice 0
       stamped 2^48-1 meets slice 1's horizon of 3; an unsigned compare holds
       it while newer records pass, until slice 0's FIFO overflows.
     - serious
     - Times compare modulo 2^48 in the slices, the merge nodes and the model.
     - ``test=stall`` (wrap with records waiting in several slices)
   * - 16
     - The reset synchronizer's output asserts at any point in a cycle and
       drives synchronous resets. An update moving into stage 5 can keep its
       write enable while some row bits reset, and write its word into another
       queue's row, whose profile the rewrite then keeps.
     - serious
     - The asynchronous output masks the ready and valid outputs, and reaches
       no other register than those that take the handshakes the masked
       outputs show (the AXI4-Lite held flags and the export's beat flag).
       The synchronous resets come from a second synchronizer that also
       asserts on a clock edge.
     - ``test=core_reset`` (reset at several offsets before an edge)
   * - 17
     - A burst starts at time 0 and its queue gets no sample until
       2^24 + 100. The age then reads 100 and the burst is reported short.
     - serious
     - A sweep visits every row of every bank once every 2^21 time units and
       sets the long flag.
     - ``test=long`` (long gap)
   * - 18
     - Lanes 0 and 1 carry 1,500 and 150 for one queue with start 1,000 and
       end 200. The plan did not say whether that is a burst.
     - serious
     - A merged update acts as the largest depth and then the last depth, so
       this case gives one record of duration 0 and peak 1,500.
     - ``test=merge``
   * - 19
     - A control stage resets only valid and accept. With ``core_rst_n`` low
       for one cycle, the stages and slices see a single reset edge, so every
       stage's ready register loads its slice's ready from before the reset
       and is high in the slices' cycle 0. The bridge takes that as the ready
       chain in cycle 1, resends in cycles 3 to 18 and raises ``smp_ready`` in
       cycle 37. The rewrite holds every bank until cycle 63, so most updates
       of the samples of cycles 37 to 60 are dropped.
     - serious
     - The stage's reset copy also resets the ready and done registers of the
       status chain, and the plan lists them beside valid and accept.
     - ``test=core_reset`` (a one-cycle pulse under the incast pattern:
       ``smp_ready`` rises 113 cycles after the first edge with ``core_rst_n``
       high, and no update is dropped)
   * - 20
     - A ``PROFILE_START[2]`` write comes after a core reset while the resend
       is under way, after profile 2 went out in cycle 79. The interface
       answers it OKAY at once and sends the table when the core domain is
       ready again. The plan sends nothing after ``ready`` is set and
       acknowledges a profile write only when its settle count has run out.
       Built to the interface, the slices keep the old threshold after the
       OKAY and after ``smp_ready`` rises.
     - serious
     - A profile write taken after the reset ends and before ``ready`` marks
       its profile to be sent again. The resend ends only when no profile is
       marked and the settle count has run out, and the write is answered
       then. Only a write taken while the bridge is in reset is answered at
       once, because the resend carries the whole table. The interface says
       this. One such write delays ``smp_ready`` by at most 11 cycles.
       A write marked in the cycle in which ``ready`` is set is sent after it
       and answered like any later write.
     - ``test=core_reset`` (a profile write during the resend, then samples
       checked against the new threshold)
   * - 21
     - With ``cfg_rst_n`` held low, ``core_rst_n`` low for 3 cycles meets both
       conditions of the interface. The bridge records the cfg reset only
       from its own first reset edge, which is 5 edges too late for slice 0,
       so slice 0 keeps the profiles of rows 0 to 4 and slices 1 to 4 of
       fewer rows. With ``cfg_rst_n`` rising in the cycle in which
       ``core_rst_n`` falls, the queues are cleared with no cycle to spare and
       the profile table is never reset, because ``cfg_run`` is high again
       before any ``cfg_clk`` edge sees ``core_in_reset``.
     - serious
     - The interface states three bounds, which the plan derives with one
       cycle added for a synchronizer that takes its input an edge late.
       ``core_rst_n`` is low for at least 9 core cycles, and ``cfg_rst_n``
       falls at least 11 core cycles before ``core_rst_n`` rises and rises at
       least 3 core cycles after ``core_rst_n`` falls. The bounds hold for the
       queues and the profile table alike, and the power-on minimum becomes
       11 core cycles. This is a change of the specification alone, since the
       RTL already gives these bounds.
     - ``test=power_on`` (one reset meeting all three bounds exactly, every
       queue's profile cleared and the table reset; the bench's twelve runs
       are the most that its configuration allows, so no run was added)
   * - 22
     - ``cfg_rst_n`` falls 4 core cycles before ``core_rst_n`` rises.
       ``clear_all`` reaches slice 0 in its cycle 6 or 7, during the rewrite,
       so slice 0 keeps the profiles of its first five or six rows and clears
       the rest. The interface says that with less overlap each slice either
       keeps or clears them.
     - minor
     - Not taken as proposed, because the slice's RTL is frozen for layout and
       stays as it is. The top meets the need instead: within the bounds of
       row 21 ``clear_all`` is steady at every slice over its cycles 1 to 64,
       so every slice keeps or clears the profiles of all its queues. The
       interface states that outside those bounds the profile of each queue
       is not defined.
     - ``test=power_on`` (each bound missed by one cycle; the profiles are
       read back and printed, since the interface leaves them undefined)
   * - 23
     - Under slice 1 the plan counts 384 wires. It leaves out the eight scan
       links from slice to slice (its 16 are the top's segment out and back),
       ``scan_en``, ``test_mode`` and at least two reset nets, so 396 cross
       there. That is 45% of the band's 874 tracks against the 40% that its
       height is derived from, and by that rule pairs 0 to 2 need 28.8 um
       where 25.4 um are available.
     - minor
     - Each slice gets its own delay registers (3, 3, 2, 2, 1, 1, 0 and 0 for
       slices 0 to 7), tapped from the forward chain under its own pins, so
       one timestamp bus runs along the band. This adds 288 flip-flops (1,152
       in the pipeline). The band is counted at 348 wires at every cut, which
       needs 25.3 um or 94 rows, and the floorplan script's band minimum
       follows that count. The plan counts 349 wires, with ``core_run``
       beside the two reset inputs (25.4 um, still 94 rows). The floorplan
       script still holds its older minimum of 89 rows.
     - global route of the top (no overflow, band usage under slices 0 to 5)
   * - 24
     - ``cfg_run`` reaches the divider's toggle register and the enable of its
       clock gate, both on ``core_clk``, without a copy, although the plan
       copies every ``cfg_clk`` signal that ``core_clk`` logic reads and
       counts 660 copies without it. The reason given is also reversed. A late
       ``cfg_clk`` adds hold margin to paths into ``core_clk`` and takes it
       from the 68 bits read directly the other way (``ack``, ``ack_error``,
       ``ack_rdata``, ``core_ready``, ``records_exported`` and
       ``core_in_reset``).
     - minor
     - The divider keeps ``cfg_run`` itself as its hold, with ``core_run``,
       and the plan names it as the one ``core_clk`` path that reads a
       ``cfg_clk`` register without a copy. Through a copy the hold would end
       one core cycle after the configuration domain leaves reset, and the
       gate would pass one more pulse, so the first ``cfg_clk`` cycle would
       last 909 ps. The plan gives the copies' reason as a short setup path
       whose hold delay no ``core_clk`` path shares, and places the hold delay
       of the 68 bits on their branches into the ``cfg_clk`` registers. The
       copy of ``cfg_run`` for the bridge stands in the reset controller,
       and the other 659 copies are the bridge's input registers.
     - the top's hold at the fast corner on the crossings in both directions,
       ``test=power_on``
   * - 25
     - A cfg reset drops a ``QUEUE_PROFILE`` or counter operation already
       issued to slices 0 to 5, and a profile write is taken before that
       operation's done returns. The bridge answers any taken request on a
       done while it is busy, and the old done answers the write OKAY at once.
       The profile is sent only after that done clears ``busy``. The response
       therefore comes before any slice holds the new value.
     - serious
     - A done answers only a ``QUEUE_PROFILE`` or counter operation
       (``op_copy`` not 0). The bridge takes such a request only when it
       issues it, because it holds the request until ``busy`` is clear. The
       done of an operation whose request is gone now only clears ``busy``,
       and the profile write is sent and answered when its settle count has
       run out.
     - ``test=cfg_reset`` (a profile write taken while the done of a dropped
       operation is outstanding)
