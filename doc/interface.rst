Ordered append unit: interface
==============================

The ordered append unit (OAU) gives a wave a byte offset in an append buffer and a ticket before the wave's data exists. The wave later sends its data as one record beat. Records are written into a reorder window as they arrive, in any order, and the window's lines leave for L2 in ticket order, so that every append buffer fills as one contiguous stream.

This document specifies what is seen at the ports of ``oau`` and of its partitions, and the registers reached over the register ring. It is the reference for the testbench and the reference model. Bit fields are little-endian, bit 0 is the least significant, and byte ``b`` of a vector is bits ``8b+7`` to ``8b``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 740 ps (1.35 GHz). Every transfer port except the ring is sampled on its rising edge.
   * - ``ring_clk``
     - in
     - Register ring clock, 4.0 ns, asynchronous to ``clk``.
   * - ``rst_n``
     - in
     - Core reset, active low, asserted asynchronously. Held low for at least 16 ``clk`` cycles.
   * - ``ring_rst_n``
     - in
     - Ring reset, active low, asserted asynchronously. Held low for at least 16 ``ring_clk`` cycles.

Both clocks run during reset. Power-on is both resets asserted together. Each reset is synchronized into its own domain and into the other domain, and reaches every partition through the same number of pipeline flops, so that all partitions leave reset in the same cycle of each clock.

What each reset clears:

.. list-table::
   :header-rows: 1

   * - State
     - ``rst_n`` alone
     - ``ring_rst_n`` alone
     - Both (power-on)
   * - Counters (CAM), tickets, record table, window state, release, descriptor queue, error counters, BIST controllers and sequencer
     - cleared
     - kept
     - cleared
   * - L2 link state: the ``l2w`` credit count and the fill tag
     - kept
     - kept
     - cleared
   * - ``CONTROL.reset_hold`` of the intake
     - set
     - kept
     - cleared
   * - Ring stops and any frame in the ring
     - kept
     - cleared
     - cleared
   * - Both halves of every ring-to-core handshake
     - cleared
     - cleared
     - cleared

The L2 link state is cleared in every ``clk`` cycle in which the core reset and the ring reset (as synchronized into the core domain) are both asserted. L2 resets its end of both links (its credit count and any fill response it holds) whenever both resets are asserted together, which happens only at power-on. A core reset alone keeps it. Credits returned during the reset are counted, and a fill response that arrives after the reset with a stale tag is dropped and counted.

While a domain is in reset no port behind it accepts or offers a transfer. The core domain enters reset at the second rising ``clk`` edge after ``rst_n`` falls (the third when ``rst_n`` falls within a setup time of the first). From that edge until the first cycle of the core domain out of reset, ``rsv_req_ready``, ``rec_ready``, ``l2f_rsp_ready``, ``rsv_rsp_valid``, ``l2f_req_valid`` and ``l2w_valid`` are low. The top gates them with its own flop copies of the distributed reset, so they change only at clock edges. A transfer accepted before the domain enters reset is lost with the rest of the core state, except that ``l2w`` credits and fill tags keep counting as the link state rules above say. The ring domain enters reset likewise at the second rising ``ring_clk`` edge after ``ring_rst_n`` falls. From then until it leaves reset ``ring_out_valid`` is low and ``ring_in_valid`` is ignored.

The core domain's first cycle out of reset begins at the 8th rising ``clk`` edge after ``rst_n`` rises, at the latest. After power-on, ``rsv_req_ready``, ``rec_ready`` and ``l2f_rsp_ready`` rise together in that cycle, and a transfer offered in it is accepted as in any other cycle. After a core reset alone, ``rec_ready`` and ``l2f_rsp_ready`` rise in that cycle in the same way, but ``rsv_req_ready`` stays low until software clears ``CONTROL.reset_hold`` (see Reservation hold after a core reset). The ring domain's first cycle out of reset begins at the 8th rising ``ring_clk`` edge after ``ring_rst_n`` rises, at the latest, and a frame whose first flit arrives in it is performed.

Reservation port
----------------

``rsv_req`` and ``rsv_rsp`` use valid/ready, and a transfer happens in a cycle in which both are high. A valid, once raised, is held with its data until the transfer.

