Saida-MBT specification
=======================

Saida-MBT is the egress microburst telemetry engine of a 51.2T switch. It
watches the depth of all 4,096 egress queues of the 64 ports and reports each
microburst as a 128-bit record on an AXI4-Stream export. A burst starts when a
queue's depth reaches the start threshold of the queue's profile and ends when
the depth falls to the end threshold of that profile.

The engine is eight identical slice partitions (``saida_slice``, instances
``u_slice0`` to ``u_slice7``) under the top level ``saida_mbt``. Slice ``s``
serves ports ``8s`` to ``8s+7``, which are queues ``512s`` to ``512s+511``.
Each slice takes four sample lanes, so the engine takes 32 samples a cycle.
The top holds the timestamp distribution, the control bus, the record merge,
the export, the AXI4-Lite registers, the ``cfg_clk`` divider and the reset
synchronizers. The ports, registers and record format are in the interface
document.

Levels, modes and clocks
------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Kind
     - Notes
   * - ``saida_mbt``
     - top level
     - timestamp, control, merge, export, AXI4-Lite, clock divider, reset synchronizers
   * - ``saida_slice``
     - hardened partition
     - one per eight ports, placed eight times
   * - ``func``
     - mode
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - mode
     - ``scan_en`` = 1, ``test_mode`` = 1, every clock at 200 MHz (5.0 ns)
   * - ``core_clk``
     - clock
     - 909 ps, top port and slice port
   * - ``cfg_clk``
     - generated clock, top only
     - ``core_clk`` through a clock gate enabled every other cycle, 1,818 ps

``cfg_clk`` is a gated divide-by-two of ``core_clk``. A toggle register on
``core_clk`` enables the gate, so the rising edges of ``cfg_clk`` coincide
with every other rising edge of ``core_clk`` and paths between the two clocks
are ordinary synchronous paths timed at 909 ps. The same register drives
``cfg_phase``. In ``test_mode`` the gate's test enable passes every
``core_clk`` pulse.

Each reset input drives two synchronizers on its own clock. The first asserts
as soon as the input falls and releases after two edges. It masks the
domain's ready and valid outputs, and the logic takes only the handshakes
that those outputs show. The AXI4-Lite slave sets its held flags for an
address or a write's data only on the masked readies, and the export counts
only the beats that the masked ``m_axis_tvalid`` showed. The address and data
registers load on the unmasked ready, and a word loaded without its flag is
never read. The mask asserts at any point of a cycle, and of the domain's
registers it reaches only these flags and the export's beat flag, so a fall
near an edge cannot set a flag over an old address or data word. A fall
inside an edge's setup or hold window can still be seen by one flag and not
by another, as the master's own samples of the readies can differ. The second is an ordinary two-stage
synchronizer, so its output both asserts and releases on clock edges, and it
drives the synchronous resets of every register of the domain. A reset that
falls just before an edge therefore reaches every register on the same edge,
and a half-reset update can never write a bank row. The two synchronizers of
one input take it on separate paths and can release one edge apart in either
order. The masked handshakes make that order harmless. Only the synchronizers
and the divider's toggle register are kept out of scan.

In the core domain the second synchronizer's output (``core_run``) reaches
the registers through one more register, a reset copy in each control stage
for its slice and the band registers beside it, and the east copy
(``core_run_east``) for the bridge and the export. ``smp_ready`` and
``m_axis_tvalid`` are therefore masked by the east copy as well, so that
after a reset low across a single edge they do not show the state from
before the reset for one cycle.

While both domains are in reset the divider's toggle register is held and
the gate is enabled on every cycle, so ``cfg_clk`` runs at the core rate and
the configuration domain's synchronous resets take effect. Through a reset of
either domain alone the divider runs on as usual. The divider takes its hold
from ``core_run`` and ``cfg_run``, the outputs of the two domains' second
synchronizers. ``cfg_run`` is read directly and not through its ``core_clk``
copy (Configuration crossing), so that the hold ends at the edge at which
the configuration domain leaves reset. The first ``cfg_clk`` cycle after that
edge is then a full 1,818 ps, as every ``cfg_clk`` path and AXI4-Lite port
budget assumes. The path from ``cfg_run`` to the toggle register and the
gate's enable is an ordinary ``cfg_clk`` to ``core_clk`` path of one core
cycle.

There are eight scan chains. Chain ``i`` starts at ``scan_in[i]`` and runs
east along the band: through a segment of the top's own scan flip-flops in
each gap between slices, chain ``i`` of each slice in turn, and a last segment
in the east region, and leaves at ``scan_out[i]``. Every slice scan input is
driven by a lockup latch on ``core_clk``, open while the clock is low, so
that a slice whose clock arrives later than the sender's cannot take the
next bit. The latch input is the upstream scan output ANDed with
``scan_en``, so every slice scan input holds at 0 in functional mode. The
latches and their gates are part of the RTL. The flow replaces the top's
flip-flops with scan flip-flops after synthesis and stitches them into the
chains by position. Segment ``k`` of every chain takes the flip-flops of the
band between the middles of slices ``k-1`` and ``k`` (from the west edge for
``k`` = 0, the east region for the last), dealt to the eight chains in
compact blocks by ``x``, ``cfg_clk``'s flip-flops last, and runs from slice
``k-1``'s scan output (``scan_in[i]`` for ``k`` = 0) to the gate ahead of
slice ``k`` (``scan_out[i]`` after slice 7). Once the clock tree stands the
flip-flops of each segment are reordered so that those on one leaf clock net
follow each other. A segment then crosses between clock branches only at a
few hops, and a chain steps from ``core_clk`` to ``cfg_clk`` once.

