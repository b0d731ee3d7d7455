Partition port budgets
======================

Each partition is laid out and signed off alone, against the input and output delays in ``constraints/oau_slice_ports.tcl`` and ``constraints/oau_intake_ports.tcl``. A budget counts from the mean clock arrival at the partition's own registers (``at_mean_arrival``), so it is the time that the top may take on its side of the pin: from the far register's clock to the pin for an input, from the pin to the far register's setup for an output. At RTL freeze the budgets are taken from the routed top. This note gives the figures of the latest measurement, the budgets that follow from them, and those written into the constraints at RTL freeze. A new budget outside a partition's own slack needs that partition laid out again.

How the figures are taken
-------------------------

``make port-budgets`` (``scripts/port_budgets.py`` with ``scripts/port_budgets.tcl``) runs OpenSTA sessions at the slow corner:

- one for each partition on its own routed netlist and SPEF with its own SDC, which reads every ``set_input_delay`` and ``set_output_delay`` as the SDC makes it, and the partition's own slack at each port;
- one on the routed top with its SPEF and the partitions' timing views, which gives the arrival and the required time at every partition pin.

Every ``-max`` delay statement of a ports file is one budget group, named by the capitals comment above it. The scan groups are judged in ``shift`` and all others in ``func``. The ``bist`` mode has the same budgets and is not measured on its own.

At the top, a partition's registers see its clock at the partition's clock pin plus the mean insertion inside it, which the view's ``*_slow.insertion.tcl`` gives. From that mean:

- the time before a pin is its latest arrival less the mean;
- the time after a pin is the period less the 22 ps setup uncertainty and less the pin's required time, counted from the mean.

For an input the top's side is the time before the pin and the partition's side the time after it; for an output the other way round. On one pin the two sides, the uncertainty and the slack at the pin add up to the period, within the clock reconvergence credit and the 5% derates (about 10 ps). A group's figures are the worst over its pins in every instance, and the worst pins of the two sides are often not the same pin. The own slack is the partition's worst slack at the group's ports against its present budget, counted as sign-off counts it from the register that ``at_mean_arrival`` picks (its late arrival). On the route-12 layouts that register's late arrival is 301.0 ps against a mean of 281.1 ps in the slice, and 425.2 ps against 397.8 ps in the intake.

The check fails when it cannot find a group, a data port without a budget, a view, an insertion or a report line it can read, and when the top takes more than a group's budget, unless ``signoff/pending`` lists the group under ``port_budget/LEVEL/MODE/GROUP``. ``make port-budgets-cases`` shows each of these on a small design (``tests/cases/budgets/``).

Rule for a proposed budget
--------------------------

- Where the top takes more than the budget, the budget is raised to what the top takes, rounded up to 10 ps. The partition then keeps its own slack less the raise. Where that is negative, the partition must gain it, and a new layout of the partition follows.
- Where the partition misses its budget and the top leaves part of it unused, the budget is lowered to what the top takes.
- Where a group holds ports whose top and partition sides differ widely (a reset beside a BIST start, fill requests beside descriptors), one figure cannot fit all of them, and the group is split by bus.
- Where no budget closes the path, the budget stays and the side that has to gain is named.

Results
-------

Run budgets-2 read both partitions of run route-12 (commit e65fea8) and the top of run setup-5 (commit c6f5c45), whose flow report reads +0.8 ps setup and whose sign-off reads -1.8 ps on one endpoint. The checkout stood at fe4485e, whose constraints are those of e65fea8. All figures are in ps at the slow corner.