.. list-table:: ``rsv_req_data[79:0]``
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 47:0
     - ``counter``
     - Address of the append buffer's counter. The whole field is the CAM key.
   * - 55:48
     - ``size``
     - Bytes to reserve, 0 to 128. A larger value is served as 128 and counted in ``SIZE_COUNT``.
   * - 79:56
     - ``wave``
     - Wave id, returned in the response.

.. list-table:: ``rsv_rsp_data[63:0]``
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 31:0
     - ``offset``
     - The counter's value before this reservation, which is the byte offset of the reserved space in the append buffer.
   * - 39:32
     - ``ticket``
     - The ticket that the record must carry.
   * - 63:40
     - ``wave``
     - The request's wave id.

Responses leave in the order the requests were accepted. Each reservation advances its counter by its size, modulo 2\ :sup:`32`, and takes the next ticket, ``tail mod 256``. A reservation of zero bytes takes a ticket and leaves the counter as it was.

Outcome where requests meet:

- Back-to-back reservations on one counter, both hits, are accepted one a cycle. The second gets the first's offset plus the first's size.
- A hit behind a miss waits. Responses stay in request order, and no request is accepted while a miss is served.
- A hit is answered within 5 cycles of its acceptance (acceptance in cycle ``n``, ``rsv_rsp_valid`` high in cycle ``n+5`` at the latest), when ``rsv_rsp_ready`` is high in every cycle from its acceptance on.
- ``rsv_req_ready`` is low while 256 tickets are in flight (allocated and not yet returned for reuse, ``RELEASE_STATUS`` tail minus head), during a miss, from the second cycle of a flush until it ends, during a BIST drain, while the response path is full, and while ``CONTROL.reset_hold`` is 1.

Counter cache and the fill port
-------------------------------

The intake caches 32 counters in a CAM. A reservation whose counter is not cached (a miss) stalls the reservation pipeline. If every entry is valid, the least recently used entry is the victim and is written back first. The fill read is then sent with a new tag, and when its response arrives the counter is installed and the reservation is replayed as a hit.

Each counter address must belong to one unit at a time. Software assigns an append buffer to one shader engine and flushes that unit over the ring before the buffer moves. L2 gives no exclusive ownership, so two units on one counter hand out the same offsets. The append buffers of different counters must not overlap in L2. Two tickets whose byte ranges overlap meet on one L2 byte, and the outcome is left free.

A counter in L2 is a 56-bit word:

.. list-table:: Counter word
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 31:0
     - ``offset``
     - The counter's offset.
   * - 55:32
     - ``base``
     - The append buffer's base, in units of 2\ :sup:`30` bytes.

The byte address of offset ``o`` is ``base * 2**30 + o``, 54 bits. Byte ``i`` of a reservation at offset ``o`` is at ``base * 2**30 + o + i``, modulo 2\ :sup:`54`, with no wrap at offset 2\ :sup:`32`.

.. list-table:: ``l2f_req_data[95:0]``
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 47:0
     - ``counter``
     - Counter address.
   * - 79:48
     - ``offset``
     - For a write-back, the offset to store in bits 31:0 of the counter word. For a read, zero.
   * - 87:80
     - ``tag``
     - For a read, the tag that the response echoes. For a write-back, zero.
   * - 88
     - ``write``
     - 1 for a write-back, 0 for a read.
   * - 95:89
     - reserved
     - Zero.

.. list-table:: ``l2f_rsp_data[63:0]``
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 31:0
     - ``offset``
     - The counter's offset.
   * - 55:32
     - ``base``
     - The append buffer's base.
   * - 63:56
     - ``tag``
     - The tag of the read that this answers.

L2 serves ``l2f_req`` in order, so a read that follows a write-back of the same counter returns the written value. A write-back gets no response. At most one read is outstanding. The tag is incremented before each read, so the first read after power-on carries tag 1, and it is cleared only at power-on. A read that a core reset cuts off before it reaches ``l2f_req`` still takes its tag, so the tags on ``l2f_req`` may skip a value across a core reset. A response is taken only when a read is outstanding and its tag equals that read's tag. Any other response is accepted, dropped and counted in ``STALE_FILL_COUNT``. ``l2f_rsp_ready`` is high whenever the core domain is out of reset.

