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
stays high, from the sixth core edge after the later of the two inputs falls
at the latest (counting a synchronizer that takes its input an edge late).
Every other edge resumes at the edge at which either domain leaves reset. The
AXI4-Lite master samples and drives the ``s_axil_*`` signals on the
``cfg_clk`` edges.

``core_rst_n`` and ``cfg_rst_n`` are asynchronous and active low. Each domain
is reset while its input is low and for two edges of its clock after the input
rises. The input must be low across at least two rising edges of that clock.
A shorter pulse has no defined effect. A reset of both domains together is a
power-on reset and must be applied at power-on, with ``core_clk`` running, for
at least 11 core cycles.

.. list-table:: Effect of a reset
   :header-rows: 1

   * - Reset
     - Core domain
     - Configuration domain
   * - ``core_rst_n`` alone
     - Burst state, record queues, FIFOs, counters and the slices' profile
       copies are cleared, so samples already taken and records not yet
       exported are lost. Every queue keeps its profile assignment. The
       slices rewrite their banks, the profile table is sent to every slice
       again, and then ``smp_ready`` rises (at most 200 core cycles after
       the reset ends).
     - Not disturbed. An operation that needs the core domain ends with
       SLVERR or waits until ``STATUS`` bit 0 is set again, by the edge at
       which the reset clears (Register operations).
   * - ``cfg_rst_n`` alone
     - Not disturbed. Sample processing and export go on.
     - The AXI4-Lite slave returns to idle and gives no response for an
       operation in progress (Register operations). The profile table keeps
       its contents.
   * - both (overlapping)
     - As for a core reset alone, but every queue returns to profile 0.
     - As for a cfg reset alone, and the profile table returns to its reset
       values.

Two resets overlap when one input falls while the other domain is in reset,
its input low or within two edges of its clock after it rose. Overlapping
resets act as a reset of both domains when they meet three bounds:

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
``s_axil_arready`` are high, so a transfer offered then is accepted. They rise
one ``cfg_clk`` cycle later when the synchronizer of the masks takes the input
an edge late, and the slave takes no transfer before they rise.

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
The update ends at most one burst and starts none after ending one.
An excursion above the start threshold inside one cycle therefore starts a
burst, and a dip to the end threshold that recovers inside one cycle does not
end one. A burst that starts and ends in one update is reported with duration
0.

A write to ``QUEUE_PROFILE`` changes the profile of a queue and leaves its
burst state alone. A burst in progress goes on, later updates judge it against
the new profile's thresholds, and its record carries the profile in force at
its end.

Per burst the engine keeps the start time, the peak depth (the largest depth of
any of its samples) and the time to peak (the time from the start to the first
sample that reached that peak). A burst of at least 2^23 time units is marked
long. For this a sweep visits every queue at least once every 2^21 time units,
so a burst is marked long even when no sample for its queue arrives for a long
time.

Updates, drops and timing
-------------------------

