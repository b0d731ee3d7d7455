Partition port budgets
======================

Each partition is laid out and signed off alone, against the input and output delays in ``constraints/oau_slice_ports.tcl`` and ``constraints/oau_intake_ports.tcl``. A budget counts from the mean clock arrival at the partition's own registers (``at_mean_arrival``), so it is the time that the top may take on its side of the pin: from the far register's clock to the pin for an input, from the pin to the far register's setup for an output. At RTL freeze the budgets are taken from the routed top. This note gives the figures of the first such measurement, the budgets that follow from them, and those written into the constraints at RTL freeze. A new budget outside a partition's own slack needs that partition laid out again.

How the figures are taken
-------------------------

``make port-budgets`` (``scripts/port_budgets.py`` with ``scripts/port_budgets.tcl``) runs OpenSTA sessions at the slow corner:

- one for each partition on its own routed netlist and SPEF with its own SDC, which reads every ``set_input_delay`` and ``set_output_delay`` as the SDC makes it, and the partition's own slack at each port;
- one on the routed top with its SPEF and the partitions' timing views, which gives the arrival and the required time at every partition pin.

Every ``-max`` delay statement of a ports file is one budget group, named by the capitals comment above it. The scan groups are judged in ``shift`` and all others in ``func``. The ``bist`` mode has the same budgets and is not measured on its own.

At the top, a partition's registers see its clock at the partition's clock pin plus the mean insertion inside it, which the view's ``*_slow.insertion.tcl`` gives. From that mean:

- the time before a pin is its latest arrival less the mean;
- the time after a pin is the period less the 22 ps setup uncertainty and less the pin's required time, counted from the mean.

For an input the top's side is the time before the pin and the partition's side the time after it; for an output the other way round. On one pin the two sides, the uncertainty and the slack at the pin add up to the period, within the clock reconvergence credit and the 5% derates (about 10 ps). A group's figures are the worst over its pins in every instance, and the worst pins of the two sides are often not the same pin. The own slack is the partition's worst slack at the group's ports against its present budget, counted as sign-off counts it from the register that ``at_mean_arrival`` picks (its late arrival). In the slice that register's late arrival is 397.1 ps, against a mean of 371.6 ps.

The check fails when it cannot find a group, a data port without a budget, a view, an insertion or a report line it can read, and when the top takes more than a group's budget, unless ``signoff/pending`` lists the group under ``port_budget/LEVEL/MODE/GROUP``. ``make port-budgets-cases`` shows each of these on a small design (``tests/cases/budgets/``).

Rule for a proposed budget
--------------------------

- Where the top takes more than the budget, the budget is raised to what the top takes, rounded up to 10 ps. The partition then keeps its own slack less the raise. Where that is negative, the partition must gain it, and a new layout of the partition follows.
- Where the partition misses its budget and the top leaves part of it unused, the budget is lowered to what the top takes.
- Where a group holds ports whose top and partition sides differ widely (a reset beside a BIST start, fill requests beside descriptors), one figure cannot fit all of them, and the group is split by bus.
- Where no budget closes the path, the budget stays and the side that has to gain is named.

Results
-------