A flush (``CONTROL.flush`` of the intake) stops reservations, writes back every valid counter and then invalidates it. It runs from the cycle after the intake performs the write that starts it. A reservation accepted in its first cycle is served before the write-backs start, so its advance is written back. The flush ends, and reservations reopen, once L2 has accepted its last write-back on ``l2f_req``. A later miss on a flushed counter reads the flushed value. L2 makes a write-back visible to every later access to that counter, from any unit, once it has accepted it on ``l2f_req``. Software may move an append buffer to another unit once ``CONTROL.flush`` reads 0.

A core reset alone clears the counter cache, so offsets handed out since a counter's last write-back are lost with it. Software flushes before a planned core reset. After any other it rewrites the counter words of the buffers this unit owned, and withdraws reservations for them that were waiting on ``rsv_req`` across the reset. Both are done before it clears ``CONTROL.reset_hold``.

Record port
-----------

``rec_valid`` and ``rec_ready`` use valid/ready. One beat carries one record.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``rec_data``
     - 1024
     - 32 lanes of 32 bits. Lane ``i`` is bits ``32i+31`` to ``32i``, and its byte ``j`` is byte ``4i+j``.
   * - ``rec_mask``
     - 32
     - Lane mask. Bit ``i`` set means lane ``i`` holds data.
   * - ``rec_ticket``
     - 8
     - The ticket from the reservation.
   * - ``rec_parity``
     - 32
     - Bit ``i`` is the even parity of lane ``i``, so ``^rec_data[32i+31:32i] ^ rec_parity[i]`` is 0 for a good lane.
   * - ``rec_wave``
     - 24
     - Wave id, kept for the error log.

Processing of an accepted record for ticket ``t`` that is awaiting its record:

#. Compaction. The lanes whose mask bit is set, taken in ascending lane order, form the record's byte stream, 4 bytes a lane.
#. Exact bytes. The record's reserved size ``S`` (from its reservation, 0 to 128) decides what is written, which is stream bytes ``0`` to ``S-1``. Stream bytes beyond ``S`` are dropped. Reserved bytes that the stream does not supply are written as zero. When the number of set mask bits differs from ``ceil(S/4)``, ``MISMATCH_COUNT`` is incremented. The record is still written.
#. Rotation. With ``r = offset mod 128`` from the reservation, stream byte ``i`` goes to byte ``(r + i) mod 128`` of window line ``2t`` when ``r + i < 128``, and of window line ``2t+1`` otherwise.
#. Parity. A parity error on any lane whose mask bit is set poisons the ticket. Every L2 line that carries a byte of the ticket is then sent with ``poison`` set. The record is written as usual. ``PARITY_COUNT`` is incremented.
#. Completion. The ticket is complete once its window write is issued. A ticket with ``S = 0`` is complete without a write.

A record whose ticket is not awaiting a record (not in flight, already received, or from before a core reset) is accepted and dropped. Ticket numbers are reused, so a duplicate record is told apart only while its ticket's number has not been allocated again. It must arrive before 256 more reservations, or it is taken as the record of the reservation that reused its number. A record from before a core reset is always dropped, because no ticket is allocated until software clears ``CONTROL.reset_hold``. ``DROP_COUNT`` is incremented, and the first such record's ticket and wave id are held in ``DROP_TICKET`` and ``DROP_WAVE`` until software clears ``DROP_TICKET.valid``.

``rec_ready`` is high when the core domain is out of reset, no BIST holds the port, and the record path has room. With ``LANES`` = 32 the path takes one beat a cycle. With ``LANES`` below 32 a beat takes ``ceil(32/LANES)`` cycles and ``rec_ready`` is low in between.

The record path has a fixed latency (``REC_LATENCY`` = 7). With ``LANES`` = 32 a record accepted in cycle ``n`` is issued to the slices in cycle ``n+7`` and is in the slice macros at the end of cycle ``n+9``. With ``LANES`` below 32 the beat is written in two passes, issued in cycles ``n+7`` and ``n+8`` (a pass with no byte to write issues none), and the ticket is complete with the second.

L2 line write port
------------------

``l2w`` is credit-based. The unit holds a credit count, 8 at power-on. Each cycle with ``l2w_valid`` high spends one credit, and each cycle with ``l2w_credit`` high returns one. ``l2w_valid`` is never high with a count of zero. L2 returns a credit for every line it has taken, and never more than 8 are outstanding. The unit's own loop, from a credit's return on ``l2w_credit`` to a line that spends it on ``l2w_valid``, is 7 cycles, so one line a cycle is sustained when L2 returns each credit in the cycle after it takes the line. A slower return lowers the rate to 8 lines per loop (at two cycles, 8 lines every 9 cycles).

