Integration notes
=================

The ordered append unit is delivered as one hard block, ``oau``, with its five partitions (``u_intake`` and ``u_slice0`` to ``u_slice3``) already placed inside it. The ports and registers are specified in the interface specification (Ordered append unit: interface), and the floorplan, clocking and budgets are derived in the plan (Ordered append unit: plan).

These notes describe release 1.2. Its hand-off is made by a clean build of every level, followed by the sign-off command on the slice, the intake and the top under the release bars and by our own checks (``make signoff SIGNOFF_FLAGS=--release``, run signoff-16 at commit 25248cd, run record Release 1.2). The figures below are those of run signoff-15, the same build at commit 24a826e with the sign-off record renewed, which signoff-16 repeats byte for byte in every routed DEF (run record Flush, first flops and macro check derate). Every figure names its run, and where a figure is read from a hand-off file, the file is named.

Hand-off views
--------------

``make handoff`` writes the views of every level into ``build/handoff``, one folder a level (``oau``, ``oau_intake``, ``oau_slice``), and ends with a check that lists every expected file that is missing or empty (none of the 57 in signoff-15). The top's abstract is the flow's with the thermal monitor's keep-out cut out of it (see Thermal monitor keep-out).

.. list-table::
   :header-rows: 1

   * - File in ``LEVEL/``
     - Content
   * - ``LEVEL.gds``
     - Layout, with the partitions' GDS merged into the top's. The register file has no layout in the kit, so its 66 instances are empty cells that the macro's own GDS must fill.
   * - ``LEVEL.lef``
     - Abstract: outline, pins, and obstructions over every layer that the level uses. The top's leaves the keep-out open on M1 to M6.
   * - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``, ``LEVEL_typical.lib``
     - Timing views at SS 0.63 V 100 C, FF 0.77 V 0 C and TT 0.70 V 25 C, each written in a session of its own from the routed layout and its parasitics.
   * - ``LEVEL_slow.insertion.tcl`` (and fast, typical)
     - Mean clock arrival at the level's own registers, for ``clk`` and ``ring_clk``.
   * - ``LEVEL.v``, ``LEVEL.spef``
     - Routed netlist and its extracted parasitics.
   * - ``constraints/``
     - The SDC of each mode (``LEVEL_func.sdc``, ``LEVEL_bist.sdc``, ``LEVEL_shift.sdc``), the level's port budgets (``LEVEL_ports.tcl``) and the files that they source.

Beside the level folders stand the notes on the partitions' port budgets (Partition port budgets), the test map (Test map) and these notes.

Outline and pins
----------------

The block is a rectangle of 353.088 x 252.288 um (1.40:1, east-west), the ``SIZE`` of ``oau.lef``. Its signal pins are on three edges, and the north edge has none. Positions below are measured from the southwest corner along the edge, read from ``oau.lef`` of signoff-15 (pin centres). Every level was laid out anew for this release, so the shader, fill response and reset pins stand elsewhere than in release 1.1.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Position
   * - West
     - ``rsv_*``
     - 148
     - M4, M6
     - 79.6 to 126.7 um
   * - West
     - ``rec_*``
     - 1,122
     - M4, M6
     - 46.1 to 232.0 um
   * - East
     - ``l2f_req_*``
     - 98
     - M4, M6
     - 63.6 to 75.7 um
   * - East
     - ``l2f_rsp_*``
     - 66
     - M4, M6
     - 186.3 to 198.5 um
   * - East
     - ``l2w_*``
     - 1,202
     - M4, M6
     - 0.6 to 251.6 um
   * - South
     - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``
     - 4
     - M5, M7
     - ``clk`` at 124.6 um, ``ring_clk`` at 22.8 um, ``rst_n`` and ``ring_rst_n`` at 29.8 and 31.6 um
   * - South
     - ``ring_in_*``, ``ring_out_*``
     - 34
     - M5, M7
     - 0.9 to 94.8 um
   * - South
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 126
     - M5, M7
     - 0.8 to 352.2 um

The block routes signals up to M7, and its power grid takes M7 to M9. ``oau.lef`` obstructs M1 to M9 over the whole block except the keep-out, so the chip may route over the block only above M9, and inside the keep-out on M1 to M6.