The top now closes at every partition pin. The least slack at a top's pin is +13.1 ps, on the intake's ``rec_wave[13]``. Nineteen groups fail the check all the same, because the top takes more than their budgets, so each miss is a matter of how the period is split. The last but one column is the own slack less the raise. We reran the partition sessions on the same layouts with the proposed constraints, and they read these figures to 0.1 ps, with the check passing on all 30 groups.

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 8 8 8 7 8 27

   * - Port group
     - Budget at route-12
     - Top side
     - Partition side
     - Slack at the top's pin
     - Own slack
     - Proposed
     - Own slack at proposed
     - Reason
   * - Intake shader inputs (``rsv_req_*``, ``rsv_rsp_ready``, ``rec_*``)
     - 400
     - 455.8
     - 287.1
     - +13.1
     - 4.9
     - 460
     - -55.1
     - The intake must gain 55 ps (see below).
   * - Intake shader outputs
     - 480
     - 471.0
     - 192.7
     - +78.7
     - 61.8
     - 480
     - 61.8
     - Holds, with 9 ps unused at the top.
   * - Intake east-bound inputs (``fill_rsp_*``, ``fill_req_ready``, ``desc_credit``, ``rel_head*``)
     - 190
     - 391.8
     - 283.6
     - +68.3
     - 212.1
     - 400
     - 2.1
     - ``desc_credit`` takes 392 ps from its register stage at the top, 250 ps of it in buffered wire. The intake keeps 2.1 ps on ``fill_rsp_data`` and 23.6 ps or more on the other buses.
   * - Intake east-bound outputs (``fill_req_*``, ``fill_rsp_ready``, ``cmp_*``, ``desc_*``, ``alloc_tail*``)
     - 250
     - 433.4
     - 387.1
     - +54.6
     - 96.5
     - split
     -
     - ``cmp_ticket`` sets 433 ps. At 440 the intake would miss by 93.5 ps on ``desc_data``, which takes 323 ps at the top. Split by bus below.
   * - Intake window writes (``wr*``)
     - 290
     - 321.0
     - 409.2
     - +57.1
     - 40.5
     - 330
     - 0.5
     - The low masks set 321 ps. The intake keeps 0.5 ps on ``wr0_data``, which takes 312 ps at the top, so a budget of 320 ps for the data alone would leave it 10.5 ps.
   * - Intake BIST, hold and reset inputs
     - 150
     - 281.8
     - 484.2
     - +71.0
     - 59.0
     - split
     -
     - ``bist_start`` takes 282 ps at the top and ``core_reset_n`` 484 ps inside the intake. At 290 the intake would miss by 81 ps. Split below.
   * - Intake BIST and idle outputs
     - 130
     - 56.2
     - 374.7
     - +299.6
     - 224.1
     - 130
     - 224.1
     - Holds, with 74 ps unused at the top.
   * - Intake ring inputs
     - 300
     - 230.3
     - 434.5
     - +3421.6
     - 3235.4
     - 300
     - 3235.4
     - Holds.
   * - Intake ring outputs
     - 310
     - 295.5
     - 284.6
     - +3397.9
     - 3398.7
     - 310
     - 3398.7
     - Holds.
   * - Slice window writes (``wr_*``)
     - 400
     - 447.3
     - 317.7
     - +57.1
     - 12.1
     - split
     -
     - ``wr_data`` sets 447 ps. At 450 the slice would miss by 38 ps on ``wr_data`` and by 29 ps on ``wr_mask_lo``, which takes 351 ps at the top. Split below.
   * - Slice read command (``rd_*``)
     - 310
     - 380.4
     - 240.8
     - +128.3
     - 173.9
     - 390
     - 93.9
     - The top takes 70 ps more, from the release sequencer through an inverter and four buffers to the north slice.
   * - Slice release data (``rel_*``)
     - 150
     - 219.1
     - 502.2
     - +71.5
     - 91.8
     - 220
     - 21.8
     - The top takes 69 ps more, to the lane registers behind their merge selection.
   * - Slice BIST and reset inputs
     - 190
     - 216.2
     - 463.4
     - +106.4
     - 50.7
     - 220
     - 20.7
     - ``bist_start`` sets 216 ps. ``core_reset_n`` keeps 20.7 ps, so one budget fits all three ports.
   * - Slice BIST outputs
     - 150
     - 76.3
     - 390.1
     - +258.7
     - 195.2
     - 150
     - 195.2
     - Holds, with 74 ps unused at the top.
   * - Slice ring inputs
     - 320
     - 343.2
     - 391.3
     - +3397.8
     - 222.4
     - 350
     - 192.4
     - ``ring_in_valid`` sets 343 ps. The least own slack is on the ``stop_id*`` ports, which are tied at the top.
   * - Slice ring outputs
     - 470
     - 527.1
     - 222.6
     - +3251.6
     - 3307.2
     - 530
     - 3247.2
     - The top takes 57 ps more on ``ring_out_valid`` of the north slice.
   * - Intake scan inputs on ``clk`` (``shift``)
     - 250
     - 333.2
     - 315.3
     - +9333.8
     - 9393.7
     - 340
     - 9303.7
     - The die pins' 250 ps and 83 ps of the top's wire and clock offset (see below).
   * - Intake scan outputs on ``clk`` (``shift``)
     - 250
     - 401.9
     - 320.1
     - +9307.0
     - 9441.8
     - 410
     - 9281.8
     - As above, 152 ps beyond the die pins' 250 ps.
   * - Intake scan input on ``ring_clk`` (``shift``)
     - 250
     - 366.1
     - 120.0
     - +9492.2
     - 9588.0
     - 370
     - 9468.0
     - As above, 116 ps.
   * - Intake scan output on ``ring_clk`` (``shift``)
     - 250
     - 326.1
     - 273.0
     - +9378.9
     - 9475.1
     - 330
     - 9395.1
     - As above, 76 ps.
   * - Slice scan inputs on ``clk`` (``shift``)
     - 250
     - 690.9
     - 250.9
     - +9050.9
     - 9480.1
     - 700
     - 9030.1
     - As above, 441 ps.
   * - Slice scan outputs on ``clk`` (``shift``)
     - 250
     - 694.2
     - 285.8
     - +9023.9
     - 9470.1
     - 700
     - 9020.1
     - As above, 444 ps.
   * - Slice scan input on ``ring_clk`` (``shift``)
     - 250
     - 649.2
     - 176.6
     - +9188.4
     - 9605.1
     - 650
     - 9205.1
     - As above, 399 ps.
   * - Slice scan output on ``ring_clk`` (``shift``)
     - 250
     - 709.9
     - 213.8
     - +9078.5
     - 9535.9
     - 710
     - 9075.9
     - As above, 460 ps.