Clock distribution
~~~~~~~~~~~~~~~~~~

The top's ``core_clk`` is distributed by a designed spine. A root buffer in
the channel beside the clock pin, between slices 3 and 4, drives a trunk
down to the band. There a balanced binary tree runs along the band, with one
node over each half, quarter and eighth of the slice row (124.416 um), so
every path from the root to a slice is the same run of wire and buffers. The
node over a pair of slices drives one buffer beside each of their
``core_clk`` pins, which stand on the slices' south edges at the middle, and
one buffer ahead of the band's registers under the pair; the node over a
single slice drives two taps over its halves. Each tap drives the clock gates
below it and one buffer for its ungated registers, and ordinary clock trees
are built only below those buffers and below the gates. The east region
hangs below an east node fed from the node over the last pair of slices, as
deep as a node over a slice, with one tap for about every 200 of its
registers (five in top-10), each in the middle of a band of the region by
height; the divider's clock gate hangs on the east node. Paths between a
slice and the band registers under it therefore share the clock path down to
the node over their pair of slices, and paths along the band share it down
to the nodes above both ends. The spine's horizontal runs lie on M6 and its
vertical runs on M5 and M7, so that mirrored runs get the same wire.

The slice's registers see its pin's arrival plus its own insertion delay
(about 225 ps at SS), one node and one tap deeper than the band's registers.
Delay buffers ahead of each slice pin bring the slices' registers to the
mean arrival of the band's, and delay buffers ahead of each clock gate or
leaf buffer bring the band's register groups to within a few picoseconds of
each other. The spine's wire costs about 0.62 ps a micron at SS whether it
is buffered every 60 or every 124 um, so its nodes drive up to 130 um each.
A slice's pin is about 640 um of wire from the clock pin. In top-10's tree
stage the insertion delay at SS was about 326 ps to a slice's pin and
546 ps on average to a register, with the registers' arrivals spread over
66.9 ps; at global route, after repair, 353 to 368 ps to the slice pins and
589 ps to a register, spread 78.0 ps. That is more than the aim of half the
period. No clock net is repaired after the balancing, with one exception:
the global router keeps only the tree's inner nets on the clock layers and
lays leaf nets on the signal layers, so the top's second ECO round moves
every register that lies more than 45 um from its leaf buffer onto a copy
of that buffer placed among such registers, fed from the leaf buffer's
input net.

Slice pipeline
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Unit
     - Work
   * - 1
     - n+1
     - ``saida_lane_in``
     - the four lanes, registered at the slice's north pins
   * - 2
     - n+2
     - ``saida_lane_merge``, ``saida_profile_cmp``
     - group the lanes by queue (six 9-bit compares); compare every depth
       with the 16 start and 16 end thresholds
   * - 3
     - n+3
     - ``saida_bank_steer``, ``saida_collision_buffer``
     - one update per bank, chosen by priority, presents its row to the bank;
       the rest wait in the bank's buffer
   * - 4
     - n+3
     - ``saida_bank_pipe``
     - the bank reads the row at the end of the cycle
   * - 5
     - n+4
     - ``saida_bank_pipe``
     - modify the word and write it back, forwarding the word written at the
       end of the previous cycle
   * - 6
     - n+5
     - ``saida_record_collect``
     - the record queue, two entries a bank, drains one record a cycle into
       the FIFO
   * - 7
     - n+6
     - ``saida_record_fifo``
     - 64 entries in two macros (record bits 63:0 and 127:64), bypassed when
       empty, and the output register

Cycle ``n`` is the cycle in which the samples are presented. Stage 5 takes
its time from the slice's ``ts_value`` port of cycle ``n+2``, through two
registers in the slice. The port is five cycles behind the top's
``ts_value`` pins (Timestamp pipeline), so an update that waits in no buffer
is stamped with the top's ``ts_value`` of cycle ``n-3``. An update that waits
``k`` cycles is stamped with that of cycle ``n-3+k``. Because every time is
taken in stage 5, each slice's records leave in end-time order by
construction.

Lane merge
~~~~~~~~~~

Valid lanes that carry the same queue form a group. The group's update takes
the lane position of its first lane, and its sample count is the number of
lanes in it. ``saida_profile_cmp`` compares each lane's depth with every
threshold (128 comparators of 20 bits). The update then carries

* ``max_depth``, the largest depth of the group,
* ``start_hit[15:0]``, bit ``p`` set when any depth of the group is at or above
  the start threshold of profile ``p`` (this is ``max_depth`` against it),
* ``end_hit[15:0]``, bit ``p`` set when the group's last depth in lane order is
  at or below the end threshold of profile ``p``.

The start check sees the highest depth of the cycle and the end check the
depth at the end of the cycle. This differs from applying the samples one by
one only where a depth at or below the end threshold is followed in the same
cycle by a higher one. Such a dip does not end a burst, because the engine
judges the end of a burst at the resolution of one cycle.

Comparing before the state is read keeps the profile lookup out of the
one-cycle loop. The loop then only selects a hit bit by the word's profile
field.

Bank steering and collision buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Queue ``q`` lives in bank ``q[2:0] ^ q[8:6]``, row ``q[8:3]``. The hash spreads
the same queue index of the eight ports over the eight banks, so an incast on
one traffic class does not fall on one bank. Each cycle each bank takes one
update, in this order of priority:

#. the bank rewrite after a reset,
#. a control update (queue profile write or queue read),
#. a sweep update,
#. the head of the bank's collision buffer,
#. the new updates of the cycle, in lane order.

