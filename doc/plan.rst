Ordered append unit: plan
=========================

The ordered append unit (OAU) lets a wave reserve space in an append buffer before its data exists. A reservation returns a byte offset and a ticket. The wave later sends its data as one record beat, records are written into a reorder window in any order, and the window's lines leave for L2 in ticket order, so that every append buffer fills as one contiguous stream. There is one unit in each of the GPU's eight shader engines. We build it in ASAP7 at 1.35 GHz.

The interface specification defines what is seen at the ports and registers, and it holds wherever the two documents differ. Here we give the structure behind it, its clocks and floorplan, and derive its main sizes and margins.

Levels
------

The top level ``oau`` holds five partition instances, each hardened once and placed by the top. The three sign-off names are ``oau``, ``oau_intake`` and ``oau_slice``.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Contents
     - Cells (estimate)
     - Macros
   * - ``u_intake``
     - ``oau_intake``
     - Counter CAM and reservation pipeline, fill control, ticket allocator, record table, ticket queue, record path (compaction, rotation), BIST controller, ring stop
     - 60,000
     - 2
   * - ``u_slice0`` to ``u_slice3``
     - ``oau_slice``
     - A quarter of every window line: write path, read path, BIST controller, ring stop
     - 50,000 each
     - 16 each
   * - top
     - ``oau``
     - Completion bitmap, find-first, descriptor queue, release sequencer and assembly, L2 credit counter, register slices on long paths, ring stop, BIST sequencer, reset synchronizers
     - 30,000
     - none

The 66 macros are all ``fakeregfile_128x64``, the platform's two-port register file (128 words of 64 bits, one read and one write port, 64-bit write mask). Each sits in the wrapper ``oau_rf128x64`` with the BIST multiplexers on its inputs. Clock gates sit in ``oau_clock_gate`` and synchronizers in ``oau_sync`` and ``oau_reset_sync``.

The cell counts are the requirements' estimates, 290,000 in all. We measured each level at the first synthesis (run synth-1 in the runs table) and after placement with scan flops, buffers and repairs (run place-2):

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized (synth-1)
     - Placed (place-2)
   * - Slice, each
     - 12,536
     - 17,953
   * - Intake
     - 69,495
     - 77,432
   * - Top's own logic
     - 22,159
     - 35,876
   * - All, with four slices
     - 141,798
     - 185,120

``LANES`` (16 to 32) is the one sizing parameter, and it already stands at 32, its largest value, so it cannot bring the design nearer the estimate. We correct the planned size instead, to about 142,000 synthesized cells, or 185,000 placed before the clock tree, with the slice at a quarter of its estimate (its function is sixteen macros and the flops around them) and the intake a sixth above its own. Nothing is padded or cut to meet an estimate.

Reorder window
--------------

The window holds 512 lines of 128 bytes (64 KiB). Ticket ``t`` (0 to 255) owns lines ``2t`` and ``2t+1``, so a record of at most 128 bytes, rotated by ``offset mod 128``, always lands inside its ticket's two lines.

We interleave the window across the four slices in 32-byte units. Slice ``s`` holds bytes ``32s`` to ``32s+31`` of every line, 512 x 32 bytes = 16 KiB, which is its 16 macros of 1 KiB each. Inside a slice:

- Line ``l`` is in bank ``l mod 4`` at row ``l div 4``.
- A bank is four macros side by side, 4 x 64 = 256 bits, so macro ``c`` of a bank holds bytes ``8c`` to ``8c+7`` of the slice's 32.
- 512 lines over 4 banks make 128 rows, the depth of one macro.

Both lines of ticket ``t`` sit at row ``t div 2`` (since ``2t div 4 = (2t+1) div 4``), in banks ``2(t mod 2)`` and ``2(t mod 2)+1``. A record therefore writes both its lines in one cycle, eight macros in each slice, and a release reads both with the same eight macros. Each slice takes 256 data bits in and sends 512 out per cycle, and no 1,024-bit bus crosses the top level.

The 32-byte interleave was chosen over line interleave in the design review (DR-04, DR-10, DR-14). It cuts the record port of a slice from about 1,160 pins to 329 and the wires that pass the keep-out from about 1,118 to about 820.

The ticket queue in the intake holds the 256 descriptors (64 bits each) in its two macros, 128 words each.

Pipelines
---------

Every partition input goes into a flop with at most one gate before it, and every output leaves from a flop. A stage holds 20 to 25 simple gates of logic and wire, within the stage budget derived under Clocks, resets and modes.