The three groups that one figure cannot fit, split by bus. Each part becomes a group of its own, under a capitals heading of its own in the ports file.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 9 8 8 8 25

   * - Part
     - Top side
     - Partition side
     - Slack at the top's pin
     - Own slack now
     - Proposed
     - Own slack at proposed
     - Reason
   * - Intake fill requests (``fill_req_*`` outputs)
     - 373.0
     - 383.4
     - +54.6
     - 101.8
     - 380
     - -28.2
     - The intake must gain 28 ps on ``fill_req_data`` (see below).
   * - Intake fill response ready
     - 326.0
     - 314.0
     - +83.2
     - 168.1
     - 330
     - 88.1
     -
   * - Intake completions (``cmp_*``)
     - 433.4
     - 248.2
     - +88.1
     - 234.8
     - 440
     - 44.8
     -
   * - Intake descriptors (``desc_*`` outputs)
     - 323.4
     - 387.1
     - +90.1
     - 96.5
     - 330
     - 16.6
     -
   * - Intake tail pointer (``alloc_tail*``)
     - 331.2
     - 359.2
     - +83.2
     - 127.8
     - 340
     - 37.8
     - The tail's stage now stands in the channel in front of the intake.
   * - Intake BIST start
     - 281.8
     - 261.7
     - +175.2
     - 252.7
     - 290
     - 112.7
     -
   * - Intake holds and resets (``hold_*``, ``core_reset_n``, ``ring_reset_core_n``)
     - 197.6
     - 484.2
     - +71.0
     - 59.0
     - 200
     - 9.1
     - ``hold_rec`` sets 198 ps. ``core_reset_n`` keeps 9.1 ps.
   * - Slice window write data (``wr_data*``)
     - 447.3
     - 317.7
     - +57.1
     - 12.1
     - 450
     - -37.9
     - The slice must gain 38 ps (see below).
   * - Slice window writes (``wr_mask_*``, ``wr_ticket*``, ``wr_valid``)
     - 398.7
     - 268.4
     - +139.2
     - 21.2
     - 400
     - 21.2
     - Hold at their budget, with 1.3 ps unused at the top on ``wr_mask_hi``.

Where no budget closes
~~~~~~~~~~~~~~~~~~~~~~

Three buses close at the top's pins but cannot close on both sides of any one budget. In each the partition has to gain, so we raised the budget by the first rule rather than keep it by the last.

- Intake shader inputs. Of the top's side, 370 ps are the specification's outside delay, 27 ps the offset of the top's port reference clock (545.5 ps, at a register of the east strip) from the intake's mean clock (518.1 ps), and about 23 ps the LVT port buffer and its wire. Every shader input therefore takes 420 to 427 ps at the top, except 18 bits of ``rec_data``, which take 452 to 456 ps because the top's hold repair placed a hold buffer behind their port buffers (34 ps on ``rec_data[573]``). The intake has 4.9 to 8.9 ps left at 400 ps on ``rec_wave``, ``rsv_req_data`` and ``rsv_rsp_ready``. The port buffer and wire stay within the 30 ps that the constraints allow for them, and what the top takes beyond that is the clock offset and the hold buffers, so the intake has to gain. It must gain 55 ps at 460 ps, or 25 ps at 430 ps if the top can do without those hold buffers, which was not checked.
- Intake fill requests. Every bit closes at the top with 54.6 ps or more, but the bit that takes longest at the top (``fill_req_data[19]``, 373.0 ps: four buffers to the west fill request register slice and 103 ps of its input selection ahead of the flop) is not the bit that takes longest inside the intake (``fill_req_data[29]``, 383.4 ps). The bus needs at least 373 ps at the top, and the intake can give at most 351.8 ps, so one side must gain 21 ps. The top could do it on the wire of ``fill_req_data[19]`` (23 ps at 350 ps), but the intake is laid out again for its shader inputs in any case, so the budget goes to 380 ps and the intake must gain 28 ps.
- Slice window write data. ``wr_data`` takes 447.3 ps at the top, which is the intake's rotation to its pin (398 ps on ``wr0_data[234]``) and one buffer across the channel to slice 0 (49 ps with the clock offset). The window-write split in the constraints gives the intake 428 ps and the wires with the top's skew 62 ps, and both stay within that. The slice takes 317.7 ps against its 228 ps, so the slice has to gain, by 38 ps at 450 ps. The masks, tickets and valid keep 400 ps in a group of their own, so that only ``wr_data`` moves.

Scan ports in shift
~~~~~~~~~~~~~~~~~~~

A partition's scan pins are wired straight to the die's scan pins on the south edge. Each of its chains runs from a die pin (``scan_in``) through the top's buffers into the partition, and from its ``scan_out`` back to a die pin, with no flop of the top between them. The top's own chains have pins of their own. The top's constraints give chip integration 250 ps at the die pins, so the top's side of a partition's scan pin holds those 250 ps, the offset of the top's port reference clock from the partition's mean (21 to 34 ps at the slices) and the top's wire. That wire takes up to 412 ps into ``u_slice3``, the north slice, and 469 ps out of it. The partitions' 250 ps is the die pins' budget written again at the partition pins, and no layout of the top can meet it, because the top's side holds it before any wire.

Both clocks run at 100 MHz in shift, and every scan path keeps more than 9,000 ps at the top's pin and in the partition, so any budget from what the top takes up to about 9 ns closes both sides. Rounded up to 10 ps, the rule leaves the top between 0.1 ps (the slices' ring chain output) and 9 ps for its next layout. The top's repair has no cause to speed up wires that keep 9 ns, and between budgets-1 and budgets-2 the slices' scan figures moved by up to 62 ps. A budget that gives the top room, such as 1,000 ps at every scan pin, would cost neither side anything. It would need an exception for the scan groups in the rule above.

Layouts
~~~~~~~

The proposed budgets were written into both ports files and sign-off's port limits at a3345c2, and every level was laid out on them in route-13 (see Budgets-3). On the layouts of route-12:

- The slice must be laid out again for timing. It misses by 37.9 ps on ``wr_data`` at 450 ps. Every other group keeps slack, the least being 20.7 ps on ``core_reset_n``, 21.2 ps on ``wr_mask_lo`` and 21.8 ps on ``rel_data``.
- The intake must be laid out again for timing. Every bus of the shader inputs misses, by 21.7 ps on ``rec_ticket`` up to 55.1 ps on ``rec_wave``, and ``fill_req_data`` misses by 28.2 ps. It keeps little on ``wr0_data`` (0.5 ps), ``fill_rsp_data`` (2.1 ps) and ``core_reset_n`` (9.1 ps).