New updates that the bank does not take are appended to its buffer in lane
order while it has room. The rest are dropped and counted, with their
samples. Each buffer is first in, first out and holds ``COLLISION_DEPTH``
updates. The depth is 2, the setting that brings the slice nearest its
estimate of 24,000 instances at the first synthesis (runs record).
Updates to one queue therefore keep the order of their samples.

State word and update rule
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: State word (one per queue)
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - ``active``
   * - 4:1
     - ``profile``
   * - 28:5
     - ``start``, low 24 bits of the start time
   * - 48:29
     - ``peak``
   * - 62:49
     - ``ttp``, time to peak, saturating
   * - 63
     - ``long``

In stage 5 the bank takes the word from its read port, or the word it wrote at
the end of the previous cycle when that was the same row. With ``now`` the
48-bit stage-5 time, ``p`` the word's profile and
``age = (now[23:0] - start) mod 2^24``, every update first computes
``long1 = long | (active & age >= 2^23)`` and then:

* Sample update. If the burst is not active and ``start_hit[p]`` is set, the
  burst starts: ``start = now[23:0]``, ``peak = max_depth``, ``ttp = 0``,
  ``long = 0``. If it is active and ``max_depth > peak``, then
  ``peak = max_depth`` and ``ttp`` becomes ``0x3FFF`` when ``long1`` is set,
  else ``age`` saturated at ``0x3FFF``. Then, if the burst is active (started
  or not) and ``end_hit[p]`` is set, it ends: ``active = 0`` and a record is
  made. A burst that started in this update ends with ``duration`` 0 and
  ``long`` 0. Otherwise ``duration`` is ``0xFFFFFF`` when ``long1`` is set,
  else ``age``.
* Control write. ``profile`` takes the new value. The burst goes on under the
  new profile's thresholds.
* Control read. The word is written back unchanged but for ``long1``; its
  ``active`` and ``profile`` go back on the control bus.
* Sweep. Only ``long1`` is written.
* Rewrite after reset. The word becomes 0, keeping ``profile`` after a core
  reset alone.

The one-cycle loop holds the forward select, the hit-bit select, the 20-bit
peak compare, the 24-bit age, and the field update. Its budget is in Timing
budgets.

Sweep
~~~~~

Each time bits 47:15 of the stage-5 time change, the slice sweeps the next row
(0 to 63, in turn) in all eight banks. A pass therefore takes 64 x 2^15 = 2^21
time units while ``ts_value`` advances by at most 2^15 a cycle. Any active
burst is visited at ages no more than 2^21 apart, so one visit finds it
between 2^23 and 2^23 + 2^21 < 2^24 old and sets ``long``. Each sweep takes
one bank cycle every 2^15 time units, which costs no measurable throughput
while the timestamp advances one unit a cycle. A timestamp that advances by
2^15 every cycle gives every bank cycle to the sweep.

Records
~~~~~~~

Burst ends of stage 5 enter the record queue, which holds two records for
each bank and an order list of up to eight cycles with waiting records. The
order list keeps the time and the mask of ending banks of each such cycle, so
records leave one a cycle in cycle order and, within a cycle, in bank order.
An end is dropped and counted when its bank already holds two waiting records
or when eight earlier cycles still have records waiting. Both happen only
while the FIFO is full or when ends come faster than one a cycle for several
cycles. A slice counter of dropped records, saturating at 255, goes into the
next record written to the FIFO and is then cleared.

The FIFO is 64 records in two ``saida_sram_1r1w_64x64`` macros. It is bypassed
when empty, so a record reaches the slice's output register two cycles after
stage 5.

.. list-table:: Slice record (``rec_data``)
   :header-rows: 1

   * - Bits
     - Field
   * - 47:0
     - ``end_time``
   * - 71:48
     - ``duration``
   * - 91:72
     - ``peak``
   * - 105:92
     - ``time_to_peak``
   * - 109:106
     - ``profile``
   * - 118:110
     - ``queue`` within the slice
   * - 119
     - ``long``
   * - 127:120
     - ``lost``, saturating at 255

Horizon
~~~~~~~

With each record stream goes a horizon, a 48-bit time that is not later than
the end time of any record that the stream will still present, the one at its
output included. A slice's horizon is the end time of the record at its output
when there is one. When nothing lies between stage 5 and the output, it is the
earliest time that stage 5 can still stamp, which the slice reads from its
timestamp pipeline ahead of stage 5 as far as no update can reach stage 5
sooner. Otherwise it holds its last value. All times compare modulo 2^48.

Reset of a slice
~~~~~~~~~~~~~~~~

After ``core_rst_n`` (synchronous at the slice) rises, the slice rewrites rows
0 to 63 of all eight banks through the bank pipelines, keeping each word's
profile unless ``ctl_clear_all`` is high. This takes 66 cycles. Then
``sts_ready`` rises. Counting the first cycle with ``core_rst_n`` high as
cycle 0, the slice reads ``ctl_clear_all`` in cycles 1 to 64, so it must be
steady over them (Reset of both domains). Banks have no reset, so this rewrite
is also what clears them at power-on. The collision buffers, record queue,
FIFO pointers, counters and the profile copy (start 0xFFFFF, end 0) are reset.