Thermal monitor keep-out
------------------------

The chip's thermal monitor sits in a 30 x 30 um keep-out from (126.235, 123.758) to (156.235, 153.758) um, which centres it at 40.0% across and 55.0% up from the block's southwest corner (the top's placement and routing blockages, ``BLOCKAGES`` of the top's routed DEF). No cell is placed there and nothing is routed on M1 to M6. Its lower 9.3 um fall in the channel between ``u_slice1`` and ``u_slice2``. The rest lies over the notch at the south edge of ``u_slice2``, which every slice reserves with blockages of its own on M1 to M6.

No signal wire of the top crosses the keep-out on any layer, M7 included. The power straps of the top's grid on M7, M8 and M9 and their vias between them do cross it, and no via of the grid reaches down to M6 there. The hand-off step counts no signal shape of the routed top inside the box in signoff-15, and supply shapes on M7, V7, M8, V8 and M9 only.

In ``oau.lef`` the keep-out is a hole in the obstructions of M1 to M6. Each of these layers is obstructed by four rectangles around the box, 88,179.865 um2 of the block's 89,079.865 um2, as the LEF reader reads the hand-off of signoff-15. M7 to M9 and the implant layers (``LVTN``, ``LVTP``, ``RVTN``, ``RVTP``) stay obstructed over the whole block, and the abstract has no obstruction on any cut layer. The pins are exactly those of the flow's abstract.

The flow's abstract closes every layer that the block uses over the whole block. An abstract written without that option still covered the keep-out on M1 to M6 when we tried it, so ``make handoff`` cuts the hole as a step of its own, and the flow's view in the build stays as written. The step takes the box and its layers from the routed top's placement blockage and the routing blockages laid over it, with the cut layers between those layers. It then fails, and the hand-off has no ``oau.lef``, in any of these cases:

- A cell, signal wire, supply shape, pin or fill of the top lies inside the box on one of those layers.
- The part of ``u_slice2`` inside the box (its notch) holds any of these in the slice's own routed layout.
- The flow's abstract has no obstruction on M1 to M6, or one that is not a plain rectangle, or a pin shape inside the box on these layers.
- The LEF reader reads back other pins, changed obstructions on another layer, or anything other than the block less the box on M1 to M6.

``make handoff-cases`` shows it failing on a top with a signal wire on M4 across the box's west edge, on a slice with one in its notch, on an abstract without an M3 obstruction and on one with a pin shape inside the box.

A LEF macro cannot have a hole in its outline, so the ``SIZE`` of ``oau`` still covers the keep-out. The chip flow must let the monitor stand over the block's outline, and must not take the implant obstructions for a placement blockage.

Supplies and static drop
------------------------

The supplies are ``VDD`` and ``VSS``, at 0.63 V at the slow corner and 0.70 V at the typical corner. They land on the block's M9 straps, which are its supply pins in ``oau.lef``. Each net has 33 straps, 1.6 um wide, over the whole height of the block, at a pitch of 10.8 um. ``VDD`` is centred at x = 5.14 + 10.8k um and ``VSS`` at x = 2.54 + 10.8k um (k = 0 to 32). Sign-off fed every strap, so the chip's grid must land on every strap of both nets to keep the drop measured below.

The specification allows 2.5% of static drop per rail inside the block. Sign-off takes the drop at the typical corner (0.70 V) with the power of the workload run, so 1% is 7.0 mV. It feeds every M9 pin shape at the supply, so that limit counts from the block's M9 straps to its cells. Any drop in the chip's grid above them comes on top of it and belongs to the chip's own budget. The limit is shared out between the levels in the sign-off limits:

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured, VDD / VSS (signoff-15)
   * - Top, from its M9 straps to its own cells and the partitions' pins
     - 1.5%
     - 0.55% / 0.47%, worst under ``u_slice3`` and ``u_slice1``
   * - Each slice, from its pins to its cells
     - 1.0%
     - 0.55% / 0.53%
   * - Intake, from its pins to its cells
     - 1.0%
     - 0.63% / 0.65%
   * - Sum per rail
     - 2.5%
     - 1.18% / 1.12%, the top's worst plus the intake's