The proposals assume the top of setup-5. They leave the top between 0.1 ps and 10 ps for its next layout, so we took the figures again on the top of route-13, which was routed on the new partitions.

Budgets-1, on the build of fd0b413 with the top at -118.3 ps in its own report, found the top missing at its pins on the intake's shader inputs (-67.0 ps), descriptors (-44.4 ps) and tail (-118.1 ps) and on the slices' release data (-1.6 ps). Since then the tail's stage moved into the channel in front of the intake, and the top's setup was closed in runs setup-1 to setup-5. The top's side fell on the shader inputs (557.5 to 455.8 ps) and the tail (610.8 to 331.2 ps), and rose on the slices' window writes (399.1 to 447.3 ps), read command (307.1 to 380.4 ps) and ring outputs (465.1 to 527.1 ps) and on the intake's window writes (207.2 to 321.0 ps) and completions (381.7 to 433.4 ps).

Budgets-3
---------

The budgets written at a3345c2 differ from the budgets-2 proposal in two ways:

- The intake's response queue ready (``rsv_rsp_ready``) has a group of its own at 430 ps. It fans out to the queue's whole output register and missed by 11.7 ps behind the data's 460 ps.
- The intake's ECO removes the delay cells that hold repair left on paths with less than 25 ps of setup. Before that, a delay cell and a delay-sized port buffer (224 ps at the slow corner) stood on each shader input.

Run route-13 laid out every level again at code commit c9acdf0, synthesis included, because the constraints had changed. The flow's final report, which now reads OpenRCX parasitics as sign-off does, gives the figures below. The slice signs off on route-13 (run signoff-5, SIGNOFF PASS). Flat timing across both levels on route-13 (run flat-7) reads +15.5 ps of setup in ``func`` at the slow corner, worst at ``u_release.u_find_first.index_high[15][0]``, and +6.3 ps of hold in ``func`` at the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - Setup (ps)
     - Hold (ps)
   * - ``oau_slice``
     - +15.2
     - +10.8
   * - ``oau_intake``
     - +5.1
     - +5.8
   * - ``oau``
     - +14.3
     - +6.3

Run budgets-3 is ``make port-budgets`` on route-13. Of its 31 groups, 18 fail the check because the top takes more than the written budget. Every one of them keeps slack at the top's pins and own slack in the partition. The columns are those of the budgets-2 table.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 9 9 9 8 9

   * - Port group
     - Budget written
     - Top side
     - Partition side
     - Slack at the top's pin
     - Own slack
     - Proposed
     - Own slack at proposed
   * - Intake shader inputs
     - 460
     - 497.6
     - 227.5
     - +26.9
     - 6.7
     - 500
     - -33.3
   * - Intake response queue ready (``rsv_rsp_ready``)
     - 430
     - 434.4
     - 249.8
     - +34.5
     - 11.3
     - 440
     - 1.3
   * - Intake east-bound inputs
     - 400
     - 445.4
     - 260.1
     - +31.5
     - 33.5
     - 450
     - -16.5
   * - Intake fill response ready
     - 330
     - 349.1
     - 207.8
     - +167.1
     - 190.4
     - 350
     - 170.4
   * - Intake descriptors
     - 330
     - 396.6
     - 293.2
     - +72.2
     - 110.9
     - 400
     - 40.9
   * - Intake holds and resets
     - 200
     - 239.6
     - 432.4
     - +48.1
     - 60.6
     - 240
     - 20.6
   * - Intake BIST and idle outputs
     - 130
     - 191.3
     - 347.5
     - +255.8
     - 279.2
     - 200
     - 209.2
   * - Intake BIST start
     - 290
     - 333.4
     - 184.7
     - +206.5
     - 183.8
     - 340
     - 133.8
   * - Intake ring outputs
     - 310
     - 472.7
     - 196.7
     - +3319.2
     - 3486.5
     - 480
     - 3316.5
   * - Slice read command
     - 390
     - 406.5
     - 256.5
     - +114.6
     - 75.9
     - 410
     - 55.9
   * - Slice release data
     - 220
     - 233.5
     - 469.7
     - +48.6
     - 54.3
     - 240
     - 34.3
   * - Slice ring inputs
     - 350
     - 443.9
     - 362.4
     - +3319.2
     - 183.0
     - 450
     - 83.0
   * - Intake scan inputs on ``clk`` (``shift``)
     - 340
     - 341.6
     - 245.9
     - +9396.9
     - 9369.7
     - 350
     - 9359.7
   * - Intake scan output on ``ring_clk`` (``shift``)
     - 330
     - 367.4
     - 254.5
     - +9357.9
     - 9411.8
     - 370
     - 9371.8
   * - Slice scan inputs on ``clk`` (``shift``)
     - 700
     - 738.8
     - 289.4
     - +8954.5
     - 8999.7
     - 740
     - 8959.7
   * - Slice scan outputs on ``clk`` (``shift``)
     - 700
     - 732.2
     - 311.7
     - +8939.0
     - 8997.0
     - 740
     - 8957.0
   * - Slice scan input on ``ring_clk`` (``shift``)
     - 650
     - 672.9
     - 149.0
     - +9165.5
     - 9202.9
     - 680
     - 9172.9
   * - Slice scan output on ``ring_clk`` (``shift``)
     - 710
     - 743.1
     - 209.2
     - +9034.8
     - 9081.7
     - 750
     - 9041.7

By the rule, two groups have no budget that closes both sides:

- Intake shader inputs. The top takes 497.6 ps on ``rec_data[154]``, against 455.8 ps in budgets-2, while the intake's side fell from 287.1 ps to 227.5 ps after the ECO took off its delay cells. The intake keeps 6.7 ps on ``rsv_req_data``, so it must gain 33 ps at 500 ps.
- Intake east-bound inputs. ``fill_req_ready`` takes 445.4 ps at the top. The intake keeps 33.5 ps on ``fill_rsp_data``, so it must gain 17 ps at 450 ps.

The other 16 would close at the rule's proposal with the partition keeping its own slack, the least being 1.3 ps on the response queue ready. The largest raises are on the intake's ring outputs (472.7 ps against 310 ps) and the slices' ring inputs (443.9 ps against 350 ps).

Why the top's side moves
~~~~~~~~~~~~~~~~~~~~~~~~

The top's flow times each partition through the timing view written from that partition's own layout, that is, through its actual internal delays and not through its budget. The top's repair therefore spends whatever the partition's layout leaves, and the top's side of a group moves with every layout of the partitions, as it did from budgets-1 to budgets-3. One more round of raising the budgets would only chase the next top.

At the shader inputs both levels also pad hold for the same transfer, because every ``-min`` budget is 0. The intake's input registers and the top's 18 ``rec_data`` bits each carry hold delay.

Flat timing, which times the real path across both levels, passes.

Next
~~~~

- Time the top against the budgets, with views written from the budgets or with the budgets as constraints at the partition pins, and take the figures again. Neither is built.
- Give the shader inputs a hold budget at the intake's pins, so that only one level pads hold. This is not built either.
- Until then the written budgets stay, and the 18 groups are listed in ``signoff/pending``, each with its figure from budgets-3. We did not raise them by the rule.

Budgets-4
---------

Budgets-3 found the top's side above the written budget in 18 groups because the top's flow timed each partition through its view and nothing held the top's own side. We now hold it in the flow at every partition input pin, and leave sign-off's view of the design as it was.