Slice ports
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``core_clk``
     - in
     - 1
     - north
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - south
     - synchronous reset, active low
   * - ``smp_valid``, ``smp_queue``, ``smp_depth``
     - in
     - 4, 36, 80
     - north
     - the slice's four lanes, straight from the top's pins
   * - ``ts_value``
     - in
     - 48
     - south
     - the chip timestamp, five cycles behind the top's pins
   * - ``ctl_accept``
     - in
     - 1
     - south
     - the value of ``smp_ready`` for the lanes at the slice's pins in this cycle
   * - ``ctl_clear_all``
     - in
     - 1
     - south
     - the rewrite after reset clears the profile fields too
   * - ``ctl_valid``, ``ctl_sel``, ``ctl_op``, ``ctl_addr``, ``ctl_data``
     - in
     - 1, 1, 2, 9, 40
     - south
     - control bus
   * - ``sts_ready``
     - out
     - 1
     - south
     - banks rewritten since the last reset
   * - ``sts_done``, ``sts_rdata``
     - out
     - 1, 32
     - south
     - end of a selected control operation, with its read data
   * - ``rec_valid``, ``rec_ready``, ``rec_data``, ``rec_horizon``
     - out, in, out, out
     - 1, 1, 128, 48
     - south
     - record stream and its horizon; ``rec_ready`` is registered, so
       ``rec_valid`` is low in the cycle after each transfer
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 8, 8
     - south
     - scan

Control bus
~~~~~~~~~~~

The top issues one operation at a time with a one-cycle ``ctl_valid``.
``ctl_sel`` is high at the one slice that an operation 1, 2 or 3 addresses.

.. list-table::
   :header-rows: 1

   * - ``ctl_op``
     - Operation
     - ``ctl_addr``
     - ``ctl_data``
     - Slice response
   * - 0
     - profile write, every slice
     - profile in bits 3:0
     - end threshold in 39:20, start in 19:0
     - none; the copy holds the new value from the second cycle after ``ctl_valid``
   * - 1
     - queue profile write
     - queue
     - profile in bits 3:0
     - ``sts_done`` after stage 5 applied it
   * - 2
     - queue read
     - queue
     -
     - ``sts_done`` with ``active`` in ``sts_rdata[8]`` and ``profile`` in 3:0
   * - 3
     - counter read
     - counter in bits 1:0
     -
     - ``sts_done`` with the counter

With ``ctl_valid`` high at edge ``c``, a profile write applies to the samples
taken at ``c+1`` and later, a queue operation takes the bank cycle in which
the samples taken at ``c-1`` are offered and raises ``sts_done`` at ``c+4``,
and a counter read returns the counter's value at ``c+1``, as in the
interface's counter table, with ``sts_done`` at ``c+2``.

Counters are 0 ``SAMPLES_APPLIED``, 1 ``UPDATES_DROPPED``, 2
``RECORDS_DROPPED`` and 3 ``RECORDS_MADE``. Outputs ``sts_done`` and
``sts_rdata`` are 0 when the slice has no response, so the top's status chain
ORs them.

Top
---

The top's control and timestamp paths are registered along the band. A
control hop spans one slice pitch (124.416 um) and a timestamp hop at most
two (248.832 um).

Timestamp pipeline
~~~~~~~~~~~~~~~~~~

``saida_ts_pipe`` registers ``ts_value`` at the west pins and delivers all 48
bits to every slice five cycles later. A forward chain runs from the pin
register east to one register at the west end of each of slices 2, 4 and 6, so
one timestamp bus runs along the band. Each slice taps the chain under its own
pins and passes the tap through its own delay registers and its own last
register, which drives its ``ts_value`` port. Every slice therefore sees the
pin register, three registers of the chain or of its own delay, and its last
register. The pipeline holds 24 registers of 48 bits (1,152 flip-flops).

.. list-table::
   :header-rows: 1

   * - Slices
     - Tap
     - Delay registers of each slice
   * - 0, 1
     - pin register
     - 3
   * - 2, 3
     - chain register under slice 2
     - 2
   * - 4, 5
     - chain register under slice 4
     - 1
   * - 6, 7
     - chain register under slice 6
     - 0

Many of these registers hold equal values (the delay registers of the two
slices of a pair, and a chain register and the first delay registers under the
slices before it), so they are kept apart in synthesis, and each drives only
its own slice.

Every record and every merge compare uses full chip time. The stamps and the
horizons of all slices come from the same five-cycle pipeline, so the merge
decisions and the lane-to-export latency do not depend on its length. Only
the relation between a record's times and the top's ``ts_value`` pins moves
with it (Slice pipeline).

Control chain
~~~~~~~~~~~~~

``saida_ctl_bridge`` carries AXI4-Lite operations from the configuration
registers to the slices, runs the profile resend after a core reset and
drives ``smp_ready``. It issues one operation at a time from its issue
registers (``issue_valid``, ``issue_op``, ``issue_slice``, ``issue_addr``,
``issue_data``) into a chain of eight ``saida_ctl_stage``, one in the band
under each slice, running from east to west. The stage under slice 7 takes
the issue registers, the bridge's ``ready`` as accept and its ``clear_all``.
The stage under slice ``k`` (0 to 6) takes the same seven fields from the
registers of the stage under slice ``k+1``: valid, op, slice number, address,
data, accept and ``clear_all``. These registers drive both the stage's own
slice and the next stage, so every hop is one slice pitch and one cycle, and
slice ``k`` sees an operation on its ``ctl_*`` ports ``8-k`` cycles after
the bridge's issue register.

Each stage registers its own ``ctl_sel`` from the incoming op and slice
number, high for op 0 or when the slice number equals ``k``. The payload
registers load only with an incoming valid. The stage under slice 0 forwards
nothing and has no slice number register.

Each stage has a reset copy, a register loaded from ``core_run`` in every
cycle, which drives its slice's ``core_rst_n`` and resets the band registers
beside it. In the stage it resets these registers:

* valid,
* accept and the accept delay below,
* ready and done of the status chain below.