Reservation
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 0
     - Input flops (the request, with a skid register behind ``rsv_req_ready``)
   * - 1
     - CAM compare of the 48-bit counter address against 32 entries
   * - 2
     - Counter select, with a bypass from the adder of the request ahead on the same entry. The entry is touched in the least recently used order.
   * - 3
     - Add the size and write the entry back. Ticket allocation and descriptor write.
   * - 4
     - Response flops and queue

A hit accepted in cycle ``n`` is answered in cycle ``n+5`` at the latest, and back-to-back hits on one counter go one a cycle through the bypass. The least recently used order is an age matrix over the 32 entries, touched when a request passes the compare or the select, before its add. A miss holds stages 0 and 1. The victim is the least recently used entry. A valid victim is written back over ``l2f_req`` before the fill read, on the same in-order port, and the request is replayed through the compare when the fill response installs the counter. No request is accepted during a miss, so the responses stay in request order. Reservations stop while 256 tickets are in flight, counted against the head that the top returns.

The RTL may write the entry a stage after the add, with a second bypass from the write stage. Either split must keep the rule that the protocol models found (see Protocol models), that the victim of a miss is never an entry whose sum is not yet written.

Record path
~~~~~~~~~~~

Input flops, lane compaction (a prefix count of the lane mask, then a shift network), byte rotation by the ticket's ``offset mod 128``, and flops at each slice port with that slice's 32-byte quarter and its two byte masks. The record table (a flop per ticket, set at allocation and cleared when the record is accepted) decides in the first stages whether the record is taken or dropped. A parity error still writes the record. Its poison bit travels with the completion, which the intake reports to the top in the cycle it issues the window write (DR-16).

The record path has a fixed latency ``REC_LATENCY`` from acceptance on ``rec`` to the issue of the window write to the slices. It is set by the intake's RTL and stated in the interface specification, section Record port. A slice then needs two more cycles (port flops at its west edge, flops at the macro inputs) before the data is in its macros.

Release
~~~~~~~

The top keeps the completion bitmap (256 bits) and a two-level find-first over it (16 groups of 16), which starts at the head and stops at the tail. The intake streams descriptors in ticket order into an 8-entry queue at the top ahead of release (DR-01), so the sequencer knows how many L2 lines each ticket makes after merging. It commits at most one L2 line a cycle and only against a held credit. A commit sends a read command (row and bank pair) to the four slices and returns the head to the intake. Each slice's 32-byte quarter goes to a lane of the accumulator beside it, where the last line of one ticket merges with the first line of the next when both go to the same L2 line and the next is complete.

Latency budgets
---------------

Two bounds hold without contention:

- reservation hit to response, 5 cycles, derived stage by stage above
- a line's last write into a slice macro to its ``l2w_valid``, 12 cycles

