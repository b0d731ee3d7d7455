ECO 1 layout: the stall counter placed on the routed top
=========================================================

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

Sign-off ran from a configuration in the build folder that names the ECO's
design description, synthesized netlist, DEF and GDS, the top's limits and
a ``[frozen]`` table on the top of record (``--only`` as listed below).

.. list-table::
   :header-rows: 1

   * - Figure
     - Top of record
     - ECO 1
   * - Setup slack, sign-off (all modes and corners)
     - +7.5 ps
     - +7.1 ps
   * - Hold slack, sign-off
     - +6.9 ps
     - +6.9 ps
   * - Clock pin slew at TT, sign-off
     -
     - 29.8 ps
   * - Port skew of ``clk`` at SS, sign-off
     -
     - 20.8 ps
   * - Cells (fill aside)
     - 39,913
     - 40,230
   * - Cell area
     - 4,766.9 um2
     - 4,805.5 um2
   * - Router violations
     - 0
     - 0

The ECO's own figures are in ``build/oau_eco/layout/eco1.report``: 389
cells added (33 flops, 235 cone gates, 7 isolating buffers and 114 repair
cells), 72 removed, none resized or moved, and 562 nets routed again. Chain 1
went from 237 to 269 flops and chain 3 from 942 to 943, so chain 3's
``scan_out`` now returns the data shifted in where it returned the
complement. The new flops hang on seven leaves of the west column's tree
and one of the east strip's.

Sign-off passed equiv, structure, slack, clocks, electrical,
parasitics, placement, grid, macros, routing, DRC (188 of the die's 936
windows, as its deck draws them) and LVS, and frozen with the 72 removed
cells and the 33 new flops as its exceptions. The first DRC run was killed
for want of memory while other jobs ran on the machine, and the second
passed. The scan shift simulation passed 62 of 62 chains with the
ECO's chain list, and failed chains 1 and 3 with the chain list of record.
The whole ECO, from the start database to the views, takes about two
minutes (patch 20 s, route 10 s, final stage 23 s, reports, GDS and views
61 s).

Not run on the ECO: the bench, gate-level simulation, mutants, coverage,
crossings, IR drop and power, and the ECO's test map.