Every level keeps within its share. The sum is an upper bound, because the levels' worst points need not lie over one another. The drop at the partitions' pins was not measured on its own.

Sign-off's power check of signoff-15 reads 706.4 mW for the whole block (``power_mw`` of the top), on the workload run at the 740.7 ps period and the typical corner, about 1.01 A at 0.70 V. The top counts each slice at the 155.4 mW and the intake at the 67.0 mW of their own runs. The register file's power is only what its Liberty view and the specification's 1.2 mW a macro state, so the power and the drops above are estimates.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Use
   * - ``clk``
     - 740.7 ps (1.35 GHz at SS, 0.63 V, 100 C)
     - Core clock of every partition and of the top.
   * - ``ring_clk``
     - 4.0 ns (250 MHz)
     - Register ring, asynchronous to ``clk``. Every path between the two clocks inside the block ends in a two-flop synchronizer or carries a field held stable under a synchronized handshake, so the chip needs no phase relation between them.
   * - both, in scan shift
     - 10 ns (100 MHz)
     - Shift clock. The ``ring_clk`` chains shift on ``ring_clk`` and all others on ``clk``, so both ports must be clocked during shift.

The insertion delay is the mean clock arrival at the top's own registers, midway between early and late arrival, from the clock port with no driving cell. The top's clock trunk balances every partition's registers (its clock pin's arrival plus the partition's own insertion) to the same target at the slow corner (see the run record Top clock balance after routing). The figures are those of the top's views, ``oau_slow.insertion.tcl``, ``oau_fast.insertion.tcl`` and ``oau_typical.insertion.tcl`` (signoff-15):

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow (SS)
     - Typical (TT)
     - Fast (FF)
   * - ``clk``
     - 524.0 ps
     - 374.5 ps
     - 288.0 ps
   * - ``ring_clk``
     - 333.0 ps
     - 233.7 ps
     - 176.4 ps

With the BUFx2 driver that the constraints put on every input, the clock insertion delay in the top's final report in signoff-15 reads 532.8 ps and 292.1 ps for ``clk`` and 341.6 ps and 180.4 ps for ``ring_clk`` at the slow and fast corners, and sign-off's ``clock_latency_ns`` of the top in signoff-15 reads 532.9 ps for ``clk``.

Port budgets
------------

Every input and output of the top is constrained against the clock edge at the top's own registers (``at_mean_arrival``, the register whose arrival lies nearest their mean), not against the edge at the clock port. The chip's registers at the far end of each port must therefore be clocked in step with the block's registers, that is, later than the block's clock port by the insertion delay above.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Time outside the block, input and output
     - Modes
   * - ``rsv_*``, ``rec_*``
     - ``clk``
     - 370 ps
     - every mode
   * - ``l2f_*``, ``l2w_*``
     - ``clk``
     - 300 ps
     - every mode
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 1.6 ns (``ring_out_*`` 250 ps in shift)
     - every mode
   * - ``scan_in``, ``scan_out``
     - ``clk`` or ``ring_clk``, as their chain
     - 250 ps
     - shift
   * - ``rst_n``, ``ring_rst_n``
     - none
     - asserted asynchronously, every path from them bounded to 740 ps
     - every mode

The minimum delay of every port is 0 ps. The block was closed with a BUFx2_ASAP7_75t_R driving each input and 10 fF on each output, so the chip's drivers must be no weaker and its loads no heavier.

The partitions' own port budgets are written into their constraints and given with their measurement on the routed top in Partition port budgets (sections Budgets-3 and Frozen budgets). They bind only a new layout of a partition or of the top, and 15 of their groups are still open (see Known limits).

Resets
------

``rst_n`` (core) and ``ring_rst_n`` (ring) are active low and may be asserted asynchronously. Each is held low for at least 16 cycles of its own clock, with both clocks running. The block synchronizes each into both clock domains and releases it there. What each reset clears, and what the ports do around it, is specified in the interface specification (section Clocks and resets).