The ready register must be reset because a core reset of one cycle gives the
stages and the slices a single reset edge. A ready register without reset
would load its slice's ready from before the reset at that edge, and the
bridge would start the resend while the banks are still being rewritten.
``clear_all`` has no reset because it must hold its value across the reset
release, and the read data needs none because it is only taken with done.

A stage holds 90 flip-flops (the reset copy, 55 on the forward chain and 34
on the status chain), and the stage under slice ``k`` (1 to 7) holds ``3+k``
more for the slice number and the accept delay, 769 for the eight. The reset
copies and the accept delays of different stages hold equal values, so they
are kept apart in synthesis, and each drives only its own slice.

Accept takes the same hops, and the stage under slice ``k`` adds ``k`` more
registers of it ahead of the slice's ``ctl_accept``. Every slice's
``ctl_accept`` therefore rises eight cycles after the bridge's ``ready``, and
the bridge delays ``smp_ready`` by the same eight cycles. Outside a core
reset ``ctl_accept`` of every slice equals ``smp_ready`` in every cycle, so a
sample offered with ``smp_ready`` high is taken by its slice and one offered
with it low is ignored.

The status returns on a chain from west to east. The stage under slice ``k``
registers ``sts_ready`` of its slice ANDed with the registered ready of the
stage under slice ``k-1``, and ``sts_done`` and ``sts_rdata`` ORed with that
stage's registered done and read data. The stage under slice 0 registers its
own slice's status alone, and the bridge registers the outputs of the stage
under slice 7. Only the addressed slice answers and only one operation is in
flight, so the OR carries exactly one response. It reaches the bridge's
register ``9-k`` cycles after ``sts_done`` of slice ``k``.

A queue or counter operation is issued when the previous one has returned.
Profile writes go to every slice and have no response. Slice 0 holds a new
profile from the tenth cycle after the bridge's issue register (eight hops,
the slice's command register and its profile copy), so the bridge starts a
settle count of 10 with each profile it issues. A profile write marks its
profile for sending. The bridge acknowledges the write, or ends the resend,
only when no profile is marked and the count has run out.

After a core reset the bridge marks all 16 profiles, waits for the ready
chain, sends the marked profiles, waits for the settle count and sets
``ready``. ``ready`` goes to the configuration registers at once (``STATUS``
bit 0, and the condition for operations that need the core domain) and
reaches ``smp_ready`` and every slice eight cycles later. The bridge holds
new operations that need the core domain while ``ready`` is low, and ends one
in flight with SLVERR when a core reset starts. It records whether the
configuration domain was in reset during the core reset and drives
``clear_all`` from that.

A profile write that the bridge takes while it is itself in reset is answered
OKAY at once, because the resend carries the whole table. One taken after its
reset ends and before ``ready`` is set marks its profile again, even when the
resend has already sent it, and is answered when the resend ends. Such a
write delays ``ready`` by at most 11 cycles, when it is marked in the cycle
in which the last count stands at 1. A write marked in the cycle in which
``ready`` is set is sent after it and answered when its own count has run
out, like any later write.

Reset of both domains
~~~~~~~~~~~~~~~~~~~~~

The bridge sets ``clear_all`` at every edge at which it is in reset and its
``cfg_in_reset`` is high, and clears it when it sets ``ready``. The profile
table is reset at every ``cfg_clk`` edge at which ``cfg_run`` is low and
``core_in_reset`` (the inverse of the east copy of ``core_run``) is high.
The interface's three bounds follow from the core edges at which these
signals change. Here G0 is the first core edge at which ``core_rst_n`` is
low, E0 the first at which it is high again, and F0 and H0 are the same
edges of ``cfg_rst_n``.

Slice 0 reads ``clear_all`` in its cycles 1 to 64 (Reset of a slice), from
E3 on, through eight stage registers, so the bridge must have set it at E-5
at the latest. It holds it until it sets ``ready``, after every slice has
finished its rewrite.

.. list-table::
   :header-rows: 1

   * - Bound
     - Condition
     - Derivation
     - Interface
   * - ``core_rst_n`` low
     - G3 <= E-5
     - The bridge's first reset edge is G3 (``core_run`` low from G1, its
       east copy from G2).
     - 9 cycles
   * - ``cfg_rst_n`` falls before ``core_rst_n`` rises
     - F5 <= E-5
     - The ``cfg_clk`` synchronizer runs at half rate while the core domain
       alone is in reset, so ``cfg_run`` is low from F3 at the latest, its
       copy from F4 and ``clear_all`` from F5.
     - 11 cycles
   * - ``cfg_rst_n`` rises after ``core_rst_n`` falls
     - H0 >= G2
     - ``core_in_reset`` is high from G2, and ``cfg_clk`` runs at the core
       rate from G2. ``cfg_run`` rises at H1 at the earliest, and the table
       is reset at that edge only when it comes at G3 or later.
     - 3 cycles

The conditions ask for 8, 10 and 2 core cycles. Each bound in the interface
is one cycle longer, for a synchronizer that takes its input one edge late,
and a power-on reset therefore lasts at least 11 core cycles. The queues and
the table meet the same bounds. The queues need ``cfg_run`` low before G2,
which the third bound gives, and the table needs ``cfg_rst_n`` low only from
E-3.

Within these bounds the bridge's ``clear_all`` is steady at every slice over
its cycles 1 to 64, so every slice either keeps or clears the profiles of all
its queues. Outside them a slice can read ``clear_all`` at different values
during its rewrite, and the profile of each queue after the reset is not
defined.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

