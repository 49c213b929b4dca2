Saida-MBT interface
===================

This is what the engine shows at its ports and registers. Behaviour inside the
slices is in the specification (plan), and both documents use the same names.
Every number that a testbench needs is given here once.

Clocks and resets
-----------------

``core_clk`` runs at 1.1 GHz (909 ps). ``cfg_clk`` is made inside the engine by
gating every other pulse of ``core_clk``, so its rising edges fall on every
other rising edge of ``core_clk``. ``cfg_phase`` is a ``core_clk`` output that
is high in the core cycle that ends at a ``cfg_clk`` rising edge. While both
domains are in reset ``cfg_clk`` pulses on every core cycle and ``cfg_phase``
stays high. The AXI4-Lite
master samples and drives the ``s_axil_*`` signals on those edges.

``core_rst_n`` and ``cfg_rst_n`` are asynchronous and active low. Each domain
is reset while its input is low and for two edges of its clock after the input
rises. A reset of both domains together is a power-on reset and must be applied
at power-on, with ``core_clk`` running, for at least 11 core cycles.

.. list-table:: Effect of a reset
   :header-rows: 1

   * - Reset
     - Core domain
     - Configuration domain
   * - ``core_rst_n`` alone
     - Burst state, record queues, FIFOs, counters and the slices' profile
       copies are cleared. Every queue keeps its profile assignment. The
       slices rewrite their banks, the profile table is sent to every slice
       again, and then ``smp_ready`` rises (at most 200 core cycles after
       the reset ends).
     - Not disturbed. An operation that needs the core domain and is in flight
       ends with SLVERR. New ones wait until ``STATUS`` bit 0 is set again.
   * - ``cfg_rst_n`` alone
     - Not disturbed. Sample processing and export go on.
     - The AXI4-Lite slave returns to idle and drops any operation in
       progress without a response. The profile table keeps its contents.
   * - both (overlapping)
     - As for a core reset alone, but every queue returns to profile 0.
     - As for a cfg reset alone, and the profile table returns to its reset
       values.

Overlapping resets act as a reset of both domains when they meet three
bounds:

* ``core_rst_n`` is low for at least 9 core cycles,
* ``cfg_rst_n`` falls at least 11 core cycles before ``core_rst_n`` rises,
* ``cfg_rst_n`` rises at least 3 core cycles after ``core_rst_n`` falls.

When overlapping resets miss a bound, the profile of each queue after the
reset is not defined, and the profile table may or may not return to its
reset values. Each domain's own reset still acts as described above.

While a domain is in reset its ready and valid outputs are low: ``smp_ready``
and ``m_axis_tvalid`` in the core domain, and ``s_axil_awready``,
``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid`` and
``s_axil_rvalid`` in the configuration domain. They fall as soon as the reset
input falls, before any clock edge. In the first ``cfg_clk`` cycle after the
configuration domain leaves reset, ``s_axil_awready``, ``s_axil_wready`` and
``s_axil_arready`` are high, so a transfer offered then is accepted.

Ports
-----

Slice ``s`` (0 to 7) owns lanes ``4s`` to ``4s+3``. Lane ``l`` uses
``smp_valid[l]``, ``smp_queue[9l+8:9l]`` and ``smp_depth[20l+19:20l]``. The
queue field is the queue's index within its slice, so the engine-wide queue
number is ``512s + smp_queue``.

.. list-table:: Top-level ports of ``saida_mbt``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.1 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - configuration domain reset, active low
   * - ``smp_valid``
     - in
     - 32
     - ``core_clk``
     - lane carries a sample in this cycle
   * - ``smp_queue``
     - in
     - 288
     - ``core_clk``
     - queue index within the slice, 9 bits a lane
   * - ``smp_depth``
     - in
     - 640
     - ``core_clk``
     - queue depth in cells, 20 bits a lane
   * - ``smp_ready``
     - out
     - 1
     - ``core_clk``
     - samples are taken in this cycle
   * - ``ts_value``
     - in
     - 48
     - ``core_clk``
     - chip timestamp
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``core_clk``
     - AXI4-Stream record export
   * - ``m_axis_tready``
     - in
     - 1
     - ``core_clk``
     -
   * - ``m_axis_tdata``
     - out
     - 256
     - ``core_clk``
     - two record slots, slot 0 in bits 127:0
   * - ``m_axis_tkeep``
     - out
     - 32
     - ``core_clk``
     - ``0x0000FFFF`` for one record, ``0xFFFFFFFF`` for two
   * - ``m_axis_tlast``
     - out
     - 1
     - ``core_clk``
     - high on the last beat of a train of beats (see Export)
   * - ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_awaddr[15:0]``
     - in, out, in
     -
     - ``cfg_clk``
     - AXI4-Lite write address
   * - ``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``
     - in, out, in, in
     -
     - ``cfg_clk``
     - AXI4-Lite write data
   * - ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_bresp[1:0]``
     - out, in, out
     -
     - ``cfg_clk``
     - AXI4-Lite write response
   * - ``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_araddr[15:0]``
     - in, out, in
     -
     - ``cfg_clk``
     - AXI4-Lite read address
   * - ``s_axil_rvalid``, ``s_axil_rready``, ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``
     - out, in, out, out
     -
     - ``cfg_clk``
     - AXI4-Lite read data
   * - ``cfg_phase``
     - out
     - 1
     - ``core_clk``
     - high in the core cycle that ends at a ``cfg_clk`` rising edge
   * - ``scan_en``
     - in
     - 1
     - ``core_clk``
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - ``core_clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``core_clk``
     - scan chain outputs