- Power-on is both resets asserted together. It also clears the L2 link state (the ``l2w`` credit count and the fill tag), so L2 must reset its end of both links at the same time. The core domain's first cycle out of reset begins at the 8th rising ``clk`` edge after ``rst_n`` rises, at the latest, and ``rsv_req_ready``, ``rec_ready`` and ``l2f_rsp_ready`` rise together in it.
- A core reset alone clears the core state and keeps the link state and the ring. It sets ``CONTROL.reset_hold`` of the intake, and ``rsv_req_ready`` stays low until software clears it (interface specification, section Reservation hold after a core reset). Software flushes the counters over the ring before a planned core reset.
- A ring reset alone clears the ring stops and any frame in the ring and keeps the core state. The ring domain's first cycle out of reset begins at the 8th rising ``ring_clk`` edge after ``ring_rst_n`` rises, at the latest.

After either reset the core side of every ring stop waits 31 ``clk`` cycles before its first access. A core reset and a ring reset must overlap only at power-on, because an overlap clears the link state while L2 still holds lines and fill responses.

Register ring
-------------

The ring is a daisy chain on ``ring_clk`` through six stops, entered at ``ring_in_valid`` and ``ring_in_data[15:0]`` and left at ``ring_out_valid`` and ``ring_out_data[15:0]``. A frame is three flits (a header and two data flits), and software keeps one frame in the ring at a time. The frame format is specified in the interface specification, section Register ring, and the register map of every stop in its section Registers.

``L2W_STALL_COUNT`` at stop 0, address 0x06, read and cleared like ``LINE_COUNT``, counts the core cycles in which release waits on L2 for a credit. The exact rule is given in the interface specification, section L2 write stall count. A core reset clears it and a ring reset alone does not.

BIST
----

The five BIST controllers, one in each partition, and the 66 macros that they test are listed by instance in the test map. The procedure over the ring:

#. Write 1 to ``BIST_CTRL`` (stop 0, address 0x01). The block first closes ``rsv_req_ready`` and accepts records until no ticket is in flight and no fill or write-back is outstanding. It then closes ``rec_ready``, waits until the record path is empty, and starts all five controllers together.
#. Poll ``BIST_CTRL``, which reads 1 from the start until the ports reopen, or the done bit of ``BIST_STATUS``.
#. Read ``BIST_STATUS`` (stop 0, address 0x02), which holds done, fail, and a fail bit for each partition. The failing macro is read from ``BIST_STATUS`` of the partition's own stop (address 0x0A of intake stop 1, and address 0x01 of slice stops 2 to 5). ``BIST_CYCLES`` (stop 0, address 0x03) gives the core cycles of the run.

A run takes at most 20,000 core cycles from the start of the controllers. The top-level testbench measured 3,589 cycles (2.66 us at 740.7 ps) with every macro passing (``bench_bist_cycles`` of the top in signoff-15). Our faulty-macro check puts a stuck bit into a macro of a slice and one of the intake, and reads both partitions and both macros back as failing over the ring, on the RTL and on the final netlists of every level (run bist-fault-1, passing again in signoff-15). The drain before the start is not bounded, because it waits for every reserved ticket's record, so BIST must not be started while a wave that will never send its record holds a reservation. A core reset during BIST stops it and clears its status, and the window's contents are undefined after a run.

Scan
----

The block has full scan with 62 chains. ``scan_in[61:0]``, ``scan_out[61:0]``, ``scan_en`` and ``test_mode`` stand on the south edge.

- ``test_mode`` is held high for the whole scan test. It bypasses the reset synchronizers, so that the reset pins drive the design directly, and enables every clock gate.
- ``scan_en`` is high during shift and low for capture. Both are low in functional use.
- Chains 0 to 7 are the top's own, 8 to 29 the intake's and 30 to 61 the slices' (eight a slice, in slice order). The ``ring_clk`` chains are 0, 28, 37, 45, 53 and 61.
- The longest chain holds 944 flops, so a full load takes 944 shift cycles, 9.44 us at 10 ns. The test map gives each chain's clock, length and whether ``scan_out`` returns the data shifted in or its complement.
- Every level was laid out anew for this release, so the chains' lengths and polarities differ from release 1.1, and patterns must be generated again from the test map.
- The 8 flops of the top's reset synchronizers are not scan flops. Every other register of every level is on a chain (test map, section Registers without scan).
- ``scan_en`` reaches the flops of each level through a buffer tree of its own. The partitions' trees are kept from the router's repairs, and the top's upper levels are built again after them, so every scan enable flop of the top stands 9 buffers from the port once routed. The floorplan and scan check holds the placed and the routed tree of every level, and passes on all of them in signoff-15.