.. list-table:: ``l2w_data[1199:0]``
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 1023:0
     - ``data``
     - Line data. Byte ``b`` is byte ``b`` of the 128-byte line.
   * - 1151:1024
     - ``enable``
     - Byte enables. Bit ``b`` set means byte ``b`` is written. Bytes whose enable is low carry no defined value.
   * - 1198:1152
     - ``line``
     - Line address: byte address divided by 128.
   * - 1199
     - ``poison``
     - Set when any byte of the line comes from a poisoned ticket.

Release rules:

- Every reserved byte reaches L2 exactly once, in a line at the byte address that its reservation gave it, with its enable set. No byte that was not reserved has its enable set.
- Tickets are released in ticket order, each only after it and every earlier ticket are complete. A ticket is released with the decision to send the line that carries its last bytes, which takes a credit, and a ticket of size zero when it is passed (L2 write stall count gives both cycles). A line carries the bytes of one ticket, or of successive tickets when they fall in the same L2 line.
- The last line of a ticket is merged with the first line of the next ticket when both have the same line address and the next ticket is already complete. Otherwise it is sent alone. Merging never waits for a ticket that is not complete.
- A line carries the bytes of at most 4 tickets (``MERGE_LIMIT``). When a fifth successive ticket falls in the same L2 line, the line is sent with the byte enables of its 4 tickets, and the fifth ticket starts a further line at the same address, sent with its own credit. A ticket of size zero ends the line before it, as it joins no line.
- At most one line is sent a cycle, and only with a credit. A contiguous stream of 128-byte reservations leaves at one line a cycle at any alignment.
- Tickets with a size of zero make no line.
- A line is sent within 12 cycles of the last window write that contributes to it, without contention (credits available and every earlier ticket already released).
- A ticket is returned for reuse (the head moves past it) only after both its window lines have been read. The head may pass a ticket whose last line still waits for a credit, so a ticket can be returned for reuse before it is released.

Register ring
-------------

The ring is a daisy chain on ``ring_clk`` through six stops, in this order from ``ring_in`` to ``ring_out``:

.. list-table::
   :header-rows: 1

   * - Stop
     - Partition
   * - 0
     - top (``oau``)
   * - 1
     - intake
   * - 2 to 5
     - slices 0 to 3

A frame is three consecutive flits with ``ring_in_valid`` high: a header, then data bits 15:0, then data bits 31:16. A write carries its data, and a read returns the register's value in the data flits.

.. list-table:: Header flit
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 7:0
     - ``address``
     - Register address at the stop.
   * - 9:8
     - ``user``
     - Passed through unchanged.
   * - 10
     - ``error``
     - Set with ``done`` when the access was not performed, and cleared when it was.
   * - 11
     - ``done``
     - Set by the stop that performed the frame.
   * - 12
     - ``write``
     - 1 for a write, 0 for a read.
   * - 15:13
     - ``stop``
     - Stop number.

A stop performs a frame whose ``stop`` equals its number and whose ``done`` is clear, and forwards every other frame unchanged. A frame addressed to no stop (6 or 7) leaves ``ring_out`` with ``done`` clear. Flits of one frame leave ``ring_out`` on consecutive cycles.

A stop holds the frame it performs until the core-side access is finished, then sends it on with ``done`` set. Software keeps one frame in the ring at a time. If a second frame reaches a busy stop, it is forwarded unchanged and may leave ahead of the held frame. No frame is lost.

``error`` is set when the address is not mapped at that stop, when the register is read-only and the frame is a write, or when the core domain is in reset at any time during the access. A frame that completes with ``error`` has had no effect. A write, and any frame answered with ``error``, returns its data flits unchanged. A frame passes a stop that does not perform it in 4 ``ring_clk`` cycles. ``ring_in`` and ``ring_out`` each add one ``ring_clk`` cycle, so a frame that no stop performs leaves ``ring_out`` 26 cycles after its header entered ``ring_in``. After either reset the core side of a stop waits 31 ``clk`` cycles before it performs its first access, so that the other domain has left reset too. A frame that arrives meanwhile waits. Ring resets and core resets clear both halves of the stop's handshake, so an access is never performed twice, and a frame is either performed once, answered with ``error``, or lost with the ring reset that cleared it.