Each slice has eight banks. Queue ``q`` of a slice lives in row ``q[8:3]`` of
bank ``q[2:0] ^ q[8:6]``, so every queue has a row of its own. Samples taken
at a rising edge are offered to their banks in the second cycle after it, and
in each cycle the updates of one slice are offered in lane order (the lane of
each group's first sample). A bank takes one update a cycle, and that cycle is
the update's bank cycle. The order of priority is:

#. a ``QUEUE_PROFILE`` write or read,
#. the sweep,
#. the oldest update in its collision buffer,
#. the new updates of the cycle.

Each new update that the bank does not take is appended to its buffer, which
holds ``COLLISION_DEPTH`` = 2 updates. An update that finds the buffer full,
after the oldest update that the bank takes in that cycle has left it, is
dropped with all of its samples and counted in ``UPDATES_DROPPED``. A
``QUEUE_PROFILE`` operation or a sweep therefore takes a bank cycle from the
updates and can make one of them wait or be dropped. Updates to one queue are
applied in the order their samples were presented, and every update sees all
updates that its bank took in earlier cycles.

The sweep takes one cycle of every bank of every slice each time bits 47:15 of
the time change. When ``ts_value`` at a rising edge differs in bits 47:15 from
its value at the edge before, the sweep takes the cycle in which the samples
taken five edges later are offered. A sweep that meets a ``QUEUE_PROFILE``
operation in its bank takes the bank's next cycle instead, and when that cycle
has a sweep of its own, the two are made as one. A sweep changes a burst only
by marking it long. While ``ts_value`` advances by 2^15 every cycle the sweep
takes every bank cycle, so updates wait in the buffers and those that find
them full are dropped.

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
bank, from at most eight different cycles, and keeps them while the FIFO is
full. A burst end that finds no room there is dropped and counted in
``RECORDS_DROPPED``. It is also counted in the ``lost`` field of the first
record that the slice writes into its FIFO at or after the third edge after
the end's bank cycle ends. A stalled export
(``m_axis_tready`` low) holds records back in the merge chain, then in the
FIFOs and then in the record queues, and never stops the sample lanes.

Records of all slices leave in order of end time. Records with equal end time
leave in slice order, and those of one slice in the order they entered its
FIFO. A record of slices 1 to 7 leaves only when no lower slice can still make
a record with the same or an earlier end time, so while ``ts_value`` stands
still such a record waits until it advances. Two records a beat are packed
when both are at hand. A lone record leaves at once in slot 0 of a beat, with
slot 1 sent as zeros.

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

The AXI4-Lite slave serves one operation at a time. While it is idle and holds
no address or data, ``s_axil_awready``, ``s_axil_wready`` and
``s_axil_arready`` are all high. The address and data of a write can come
together or in either order, and the ready of the half already taken stays low
until the other half comes. An operation is complete when both halves of a
write, or a read address, have been taken. From then on no ready is high until
the cycle after its response handshake, with one exception. A read address is
taken only while the slave holds nothing. When it is taken in the same cycle as
one or both halves of a write, the write is served first and the read after the
write's response handshake. If only one half came with it, the other half's
ready stays high until that half comes, so the master must not hold that half
back for the read's response. A read taken with a write of the same register
returns the value after the write.

A write takes effect only with ``s_axil_wstrb`` = ``1111``. Any other strobe
gives SLVERR one ``cfg_clk`` cycle after the handshake, takes no bank cycle and
changes nothing. Unmapped or unaligned addresses and writes to
read-only registers give SLVERR, and every read answered with SLVERR returns 0.
Responses are OKAY (0) or SLVERR (2).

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

Register operations
~~~~~~~~~~~~~~~~~~~

``ID``, ``STATUS``, ``RECORDS_EXPORTED`` and the profile registers are served
in the configuration domain at any time. The slice counters and
``QUEUE_PROFILE`` need the core domain, and while ``STATUS`` bit 0 is low such
an operation waits.

An operation starts at the ``cfg_clk`` edge after the handshake that completes
it. A read taken with a write starts at the ``cfg_clk`` edge after the write's
response handshake. In the tables ``S`` is that edge, ``S+m`` is the
``core_clk`` edge ``m`` core cycles later, and ``k`` is the slice that the
operation addresses. The value of a register at an edge is the value that it
holds in the core cycle ending at that edge. The times of the last three rows
hold while ``STATUS`` bit 0 stays set and no operation that a configuration
reset dropped is still in the core domain.

.. list-table:: When an operation acts
   :header-rows: 1

   * - Operation
     - Action
   * - read of ``ID``, ``STATUS``, ``RECORDS_EXPORTED``, ``PROFILE_START`` or
       ``PROFILE_END``
     - returns the value at ``S``, the edge at which ``s_axil_rvalid`` rises
   * - write of ``PROFILE_START`` or ``PROFILE_END``
     - changes the table at ``S``. Slice ``k`` judges the samples taken at
       ``S+15-k`` and later against the new threshold, and earlier samples
       against the old one.
   * - write or read of ``QUEUE_PROFILE``
     - takes the cycle of its bank in which the samples taken at ``S+12-k``
       are offered. It sees every update that the bank took before, and the
       updates that wait in the buffer or are new in that cycle come after
       it.
   * - read of ``SAMPLES_APPLIED``, ``UPDATES_DROPPED``, ``RECORDS_DROPPED`` or
       ``RECORDS_MADE``
     - returns the counter's value at ``S+14-k``

.. list-table:: What a counter holds at the edge ``T`` at which it is read
   :header-rows: 1

   * - Register
     - Counts
   * - ``SAMPLES_APPLIED``, ``UPDATES_DROPPED``
     - the samples taken at ``T-4`` and earlier, and their updates
   * - ``RECORDS_DROPPED``
     - ends of the updates whose bank cycle ended at ``T-5`` or earlier
   * - ``RECORDS_MADE``
     - records written into the FIFO at ``T-1`` and earlier. A record that
       meets an empty record queue and a FIFO with room is written at the
       third edge after its update's bank cycle ends.
   * - ``RECORDS_EXPORTED``
     - records of the beats transferred at ``T-2`` and earlier

A profile write is answered when every slice holds the new value. The core
domain takes it at ``S+4``. A write whose ``S+4`` comes while the core domain
is in reset, from the fourth core edge after ``core_rst_n`` falls to the third
after it rises (each one edge later when its synchronizer takes the input
late), is answered OKAY 4 ``cfg_clk`` cycles after its handshake, because the
whole table is sent to the slices again before ``STATUS`` bit 0 is set. A
write whose ``S+4`` comes after that and before ``STATUS`` bit 0 is set is
sent again after the table and answered when all slices hold it. It delays
``smp_ready`` by at most 11 core cycles.

A core reset clears ``STATUS`` bit 0 and ``RECORDS_EXPORTED`` at the fourth
core edge after ``core_rst_n`` falls (one edge later when its synchronizer
takes the input late), while ``smp_ready`` and ``m_axis_tvalid`` fall at once.
A read that takes its value at that edge (the clear edge) or earlier returns
the value from before the reset. A slice counter or
``QUEUE_PROFILE`` operation ends with SLVERR, having taken effect or not, when
the clear edge comes from ``S+3`` up to the edge before the one at which its
response valid would rise without the reset. When the clear edge is ``S+1`` or
earlier, the operation waits for ``STATUS`` bit 0 and is answered after it.
When the clear edge is ``S+2``, either can happen.

A reset of the configuration domain alone gives no response for an operation
in progress and drops any address or data that has not been served. An
operation whose handshake completed before ``cfg_rst_n`` fell still starts at
its ``S``. A profile
write that has started has changed the table at ``S`` and still reaches every
slice. A ``QUEUE_PROFILE`` write that has started may or may not take effect.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two or more lanes of one slice carry the same queue in one cycle
     - one update, the largest depth and then the last depth (Burst
       detection)
   * - updates of several queues of one bank in one cycle
     - one a cycle by priority and lane order, the rest wait in the
       collision buffer or are dropped (Updates, drops and timing)
   * - samples and a ``QUEUE_PROFILE`` write or read of the same queue in the
       same or adjacent bank cycles
     - the operation comes first in its bank cycle and sees the updates of
       earlier bank cycles (Register operations)
   * - a sweep and an update or a ``QUEUE_PROFILE`` operation in one bank
     - the operation, then the sweep, then the updates (Updates, drops and
       timing)
   * - ``QUEUE_PROFILE`` write to a queue with an active burst
     - the burst goes on under the new profile (Burst detection)
   * - burst ends of several banks of one slice in one cycle
     - bank order (Records)
   * - a full record queue, a full FIFO or a stalled export
     - records wait, and an end that finds the record queue full is dropped
       (Records)
   * - records of equal end time from several slices
     - lower slice first (Records)
   * - write and read offered in the same cycle
     - the write first, then the read returns the value after the write
       (Registers)
   * - address or data offered while a response is owed
     - not taken, but for the second half of a write taken with a read
       (Registers)
   * - profile write and samples judged against that profile
     - the old threshold before the slice's edge, the new one from it
       (Register operations)
   * - profile write during a core reset or the resend after it
     - answered 4 ``cfg_clk`` cycles after the handshake, or after the
       resend, by its ``S+4`` (Register operations)
   * - ``STATUS`` or counter read against traffic
     - the value at the operation's edge (Register operations)
   * - core reset against a register operation in flight
     - SLVERR or a wait for ``STATUS`` bit 0, by the clear edge, and OKAY for
       a profile write (Register operations)
   * - configuration reset against a register operation in flight
     - no response, and a profile write still reaches the slices (Register
       operations)
   * - samples offered in the first cycle after a core reset
     - ignored, because ``smp_ready`` rises only after the resend (Clocks and
       resets)
   * - transfer offered in the first ``cfg_clk`` cycle after a configuration
       reset
     - accepted (Clocks and resets)
