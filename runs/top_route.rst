Top level to GDS
================

The top had stopped at its clock tree: a clean build of the last landing
read -612.2 ps setup and -55.6 ns TNS there (run cts-4), and its global
route had overflowed after timing repair. Six causes were found by reading
the failing paths, the placement and the router's reports, and the top now
routes with no router violation, passes sign-off's rule check and LVS, and
misses setup by tens of ps. Every figure below is the flow's own report
(slow corner for setup, fast for hold, extracted after routing) unless it
says sign-off.

.. image:: oau_route.png
   :width: 70%

Causes and fixes
----------------

West port gate fence. The gate register of the three shader handshake
pins had one region box over the span of those pins, 52 to 156 um up the
west margin. Regions are fences, so every other cell was barred from that
margin, and the shader ports' repair buffers were legalized up to 200 um
away (``rec_ready`` ran through 30 buffers, 650 ps). The region now has a
box beside each pin, and the gate that drives each pin joins it. The top's
worst slack at the clock tree went from -612 to -96 ps.

Slew repair on the global routes. After the first global route (-38.5 ps,
no overflow) the slew and load repair added about 3,000 buffers on wires
over the partitions, where they can only stand in the channels. The worst
slack fell to -537 ps and the channel under the third slice overflowed.
The top now repairs slew and load after its clock tree only
(``late_repair_design`` in the top's settings); the global route stage and
the ECO repair timing alone. In the ECO the same repair had left 806 router
violations.

Scan enable tree. With 16 loads a buffer at every level, the upper levels
of the top's scan enable tree drove branches across the die and read up to
620 ps of slew against 320 ps. Above the leaves the tree now uses BUFx12f
with six loads, and only the leaves are kept from the repairs, which add
repeaters on the upper levels' long wires.

Power straps at the slices' edge. The first detailed route left 1,596
violations, all within 0.2 um of the slices' west edge, where a VSS strap
on M7 stood 0.4 um from the edge and its via stack to the rails filled M3
to M6 beside the slices' record pins. The M7 offset is now chosen by the
floorplan for the widest clearance between the strap pairs and the
partitions' east and west edges (1.88 um), with a pair in the west margin.
The route then ends with no violation.

Tail register stage. The stage that takes the intake's tail stood in the
east strip, 230 um from the intake's pins, through channel 0, which is a
fenced region. Its repeaters were placed on the straight line over the
slices and legalized into the free rows above and below them in turns
(-90 ps). The stage now stands in channel 0 with the head stage, and its
path on to the find-first takes the wire.

Grid vias. Sign-off's rule check read 26,002 V6 spacing faults in the via
stacks from the rails to the M7 straps, which had the default cut pitch.
They now take the partitions' pitch (0.078 um), and the rule check passes.

Results
-------

==========  ========  ==========================================  ===========  ===========  =========  ==========
Run         Commit    Change                                      Setup (ps)   TNS (ns)     Hold (ps)  Router
==========  ========  ==========================================  ===========  ===========  =========  ==========
cts-4       6a56a33   clean build of the last landing, at CTS     -612.2       -55.6        +6.6       not routed
route-8     7304c63   the fixes above but the tail stage          -90.4        -2.28        +11.2      0
route-9     fd0b413   intake and sequencer RTL of DR-18, DR-20    -118.3       -3.14        +6.1       0
route-10    438c57f   tail stage in channel 0, grid vias          -48.7        -0.30        +10.6      0
route-11    8b53040   slice BIST register copies, frozen budgets  -89.2        -1.51        +9.1       0
==========  ========  ==========================================  ===========  ===========  =========  ==========

Route-10 was laid out in a separate build folder from the layouts of
route-9 with only the top changed. Route-11 rebuilt every level from
synthesis: the slice's BIST register copies widen the slice to its macro row,
which moves every pin and region of the top, and the top lost 40 ps of
what route-10 had gained. Its worst paths are those named under Open.

Sign-off on route-9 (the whole run of the top) read setup -127.2 ps on
422 of 13,870 endpoints in func and bist, hold +6.5 ps, and passed
placement, grid, routing, IR drop, LVS, electrical rules and the SDC
checks. It failed the rule check (the V6 faults above, mended in route-10,
where the rule check alone was run again and passed), one port register
38.1 ps from the mean clock against 37.0 ps, the top's gate simulation of
the ring reset test, and the levels check, which needs the partitions' own
runs on the same GDS.

Sign-off and flat timing on route-11
------------------------------------

Sign-off's whole run of every level on route-11 (run signoff-2), the
partitions first, and the project's own timing checks on the same
layouts (run flat-1):

.. code-block:: text

   SIGNOFF FAIL oau_slice (not signed off): 26 passed; failed: slack
     fail setup/func/SS: -0.007998 ns (at least 0), wr_data[223] to u_write.data[223]$_DFF_P_/D; 2 of 11235 endpoints miss
   oau_intake: every check passes but ir
     fail drop/VDD: 1.3134 % (at most 1), 9.19 mV at clkbuf_macro_1_clk (22.356, 224.91)
   oau: OPEN slack, FAIL electrical, ir, clocks
     fail setup/func/SS: -0.081874 ns (at least 0), u_intake/desc_data[56] to u_desc_stage.q[56]$_DFF_P_/D; 71 of 13870 endpoints miss, by 1.744 ns in all
     fail slew/func/SS: 23 pins over; worst u_fill_req_west.out_data[6]$_DFFE_PP_/SE 0.4698 ns (at most 0.32)
     fail drop/VDD: 12.037 % (at most 1.5), 84.3 mV at u_slice3 (187.749, 213.32)
     fail port_skew/func/SS/clk: 0.038186 ns (at most 0.037035), u_reset_tree.core_gate_n[0]$_DFF_P_/CLK

   mode   corner check   WNS (ps)   TNS (ps)
   func   slow   setup      -88.2   -18111.0
   func   fast   hold        11.3        0.0
   bist   slow   setup      -88.2   -18111.0
   bist   fast   hold         5.4        0.0
   shift  slow   setup      491.7        0.0
   shift  fast   hold         5.4        0.0

The top's crossings, equivalence, rule check, LVS, placement, grid,
routing, gate simulation, coverage, mutants and SDC checks pass; its
levels check fails, as the partitions' own runs do not pass. The top's static drop, which passed on
route-9, now reads 12.0% at the slices' supply pins; between the two runs
the rail-to-M7 via stacks took the V6 cut pitch and the slices were widened
to their macro row, and which of them cut the slices' feed is not traced.

Tried and dropped
-----------------

- A buffer joined a region on half its neighbours' votes instead of a
  majority, so that the chains of repeaters along a fenced channel would
  join it: the top's clock tree stage fell to -1,116 ps, as whole chains
  were pulled into regions far from their other end.
- Cells that a repair put inside a region's box joined that region: no
  gain (-91.5 ps), since the repeaters of the tail's net stood over the
  slices, not in the channel.
- A suggested region type for the channels gave the same layout as a fence.

Open
----

- Setup at the top: the worst paths are the shader inputs into the intake,
  which carry two hold cells each (the top's registers reach their clock
  about 40 ps before the partitions' after routing, while the trunk was
  balanced on estimated wires), the intake's descriptors into the
  descriptor queue, and the tail stage into the find-first.
- The same early top clock puts the west port gate's register 38 ps from
  the mean clock, 1 ps over the port skew limit.