Sample lanes
------------

A lane's sample is taken when ``smp_valid`` and ``smp_ready`` are both high
at a rising edge of ``core_clk``. There is no backpressure. Samples offered
while ``smp_ready`` is low are ignored. ``smp_queue`` and ``smp_depth`` are
not looked at when ``smp_valid`` is low.

The time of a sample is the ``ts_value`` presented three cycles before it.
``ts_value`` must never step back and must advance by at most 2^15 in one
cycle. It may wrap from 2^48-1 to 0. All time comparisons are modular: time
``a`` is earlier than ``b`` when bit 47 of ``(a - b) mod 2^48`` is set, so two
times compare correctly while they are less than 2^47 apart.

Burst detection
---------------

Each queue has a profile (0 to 15) and each profile a start threshold and an
end threshold in cells. A queue with no active burst starts one when a sample
has a depth at or above its profile's start threshold. A burst ends when a
sample has a depth at or below the end threshold. Then one record is exported.

Samples for the same queue in the same cycle are merged into one update that
acts as two samples applied in turn: first a sample with the largest depth of
the group, then one with the depth of the group's last sample in lane order.
An excursion above the start threshold inside one cycle therefore starts a
burst, and a dip to the end threshold that recovers inside one cycle does not
end one. A burst that starts and ends in one update is reported with duration
0.

Per burst the engine keeps the start time, the peak depth (the largest depth of
any of its samples) and the time to peak (the time from the start to the first
sample that reached that peak). A burst of at least 2^23 time units is marked
long. For this a sweep visits every queue at least once every 2^21 time units,
so a burst is marked long even when no sample for its queue arrives for a long
time.

Updates, drops and timing
-------------------------