Registers
---------

Every counter is 32 bits, stops at its largest value, and is cleared by a write of any value. Unlisted bits read as zero.

.. list-table:: Top (stop 0)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - [7:0] stop number, [15:8] kind 1
   * - 0x01
     - ``BIST_CTRL``
     - RW
     - [0] write 1 to start BIST. Reads 1 from the start until the ports reopen. A start while BIST is running is ignored.
   * - 0x02
     - ``BIST_STATUS``
     - RO
     - [0] done: a BIST has finished since reset. [1] fail: some macro failed. [6:2] fail by partition: intake, slices 0 to 3.
   * - 0x03
     - ``BIST_CYCLES``
     - RO
     - Core cycles of the last BIST run, from the start of the controllers to the last controller's done. Cleared by a core reset.
   * - 0x04
     - ``RELEASE_STATUS``
     - RO
     - [8:0] head, [24:16] tail, [31:28] ``l2w`` credits
   * - 0x05
     - ``LINE_COUNT``
     - RW
     - L2 lines sent.
   * - 0x06
     - ``L2W_STALL_COUNT``
     - RW
     - Core cycles in which the oldest unreleased ticket is complete and no ``l2w`` credit is free (see L2 write stall count).

.. list-table:: Intake (stop 1)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - [7:0] stop number, [15:8] kind 2
   * - 0x01
     - ``CONTROL``
     - RW
     - [0] ``flush``: write 1 to start a flush. Reads 1 while the flush runs. A write of 1 while a flush runs is ignored. [1] ``reset_hold``: set by a core reset alone, cleared at power-on and by a write with this bit set. Reads 1 while reservations are held (see Reservation hold after a core reset).
   * - 0x02
     - ``STATUS``
     - RO
     - [8:0] tail, [16] a miss is served (from its victim choice to its install), or a request has not yet been accepted on ``l2f_req``, [17] a flush runs
   * - 0x03
     - ``DROP_COUNT``
     - RW
     - Records dropped.
   * - 0x04
     - ``DROP_TICKET``
     - RW
     - [7:0] ticket of the first dropped record, [31] valid. A write clears valid.
   * - 0x05
     - ``DROP_WAVE``
     - RO
     - [23:0] wave id of the first dropped record.
   * - 0x06
     - ``MISMATCH_COUNT``
     - RW
     - Records whose lane count differs from their size.
   * - 0x07
     - ``PARITY_COUNT``
     - RW
     - Records with a parity error.
   * - 0x08
     - ``SIZE_COUNT``
     - RW
     - Reservations larger than 128 bytes.
   * - 0x09
     - ``STALE_FILL_COUNT``
     - RW
     - Fill responses dropped.
   * - 0x0A
     - ``BIST_STATUS``
     - RO
     - [0] done, [1] fail, [17:16] fail by macro

.. list-table:: Slice ``s`` (stop ``2+s``)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - [7:0] stop number, [15:8] kind 3
   * - 0x01
     - ``BIST_STATUS``
     - RO
     - [0] done, [1] fail, [31:16] fail by macro, bit ``4b+c`` for bank ``b``, column ``c``

L2 write stall count
--------------------

``L2W_STALL_COUNT`` at stop 0 counts the core cycles in which the oldest unreleased ticket is complete but no ``l2w`` credit is free to release it. A ticket of size zero counts like any other. The count follows from the port traffic alone, as below.

Core cycle t is a stall cycle when both of these hold:

- No credit is free. The credits that L2 has returned, counted from power-on with its grant of 8, are all spent on lines that have left or are on their way: 8 plus the cycles up to t-1 with ``l2w_credit`` high, minus the cycles up to t+5 with ``l2w_valid`` high, is zero.
- The oldest unreleased ticket is complete. It is the oldest allocated ticket that has not been released, and it is complete from cycle a+11 on, where a is the cycle in which its record was accepted on ``rec``. This holds for ``LANES`` = 32. With ``LANES`` below 32 it is complete from cycle a+12 on.

A ticket with bytes is released in the cycle after the decision to send its last line, and a line leaves on ``l2w_valid`` exactly 6 cycles after that decision. A ticket of size zero is released in the cycle after it is passed. It is passed in the first cycle in which it is complete, any size-zero ticket before it was passed in an earlier cycle, and the line with the last bytes of the tickets before it has been decided. Where that line carries ``MERGE_LIMIT`` tickets, the pass comes at the earliest in the cycle after its decision, and otherwise at the earliest in the cycle of the decision.