For the release bound we budget from the cycle in which the intake issues the last write, which is two cycles before the write is in the macros:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Completion reaches the bitmap (in the write's cycle)
     - 0
   * - Find-first over two levels
     - 2
   * - Commit
     - 1
   * - Row at the macros
     - 1
   * - Macro read and first flop
     - 1
   * - Slice east-edge flop
     - 1
   * - Accumulator
     - 1
   * - Merge wait
     - 1
   * - Output flop
     - 1
   * - Total
     - 9

The descriptor is already at the top, because it is streamed ahead (DR-02). The find-first and the commit take three cycles, so the read reaches a slice at least two cycles after the write, as the slice requires. Against the 12 cycles from the macro write, the chain leaves 12 + 2 - 9 = 5 cycles for register slices on the long paths (completion, commit and head across the die). At the ports, a record accepted in cycle ``n`` with no contention gives its last line on ``l2w`` by cycle ``n + REC_LATENCY + 2 + 12``. The testbench measures this at the ports, and an assertion checks the 12-cycle bound inside.

Merging adds to this chain. The sequencer commits one ticket a cycle, so a line that takes ``k`` tickets closes ``k - 1`` decisions after the one that opened it, and the oldest data waits that long in the accumulator. The worst case is a line whose last write belongs to its first ticket while the later tickets are already complete (32 tickets of 4 bytes in one L2 line, record 0 last). Without a limit that line left about 39 cycles after its last write. The measured chain is 9 cycles (``line_release_cycles`` of the contiguous workload, which closes each line at the decision of the ticket that wrote it last), so ``k - 1`` may be at most 12 - 9 = 3. A line therefore takes at most ``MERGE_LIMIT`` = 4 tickets. The fourth closes it as its own first line, and a fifth ticket in the same L2 line starts a further write with its own credit. The contiguous workload merges two tickets a line and keeps one line a cycle, and a line of 4 tickets spends one credit per 4 commits, so the limit costs no rate.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 740.7 ps (1.35 GHz at SS, 0.63 V, 100 C)
     - Core, every partition
   * - ``ring_clk``
     - 4.0 ns
     - Register ring, asynchronous to ``clk``, every partition
   * - shift
     - 10 ns
     - Both clock ports during scan shift

The modes are ``func``, ``bist`` (macro inputs from the BIST controllers, at the core clock) and ``shift`` (``scan_en`` and ``test_mode`` high), each with its own SDC. Setup uncertainty is 22 ps and hold uncertainty 8 ps in every mode, with 5% on-chip variation.

Stage budget. A stage has (740.7 - 22) / 1.05 = 684 ps of late-derated logic and wire. We plan on about 680 ps.

Port budgets. The outside delay is taken from the period first:

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside delay
     - Left after uncertainty
     - Left after 5% derate
   * - ``rsv_*``, ``rec_*`` (distant crossbar)
     - 370 ps
     - 348.7 ps
     - 332 ps
   * - ``l2f_*``, ``l2w_*`` (adjacent L2)
     - 300 ps
     - 418.7 ps
     - 399 ps
   * - ``ring_in_*``, ``ring_out_*`` (on ``ring_clk``)
     - 1.6 ns
     - 2,378 ps
     - 2,265 ps

A shader input therefore goes straight into a flop at the pin, and a shader output leaves a flop at the pin. Between partitions, both ends are flops. We give each partition about 200 ps of the stage at a port (clock to output pin, or input pin to setup) and the top's wire and buffers the rest, about 280 ps. The partitions' port budgets are written into their constraints at RTL freeze from the routed top's delays (see Partition port budgets).

Macro paths. The one Liberty view of the macro is typical (TT, 25 C), so the constraints derate its delays and its setup and hold checks by 10%, and figures that rest on it are estimates. Its read takes 218 ps from ``rclk``, 240 ps derated, so a read path has 684 - 240 - 30 = 414 ps for the wire and the first flop's setup while keeping the 30 ps of slack that functional macro paths must keep. The macro's input setup is 50 ps, 55 ps derated, which leaves 684 - 55 - 30 = 599 ps for the input flop, the BIST multiplexer and the wire. Nothing stands between a macro output and its first flop.

The functional hold repair puts delay cells on the macro input nets behind the test multiplexers, and the BIST paths share those nets. In the slice's routed layout (run route-7) 2,197 of the 2,304 macro input pins have one to three of them, about 150 ps at the slow corner on the median pin and 283 ps at most. A BIST path must therefore start close to its macros. The BIST controller keeps its macro input registers in copies, one for each group of macros that stand together, and each copy is placed beside its group:

- The slice has eight copies, one for each facing pair of macros (banks 0 and 2, or 1 and 3, of one column), fenced over the back half of the pair's eastern macro, so that the gap and its mouth stay with the functional input cells.
- The intake has one copy for its facing pair.

The wire from the controller's sequencer to a copy lies on an ordinary one-cycle path between flops, which has no macro setup and no hold cells on it.

Clock pin slew. Sign-off holds every clock pin to 60 ps at the typical corner. On the routed top of setup-5, the slow corner read 1.15 to 1.34 times the typical slew at the same register clock pins (1,167 pins over 40 ps, our OpenSTA session on the flow's SPEF), and sign-off's extraction read the worst pin 4.4% slower than the flow's (66.9 against 64.1 ps). The flow therefore holds the top's register clock pins to 60 x 1.15 / 1.044 = 66 ps at the slow corner, and takes 65 ps (clock_pin_slew_target). The clock tree stage and the final report fail above it.

Crossings between ``ring_clk`` and ``clk``, and the asynchronous resets, are bounded to one core period (0.74 ns).

Resets. ``rst_n`` (core) and ``ring_rst_n`` (ring) are asserted asynchronously. The top synchronizes each into its own domain and into the other, and sends every copy to every partition through the same number of pipeline flops (two), so that all partitions leave reset in the same cycle of each clock. Partitions take them as synchronous inputs, and only the synchronizers use reset flops. What each reset clears, and what the ports do around a reset, is in the interface specification, section Clocks and resets. Two rules from the protocol models bind them:

- The ring copy of a core reset asserts within two ``ring_clk`` periods (8 ns) after ``rst_n`` falls. It must clear the ring half of every ring-to-core handshake before the core half performs again, or an access is performed twice. The core reset lasts at least 16 ``clk`` cycles (11.9 ns), and the core side of a ring stop then waits 31 more cycles before its first access, so the core half performs again at least 47 x 0.74 = 34.8 ns after ``rst_n`` falls.
- Power-on is both resets asserted together, and it also clears the L2 link state (the ``l2w`` credit count and the fill tag). The L2 must reset its end of both links at the same time. Overlapping a core reset and a ring reset at any other time would clear the link state while L2 still holds lines and fill responses, so software never does it.

Floorplan
---------

Areas
~~~~~

Each level's area is its cell estimate at 0.10 um2 a cell, plus its macros (8.36 x 33.6 = 280.9 um2 each), over its starting utilization:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Macros
     - Cells and macros
     - Utilization
     - Area
   * - ``oau_slice``
     - 50,000 x 0.10 = 5,000 um2
     - 16 x 280.9 = 4,494 um2
     - 9,494 um2
     - 62%
     - 15,313 um2, with the notch 16,200 um2
   * - ``oau_intake``
     - 60,000 x 0.10 = 6,000 um2
     - 2 x 280.9 = 562 um2
     - 6,562 um2
     - 57%
     - 11,500 um2
   * - ``oau``
     - 30,000 x 0.10 = 3,000 um2
     - none
     - 3,000 um2
     -
     - east strip, west-column regions, channels

The slice is a strip of about 260 x 62 um, with its 16 macros in one row along it (16 x 8.36 = 134 um of macro width) and the notch described below. The intake is about 80 x 145 um, a width set by its wiring (DR-12, below).

Die. Four slices stacked south to north with three channels of about 5.7 um make 4 x 62 + 3 x 5.7 = 265 um, and the 1.4:1 aspect gives 1.4 x 265 = 371 um. Our first estimate is 370 x 265 um (98,050 um2). West to east it holds the intake column (80 um), the slices (260 um) and the east strip (25 um) with narrow channels between them. The partitions take 4 x 16,200 + 11,500 = 76,300 um2, and the top's 3,000 um2 of cells spread over the remaining 21,750 um2 (east strip 25 x 265 = 6,625 um2, the west column above and below the intake, and the channels).

These are estimates. The outline is derived by the floorplan scripts from the synthesized areas and these utilizations, and is fixed at RTL freeze. The present outline and the measured areas are in the runs table.

The first synthesis gave far fewer cells in a slice and more in the intake than estimated. The intake then faces all four slices from the west column, so every slice takes its record port straight across the channel. With a slice's width set by one row of macros east of the notch and room between facing macro pins, its starting utilization fell to 44%.

A third floorplan, with the macro row on both sides of the notch and the slice's west edge set by the intake's width, holds the slice at 62.0% (221.1 x 53.5 um, die 353.1 x 252.3 um). The runs record on the slice's utilization compares the three attempts. Since the BIST controller keeps its macro inputs in two-bit copies, the slice's area at 62% no longer leaves the 6 um pin channel between facing macros, so the outline widens the slice to its macro row, which starts it at 61.8% (220.4 x 53.5 um, the same die).

Placement
~~~~~~~~~

- Slices: four strips stacked south to north. Record data enters a slice at its west edge, release data leaves at its east edge. The orientation (R0 or mirrored) of each copy is the floorplan's choice.
- Intake: in the west column, centred on the stack, with the shader pins on the die's west edge in front of it. The regions above and below it hold the top's ring stop, BIST sequencer, reset synchronizers and scan pin logic.
- East strip: about 25 um wide, with the top's release assembly, sequencer and L2 port flops, each slice's accumulator lane beside that slice, and the L2 pins on the die's east edge.
- Macros: in each slice one row of 16 along the strip, pins facing the logic that feeds them and clear of the notch. In the intake, the two ticket queue macros stand near the reservation logic.
- Channels between partitions are at most 10 um wide.

Pins per edge
~~~~~~~~~~~~~

Pins on the west and east edges use the horizontal layers M4 (pitch 0.048 um) and M6 (0.064 um), those on the south edge the vertical layers M5 (0.048 um) and M7 (0.064 um), from the kit's technology LEF. We count a pin site on every second track, which leaves the others for wires that pass the edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Length
     - Tracks (M4 + M6)
     - Sites (half)
     - Share
   * - Slice west (``wr_*``: 1 + 8 + 256 + 32 + 32)
     - 329
     - 62 um
     - 1,291 + 968
     - 1,129
     - 29%
   * - Slice east (``rd_*``, ``rel_*``: 1 + 8 + 1 + 512)
     - 522
     - 62 um
     - 1,291 + 968
     - 1,129
     - 46%
   * - Intake west (``rsv_*`` 148, ``rec_*`` 1,122)
     - 1,270
     - 145 um
     - 3,020 + 2,265
     - 2,642
     - 48%
   * - Die west (shader ports)
     - 1,270
     - 265 um
     - 5,520 + 4,140
     - 4,830
     - 26%
   * - Die east (``l2w_*`` 1,202, ``l2f_*`` 164)
     - 1,366
     - 265 um
     - 5,520 + 4,140
     - 4,830
     - 28%

The same count with line interleave gave 1,160 pins on a 58 um slice edge against 1,057 sites (DR-14). The ring, clock, reset and scan pins (34 + 4 + 2 + twice the chain count) stand on the south edge, with 7,708 M5 and 5,781 M7 tracks across 370 um.

Intake wiring
~~~~~~~~~~~~~

The compaction shifts (1 to 16 lanes) cross 992 wires at the worst horizontal cut and the rotation shifts (1 to 64 bytes) about 1,016 more, about 2,000 in all (DR-12). The vertical layers offer 1/0.036 + 1/0.048 = 48.6 tracks per um on M3 and M5. A 46-um column has 2,236 tracks and would be full. Keeping the shifts to about half the vertical tracks needs 2,000 / (0.5 x 48.6) = 82 um, so the intake is at least 80 um wide. The first floorplan counts the wires per cut before the intake's shape is fixed.

Keep-out and notch
~~~~~~~~~~~~~~~~~~

The chip's thermal monitor needs a 30 x 30 um keep-out (placement and M1 to M6) centred 40% across and 55% up from the southwest corner, at (148, 146) um in the first estimate. Its lower edge, at 131 um, falls in the channel below the third slice (130 to 135 um), and it reaches about 25 um into that slice. Because the slice is one hardened design, every copy reserves the same notch at its south edge with placement and routing blockages on M1 to M6, and the top blocks the keep-out too. The notch costs about 30 x 25 = 750 um2 in each of the other three copies, against a second slice design with its own hardening and sign-off.

Beside the notch, 62 - 25 = 37 um of slice height remain. At a vertical cut there, at most the write data for the macros east of it and the release data from the macros west of it pass, 329 + 512 = 841 wires at the very most (about 820 once the control pins that turn off are left out). That height holds 37/0.048 + 37/0.064 = 771 + 578 = 1,349 M4 and M6 tracks, so the notch leaves the slice at about 62% of those tracks in the worst case. M2 adds about 1,000 more, mostly for cell pins. With line interleave it had been 1,118 wires in 28 um against about 1,020 tracks (DR-10). The first floorplan counts the wires at that cut.

The keep-out cuts the channel below the third slice on M1 to M6. The top's east-west nets use the other channels, widened up to 10 um where needed (DR-11). M7 crosses the keep-out.

Layers
~~~~~~

Partitions route up to M6 and the top up to M7. Partition pins are on M4 and M6 on the west and east edges, and on M3 and M5 on the north and south edges.

Power grid and IR drop
----------------------

The grid has M1 and M2 rails in every partition, M5 and M6 straps in the partitions, and M7 to M9 at the top, which feeds the partitions through their M6 straps. The top's M7 straps stand at a pitch of 10.8 um, at an offset that both levels take from the die stack, and each partition's supply pins are pieces of its M6 straps, one centred under each top M7 strap of its net (111 a net in the slice, 208 in the intake). The top's grid stage fails if a piece lies under no strap. Sign-off feeds a block's current into the centres of its pin shapes, so whole straps as pins put that current up to 5 um of M6 from a strap (12.0% of drop at the top on route-11).

Under its own cells the top has a mesh of its own, as the partitions do: M5 straps at a pitch of 2.7 um joined to the M7 straps through M6 straps at 5.4 um. Without it the top's rails reached M7 through one via stack at each M7 strap, 10.8 um apart, and sign-off read 2.09% on VDD and 2.03% on VSS (setup-5), all of it at the east strip's clock leaf buffers. Such a buffer draws up to 29 uA (20 uW at 0.7 V in signoff-3). Its M1 and M2 rails together have 28 ohm/um, a stack from M2 to M7 has 66 ohm (one cut each on V2 to V6) and one to M5 46 ohm. Midway between M7 stacks a buffer drops 29 uA x (28 x 5.4 / 2 + 66 / 2) = 3.1 mV, and the six or more that stood in neighbouring rows beside the slices shared the same stacks. With M5 straps every 2.7 um the rail between stacks is a quarter as long and each buffer has four times the stacks: 29 uA x (28 x 1.35 / 2 + 46 / 2) = 1.2 mV. The M6 straps, each on a rail of its own net, feed every M5 strap within 2.7 um, where the M5 strap's 3.9 ohm/um adds under 0.1 mV. The M5 straps stand between the M7 pairs, so that neither meets the other net's stacks.

The mesh keeps off every signal pin that it would wall in. M6 stays out of the 6 um gaps beside the partitions' east and west edges, whose M4 and M6 pins take nearly every track, except under the M7 pairs there, whose stacks feed the gaps' rails. M5 stands over a micron off those edges and 2 um off the die's east edge, and M6 5.5 um, since the L2 pins are on M4 and M6. M5 also keeps off the M3 and M5 pins on the die's and the intake's south edges. The grid stage fails if a mesh strap lies over a partition.

The flow reads the drop in the placement stage's report, at 0.1 toggle rate with each partition at the power of its own sign-off run, and in our own estimate on the clock tree stage's placement with every cell at the power that sign-off measured. That estimate read 2.57% and 2.27% without the mesh where sign-off read 2.09% and 2.03%, about 20% more, and 1.27% and 1.18% with it. Sign-off then read 0.54% on VDD and 0.47% on VSS (mesh-1), at the slices' supply landings, with the top's own cells under 0.43%.

Static IR drop is held within 2.5% per rail (VDD and VSS each), read as sign-off reads it, at the typical corner (0.70 V) with the workload's power. The drops of the two levels add at a cell, so we share the limit between them:

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 0.70 V
   * - Each partition, from its own pins to its cells
     - 1.0%
     - 7.0 mV
   * - Top, from its supply to the partition pins and its own cells
     - 1.5%
     - 10.5 mV
   * - Total per rail
     - 2.5%
     - 17.5 mV

Each macro is counted at 1.2 mW: 19.2 mW in a slice, 2.4 mW in the intake, 79.2 mW for all 66, which alone draw 79.2 / 0.63 = 126 mA. The logic's share comes from the activity of the workload run and is measured at the first power-grid run of each level (see the runs table).

Test
----

BIST. One controller in each partition runs a march test through the write and read ports of all its macros in parallel. The test is March C- over two data backgrounds (about 20 operations a word) followed by two masked-write elements (4 more), about 24 x 128 = 3,100 cycles at one operation a cycle. The top's BIST sequencer starts all five controllers and collects done and fail, both reached over the ring. The limit is 20,000 core cycles and the plan about 4,000. The BIST run prints the measured figure. A BIST start first drops ``rsv_req_ready`` only, keeps ``rec_ready`` up until no ticket is in flight and no fill or write-back is out, then drops ``rec_ready`` and runs (DR-09, DR-15).

The march data and masks repeat every two bits, so a copy of the macro input registers holds the 7-bit address, the two enables and two bits each of data and mask (13 flops), and each of the 64 data and mask pins of a macro takes one of those bits after the flop. The copies add no cycle. A read is compared two cycles after it is issued, from a read enable and an expected pair that the compare pipeline keeps for itself.

Test multiplexers stand only on macro inputs, in ``oau_rf128x64``, and nothing stands between a macro output and its first flop. Functional macro paths keep 30 ps of setup slack (see Clocks, resets and modes).

Scan. Full scan, with chains stitched by placement within each partition, at most 1,000 flops a chain, and the ``ring_clk`` flops on chains of their own. A level needs ceil(core flops / 1,000) + ceil(ring flops / 1,000) chains. The flop counts are measured at first synthesis (see the runs table), and the chain counts are set in ``oau_pkg``. Scan ports are declared in the RTL of every level and tied low until the chains are stitched. ``test_mode`` bypasses the reset synchronizers and enables the clock gates.

Protocol models
---------------

The ordering protocol was model-checked in Murphi before its RTL, with two models in ``model/``. ``make model`` runs them outside CI with the rumur model checker. It checks every configuration below and then builds each broken variant listed in ``model/model.mk``, which must fail on the check that names its fault. Both models have a constant ``FAULT`` that is 0 for the design.

Message model
~~~~~~~~~~~~~

``oau_messages.m`` models the messages between waves, the unit, software and L2: reservation, fill read with tag, victim and flush write-back, fill response, record, completion, descriptor, commit (the head back to the intake), L2 line, credit, ring frames (flush and BIST start) with the two halves of their handshake, and the three resets (core alone, ring alone, power-on). L2 serves ``l2f`` in order and holds the counter words. A second unit is abstract. While it owns a counter, it advances the counter word in L2. Each rule is one message or one step, so every interleaving of the parts is explored. A message that arrives where the receiver does not expect it stops the run as an error.

It checks these properties:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Property
     - Check
   * - Ownership
     - A counter owned by another unit is neither cached here nor has a write-back of it queued in L2, and no write-back lands on it.
   * - Data
     - Offsets handed out for one counter never overlap, a fill installs the value of the counter it read, a counter word never moves backwards, L2 receives exactly the reserved bytes of each ticket once, each released line carries the record of the reservation that its descriptor names, and a line is poisoned exactly when one of its records had a parity error.
   * - Order
     - Tickets are released in ticket order, complete tickets lie between head and tail, and descriptors stay in step with the head.
   * - Credits
     - Lines in L2 plus credits held never exceed the grant.
   * - Ring
     - No access is performed twice.
   * - Deadlock
     - Every run ends with every reservation released and traffic stopped. Runs are finite (each run has a budget of reservations, frames and resets), so a state with nothing left to do that is not quiet is a deadlock. A rule that gives up the remaining resets makes a hang that only a reset would end show as one.

The model has two counters, one cache entry, two waves, two tickets, two ``l2w`` credits, an L2 queue of two requests, two fill tag values, and a counter range of three 64-byte units with lines of two units (so a reservation of up to two units makes one or two lines, and neighbours share lines). The full combination ran past five minutes, so the model is run in three configurations that each add one group of events to the traffic:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Adds
     - States
     - Time (4 threads)
   * - traffic
     - four reservations of 0 to 2 units, parity errors, duplicate records, merging of neighbour lines
     - 12,561,115
     - 47 s
   * - ownership
     - two reservations, one ring frame (flush or BIST), counters moving to the other unit and back, a descriptor queue of one entry
     - 3,586,316
     - 14 s
   * - resets
     - two reservations, one ring frame, one core reset, one ring reset, one power-on, the reservation hold
     - 4,357,178
     - 30 s

Reservation pipeline model
~~~~~~~~~~~~~~~~~~~~~~~~~~

``oau_reservation.m`` models the reservation pipeline cycle by cycle. One rule firing is one clock edge, with the cycle's inputs (a request offered, ``rsv_rsp_ready``, L2 serving its oldest request, a flush command) chosen freely. It holds the five stages of the plan, the CAM with its entries and least recently used order, the miss with its victim write-back, fill read, install and replay, the flush, the response queue, and only the stalls and bypasses stated above. A reference counts each counter in request order. It checks that every response offset equals the sequential result, that no update is lost (the newest value of each counter, in its entry, a queued write-back or L2, plus the sizes not yet added equals the sequential count), that a counter is cached once, and that a fill installs the counter it read.

The model has three counters, two entries, sizes 0 to 2 with values modulo 3, three response slots (five in the design, and three already let two requests on one counter follow each other) and an L2 queue of two. It explores 6,364,818 states in 82 s on 4 threads.

What the models found
~~~~~~~~~~~~~~~~~~~~~

- A flush that ends once its write-backs are sent does not make a counter safe to move if L2 can hold an accepted write-back that other units do not yet see. The model's L2 holds accepted requests in a queue, so a write-back can still wait there when the counter moves to the other unit (broken variant ``flush-without-read``). The interface specification rules this out, because L2 must make a write-back that it has accepted on ``l2f_req`` visible to every later access from any unit (section Counter cache and the fill port, and the integration notes, section L2 requirements). The design's flush therefore ends once L2 has accepted its last write-back. The top reports each request accepted on ``l2f_req`` back to the intake, which counts the requests not yet accepted, and the end of the flush, the fall of ``STATUS[16]`` and the reopening of reservations wait for that count to reach zero. The L2 link state is the ``l2w`` credit count and the fill tag.
- The message model's flush differs from the design's, since its L2 keeps no such rule. It ends on the response of a fill read sent behind its write-backs, which shows that L2 has performed them, because L2 serves ``l2f`` in order. It sends that read only while a write-back flag is set, which each write-back sets, a matching fill response clears and only power-on resets. The design has neither the read nor the flag.
- A core reset loses every counter value held in the CAM since its last write-back. Software must rewrite the counter words of the buffers that the unit held before they are used again, and withdraw any reservation for such a counter that was held on ``rsv_req`` across the reset. In the design a write-back that L2 accepted before the reset is already visible, and one that the reset cut off in the fill path never reaches L2, so the rewrite needs no flush after the reset. The model's software does both, and rewrites only after a flush that followed the reset has ended, because the model's L2 may still hold an older write-back.
- A late record (a duplicate, or one from before a core reset) is dropped only while its ticket number has not been handed out again. Once it has, the record is taken for the new reservation and the new wave's own record is dropped as a duplicate. The unit cannot tell them apart. Duplicates must reach the unit before 256 more reservations. After a core reset the ticket numbers restart at 0, so the first reservation after it reissues the number of any old ticket (DR-18). Reservations are therefore held after a core reset alone until software clears ``CONTROL.reset_hold``, which it does once no wave holds an old ticket or record. Power-on clears the hold, because no shader survives it. The message model's software clears the hold only then, and without the hold (broken variant ``reservations-open-after-reset``) it takes a record held on ``rec`` across the reset for the reissued ticket 0.
- Fill tags must outnumber the reads that L2 can hold at once. Each abandoned read needs a core reset, so 8-bit tags are ample. With one tag value the stale response is installed (``narrow-tag``).
- The ring rule stated under Clocks, resets and modes is needed. Without it a frame is performed twice (``ring-half-kept``).
- The design review's fixes hold, and each breaks when undone: the stale tag taken (DR-06, ``stale-tag``), credits cleared at a core reset (DR-07, ``credits-cleared``), no record table (DR-05, ``no-record-table``), ``rec_ready`` dropped at the BIST start, which deadlocks with a wave holding a reservation (DR-15, ``bist-closes-records``), and poison taken from the descriptor (DR-16, ``poison-in-descriptor``).
- The bypass is needed for back-to-back hits (``no-bypass``), and a flush must wait for the pipeline to drain (``flush-without-drain``).
- The victim write-back may read the CAM in the cycle the miss is found, before the add of the request ahead is written, because that request's entry was made most recent at its compare. If the least recently used order were touched only at the add, the victim could be that entry and its update would be lost (``late-lru``). Hence the rule given under Pipelines.

What had to be decided, besides the above:

- A miss stalls the pipeline and no request is accepted while it is served. The ticket stall counts tickets against the intake's copy of the head, which lags the top's.
- The descriptor may reach the top before the record, so nothing that a record decides (poison) may travel in the descriptor.
- The message model merges two tickets at most in one line. A third ticket in the same L2 line is sent as a line of its own, with disjoint byte enables. The RTL merges up to ``MERGE_LIMIT`` = 4 (see Latency budgets), which the model's two tickets do not reach.
- Power-on returns the whole system, L2 included, to its start.

What they leave out
~~~~~~~~~~~~~~~~~~~

- The events are not combined across the three configurations. Parity errors and duplicates only meet plain traffic, counter moves never meet a reset, and each run has at most one ring frame, one reset of each kind and two to four reservations.
- The record path's contents: compaction, rotation, exact bytes, lane masks and the byte enables inside a line. Data is modelled by which reservation wrote a ticket's lines.
- Timing: ``REC_LATENCY``, the read-after-write spacing in the slices, the find-first, the 5-cycle and 12-cycle bounds and the credit loop. A record's acceptance is one step, the BIST run is one step, and reservation responses are taken at once.
- The ring carries only flush and BIST start frames, with no register side effects. Frames passing a stop are not modelled. Software's write that clears ``CONTROL.reset_hold`` is one step, not a ring frame.
- The other unit is abstract, and overlapping core and ring resets outside power-on are not modelled (software never does it).
- The reservation model has no resets, no ticket allocation or ticket stall and no BIST hold, and follows the plan's stage split (the entry written at the add). A split that writes the entry a stage later is not modelled. Its ``rsv_req_ready`` falls in the cycle of a flush command, while the design's is a register and falls a cycle later, so the design's flush also waits until ready is low and serves a request accepted in its first cycle before its write-backs.

Counterexamples become testbench cases. Each broken variant's trace is in ``build/model/fault-NAME/verifier.log`` after ``make model``.