Each slice has eight banks. Queue ``q`` of a slice lives in bank
``q[2:0] ^ q[8:6]``. A bank applies one update a cycle. In each cycle the
updates of one slice are offered to their banks in lane order (the lane of
each group's first sample). A bank takes, in this order of priority, an
internal update (reset rewrite, control write or read, sweep), the oldest
update in its collision buffer, and the new updates. Each new update that the
bank does not take is appended to the buffer, which holds
``COLLISION_DEPTH`` = 2 updates; an update that finds the buffer full is
dropped with all of its samples and counted in ``UPDATES_DROPPED``. Updates
to one queue are applied in the order their samples were presented.

An update whose samples were presented in cycle ``n`` and that waits ``k``
cycles in its buffer is applied with the time of the ``ts_value`` presented in
cycle ``n-3+k``. Every time in a record is taken this way, so a record's
``end_time`` is the ``ts_value`` of three cycles before the sample that ended
the burst when its update waited in no buffer.

Records
-------

A burst end makes one record. The ends of each slice pass through a record
queue into a 64-entry FIFO, one a cycle, those of one cycle in bank order and
those of earlier cycles first. The record queue holds two records for each
bank, from at most eight different cycles. A burst end that finds no room
there is dropped and counted in ``RECORDS_DROPPED``. The next record that the
slice writes into its FIFO carries the number lost before it.

Records of all slices leave in order of end time. Records with equal end time
leave in slice order, and within a slice in bank order. Two records a beat are
packed when both are at hand; a lone record leaves at once in slot 0 of a beat, with slot 1 sent as
zeros.

.. list-table:: Record format (128 bits, one slot of ``m_axis_tdata``)
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 47:0
     - ``end_time``
     - time of the update that ended the burst
   * - 71:48
     - ``duration``
     - end time minus start time, or ``0xFFFFFF`` for a long burst
   * - 91:72
     - ``peak``
     - peak depth in cells
   * - 105:92
     - ``time_to_peak``
     - time from start to peak, saturating at ``0x3FFF``; ``0x3FFF`` also when
       the peak came after the burst was 2^23 old
   * - 109:106
     - ``profile``
     - profile of the queue at the burst end
   * - 121:110
     - ``queue``
     - engine-wide queue number, ``512 * slice + queue``
   * - 122
     - ``long``
     - the burst lasted 2^23 time units or more
   * - 127:123
     - ``lost``
     - records of this slice dropped since its previous record, saturating at 31

Export
------

``m_axis_tdata``, ``m_axis_tkeep`` and ``m_axis_tlast`` are stable while
``m_axis_tvalid`` is high and ``m_axis_tready`` is low. ``m_axis_tlast`` is
high on every beat, so that each beat is one AXI4-Stream packet. With no
contention and a timestamp that advances by one a cycle, a record leaves at
most 20 cycles after the sample that ended its burst was presented.

Registers
---------

The AXI4-Lite slave serves one operation at a time. When a write (both address
and data) and a read are offered in the same cycle, the write is served first.
A write takes effect only with ``s_axil_wstrb`` = ``1111``; any other strobe
gives SLVERR and changes nothing. Unmapped or unaligned addresses and writes to read-only
registers give SLVERR; such reads return 0. Responses are OKAY (0) or SLVERR
(2).

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x53414944``
     - engine identifier
   * - ``0x0004``
     - ``STATUS``
     - RO
     - 0
     - bit 0: the core domain is ready. It rises 8 core cycles before
       ``smp_ready`` and is cleared by a core reset.
   * - ``0x0008``
     - ``RECORDS_EXPORTED``
     - RO
     - 0
     - records that left on the export, modulo 2^32; cleared by a core reset
   * - ``0x0100 + 8p``
     - ``PROFILE_START[p]``
     - RW
     - ``0xFFFFF``
     - start threshold of profile ``p`` in bits 19:0
   * - ``0x0104 + 8p``
     - ``PROFILE_END[p]``
     - RW
     - 0
     - end threshold of profile ``p`` in bits 19:0
   * - ``0x1000 + 16s``
     - ``SAMPLES_APPLIED[s]``
     - RO
     - 0
     - samples of slice ``s`` taken by a bank or its buffer, modulo 2^32;
       each is applied once its bank reaches it in the buffer
   * - ``0x1004 + 16s``
     - ``UPDATES_DROPPED[s]``
     - RO
     - 0
     - updates of slice ``s`` dropped at a full collision buffer
   * - ``0x1008 + 16s``
     - ``RECORDS_DROPPED[s]``
     - RO
     - 0
     - records of slice ``s`` dropped at a full record queue
   * - ``0x100C + 16s``
     - ``RECORDS_MADE[s]``
     - RO
     - 0
     - records of slice ``s`` written into its FIFO
   * - ``0x8000 + 4q``
     - ``QUEUE_PROFILE[q]``
     - RW
     - 0
     - write: bits 3:0 set the profile of queue ``q`` (0 to 4095). Read: bits
       3:0 the profile, bit 8 whether a burst is active.

Bits not named read 0 and are ignored on write. The counters are cleared by a
core reset.

``PROFILE_START``, ``PROFILE_END``, ``ID`` and ``STATUS`` are served in the
configuration domain at any time. A write to a profile register changes the
table at once and is then sent to every slice, and its response comes when all
slices hold the new value. The core domain takes a profile write at the core
edge that comes two ``cfg_clk`` cycles and two core cycles after the later of
its address and data handshakes. A write taken while the core domain is in
reset, from the fourth core edge after ``core_rst_n`` falls to the third after
it rises (each one edge later when its synchronizer takes the input late), is
answered OKAY at once, because the whole table is sent to the slices again
before ``STATUS`` bit 0 is set. A write taken after that and before ``STATUS``
bit 0 is set is sent again after the table and answered when all slices hold
it. It delays ``smp_ready`` by at most 11 core cycles. The slice counters and
``QUEUE_PROFILE`` need the core domain: while ``STATUS`` bit 0 is low such an
operation waits, and if a core reset starts while it is in flight it ends with
SLVERR, having taken effect or not.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two or more lanes of one slice carry the same queue in one cycle
     - one update, the largest depth and then the last depth (Burst detection)
   * - several queues of one bank in one cycle
     - applied in lane order, one a cycle; the rest wait in the collision buffer or are dropped
   * - ``QUEUE_PROFILE`` write and a sample of the same queue
     - samples presented before the write address is accepted use the old
       profile, samples presented after the write response the new one;
       in between the order is free
   * - profile threshold write and a sample
     - as above, for every queue of that profile
   * - read and write of one register in one cycle
     - the write first, then the read returns the new value
   * - counter read while the counter changes
     - returns a value that the counter held between the address handshake
       and the response
   * - records of equal end time from several slices
     - lower slice first
   * - burst ends of several banks of one slice in one cycle
     - bank order
