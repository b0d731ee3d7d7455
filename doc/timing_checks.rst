Timing checks
=============

The unit is hardened in two levels. The partitions ``oau_slice`` (placed four times, as ``u_slice0`` to ``u_slice3``) and ``oau_intake`` (``u_intake``) are routed on their own, and the top ``oau`` places them and routes between them. The sign-off command times each level alone, and the top through the partitions' Liberty views. It therefore sees no path from the top into a partition's logic, and its port skew at the top counts only the top's own registers. We cover that with our own checks, together with the two timing targets of the specification that the command does not measure.

.. list-table::
   :header-rows: 1
   :widths: 24 18 34 24

   * - Check
     - Target
     - Limit
     - Pending key
   * - Flat timing across both levels
     - ``make timing-flat``
     - no negative setup or hold slack at either corner, in ``func``, ``bist`` and ``shift``
     - ``flat_timing/MODE/CHECK/CORNER``
   * - Skew at the registers of the top's ports
     - ``make timing-skew``
     - each clock's port window around its mean arrival (below)
     - ``port_skew/MODE/CORNER/GROUP``
   * - SLVT share
     - ``make timing-slvt``
     - 25% of the cells of each level
     - ``slvt_share/LEVEL``
   * - Register file paths
     - ``make timing-macro``
     - 30 ps of setup slack, and setup and hold at the library's times 1.10
     - ``macro_slack/LEVEL`` (slack only)

``make timing-checks`` runs all four, and ``make signoff`` runs them after the sign-off command. None of them rebuilds a layout. Each reads the files under ``build/`` as the layout targets left them, and fails where one is missing. A key in ``signoff/pending`` covers its own item and every item below it, so ``flat_timing`` alone covers every mode and ``flat_timing/func/hold`` covers hold in ``func`` at both corners. A listed miss is printed with its entry and does not fail the check.

Flat timing
-----------

The top's routed netlist (``build/oau/layout/6_final.v``) is linked with the routed netlists of both partitions (``build/oau_slice/layout/6_final.v`` for every slice and ``build/oau_intake/layout/6_final.v``). The top's ``6_final.spef`` is read first, and then each partition's ``6_final.spef`` with ``read_spef -path`` for each of its instances. The order matters. A net that crosses a partition's edge is one parasitic network in OpenSTA, owned by its top-level part, and the partitions' parts are added to it. A top SPEF read last starts those networks afresh and drops the partitions' wires.

The constraints are the top's own, ``constraints/oau_MODE.sdc``, read after the parasitics with ``clock_tree_built`` set, so every clock is propagated and the port budgets count from the mean clock arrival. We add three settings that the top's SDC does not make:

- the register file's 10% derate, from ``constraints/memories.tcl``
- in ``func`` and ``bist``, the case analysis on each partition's BIST ``active`` register, with the values that the partition's SDC of the same mode sets (in ``shift`` it stays free)
- a transition in place of the constant on every clock gate enable or test enable that the mode holds at 1. OpenSTA passes no rising edge through such a gate and would leave its registers untimed, while the gate is in fact open. Only ``shift`` holds such pins, the test enables of the clock gates in the intake and in every slice. Note that the SDC takes its mean clock arrival before this step, so in ``shift`` the scan ports' budgets count from the mean of the registers outside those gates.

We run one OpenSTA session for each mode and corner, with only that corner's Liberty (the flow's Vt list, SS at the slow corner and FF at the fast one, and the register file's typical view at both). ASAP7 has one set of extraction rules, so both corners read the same SPEF. Every session judges both setup and hold, as the sign-off command does at each level. The two levels' clock trees lie furthest apart at the slow corner, so a path from a register on one tree into a register on the other can miss hold there although it meets hold at the fast corner. Each session writes the five worst paths of each check, and the five worst through a partition pin, to ``paths.setup`` and ``paths.hold``. For each mode, corner and check the check prints the worst and total negative slack, the worst endpoint, and the worst path across a partition's edge.

Besides an unlisted negative slack, the check fails in these cases:

- A netlist, SPEF, SDC or the register file derates is missing.
- A driver with a load has no parasitics, or has them on part of its net only.
- A register has no clock edge, or a partition has no BIST ``active`` register in ``func`` or ``bist``.
- No path is constrained for setup or for hold, or none crosses a partition's edge.
- The timer gives an error or a warning beyond those that the kit's Liberty files and the physical cells always give, or a session runs past an hour.
- A report line has no known form, or a report lacks a section (the setup or the hold slack among them) or its closing line.

``make timing-flat`` runs two sessions at a time on two threads each (``TIMING_JOBS`` and ``TIMING_THREADS``). On the setup-5 layouts a session took three to four minutes, and all six took ten. A session whose inputs (netlists, SPEF, Liberty, constraints and the check's scripts) are unchanged since its last complete run is not run again, so ``make timing-skew`` after ``make timing-flat`` reads the same reports. Reports and logs are in ``build/timing/flat/MODE_CORNER/``.

Before the top is routed, ``TIMING_TOP_STAGE`` points the check at another stage of the top, for which ``STAGE.v`` and ``STAGE.spef`` must stand beside the others. OpenROAD writes both from the stage's DEF (``write_verilog``, and ``estimate_parasitics -spef_file`` or ``extract_parasitics`` with ``write_spef``). Such a run gives estimates, never a result.

Skew at the port registers
--------------------------

The specification's port budgets count from the mean clock arrival at the registers. At every corner the sign-off command keeps each register on a port path inside a window around that mean. On ASAP7 the window reaches 5% of the clock's period to either side, and never less than 30 ps. At the top the command counts only the top's own registers. When the top's port groups are read flat, some of their registers stand inside the partitions, behind the partition's own clock tree, and the mean is taken over the registers of both levels. This check holds that wider set of registers to the same window.

The window is worked out in each session from the clock's period as the mode's SDC creates it, so it follows the constraints. In ``func`` and ``bist`` it is:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Clock
     - Period
     - Window (either side of the mean)
   * - ``clk``
     - 740.7 ps
     - 37.0 ps
   * - ``ring_clk``
     - 4.0 ns
     - 200 ps

The port groups and their modes come from the top's limits in ``signoff/oau.limits.toml`` (``rsv_*``, ``rec_*``, ``l2f_*``, ``l2w_*``, ``ring_in_*`` and ``ring_out_*`` in ``func`` and ``bist``). In the flat sessions of those modes, at both corners, we take every register at either level that an input of the group reaches and every register from which an output of the group is reached, through enabled arcs. A register's arrival lies midway between the early and late rising edge at its clock pin. The mean of each clock is taken over all its edge-triggered registers at both levels, register files aside, which is the mean that ``at_mean_arrival`` counts the port budgets from in the same session.

``make timing-skew`` prints, for each mode, corner, group and clock, the clock's period, how many registers there are and how many stand inside a partition, the mean, the earliest and latest arrival from it, and the window. A register outside its clock's window fails the check. The check also fails when a group matches no port or is missing from a report, when no register takes or drives a group, or when a register has no single clock. Every session must also pass the tests of the flat timing check above that make it a result (parasitics, clocks, BIST registers and the report's form).

SLVT share
----------

The specification allows SLVT on at most 25% of the cells. ``make timing-slvt`` counts the standard cells of each level in its final netlist, or in its placed one where no final netlist exists, by the Vt suffix of their names. Tap, fill and decap cells, register files and partition instances are not counted. A statement it cannot parse, or a cell that is neither a standard cell, a register file nor a partition, fails the check.

Register file paths
-------------------

Functional macro paths keep 30 ps of setup slack. ``make timing-macro`` times each partition alone on its routed netlist and SPEF with its own ``constraints/LEVEL_func.sdc``, at the slow corner, and reads the worst setup slack through every data pin of every ``fakeregfile_128x64``. At an input it takes the paths that end there, and at an output the paths that leave the macro. The functional SDC holds the test multiplexers on their functional inputs, so BIST paths are not counted. Pins with no timed path (inputs tied to a constant) are counted and shown, and a level with no timed path into or out of its macros fails. So does a register without a clock edge and a driver without parasitics. The worst paths in and out are written to ``build/timing/macro/LEVEL/paths.in`` and ``paths.out``, and the worst hold paths in to ``paths.hold``.

The register file has a typical view only, so its setup and hold checks are each lengthened by 10% (``constraints/memories.tcl``). The same session reads, for every timed input pin of every register file, the margin that the timer applies on the worst setup path and on the worst hold path into it, which ``report_checks`` prints as the library setup and hold time. Each must equal the Liberty view's setup or hold value for that pin and edge times 1.10, within 0.01 ps. The check fails where a timed input has no setup or no hold check, and where a table of the Liberty view holds more than one value, since the margin then depends on the slews. A wrong margin fails the check whatever ``signoff/pending`` lists, because it is a fault of the constraints and not a timing miss. Only ``func`` at the slow corner is checked, the one mode and corner of the session. The other modes and the fast corner source the same file, but no check reads their margins.

In signoff-15 the check read 4,608 checks at the slice (2,304 inputs, setup and hold) and 312 at the intake (156 timed inputs, the other 132, the write masks and four data bits, without a timed path in ``func``), every one 55.0 ps against the library's 50.0 ps. The worst input slack is 77.7 ps at the slice and 164.5 ps at the intake.

Bad inputs
----------

``make timing-cases``, which CI runs, writes small designs under ``build/timing/cases`` (``tests/cases/timing/make_timing_cases.py``) and runs each check on them in ``func``, at the slow corner unless the table says otherwise. The flat cases have the real instance names. The intake's flop feeds the four slices through top-level buffers, and the slices' flops feed top flops, with a SPEF for every level. Each case must end as listed and print every line of its ``expected.txt``.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Case
     - Outcome
     - Input
   * - ``flat_negative``
     - fail
     - a 200 ps clock that the path from the intake to the slices misses
   * - ``flat_listed``
     - pass
     - the same, with ``flat_timing`` in the case's pending list
   * - ``flat_unparsed``
     - fail
     - the listed case's report with a line of no known form, inputs unchanged
   * - ``flat_no_hold``
     - fail
     - the same report without its hold slack line
   * - ``flat_no_slack``
     - fail
     - the same report without either slack line
   * - ``flat_fast_setup``
     - fail
     - a 100 ps clock that the path from the intake to the slices misses at the fast corner
   * - ``flat_slow_hold``
     - fail
     - the top register behind the first slice clocked through six buffers, which misses hold at the slow corner
   * - ``flat_missing_spef``
     - fail
     - no top SPEF
   * - ``flat_bad_spef``
     - fail
     - a line of the top SPEF that is not SPEF
   * - ``flat_unclocked``
     - fail
     - the first slice's clock pin fed from a data input
   * - ``flat_clock_gate``
     - pass
     - every partition's port flop behind a clock gate whose enable and test enable are held at 1
   * - ``skew_late``
     - fail
     - the L2 port's register clocked through six buffers
   * - ``skew_within_share``
     - pass
     - the L2 port's register 36.0 ps after the mean of a 740.7 ps clock, through one buffer and a resistive wire
   * - ``skew_over_share``
     - fail
     - the same register 38.1 ps after the mean
   * - ``skew_ring_within``
     - pass
     - a ring input register 150.0 ps after the mean of a 4 ns ring clock
   * - ``skew_ring_over``
     - fail
     - the same register 208.5 ps after the mean
   * - ``skew_no_port``
     - fail
     - a port group in the limits that matches no port
   * - ``slvt_over``
     - fail
     - two SLVT buffers among four cells
   * - ``slvt_unparsed``
     - fail
     - a statement that is no instance
   * - ``macro_low``
     - fail
     - a register file's write data behind six buffers at 400 ps
   * - ``macro_missing_spef``
     - fail
     - no SPEF for the slice
   * - ``macro_no_check_derate``
     - fail
     - the register file behind one buffer, with ``memories.tcl`` without its two ``-cell_check`` lines, so setup and hold stay at 50 ps
   * - ``macro_no_hold_derate``
     - fail
     - the same without the ``-early -cell_check`` line alone, so only hold stays at 50 ps