Every ``cfg_clk`` signal that ``core_clk`` logic reads is first taken into a
``core_clk`` register that loads in every cycle, with no logic between the
two registers. These copies are the bridge's input registers for ``req``,
``req_op``, ``req_slice``, ``req_addr``, ``req_data`` and the 16 start and 16
end thresholds (640 bits), and the reset controller's copy of ``cfg_run``,
660 flip-flops in all. The bridge reads only the copies. Its
``cfg_in_reset`` is the inverse of the copy of ``cfg_run``. The divider's
hold is the one ``core_clk`` path that reads ``cfg_run`` itself (Levels, modes
and clocks). The copies stand in the east region beside the AXI4-Lite
registers. Each crossing into ``core_clk`` is then a short
register-to-register path, and any hold delay that it needs goes on the
copy's D input, which no ``core_clk`` path shares.

Where the gated ``cfg_clk`` reaches its registers later than ``core_clk``
reaches the registers beside them, the delay adds hold margin to the paths
into the copies and takes it from the 68 bits that ``cfg_clk`` logic reads
directly from ``core_clk`` registers (``ack``, ``ack_error``, ``ack_rdata``,
``core_ready``, ``records_exported`` and ``core_in_reset``). Their hold delay
goes on their branches into the ``cfg_clk`` registers, so that it lengthens no
``core_clk`` path.

The request handshake holds with the extra core cycle on ``req``. The
AXI4-Lite side raises ``req`` only while ``ack`` is low and drops it when it
sees ``ack``. The bridge sets ``ack`` only for a request that it has taken
from the copy of ``req``, and clears ``ack`` and its taken flag in the cycle
after the copy of ``req`` is low, two core cycles after ``req`` falls. The
earliest next request rises four ``cfg_clk`` cycles after ``req`` falls
(response, address, start and request), so a stale ``ack`` is never taken
for it. The operation's fields and a new threshold are written at the
``cfg_clk`` edge that starts the operation, at least one ``cfg_clk`` cycle
before ``req`` rises, so their copies hold the new values before the copy of
``req`` rises.

Merge chain
~~~~~~~~~~~

The record streams are merged by a chain of ``saida_merge_node``, one under
each slice from west to east, so only one stream crosses any point of the
band. Node 0 registers slice 0's stream. Node ``k`` (1 to 7) merges the
stream of slices 0 to ``k-1`` (input A, the head register of node ``k-1``)
with slice ``k``'s (input B), one register stage a node. Slice ``k``'s
records first enter a two-entry input buffer in the node, and its horizon a
register, so input B takes one more register stage and every merge decision
compares registers only:

* both heads valid: the earlier end time leaves first, A on a tie;
* only A valid: A leaves when its time is not later than B's horizon;
* only B valid: B leaves when its time is earlier than A's horizon.

B's head is the head of the input buffer. While the buffer holds a record,
B's horizon is that record's time, which is valid because the slice presents
its records in end-time order. Otherwise it is the slice's horizon of the
previous cycle, which still bounds every record that the slice has not handed
over. The slice's ``rec_ready`` is the input buffer's ready, which depends on
the buffer's own state alone.

The node's horizon is the earlier of its inputs' horizons, or its own head's
time when that is earlier. The chain delivers at most one record a cycle.

Export
~~~~~~

``saida_export`` widens the queue field with the slice number, saturates
``lost`` to five bits and packs records into 256-bit beats. A record that
arrives while the output register is free leaves at once in slot 0 of a beat
(``m_axis_tkeep`` = ``0x0000FFFF``). While the output is stalled, a second
record joins the first in the beat being assembled. ``m_axis_tlast`` is set on
every beat.

Drop rates
----------

With uniform random queues on every lane in every cycle, each bank gets
Binomial(4, 1/8) updates a cycle against a service of one. A simulation of the
steering rule above over 400,000 cycles gives these drop rates of updates:

.. list-table::
   :header-rows: 1

   * - ``COLLISION_DEPTH``
     - 2
     - 3
     - 4
     - 5
     - 6
   * - updates dropped
     - 0.63%
     - 0.12%
     - 0.024%
     - 0.004%
     - 0.0007%

The worst bank pattern puts four different queues of one bank on the four
lanes in every cycle. The bank applies one update a cycle, so three of four
are dropped (75%) once the buffer is full. The same queue index on every port
(an incast on one traffic class) spreads over the eight banks and drops
nothing.

Latency
-------

.. list-table::
   :header-rows: 1

   * - Path from a lane to the export
     - Cycles
   * - slice, stages 1 to 7, and its output register
     - 7
   * - slice output to its merge node
     - 1
   * - merge chain, worst case from slice 0
     - 7
   * - pack and output register
     - 2
   * - total, at most 20
     - 17

A record from slice ``k`` waits at node ``k`` until the horizon of slices 0 to
``k-1`` passes its time. That horizon comes through ``k`` node registers, so
with a timestamp that advances one a cycle the wait ends about as the record
from slice 0 would arrive. Records of slices 1 to 7 take one more cycle to
reach their node, through its input buffer, but cross fewer nodes, so the
path from slice 0 stays the longest. The testbench measures 16 cycles (run
``test=latency``).

Control path
~~~~~~~~~~~~

The control latencies follow from the chain (Control chain). Cycle counts
are in core cycles from the cycle in which the bridge's ``issue_valid`` is
high, for an operation on slice ``k`` while the bridge has no other work.

