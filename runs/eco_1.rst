ECO 1: the stall counter placed on the routed top
=================================================

ECO 1 adds the register L2W_STALL_COUNT (interface specification, section
L2 write stall count). We made it as a placement ECO on the routed top of
record, ``build/oau/layout/6_final.odb``, with ``make eco-layout``. The
patch stage compares the netlist of record with the resynthesized top and
finds 33 new registers (``u_release.u_sequencer.credit_stall`` and
``u_top_regs.stall_count[31:0]``) and 33 register inputs whose function
changed (``u_top_regs.reg_rdata[31:0]`` and ``u_top_regs.reg_error``).
Synthesis had rebuilt the logic of other modules too, so the cones are
compared by function: by their values under 8,192 random patterns and by
the registers and ports that they read. 39 register inputs gave the same
values from cones that read other registers, and SAT proved each of them
equal. The new cones took 146 nets of record from the database and 249
gates from the new netlist. The old cones lost 72 cells.

Every start cell stays where it was. Start cells are locked around each
legalization and each repair, and cells and nets of record are dont_touch
while the repairs run, so only the new logic is sized or buffered.

What the first rounds showed
----------------------------

The first patch joined the new inputs to the nets of record at their
drivers. The read multiplexer then loaded the release head and credit
signals in the east strip with wires to the west column, and setup read
-135.6 ps at global route after repair, on paths of record
(``u_release.u_l2w_port.credits[0]`` to ``u_release.u_sequencer.credits[3]``,
a 47 fF load on an INVx1). Each new input now takes the nearest copy of its
signal behind the net's buffers and inverter pairs, where the old read
multiplexer took it, and the new inputs on a net of record share a buffer
of their own where one is over 15 um away or there are more than two. The
patch then met setup at global route.

Sign-off then found two faults that our flow's own reports did not show:

- A scan link spliced from ``u_top_regs.stall_count[6]`` into
  ``u_reset_tree.core_reset_n[2]`` missed hold by 2.9 ps at the fast
  corner. The new flop had been put behind the delay cells that padded the
  link to that register, whose clock branch is 53 ps later. A new flop now
  goes in ahead of such cells, and the ECO's own paths are repaired to
  20 ps of hold. Hold came back to +6.9 ps.
- 95 nets had partly unannotated parasitics, because the new flops' names
  held bare brackets where the database escapes them, so the extraction's
  SPEF did not match their pins. They are created with escaped names now.

Results
-------

Run eco1-signoff is a whole ``signoff run signoff/oau_eco.toml --record``
on the ECO built by ``make eco-stage`` in the build of record (commit
473ca5e, ECO DEF md5 528db621, top of record 823682cb as in signoff-11).
It gives SIGNOFF PASS, 30 passed, with antenna, rebuilt and faults not
applicable and record written. Our own checks on the ECO's top
(``make eco-checks``) all pass.

.. list-table:: Top of record (signoff-11) and ECO 1 (eco1-signoff), sign-off's figures
   :header-rows: 1

   * - Figure
     - Top of record
     - ECO 1
   * - Setup, func and bist, SS / TT / FF
     - +7.5 / +132.1 / +185.0 ps
     - +7.1 / +132.2 / +185.0 ps
   * - Setup, shift, SS / TT / FF
     - +465.9 / +559.8 / +610.3 ps
     - +465.9 / +559.8 / +610.3 ps
   * - Hold, every mode, SS / TT / FF
     - +30.2 / +17.0 / +6.9 ps
     - +30.3 / +17.2 / +6.9 ps
   * - Static drop, VDD / VSS
     - 0.55% / 0.48%
     - 0.55% / 0.48%
   * - Power on the workload (TT)
     - 708.3 mW
     - 708.2 mW
   * - Clock slew at TT
     - 24.3 ps
     - 29.8 ps (at ``u_top_regs.stall_count[9]``)
   * - Port skew of ``clk`` at SS
     - 25.7 ps
     - 20.8 ps (func), 25.9 ps (shift)
   * - Cell area
     - 4,579.9 um2
     - 4,618.5 um2
   * - Wire length
     - 283,978 um
     - 288,047 um
   * - Mutants caught, all / control
     - 27 of 30 / 17 of 20
     - 27 of 30 / 17 of 20
   * - Coverage, lines / branches
     - 99.5% / 98.7%
     - 99.5% / 98.7%

The setup path at SS is the one of record (``u_tail_stage.q[6]`` to
``u_release.u_find_first.index_high[10][0]``), 0.4 ps slower because the
new read multiplexer taps a tail net. The workload returns every credit
in the next cycle, so the stall flag never rises there and the power is
that of record.

The frozen check, against ``build/oau/layout/6_final.def``::

    PASS  frozen       7 of 7 items passed
      ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
      placement 0 changes (frozen.except allows 72 changes)
      clock_tree 0 changes (frozen.except allows 33 changes)
      listed: 0 frozen.except names that match no change
    cells_added 389, cells_removed 72, cells_resized 0, cells_moved 0, nets_rerouted 878

The goals of the configuration bound them at 400, 72, 0, 0 and 900. The
ECO's own report counts 562 nets routed again, the nets that it destroyed
and routed; sign-off's 878 also counts the neighbours whose wires the
router moved.

.. list-table:: ECO 1's changes
   :header-rows: 1

   * - Change
     - Count
   * - Cells added
     - 389: 33 flops, 235 cone gates, 7 isolating buffers, 114 repair and hold cells
   * - Cells removed
     - 72, the gates of the old read data and error cones
   * - Cells resized, moved
     - 0, 0
   * - Scan chain 1 (``clk``)
     - 237 to 269 flops (the 32 count flops), polarity kept
   * - Scan chain 3 (``clk``)
     - 942 to 943 flops (the stall flag), ``scan_out`` now returns the complement of the data shifted in
   * - Clock leaves taking new flops
     - seven of the west column's tree, one of the east strip's

Our own checks on the ECO's top (``make eco-checks``, eco1-signoff's
build): flat timing across both levels in three modes at both corners
(setup +7.1 ps, hold +6.9 ps in func and +5.5 ps in bist and shift); port
skew; SLVT share 0%; port budgets, 31 groups with the 17 listed misses of
record; the floorplan and scan check of the final layout, 8 of 8; the
four-state reset check on the patched RTL; scan shift through all 62
chains, the lengthened ones included; BIST against faulty macros on the
patched RTL and on the final netlists; the test map, which matches the
routed ECO (62 chains).

.. image:: eco_1_route.png

.. image:: eco_1_new_cells.png

The second picture shows the ECO's 389 new cells alone on the top's
floorplan (``make eco-images``): 376 of them in the south strip below the
intake, beside the top registers, and 13 in the east strip beside the
sequencer, with the stall flag.

Not checked
-----------

- The exact cycle of a clearing write against a counted cycle is held by
  the unit test of the top registers only. At the top, the bench checks a
  clear in a stall within the bounds that the ring's timing leaves.
- The count's latency of two cycles is pinned at the top registers by the
  unit test; an extra register stage before them would pass the top bench.
- The saturation of the count is tested in the unit test only, by forcing
  the count register.
- The four-state reset check does not read ``L2W_STALL_COUNT``; it is not a
  control output.