No test patterns are delivered. The project's scan shift check simulates a shift through every chain of the final netlists of every level, and passes on all 62 in signoff-15.

L2 requirements
---------------

- ``l2f_req`` is served in order, and a write-back that L2 has accepted is visible to every later access to that counter from any unit.
- L2 grants 8 ``l2w`` line buffers at power-on and returns a credit for each line. The block sustains one line a cycle only when each credit comes back in the cycle after its line, and a slower return lowers the rate.

Software rules
--------------

- A counter address belongs to one unit at a time. Before an append buffer moves to another shader engine, software flushes the unit (``CONTROL.flush`` of ring stop 1) and waits until it reads 0.
- A duplicate record is dropped only when it arrives before 256 further reservations have been made. Arriving later, it is taken as the record of the reservation that reused its ticket number.
- After a core reset alone, software rewrites the counter words of the buffers that the unit owned and then clears ``CONTROL.reset_hold``.

Known limits
------------

The sign-off command gives SIGNOFF PASS on every level under the release bars in signoff-16, with the figures of signoff-15:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup / hold, worst mode and corner
     - Verdict
   * - ``oau_slice``
     - +7.5 / +7.5 ps
     - SIGNOFF PASS, 29 passed
   * - ``oau_intake``
     - +2.5 / +5.8 ps
     - SIGNOFF PASS, 29 passed
   * - ``oau``
     - +13.5 / +8.7 ps
     - SIGNOFF PASS, 30 passed

Flat timing across both levels passes in every mode and corner (signoff-15): +13.5 ps of setup in ``func`` and +9.7 ps in ``bist`` at the slow corner, +9.8 ps of hold in ``func`` and +7.5 ps in ``bist`` and ``shift`` at the fast corner.

What is still open, each item listed with its figure in the project's pending list:

- Fifteen groups of the partitions' port budgets, in which the top takes more than the written budget (run budgets-6 on this release's layout). Every partition pin keeps slack at the top, and every partition keeps its own slack, so the misses bear only on a new layout of a partition or of the top. The groups stayed open after three attempts (Partition port budgets, sections Budgets-3 to Budgets-6).
- The slice starts at 60.7% utilization against 62%. Its outline is set by its macro row and did not change when its netlist lost the first flops' multiplexers. This bears on no view handed over.

What rests on estimates:

- The register file has a typical Liberty view only. The constraints derate its delays and its setup and hold checks by 10% at every corner, and every figure that rests on it (the macro paths, sign-off's slack at the slow and fast corners, and the partitions' and the top's timing views at those corners) is an estimate.
- The power and the static drop rest on the register file's Liberty view and the specification's 1.2 mW a macro (see Supplies and static drop).

Limits of the views:

- The register file's GDS is an empty cell (see Hand-off views).
- Each level's SPEF is one extraction with the platform's extraction rules, read at every corner, so the timing views have no RC corners of their own.
- The timing views leave out path exceptions that use ``-through`` or ``-to`` (a warning of every view session), so a view can be tighter than the level's own timing.
- The keep-out is open in the top's abstract on M1 to M6 only. The block's outline, its implant obstructions and its M7 to M9 obstructions still cover it (see Thermal monitor keep-out).
- Sign-off judges the partitions' abstracts at the top. Its macros check passes 11 of 11 items in signoff-15, the LEF, Liberty and RTL of both partitions among them. No check judges the top's own abstract, which has no level above it in this project.
- The port constraints source the sign-off command's SDC helper for ``at_mean_arrival``. A chip flow without it must give the ports the same reference by a clock latency taken from the insertion delays above.
