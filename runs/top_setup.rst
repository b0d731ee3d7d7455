Top setup closure on route-12
=============================

Route-12 holds both partitions as finally laid out and the top routed on
their views. The top's own report read -35.7 ps setup and -957.8 ps TNS at
the slow corner, with hold at +7.2 ps. We reran the top alone from its
clock tree stage on those partitions, with 4 threads, and read every run in
the flow's report, in a session of our own on ``6_final`` with its SPEF, and
with ``make timing-flat`` across both levels.

Causes
------

Three groups of ends missed on route-12:

===========================================  ====  ==========  ===============================
Group                                        Ends  Worst (ps)  Cause
===========================================  ====  ==========  ===============================
tail stage into the find-first               22    -35.7       skew on a cross-die path
intake's ``rsv_rsp_data`` to the ports       24    -27.8       delay cells that setup can't afford
shader inputs into the intake                17    -9.9        the port budget leaves 30 ps
find-first ``any_high`` to ``frontier``      1     -16.4       skew inside the east strip's tree
===========================================  ====  ==========  ===============================

The tail stage stands in channel 0, in front of the intake. Its registers
were clocked at 566 ps and the find-first in the east strip at 460 ps, so
a path of 250 um and a deep cone lost 105 ps to skew, while the intake's
tail reached the stage with 110 ps to spare::

    4.8  566.1 ^ u_tail_stage.q[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    4.5 1200.5 ^ u_release.u_find_first.index_high[1][0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        -35.7   slack (VIOLATED)

Each of the intake's response outputs had two HB2 delay cells between the
intake's pin and the port buffer, 112 ps at the slow corner. One had been
a setup buffer (a BUFx2 after the clock tree stage) that hold repair
resized, the other a hold buffer. Those outputs met hold by 75 ps at the
fast corner, and the repairs after routing do not take delay cells out::

    53.8  751.2 v rebuffer1197/Y (HB2xp67_ASAP7_75t_R)
    58.1  809.3 v hold16713/Y (HB2xp67_ASAP7_75t_R)
    60.5  869.8 v output12573/Y (BUFx2_ASAP7_75t_R)
         -27.8   slack (VIOLATED)

The shader inputs reach the intake through one port buffer. The intake's
budget there is 400 ps and the outside delay 370 ps, so the top has 30 ps,
which the late derate on the reference register's clock (558.5 ps against
a mean of 513.8 ps) and the 30.5 ps RVT port buffer already exceed. The find-first end
closed by itself once the tail stage was fixed.

Fixes
-----

- The tail stage's registers hang on leaves of their own two levels up the
  channel's tree, one leaf for each cluster within 40 um
  (``early_registers`` in ``flow/oau.cfg.tcl``, applied at the end of
  ``flow/top_clock.tcl``). On setup-5 they are clocked at 525 ps against
  566 ps on route-12, their paths into the find-first keep 24.8 ps, and the
  intake's tail pins 83.1 ps.
- The ECO removes delay cells from paths that keep less than 25 ps of setup,
  while the hold behind each, less its fast delay, stays 10 ps over the hold
  margin, and its hold repair then pads only the ends that miss
  (``eco_trim_delay_cells`` and ``eco_trim_below``, which only the top
  sets). The 25 ps cover the 18 ps by which flat timing read the shader
  inputs worse than the flow did on the partitions' views (setup-2).
- The shader ports' buffers, which the clock stage fixes at the west pins,
  are LVT BUFx3 (``west_port_buffer``). That took 20 ps off each response
  output and 10 ps off each input. The response outputs keep 26.3 ps on
  setup-5.

Results
-------

All figures at the slow corner for setup and the fast corner for hold. The
flow's figures are those of ``6_final.log``, and the flat ones those of the
flat timing runs flat-3, flat-4 and flat-5 on setup-2, setup-4 and setup-5
(``make timing-flat`` and ``make timing-skew``).

.. list-table::
   :header-rows: 1

   * - Figure
     - route-12
     - setup-1
     - setup-2
     - setup-4
     - setup-5
   * - global route setup / TNS (ps)
     - -47.4 / -774.6
     - -4.7 / -27.0
     - +13.2 / 0
     - +13.2 / 0
     - +5.9 / 0
   * - hold buffers on the global routes
     - 392
     - 444
     - 1,243
     - 1,243
     - 547
   * - routed setup / TNS, flow (ps)
     - -35.7 / -957.8
     - -12.0 / -137.3
     - +5.4 / 0
     - +12.1 / 0
     - +0.8 / 0
   * - routed hold, flow, func / shift (ps)
     - +7.2 / +7.2
     - +7.0 / +7.0
     - +10.0 / +10.0
     - +10.0 / +8.0
     - +7.7 / +7.5
   * - flat setup / TNS, func and BIST (ps)
     - not read
     - not read
     - -13.0 / -358.0
     - -5.8 / -29.6
     - +0.3 / 0
   * - flat hold, func / BIST / shift (ps)
     - not read
     - not read
     - 10.0 / 5.3 / 5.3
     - 10.0 / 5.3 / 5.3
     - 7.7 / 5.3 / 4.3
   * - L2 registers from the mean, flat (ps)
     - -31.1
     - not read
     - not read
     - +41.1
     - -32.1
   * - ``ring_out_*`` registers from the mean (ps)
     - -37.6
     - not read
     - not read
     - -31.8
     - -35.2
   * - cells / cell area (um2)
     - 39,500 / 4,776
     - 39,412 / 4,765
     - 40,665 / 4,871
     - 40,442 / 4,858
     - 39,691 / 4,801
   * - router / limit violations
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0

The runs, each the top from its clock tree stage to ``6_final`` unless
named otherwise:

- setup-1: the tail stage's leaves and the removal of delay cells on paths
  that miss setup (40 cells);
- setup-2: LVT BUFx3 as the buffer of every port of the top;
- setup-3: the ECO and final stages of setup-2 with removal below 25 ps.
  187 cells were removed in the BIST and functional sessions, and hold
  repair then added 128 cells on ends that met the margin narrowly, one of
  them on the worst flat path (flat setup -5.8 ps, TNS -116.0 ps);
- setup-4: the ECO and final stages of setup-2, with hold repair confined to
  the ends that miss. The shift mode's repair then added 15 hold buffers in
  place of 187;
- setup-5: the LVT BUFx3 at the shader ports alone. With it at every port
  (setup-2 and setup-4), the east strip's tree came 13 ps later before its
  pad (489.9 against 476.8 ps) and took a whole pad, and its L2 registers
  read 41 ps after the mean.

On setup-5, ``make timing-flat`` passes in every mode and the flow's worst
ends are the shader inputs ``rec_wave[13]`` (+0.8 ps) and ``rsv_rsp_ready``
(+0.9 ps). The flow's setup on setup-4 (+12.1 ps) and on setup-5 (+0.8 ps)
differ mainly in the reference register that ``at_mean_arrival`` took: its
late arrival was 539.9 ps on setup-4 and 557.8 ps on setup-5, against a mean
of about 523 ps in both.

Not checked or not met
----------------------

- ``make timing-skew`` fails on setup-5 as it does on route-12: the L2
  write port's ``u_release.u_l2w_port.poison`` is clocked 32.1 ps before the
  mean and ``ring_out_data[4]`` 35.2 ps before the ring clock's mean, against
  its 30 ps limit. Both lie inside sign-off's 5% (37.0 ps), which was not
  read on this layout.
- The shader inputs keep under 1 ps in the flow and 0.3 ps flat. The top's
  side of those paths is one port buffer, so more margin needs a later
  intake clock or a wider budget. A finer pad for the intake's branch was
  measured by cell swaps only and not tried.
- The fast corner of the trunk is still not balanced, only reported.
- The hold margin that the top's ECO keeps is the flow's 5 ps with no
  padding of narrow meets. Flat hold in shift mode is 4.3 ps.
- The GDS was streamed again from each run's DEF; the top's views and
  hand-off files were not rebuilt, and neither the full sign-off nor its
  drc ran.

Whole sign-off on setup-5
-------------------------

We rebuilt setup-5 in the main build from the same code (the route-12
partitions, their sign-off runs on the same GDS), wrote the top's views,
and ran the top's whole sign-off (signoff-3):

.. code-block:: text

   SIGNOFF OPEN oau (not signed off): 26 passed; open: ir, slack, clocks
     fail setup/func/SS: -0.00177 ns (at least 0), u_desc_stage.q[36]$_DFF_P_/QN to u_release.u_desc_queue.head_joins$_DFF_P_/D; 1 of 13870 endpoints miss
     fail drop/VDD: 2.0859 % (at most 1.5), 14.6 mV at clkbuf_leaf_37_clk_east_registers (322.272, 96.39)
     fail slew/func/TT: 66.897 ps (at most 60), u_fill_rsp_east.in_ready$_SDFFE_PP0P_/CLK; 45 of 5573 pins over
     levels oau_intake pass; levels oau_slice pass

Hold is +1.5 ps at the fast corner in shift mode and +4.4 ps in func.
Sign-off's port skew is 23.5 ps against 37.0 ps. DRC, LVS, equivalence,
crossings, gate simulation, coverage (99.5% of lines, 98.7% of branches),
mutants (27 of 30, 17 of 20 in control logic) and the layout checks pass.

A 30 um limit on the span of a register tree's leaf, meant for the clock
slew, was tried on the same placement and taken back: sign-off then read
-15.3 ps on 11 endpoints, the slew at 62.7 ps on 24 pins and the east fill
response stage's port registers 42.8 ps from the mean.