.. list-table::
   :header-rows: 1

   * - Path
     - Cycles
   * - issue register to ``ctl_valid``, ``ctl_sel`` and the payload of slice
       ``k``
     - 8-k
   * - issue register to every slice holding a new profile (settle count)
     - 10
   * - ``sts_done`` of slice ``k`` to the bridge's done register
     - 9-k
   * - counter read, issue register to ``ack``
     - 20-2k
   * - queue read or write, issue register to ``ack``
     - 22-2k
   * - bridge's ``ready`` to ``smp_ready`` and every slice's ``ctl_accept``
     - 8
   * - first cycle after the slices leave reset to ``smp_ready``, with no
       AXI4-Lite traffic
     - 111

After a core reset the slices' ``sts_ready`` rises in cycle 66 and reaches
the bridge's register through the ready chain in cycle 75. The resend puts
the 16 profiles into the issue register in cycles 77 to 92, the last settle
count runs out in cycle 102, ``ready`` is set in cycle 103 and ``smp_ready``
rises eight cycles later.

At the AXI4-Lite port an operation that needs the core domain spends two
``cfg_clk`` cycles from its address handshake to ``req``, and the bridge
sees ``req`` one core cycle later through its copy. The AXI4-Lite side takes
``ack`` at the first ``cfg_clk`` edge after it rises and offers the response
from that edge. The copy of ``req`` costs one ``cfg_clk`` cycle of a queue or
counter operation, and the chain ``7-k`` more.

.. list-table::
   :header-rows: 1

   * - Operation
     - ``cfg_clk`` cycles from the address handshake to ``bvalid`` or ``rvalid``
   * - ``PROFILE_START`` or ``PROFILE_END`` write
     - 10
   * - ``QUEUE_PROFILE`` write or read, slice ``k``
     - 15-k
   * - counter read, slice ``k``
     - 14-k
   * - ``ID``, ``STATUS``, ``RECORDS_EXPORTED`` or profile read
     - 1

For a write the handshake is the later of the address and data handshakes.

Timing budgets
--------------

Timing is judged at the SS corner (0.63 V, 100 C) with 5% early and late
derates, 10% on the register file, which has only a typical view, and 27 ps
of setup and 10 ps of hold uncertainty.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Derivation
   * - modify loop in a bank pipeline
     - 587 ps
     - 909 - 27 - 240 (read, 218 ps plus 10%) - 55 (write setup, 50 ps plus 10%)
   * - lane pin to its first register
     - 562 ps
     - 909 - 320 outside - 27
   * - timestamp pin to its first register
     - 382 ps
     - 909 - 500 outside - 27
   * - export register to pin
     - 472 ps
     - 909 - 410 outside - 27
   * - AXI4-Lite, on ``cfg_clk``
     - 891 ps
     - 1,818 - 900 outside - 27

The slice's port budgets follow from the top's. Its lanes come straight from
the top's north pins, so they keep the top's 320 ps plus 40 ps for the port
buffer, the short feed and the clock skew between the two trees (360 ps). The
other inputs come from top registers in the band right below the slice:
clock to output (55 ps), up to 40 um of wire with one buffer (45 ps) and the
skew between the trees (30 ps) take 130 ps, so the slice is given 250 ps
outside, which leaves the top a margin of 120 ps. Outputs to those registers
get 250 ps in the same way. ``rec_ready`` comes from a register of the merge
node's input buffer, so it arrives early. The slice still registers it and
keeps the 600 ps allowance that it was closed with. In
``shift`` every port has 2.0 ns each way at 5.0 ns.

Floorplan
---------

The die is 1,050.048 x 150.048 um, 21 by 3 bump pitches. The slices stand in
one row along the north edge, west to east, and a band below them runs the
full width. An east region holds the export, the AXI4-Lite registers and
their ``core_clk`` copies, the control bridge and the divider next to the
east pins.

The slice outline follows from its cells at the 52% utilization (cells, taps
and macros over the core; fill, decap and spacers are not counted). With the
outline frozen, 52.0% is a ceiling: the routed slice, the database that is
signed off, holds at most 52.0%, and the placed slice no more. The targets
check and the floorplan check hold the two to it. The first placed slice holds
4,950 um2 of cells, 50 um2 of taps and 10 macros of 8.36 x 28 um (2,341 um2),
so its core is 14,240 um2. The core height of 118.8 um (440 rows) is chosen so
that eight slices fit the strip, which makes the core 119.88 um wide and the
die 120.96 x 119.88 um. Four bank macros stand in a column at the west edge,
mirrored so that their pins face east, and four at the east edge, facing west,
30.24 um apart. The two FIFO macros stand back to back at the south centre.
Macros are never turned by 90 degrees and keep a 2 um keep-out. Lanes enter on
the north edge above their logic, and the band's signals leave on the south
edge, the records on both sides of the FIFO macros.

The M7 pitch of 6.912 um is the least common multiple of the vertical track
pitches (0.036, 0.048 and 0.064 um) and the site width (0.054 um). The slice
pitch is 18 M7 pitches, 124.416 um, which leaves a channel of 3.456 um, and
every slice origin lies on the M7 grid, so all eight slices meet the same M7
straps at the same offsets. The floorplan script fails otherwise. The east
region starts at x = 998.8 um and is 51 um wide.

The band holds, under each slice, the slice's control stage, its timestamp
registers and its merge node. The timestamp's pin register stands at the west
edge and its chain registers at the west ends of slices 2, 4 and 6.

At most 349 wires cross any point of the band:

* one record stream (128 data, 48 horizon, a 3-bit slice number, valid and
  ready), 181 wires,
* the timestamp chain, 48 wires,
* the control chain, 57 wires forward and 34 on the status chain,
* the top's scan segment out and back (16), the scan links from slice to
  slice (8), ``scan_en`` and ``test_mode``, 26 wires,
* the two reset inputs and ``core_run``, 3 wires.