Run budgets-1 reads the layouts of the build of commit fd0b413: both partitions routed to GDS and the top routed on their views (the top's final report reads -118.3 ps setup). The checkout stood at 978880f when the figures were taken. That commit moves the top's tail register stage into the channel in front of the intake, and its layout was not in the build, so the ``alloc_tail`` figures below are those of the stage in the east strip. All figures in ps, slow corner.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 9 8 8 9 30

   * - Port group
     - Budget now
     - Top side
     - Partition side
     - Slack at the top's pin
     - Own slack
     - Proposed
     - Reason
   * - Intake shader inputs (``rsv_req_*``, ``rsv_rsp_ready``, ``rec_*``)
     - 400
     - 557.5
     - 293.6
     - -67.0
     - 5.3
     - 400
     - No budget closes the path: the intake has 5 ps left, and the top misses at its pins by up to 67 ps. Of the top's side, 370 ps are the specification's outside delay, so the top's own port path (about 188 ps with its clock offset) must gain.
   * - Intake shader outputs
     - 470
     - 470.2
     - 237.7
     - +49.5
     - 39.8
     - 480
     - The top takes 0.2 ps more. At 480 the intake keeps 30 ps, so its layout stands.
   * - Intake east-bound inputs (``fill_rsp_*``, ``fill_req_ready``, ``desc_credit``, ``rel_head*``)
     - 190
     - 368.7
     - 360.7
     - +102.3
     - 153.6
     - 370
     - The fill response takes 369 ps at the top. At 370 the intake's own timing misses by 26 ps on ``fill_rsp_data``, although every pin closes at the top, and the other buses keep 31 ps or more.
   * - Intake east-bound outputs
     - 250
     - 610.8
     - 414.4
     - -118.1
     - 79.8
     - split
     - The buses differ too much for one budget; see the table below.
   * - Intake window writes (``wr*``)
     - 290
     - 207.2
     - 411.3
     - +120.0
     - 44.7
     - 290
     - Holds, with 83 ps unused at the top.
   * - Intake BIST, hold and reset inputs
     - 150
     - 309.7
     - 510.1
     - +21.8
     - 31.7
     - split
     - ``bist_start`` takes 310 ps at the top and the resets and holds under 200 ps, while ``core_reset_n`` takes 510 ps inside the intake. ``bist_start`` 310 (the intake keeps 143 ps), the others 200 (the intake must gain 18 ps on ``core_reset_n``, which closes at the top with 22 ps).
   * - Intake BIST and idle outputs
     - 120
     - 121.2
     - 304.4
     - +351.2
     - 313.1
     - 130
     - The top takes 1.2 ps more, and the intake keeps 303 ps.
   * - Intake ring inputs
     - 300
     - 188.5
     - 355.8
     - +3446.9
     - 3332.2
     - 300
     - Holds.
   * - Intake ring outputs
     - 300
     - 307.8
     - 195.6
     - +3484.7
     - 3493.4
     - 310
     - The top takes 8 ps more.
   * - Slice window writes (``wr_*``)
     - 490
     - 399.1
     - 215.2
     - +120.0
     - -4.7
     - 400
     - The slice misses its budget by 4.7 ps on ``wr_data`` while the top uses 399 ps of it. At 400 the slice gains 90 ps.
   * - Slice read command (``rd_*``)
     - 210
     - 307.1
     - 308.0
     - +144.6
     - 194.5
     - 310
     - The top takes 97 ps more. The slice keeps 94 ps.
   * - Slice release data (``rel_*``)
     - 150
     - 301.0
     - 495.9
     - -1.6
     - 106.1
     - 310
     - The top takes 151 ps more, from the pin to the lane registers. At 310 the slice must gain 54 ps, and the top misses at its pins by 1.6 ps, so both sides must gain.
   * - Slice BIST and reset inputs
     - 190
     - 256.4
     - 496.9
     - +70.5
     - 10.3
     - split
     - ``bist_start`` 260 (the top takes 256 ps, the slice keeps 170 ps); ``core_reset_n`` and ``ring_reset_core_n`` stay at 190 (the top takes 171 and 176 ps).
   * - Slice BIST outputs
     - 150
     - 74.0
     - 381.6
     - +277.7
     - 209.5
     - 150
     - Holds, with 76 ps unused at the top.
   * - Slice ring inputs
     - 300
     - 317.3
     - 341.5
     - +3460.9
     - 271.2
     - 320
     - The top takes 17 ps more on ``ring_in_data``. The slice keeps 251 ps.
   * - Slice ring outputs
     - 300
     - 465.1
     - 210.5
     - +3324.9
     - 3489.9
     - 470
     - The top takes 165 ps more. The slice keeps 3,320 ps.
   * - Intake scan inputs on ``clk`` (``shift``)
     - 250
     - 377.7
     - 314.9
     - +9326.8
     - 9404.4
     - 380
     - The chains' top-level wires take 128 ps more, against a 10 ns shift period.
   * - Intake scan outputs on ``clk`` (``shift``)
     - 250
     - 373.3
     - 320.8
     - +9293.5
     - 9439.6
     - 380
     - As above, 123 ps more.
   * - Intake scan input on ``ring_clk`` (``shift``)
     - 250
     - 340.1
     - 142.0
     - +9496.0
     - 9599.9
     - 350
     - As above, 90 ps more.
   * - Intake scan output on ``ring_clk`` (``shift``)
     - 250
     - 345.8
     - 229.2
     - +9403.3
     - 9513.6
     - 350
     - As above, 96 ps more.
   * - Slice scan inputs on ``clk`` (``shift``)
     - 250
     - 641.3
     - 336.3
     - +9034.4
     - 9413.2
     - 650
     - As above, 391 ps more.
   * - Slice scan outputs on ``clk`` (``shift``)
     - 250
     - 712.0
     - 329.0
     - +8958.0
     - 9428.5
     - 720
     - As above, 462 ps more.
   * - Slice scan input on ``ring_clk`` (``shift``)
     - 250
     - 673.0
     - 143.1
     - +9166.2
     - 9601.8
     - 680
     - As above, 423 ps more.
   * - Slice scan output on ``ring_clk`` (``shift``)
     - 250
     - 647.5
     - 205.4
     - +9138.4
     - 9542.0
     - 650
     - As above, 398 ps more.

The intake's east-bound outputs, split by bus:

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 12 10 10 26

   * - Bus
     - Top side
     - Partition side
     - Slack at the top's pin
     - Own slack at 250
     - Proposed
     - Reason
   * - ``fill_req_*``
     - 339.3
     - 414.4
     - +79.5
     - 79.8
     - 340
     - The intake must gain 10 ps on ``fill_req_data``.
   * - ``fill_rsp_ready``
     - 366.5
     - 234.6
     - +117.6
     - 262.3
     - 370
     - The intake keeps 142 ps.
   * - ``cmp_*``
     - 381.7
     - 214.9
     - +125.2
     - 274.0
     - 390
     - The intake keeps 134 ps.
   * - ``desc_*``
     - 435.1
     - 347.4
     - -44.4
     - 136.3
     - 440
     - The intake must gain 54 ps on ``desc_data``, and the top misses at its pins by 44 ps, so both sides must gain.
   * - ``alloc_tail*``
     - 610.8
     - 366.2
     - -118.1
     - 120.9
     - to be measured again
     - The tail's register stage stood in the east strip, about 230 um away. It now stands in the channel in front of the intake (978880f), which this build does not hold.

Not measured
------------

- Hold: every ``-min`` budget is 0, and the minimum side is not measured here. Flat timing covers hold across both levels.
- The fast and typical corners, and the ``bist`` mode.
- ``rel_valid`` of every slice drives nothing at the top, so its four pins have no timed path there. The slices' ``stop_id*`` pins are tied at the top, and their twelve pins are not timed either.
- The own slack comes from OpenSTA with each partition's own SDC. The flow's final report of the same slice layout reads +2.9 ps setup where this session reads -4.7 ps on ``wr_data``. The difference was not traced.
- The proposals assume the top as routed in this build. A budget that is raised to what the top takes leaves no margin for a new layout of the top, so the figures should be taken again from the top of 978880f or later before the constraints change.

Frozen budgets
--------------

At RTL freeze we wrote into the constraints the proposals that the partition keeps within its own slack, and left the rest as they were. Sign-off's port limits in ``signoff/oau_slice.toml`` and ``signoff/oau_intake.toml`` follow the constraints.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 42

   * - Port group
     - Before (ps)
     - Frozen (ps)
     - Note
   * - Slice window writes (``wr_*``, input)
     - 490
     - 400
     - what the top takes
   * - Slice read command (``rd_*``, input)
     - 210
     - 310
     - the slice keeps 94 ps
   * - Slice ring inputs
     - 300
     - 320
     -
   * - Slice ring outputs
     - 300
     - 470
     -
   * - Intake shader outputs
     - 470
     - 480
     - the intake keeps 30 ps
   * - Intake BIST and idle outputs
     - 120
     - 130
     -
   * - Intake ring outputs
     - 300
     - 310
     -

The other groups keep their budgets. For the intake's shader inputs, east-bound outputs and the slices' release data the top misses at its pins whatever the split, so the top's side must gain first. The intake's east-bound inputs would need the intake to gain 26 ps on ``fill_rsp_data``, and the split of the BIST start from the resets needs a constraint group of its own; both were left for a measurement on a top that meets timing. The partitions were laid out again on the frozen budgets (route-11): the slice closes at +10.6 ps in the flow and reads -8.0 ps at sign-off on two record input endpoints, and the intake closes at +11.2 ps.