- The top's stages from the floorplan to the ECO read their mode's constraints through ``flow/oau_budgets.sdc``. It reads the mode's SDC unchanged, then reads each partition's ports file in an interpreter of its own and, for every ``-max`` input delay there, puts a setup data check on the instance's pin against the partition's clock pin. The check ends the top's paths at the mean clock (the clock pin's arrival and the view's mean insertion at the slow corner) plus the budget. Before the tree the mean is the ideal clock. The scan pins are bounded in ``shift`` alone.
- A data check adds to the pin's own setup check from the view, so the full path through the pin is still timed in the flow. An output delay at the pin would have replaced that check, because the STA of the layout tool drops a pin's library checks for the paths that an output delay ends.
- Output budgets are not bounded. An input delay at an output pin would have to start one mean insertion after the clock pin, and SDC gives one value for both corners. With the slow corner's insertion (378.2 ps in the intake against 212.5 ps at the fast corner) the route-13 top read 145 ps of false setup misses at the fast corner, which the repairs would also have chased.
- The final stage, sign-off (``signoff/*.toml`` names ``constraints/`` alone), the views and the hand-off read the mode's constraints alone. The partitions' stage keys do not change, so no partition is laid out again.

Run budgets-4 laid out the top anew, from the floorplan to the final stage, on the partitions and views of route-13, at commit f86cfe1 (two comments of ``flow/oau_budgets.sdc`` were reworded after the run). The flow counts each bound from the clock pin's early arrival, where the check counts midway, so it holds the top up to about 10 ps inside each budget. At global route it read 18 ends below the budgets before repair and 7 after, all on ``u_slice0/ring_in_*`` (-47.9 ps in the flow's own count). ``make port-budgets`` then read:

.. code-block:: text

   oau_intake func Shader ports inputs: budget 460, top 438.6 (u_intake/rec_data[907]), partition 224.8
     (u_intake/rsv_req_data[50]), slack 59.8 (u_intake/rsv_req_data[50]), own slack 6.7, 1202 of 1202 pins timed,
     proposed 460: holds, 21 ps unused at the top
   oau_intake func East-bound ports inputs: budget 400, top 379.7 (u_intake/desc_credit), partition 260.0
     (u_intake/fill_rsp_data[13]), slack 152.9 (u_intake/fill_rsp_data[0]), own slack 33.5, 76 of 76 pins timed,
     proposed 400: holds, 20 ps unused at the top
   port_budgets: PASS, 31 groups with 10 listed miss(es)

.. list-table::
   :header-rows: 1
   :widths: 40 10 12 12 26

   * - Port group
     - Budget
     - Top side, budgets-3
     - Top side, budgets-4
     - Result
   * - Intake shader inputs
     - 460
     - 497.6
     - 438.6
     - passes
   * - Intake response queue ready
     - 430
     - 434.4
     - 434.7
     - misses by 4.7 ps
   * - Intake east-bound inputs
     - 400
     - 445.4
     - 379.7
     - passes
   * - Intake holds and resets
     - 200
     - 239.6
     - 184.6
     - passes
   * - Intake BIST start
     - 290
     - 333.4
     - 251.3
     - passes
   * - Slice read command
     - 390
     - 406.5
     - 313.7
     - passes
   * - Slice ring inputs
     - 350
     - 443.9
     - 355.2
     - misses by 5.2 ps
   * - Intake scan inputs on ``clk`` (``shift``)
     - 340
     - 341.6
     - 330.2
     - passes
   * - Slice scan inputs on ``clk`` (``shift``)
     - 700
     - 738.8
     - 677.8
     - passes
   * - Slice scan input on ``ring_clk`` (``shift``)
     - 650
     - 672.9
     - 562.6
     - passes
   * - Intake fill response ready (output)
     - 330
     - 349.1
     - 347.2
     - not bounded, misses
   * - Intake descriptors (output)
     - 330
     - 396.6
     - 441.0
     - not bounded, misses
   * - Intake BIST and idle outputs
     - 130
     - 191.3
     - 210.0
     - not bounded, misses
   * - Intake ring outputs
     - 310
     - 472.7
     - 367.5
     - not bounded, misses
   * - Slice release data (output)
     - 220
     - 233.5
     - 244.3
     - not bounded, misses
   * - Intake scan output on ``ring_clk`` (``shift``)
     - 330
     - 367.4
     - 451.6
     - not bounded, misses
   * - Slice scan outputs on ``clk`` (``shift``)
     - 700
     - 732.2
     - 709.4
     - not bounded, misses
   * - Slice scan output on ``ring_clk`` (``shift``)
     - 710
     - 743.1
     - 748.0
     - not bounded, misses

Eight of the 18 groups now pass, among them the two that budgets-3 could close only with the intake gaining 33 ps and 17 ps. The top now holds 422 delay cells against 1,632 on route-13, and the shader inputs take what their port buffer and wire take (budgets-3 had two hold cells, 63.6 ps, on ``rec_data[154]``), and ``fill_req_ready`` (445.4 ps in budgets-3) no longer sets the east-bound figure, which ``desc_credit`` now sets at 379.7 ps. No group that passed in budgets-3 fails now. The intake's descriptors would now need a budget of 450 ps, for which the intake must gain 9 ps.

The top's own timing is worse than on route-13. Its final report, on the mode's constraints alone, reads:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top, final stage
     - route-13
     - budgets-4
   * - Setup, slow corner (ps)
     - +14.3
     - +5.3
   * - Hold, fast corner (ps)
     - +6.3
     - +2.9
   * - Cells
     - 
     - 38,915

Our port skew check (``make timing-skew`` on this layout) passes. The farthest register of a ``clk`` port group stands 17.4 ps from the mean (the L2 write port's, against 23.8 ps in the README's figure for route-13) and of a ``ring_clk`` group 25.4 ps (26.4 ps), against limits of 37.0 ps and 200 ps.

- The worst hold is on ``rsv_req_data[72]`` into the intake (+2.9 ps, under the flow's 5 ps margin). Hold repair keeps the setup slack that it sees, and the budget now leaves it no room for the delay cells that it put on the shader inputs before. This is the transfer that both levels pad, because every ``-min`` budget is 0.
- The worst setup is the tail stage to the find-first (``u_tail_stage.q[6]`` to ``u_release.u_find_first.index_high[2][0]``). The repair on the global routes spent its steps on the seven ring ends that it could not close, and left the other paths with less slack.

What still fails and why:

- Response queue ready (434.7 ps) and slice ring inputs (355.2 ps) miss by 4.7 ps and 5.2 ps, inside the 10 ps by which the flow counts early. The ring inputs of ``u_slice0`` are fed from the intake's ring outputs across about 230 ps of buffered wire. We did not find why the repairs left the response ready.
- The eight output groups are not bounded, as above. The intake's ring outputs feed ``u_slice0``'s ring inputs, so the top's side after ``ring_out_valid`` holds the wire to that slice and the slice's own 235.2 ps behind ``ring_in_valid``. That leaves the wire 75 ps of the 310 ps budget.
- The shader inputs pass, but only by giving up the top's hold buffers there. A hold budget at the intake's shader pins, so that only the intake pads hold, would give that margin back. It needs the intake laid out again and is not built.

Not run on this layout: sign-off, flat timing and the top's views. The flow change is therefore not ready to merge. It closes the two groups that budgets-3 left to the intake and six others, but it costs the top 9.0 ps of setup and 3.4 ps of hold.

Budgets-5
---------

Budgets-4 left three faults: the top's hold on the intake's shader inputs (+2.9 ps), the ring path from ``u_intake`` to ``u_slice0`` that no layout could fit into its two budgets, and a top final setup 9 ps below route-13. We tried three changes, judged each at the top's global route and final stage, and take the attempt back, because the top's final setup stays 9.3 ps below route-13.

- Hold budget at the intake's shader inputs (run budgets-5a). At the fast corner the top's data reached ``rsv_req_data[72]`` 15.7 ps before the intake's mean clock, through its port buffer alone, so we gave the shader inputs ``-min -20`` to let the intake pad all of the hold there. The intake's hold repair put its delay cells on the record capture paths, whose registers clock about 50 ps before the intake's reference register, and its final setup fell from +5.1 to -26.4 ps (``rec_data[431]`` to ``u_record_path.p0_data[431]``). The top's hold rose to +7.6 ps. Neither level has room for the other's share of this hold window, so the ``-min`` budget stays 0.
- Ring path split (all later runs). The path is the intake's 223 ps to its pin, the wire, and the slice's 235 ps behind ``ring_in_valid``. The wire took up to 175 ps at the top's global route in budgets-4, so the intake's ring outputs now have 410 ps and the slice's ring inputs 400 ps. Both partitions keep over 3,300 ps of their own slack on these ports, on the 4 ns ring clock. The ring ends no longer appear at the top's global route, and both groups pass.
- ECO on the mode's constraints alone (budgets-5c). With the budgets read in the ECO as well (budgets-5b), the top's global route and ECO were held by the east-bound input ``desc_credit`` (-26.8 ps and -29.1 ps in the flow's count). The ECO's repair took back its steps and changed 149 nets, and the final read -4.2 ps on ``u_desc_stage.q[54]`` to ``u_release.u_desc_queue.entry_spans[1]``. On the same routed layout the ECO without the budgets reads +5.0 ps and leaves it there, at its own 5 ps margin. The stages from the floorplan to detailed routing still read the budgets.

Output budgets are still not bounded. One SDC value at an output pin cannot follow the views' insertion at both corners, and the flow reads both corners in one mode. Bounding them at the slow corner alone would need a second mode for the slow corner (``define_scene``), which the flow's repairs have not been tried with.

Runs budgets-5a and 5b synthesized and laid out every level again on this branch, 5a on f86cfe1 with its two constraint changes uncommitted, 5b at e9e2639. Runs 5c (at 557740a) and 5d laid out only the top again, from the global route on, on the partitions of 5b. Run 5d, at 557740a with the budgets read only up to the clock tree (not committed), shows where the top's setup goes.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Flow final (ps)
     - route-13
     - budgets-4
     - budgets-5a
     - budgets-5b
     - budgets-5c
     - budgets-5d
   * - Top setup, slow
     - +14.3
     - +5.3
     - +1.0
     - -4.2
     - +5.0
     - +20.6
   * - Top hold, fast
     - +6.3
     - +2.9
     - +7.6
     - +4.4
     - +5.8
     - +6.9
   * - Slice setup / hold
     - +15.2 / +10.8
     - same
     - +5.2 / +10.2
     - +5.2 / +10.2
     - +5.2 / +10.2
     - +5.2 / +10.2
   * - Intake setup / hold
     - +5.1 / +5.8
     - same
     - -26.4 / +4.5
     - +7.6 / +6.5
     - +7.6 / +6.5
     - +7.6 / +6.5
   * - Port budget misses
     -
     - 10
     - not run
     - not run
     - 10
     - 10

The slice lost 10 ps of setup on ``wr_data[111]`` to ``u_write.data[111]`` (window write data, own slack 4.8 ps at its 450 ps budget) although only its ring budget changed. Its synthesis ran again on the changed constraints, and we take the loss for layout variation. It still meets.

``make port-budgets`` on budgets-5c reads ten misses, as budgets-4 did, but not the same ten:

.. list-table::
   :header-rows: 1
   :widths: 44 10 14 14 18

   * - Port group
     - Budget
     - Top side, budgets-4
     - Top side, budgets-5c
     - Result
   * - Intake shader inputs
     - 460
     - 438.6
     - 457.6
     - passes
   * - Intake response queue ready
     - 430
     - 434.7
     - 420.3
     - passes
   * - Intake east-bound inputs (``desc_credit``)
     - 400
     - 379.7
     - 423.8
     - misses
   * - Intake ring outputs
     - 310, now 410
     - 367.5
     - 353.8
     - passes
   * - Slice ring inputs
     - 350, now 400
     - 355.2
     - 334.2
     - passes
   * - Intake descriptors (output)
     - 330
     - 441.0
     - 342.2
     - not bounded, misses
   * - Intake fill response ready (output)
     - 330
     - 347.2
     - 382.4
     - not bounded, misses
   * - Intake BIST and idle outputs
     - 130
     - 210.0
     - 192.4
     - not bounded, misses
   * - Slice release data (output)
     - 220
     - 244.3
     - 264.0
     - not bounded, misses
   * - Slice scan inputs on ``clk`` (``shift``)
     - 700
     - 677.8
     - 738.5
     - misses
   * - Slice scan input on ``ring_clk`` (``shift``)
     - 650
     - 562.6
     - 703.5
     - misses
   * - Intake scan output on ``ring_clk`` (``shift``)
     - 330
     - 451.6
     - 379.3
     - not bounded, misses
   * - Slice scan outputs on ``clk`` (``shift``)
     - 700
     - 709.4
     - 732.7
     - not bounded, misses
   * - Slice scan output on ``ring_clk`` (``shift``)
     - 710
     - 748.0
     - 734.4
     - not bounded, misses

The scan inputs are bounded in ``shift`` alone, and the flow reads ``shift`` only in the ECO, so in budgets-5c nothing holds them any more. Keeping the budgets in the ECO's ``shift`` and ``bist`` sessions, and leaving them out of its ``func`` session alone, should give those two groups back (eight misses). That was not run. ``desc_credit`` misses because its buffered wire of about 250 ps does not fit the 400 ps budget on this layout. The intake keeps 111.1 ps of its own slack on ``desc_credit`` (budgets-5c), so by the rule for a proposed budget it can have a budget of its own, 430 ps, split from the other east-bound inputs. It needs the intake laid out again and was not tried.

Budgets-5d read the budgets only up to the clock tree. Its top final reads +20.6 ps setup and +6.9 ps hold, but hold repair at the global route put delay cells on the shader inputs again (478.8 ps against 460), and the east-bound inputs (429.5 ps) and both slice scan input groups miss, ten misses again. We conclude that the repairs from the global route on need the budgets to keep the top's side, and that while any budget end is out of their reach they give up the top's own setup for it.

Sign-off with ``--only slack,electrical,clocks`` on the budgets-5c layouts:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Level
     - Result
   * - Slice
     - SIGNOFF PARTIAL, slack, electrical and clocks pass (setup +5.3 ps, hold +5.4 ps)
   * - Intake
     - SIGNOFF PARTIAL, slack, electrical and clocks pass (setup +7.2 ps, hold +6.6 ps)
   * - Top
     - SIGNOFF FAIL on clocks: slack and electrical pass (setup +5.3 ps, hold +5.5 ps), and the port skew check fails in ``func`` and ``bist`` at every corner on one register, ``u_reset_tree.core_gate_n[0]``, 57.7 ps from the mean of 1,434 port registers at the slow corner against 37.0 ps

The merge bar is not reached: the top's final setup is +5.0 ps against +14.3 ps on route-13, the port budget check lists ten misses, as budgets-4 did, and the top's sign-off fails on port skew. We did not look into the skew of ``core_gate_n[0]``. Hold (+5.8 ps against +6.3 ps) and both partitions' finals meet it. Neither flow change of budgets-4 and budgets-5 landed, so the layout of record keeps route-13's top and ``signoff/pending`` keeps the 18 groups of budgets-3 with their figures.

After three attempts (the rule's split in budgets-3, the top's side held in the flow in budgets-4, a hold budget and the ring split in budgets-5) the 18 groups stay open. What limits them is the same in each: while any budget end is out of the top's repairs' reach, those repairs give up the top's own setup for it, and one SDC value cannot bound an output pin at both corners' insertion. The next step is a slow-corner scene for the output bounds, and the ring split of budgets-5 with the intake laid out again.

Budgets-6
---------

Every level was laid out anew for release 1.2 (build-1, at code commit b711b01), with the slice's first flops loading in every cycle, the intake's new input ``fill_req_taken`` and the top's two registers that drive it. Run budgets-6 is ``make port-budgets`` on that layout. Of its 31 groups, 15 fail the check because the top takes more than the written budget, and every one of them keeps slack at the top's pins and own slack in the partition:

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - Group
     - Budget (ps)
     - Top (ps)
     - At the rule's proposal
   * - Intake shader inputs
     - 460
     - 476.5
     - 480: the intake must gain 17 ps
   * - Intake shader response ready input
     - 430
     - 448.0
     - 450: the intake must gain 6 ps
   * - Intake east-bound inputs
     - 400
     - 443.6
     - 450: the intake must gain 25 ps
   * - Intake fill response ready output
     - 330
     - 362.2
     - 370: the intake keeps 112 ps
   * - Intake descriptors outputs
     - 330
     - 338.8
     - 340: the intake keeps 93 ps
   * - Intake ring outputs
     - 310
     - 361.9
     - 370: the intake keeps 3,368 ps
   * - Slice release data outputs
     - 220
     - 232.7
     - 240: the slice keeps 57 ps
   * - Slice ring inputs
     - 350
     - 392.8
     - 400: the slice keeps 153 ps
   * - Slice ring outputs
     - 530
     - 645.8
     - 650: the slice keeps 3,134 ps
   * - Intake scan inputs (``clk``), shift
     - 340
     - 357.0
     - 360
   * - Intake scan outputs (``ring_clk``), shift
     - 330
     - 343.7
     - 350
   * - Slice scan inputs (``clk``), shift
     - 700
     - 731.2
     - 740
   * - Slice scan outputs (``clk``), shift
     - 700
     - 743.5
     - 750
   * - Slice scan inputs (``ring_clk``), shift
     - 650
     - 677.7
     - 680
   * - Slice scan outputs (``ring_clk``), shift
     - 710
     - 738.1
     - 740

Against budgets-3, the intake's BIST hold and reset inputs, its BIST and idle outputs and its BIST start input now hold, and the slices' ring outputs miss: ``u_slice3/ring_out_valid`` runs 645.8 ps at the top to the ring's output register, on a 4 ns clock. The new port ``fill_req_taken`` falls in the intake's east-bound inputs, which ``fill_req_ready`` still sets. The pending list holds the 15 groups with these figures. ``make port-budgets`` in signoff-15, on the same layout after the ECO stage routed the nets around six rule violations again, reads every group within 2 ps of them:

::

    port_budgets: PASS, 31 groups with 15 listed miss(es)

Not measured
------------

- Hold: every ``-min`` budget is 0, and the minimum side is not measured here. Flat timing covers hold across both levels. Whether the top's hold buffers on 18 ``rec_data`` bits can go is therefore open.
- The fast and typical corners, and the ``bist`` mode.
- ``rel_valid`` of every slice drives nothing at the top, so its four pins have no timed path there. The slices' ``stop_id*`` pins are tied at the top, and their twelve pins are not timed either. Their own slack still counts in their groups.
- The own slack comes from OpenSTA with each partition's own SDC. On route-12 the least own slack over all groups (12.1 ps at the slice, 4.9 ps at the intake) lies within 0.4 ps of sign-off's setup (12.2 ps and 4.5 ps, run signoff-3).
- The proposed constraints were written at a3345c2 and laid out in route-13. Of that layout only the slice's sign-off is recorded here (run signoff-5, SIGNOFF PASS).

Frozen budgets
--------------

At RTL freeze we wrote into the constraints the proposals of run budgets-1 that the partition kept within its own slack, and left the rest as they were. These are the budgets in the first column of the budgets-2 table. Sign-off's port limits in ``signoff/oau_slice.toml`` and ``signoff/oau_intake.toml`` follow the constraints.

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
     - what the top took
   * - Slice read command (``rd_*``, input)
     - 210
     - 310
     - the slice kept 94 ps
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
     - the intake kept 30 ps
   * - Intake BIST and idle outputs
     - 120
     - 130
     -
   * - Intake ring outputs
     - 300
     - 310
     -

The other groups kept their budgets. On that top the intake's shader inputs, east-bound outputs and the slices' release data missed at the top's pins whatever the split. The intake's east-bound inputs would have needed the intake to gain 26 ps on ``fill_rsp_data``, and the split of the BIST start from the resets needed a constraint group of its own. Both were left for a measurement on a top that meets timing, which budgets-2 is. The partitions were laid out again on the frozen budgets (route-11): the slice closed at +10.6 ps in the flow and read -8.0 ps at sign-off on two record input endpoints, and the intake closed at +11.2 ps.