Taking 40% of the M4 tracks (20.8 per um) and of the M6 tracks left by the
straps (0.87 x 15.6 per um) for them gives a band of at least
349 / (0.4 x (20.8 + 13.6)) = 25.4 um, or 94 rows. The band between the
slice row and the south core edge is 94 rows (25.4 um), and its 874 tracks
carry the 349 wires at 40%. A strip of six rows along the north edge holds
the lanes' port buffers.

Power grid and bumps
--------------------

Bumps sit on a 50 um grid over the die, centred at (25 + 50i, 25 + 50j) um,
VDD where i + j is even and VSS where it is odd: 32 VDD and 31 VSS bumps. Each
lands on M9 with a 16 um square pad, which covers three M9 straps of its own
net, and is modelled as five feed points on each of them. The generated feed
point list (``make top-bumps``) is the sign-off's power sources.

.. list-table::
   :header-rows: 1

   * - Layer
     - Level
     - Direction
     - Width (um)
     - Pitch of a pair (um)
   * - M9
     - top
     - vertical
     - 2.0
     - 6.25
   * - M8
     - top
     - horizontal
     - 2.0
     - 6.25
   * - M7
     - top
     - vertical
     - 0.544
     - 6.912
   * - M6
     - top (band and east region) and slice
     - horizontal
     - 0.288
     - 5.504 (top), 5.4 (slice)
   * - M5
     - top (band and east region) and slice
     - vertical
     - 0.12
     - 6.912 (top), 5.4 (slice), 2.16 over each macro
   * - M1, M2
     - both
     - horizontal
     - rails
     - 0.54

A slice's supply pins are its M6 straps, which the top's M7 straps cross and
join. Each macro's M4 supply pins join M5 straps across the macro.

The static drop limit of 3% at 1.25 times burst-storm power is 2.4% at
burst-storm power. It is shared as 1.8% for the top, from the bumps to the
slice pins and the top's cells, and 0.6% inside a slice, both at the SS corner
(0.63 V). M8 and M9 carry power only and can be wide, while a slice's M5 and
M6 straps take signal tracks, so the slice gets the smaller share. Each SRAM
macro draws 1.8 mW at burst storm. The flow and sign-off use a run-time copy
of the macro Liberty without internal and leakage power, so that the kit's
clock-pin energy (about 6 mW a macro at 1.1 GHz) is not added to it.

Inside a slice, with logic at about 3.5 W/mm2, a hand estimate of the drop
from an M6 pin to a cell is 1.9 mV (0.30%): the M1 and M2 rails between M5
straps 0.15 mV, the via stack from M2 to M5 0.37 mV, the M5 strap between M6
straps 0.42 mV and the V5 cuts 0.96 mV. An M6 pitch of 10.8 um would give
about 4 mV, over the 3.8 mV share, so 5.4 um is the coarsest that holds.
OpenROAD's grid analysis of the slice (1.8 mW a macro, 20 mW of logic, fed at
the M6 pins) gave 2.56 mV (0.41%). Both are estimates, because the macro has
only a typical model.

Measured static drop
~~~~~~~~~~~~~~~~~~~~

Sign-off solves each level at burst-storm power with 1.8 mW for each SRAM
macro, given as ``power.macro_mw``. The run-time Liberty copy leaves out the
macro's internal and leakage power, that is 1.345 pJ an edge on each of its
two clock pins (about 5.9 mW a macro at 1.1 GHz), 0.013 pJ a transition on
its other inputs and 128.9 uW of leakage, which the 1.8 mW stands for. Static
drop is linear in current, so the figures at 1.25 times burst-storm power are
those of sign-off multiplied by 1.25. The sum of the two levels adds each
level's worst point, which lie in different places, so it is an upper bound.
All are estimates, because the macro has only a typical model.

.. list-table::
   :header-rows: 1

   * - Level
     - Rail
     - Burst storm
     - 1.25 times
     - Share at 1.25 times
     - Run
   * - top
     - VDD
     - 9.61 mV, 1.53%
     - 12.01 mV, 1.91%
     - 2.25%
     - top-14
   * - top
     - VSS
     - 5.65 mV, 0.90%
     - 7.06 mV, 1.12%
     - 2.25%
     - top-14
   * - slice
     - VDD
     - 2.99 mV, 0.47%
     - 3.74 mV, 0.59%
     - 0.75%
     - slice-14
   * - slice
     - VSS
     - 2.15 mV, 0.34%
     - 2.69 mV, 0.43%
     - 0.75%
     - slice-14
   * - both
     - VDD
     - 12.60 mV, 2.00%
     - 15.75 mV, 2.50%
     - 3%
     - top-14 and slice-14
   * - both
     - VSS
     - 7.80 mV, 1.24%
     - 9.75 mV, 1.55%
     - 3%
     - top-14 and slice-14

Before a full drop analysis, ``make power-p2p`` solves the conductance
network of the routed top and slice grids for the resistance from the bumps
to the supply pins of each of the 80 register files, as described in the
reference document on point-to-point resistance extraction (sections 3.1 and
6). The feed points of a rail form one node, and a macro's current enters at
the middle of each of its pin shapes. On top-7 with slice-8, and again on top-14
with slice-14 whose grids are the same, the resistance is
0.60 to 0.93 ohm on VDD and 0.65 to 1.21 ohm on VSS, of which 0.37 to 0.45 ohm
lies inside the slice. Slices ``k`` and ``k+4`` meet the bump pattern at
nearly the same offset, so the eight slices show four offsets. The highest is
slice 0's north-west bank on VSS, against the die's west edge and 50 um from
the nearest VSS bumps.