Stall cycle t is in the count from cycle t+2 on, so a read whose core-side access is performed in cycle t+2 or later includes it. A clearing write performed in cycle w sets the count to 0 and wins over the stall cycle w-1, which is lost with the earlier ones. Stall cycle w is the first that counts after it, and a read in cycle w+1 returns 0.

A core reset, alone or at power-on, clears the count, and no cycle before the core domain's first cycle out of reset is counted. A ring reset alone leaves the count as it is, and counting goes on through it, since the core domain stays out of reset. So the first read after a core reset or power-on returns the stall cycles since the core domain left reset, and the first read after a ring reset alone returns every stall cycle since the last core reset or clearing write.

BIST
----

A write of 1 to ``BIST_CTRL`` starts BIST. The unit first drops ``rsv_req_ready`` and keeps accepting records until no ticket is in flight and no fill or write-back is outstanding. It then drops ``rec_ready``, waits until the record path is empty, and starts the five BIST controllers together. Each runs a march test with a masked-write element through the write and read ports of all its macros in parallel. When every controller is done, the ports reopen (``rsv_req_ready`` still stays low while ``CONTROL.reset_hold`` is 1) and ``BIST_STATUS`` shows the result. A BIST run takes at most 20,000 core cycles from the start of the controllers.

A BIST start while a wave still holds a reservation waits for that wave's record. The window's contents after BIST are undefined. Every descriptor, and every byte that a line enables, is written after its ticket is allocated, so traffic after BIST is correct.

A core reset during BIST stops it and clears its status.

Reservation hold after a core reset
-----------------------------------

Ticket numbers restart at 0 after a core reset, while the shaders may still hold tickets from before it and records for them. Such a record that arrived after its ticket number had been handed out again would be taken as the new reservation's record, and the new record would be dropped as a duplicate. The unit cannot tell the two apart, so reservations stay closed until software has seen to it that no old ticket or record is left.

- A core reset alone sets ``CONTROL.reset_hold`` of the intake (stop 1). Power-on clears it. A core reset counts as power-on when the ring reset, as synchronized into the core domain, is asserted in any cycle of it. The ring reset may end first.
- While ``reset_hold`` is 1, ``rsv_req_ready`` is low. ``rec_ready`` follows its usual rules, and every record accepted meanwhile is dropped and counted as stated under Record port, since no ticket is in flight.
- Software clears ``reset_hold`` by a write to ``CONTROL`` with bit 1 set, once every wave that held a ticket from before the reset has sent its record or abandoned it. A write with bit 1 clear leaves it as it is. From the second ``clk`` cycle after the intake performs the write, ``rsv_req_ready`` follows its usual rules again, so the write's frame comes back on ``ring_out`` with reservations already open.
- A write during the core reset is answered with ``error`` and has no effect, as for every core register. Another core reset alone during the hold keeps it set, and a ring reset alone leaves it as it is.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``scan_en``
     - Shift enable, high during scan shift.
   * - ``test_mode``
     - High during scan test. Bypasses the reset synchronizers and enables the clock gates.
   * - ``scan_in[N-1:0]``, ``scan_out[N-1:0]``
     - Chain inputs and outputs. ``N`` is set in ``oau_pkg``.

Both are low in functional use. The scan ports are declared in the RTL of every level and the outputs are tied low until the chains are stitched.

Partition ports
---------------

The partitions are hardened once each and placed by the top. All their ports are on ``clk`` unless marked otherwise. Resets reach a partition as synchronous, active-low inputs.

.. list-table:: Every partition
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``ring_clk``
     - in
     - 1, 1
     - Core clock and ring clock.
   * - ``core_reset_n``
     - in
     - 1
     - Core reset (``clk``).
   * - ``ring_reset_n``
     - in
     - 1
     - Ring reset (``ring_clk``).
   * - ``core_reset_ring_n``
     - in
     - 1
     - The core reset in the ring domain.
   * - ``ring_reset_core_n``
     - in
     - 1
     - The ring reset in the core domain.
   * - ``bist_start``
     - in
     - 1
     - One-cycle pulse.
   * - ``bist_done``, ``bist_fail``
     - out
     - 1, 1
     - Held until the next start or core reset.
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - Ring input (``ring_clk``).
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - Ring output (``ring_clk``).
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - As at the top.
   * - ``scan_in``, ``scan_out``
     - in, out
     - chains
     - Chain inputs and outputs, one bit a chain of the level.

.. list-table:: ``oau_intake``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``rsv_*``, ``rec_*``
     - 
     - 
     - The top's reservation and record ports, wired straight through.
   * - ``fill_req_valid``, ``fill_req_data``, ``fill_req_ready``
     - out, out, in
     - 1, 96, 1
     - Fill and write-back requests, as ``l2f_req``.
   * - ``fill_req_taken``
     - in
     - 1
     - High for one cycle for each request that L2 has accepted on ``l2f_req``, a few cycles after it. The intake counts its requests not yet accepted, and a flush ends only when none is left.
   * - ``fill_rsp_valid``, ``fill_rsp_data``, ``fill_rsp_ready``
     - in, in, out
     - 1, 64, 1
     - Fill responses, as ``l2f_rsp``.
   * - ``wrS_valid``
     - out
     - 1
     - Window write to slice ``S`` (0 to 3).
   * - ``wrS_ticket``
     - out
     - 8
     - Ticket ``t``: lines ``2t`` and ``2t+1``.
   * - ``wrS_data``
     - out
     - 256
     - Bytes ``32S`` to ``32S+31`` of the rotated record. Byte ``k`` is the byte at line offset ``32S+k`` of whichever line its mask selects.
   * - ``wrS_mask_lo``, ``wrS_mask_hi``
     - out
     - 32, 32
     - Byte masks for line ``2t`` and line ``2t+1``. Never both set for one byte.
   * - ``cmp_valid``, ``cmp_ticket``, ``cmp_poison``
     - out
     - 1, 8, 1
     - Completion of a ticket, in the cycle its window write is issued.
   * - ``desc_valid``, ``desc_data``
     - out
     - 1, 62
     - Descriptors in ticket order: [46:0] line address of the first reserved byte, [53:47] offset in that line, [61:54] size.
   * - ``desc_credit``
     - in
     - 1
     - One pulse for each descriptor queue entry that the top frees. The intake starts with 8 credits after a core reset.
   * - ``alloc_tail``
     - out
     - 9
     - Next ticket to allocate, with a wrap bit.
   * - ``rel_head``
     - in
     - 9
     - Oldest ticket not yet returned for reuse, with a wrap bit. Tickets in flight are ``alloc_tail - rel_head``.
   * - ``hold_rsv``, ``hold_rec``
     - in
     - 1, 1
     - Drop ``rsv_req_ready`` or ``rec_ready`` while high (BIST).
   * - ``fill_idle``
     - out
     - 1
     - No fill or write-back outstanding and no flush running.
   * - ``record_idle``
     - out
     - 1
     - No record in the record path.

.. list-table:: ``oau_slice``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``stop_id``
     - in
     - 3
     - Ring stop number, tied at the top.
   * - ``wr_valid``, ``wr_ticket``, ``wr_data``, ``wr_mask_lo``, ``wr_mask_hi``
     - in
     - 1, 8, 256, 32, 32
     - Window write, as ``wrS_*`` of the intake. West edge.
   * - ``rd_valid``, ``rd_ticket``
     - in
     - 1, 8
     - Read both lines of a ticket. East edge.
   * - ``rel_valid``, ``rel_data``
     - out
     - 1, 512
     - Read data, 4 cycles after ``rd_valid`` at the port: [255:0] the slice's 32 bytes of line ``2t``, [511:256] of line ``2t+1``. East edge.

Inside a slice, line ``l`` is in bank ``l mod 4`` at row ``l div 4``, so ticket ``t`` is at row ``t div 2`` of banks ``2(t mod 2)`` and ``2(t mod 2)+1``. A bank is four macros side by side, macro ``c`` holding bytes ``8c`` to ``8c+7`` of the slice's 32.

A window write presented at a slice's ports in cycle ``n`` is in the macros at the end of cycle ``n+2``. A read presented in cycle ``n+2`` or later returns the new data. A read of the same row in cycle ``n+1`` is never issued. A read presented in cycle ``m`` gives ``rel_data`` in cycle ``m+4``.
