Slice: BIST register copies beside the macro pairs
==================================================

The slice met setup in every mode but BIST. Sign-off read the BIST mode at
-66.6 ps on 119 endpoints on the clean build (route-3), and -95.1 ps on 127
endpoints when we built the same commit again here (route-4):

.. code-block:: text

   fail setup/bist/SS: -0.095098 ns (at least 0), u_bist.wdata[11]$_DFF_P_/QN to u_bank1_col3.u_macro/wdata_in[11]; 127 of 11543 endpoints miss, by 3.049 ns in all

Cause
-----

One set of BIST controller flops fed the test multiplexers of all sixteen
register files, along the whole macro row. The functional hold repair puts
delay cells on the macro input nets behind those multiplexers, and the BIST
paths run through them too. On the final slice below, 2,197 of the 2,304
macro input pins carry one to three delay cells, about 150 ps at the slow
corner on the median pin and 283 ps at most. A BIST path that starts far
from its macro, with a buffer tree across the slice in front of these cells,
cannot meet the period. The ECO's BIST session repairs what it can on its
own extraction (route-4: -219.5 ps before it), and, as the routing record
found, the functional session's hold repair after it pads the same nets
again.

Fix
---

The controller now keeps its macro input registers in copies, one for each
facing pair (eight in the slice, one in the intake), so that a copy has only
its own pair's pins to reach. The march data and masks repeat every two bits
(the checkerboard and the mask were 0x5555... and 0xAAAA... before as well), so a copy
holds the address, both enables and two bits each of data and mask, 13
flops. The compare pipeline keeps its own read enable and expected pair.
Synthesis keeps all 104 copy flops (``u_bist.gen_group[0..7]``), since its
registers are kept one to one with the RTL.

The slice's area fell by 40 um2, and at 62% its outline left 5.96 um
between facing macros, under the 6 um pin channel, so the outline stopped.
The outline now widens a slice that is too narrow for its macro row, which
starts the slice at 61.8% (220.374 x 53.460 um, gaps of 6.23 um west of the
notch and 6.00 um east of it).

Placement had to be guided. Left free (route-5), global placement drew the
copies toward the controller: copy 7's data flops stood 77.5 um west of
the middle of their pair's gap. The BIST paths still met (+10.0 ps), but
only behind the ECO's repair. Each copy is now found through its outputs
(the two register files that its flops reach within three cells) and
fenced in a box of eight rows over the back half of the pair's eastern
macro. A first box at the mouth of the pair's gap (route-6) kept the copies
over the gap and met BIST setup by 15.8 ps, but it pushed the input cells of the pair beside
the notch (``u_bank1_col0``) off its pin side, and the floorplan check
failed: 42% of that macro's input drivers stood on its pin side, and 46%
with the scan enable change below. Over the eastern macro's back half, the
gap and its mouth stay with the functional input cells, and the least share
is 72%.

Two of these placements (route-5, and a back-half box before the change
below) also failed the floorplan check's scan enable tree: the timing-driven
placement had buffered ``scan_en`` with pairs of inverters, which the
tree's buffer collapse does not take apart, and 216 and 32 of the 4,470
scan flops stayed behind them. ``scan_en`` is now held out of the
timing-driven placement's repairs until its tree is built, and the tree
takes every scan flop in the slice and the intake.

Results
-------

Sign-off figures are from ``signoff run signoff/oau_slice.toml --only
slack`` on each routed slice (slow corner SS for setup, fast FF for hold;
the macro figures are the worst endpoints on register file pins in its
path tables). Layout figures are the flow's final report and the floorplan
check.

====================================  ============  ============  ============  ============
Figure                                route-4       route-5       route-6       route-7
====================================  ============  ============  ============  ============
BIST copies                           none          free          gap mouth     back half
setup, BIST mode (ps)                 -95.1         -0.8          +2.4          +8.5
BIST paths into macros, setup (ps)    -95.1         +10.0         +15.8         +15.7
BIST paths into macros, hold (ps)     +37.0         +2.9          +1.1          +5.2
setup, functional mode (ps)           +1.4          -0.8          +2.4          +8.5
hold, every mode (ps)                 +6.8          +2.9          +1.1          +5.2
functional macro paths, setup (ps)    +102.6        +45.0         +102.5        +58.6
macro orientation check               70%           53%           42%, fail     72%
scan enable tree check                pass          216 missed    pass          pass
cells after routing                   22,563        21,346                      21,219
====================================  ============  ============  ============  ============

Route-4 is the slice at commit 6a56a33, route-5 to route-7 carry the copies
(RTL c0e1ae7). Route-5 missed setup at -0.8 ps on the record port path
``wr_mask_lo[26]``, which both modes time alike, and route-6's worst setup
(+2.4 ps) is the same kind of path. On route-7 the worst setup in every
mode is the record port ``wr_data[183]`` at +8.5 ps, and the worst hold the
copy's address into ``u_bank3_col1.u_macro/raddr_in[3]`` at +5.2 ps. Shift
mode reads +274.3 ps setup and +5.2 ps hold. The ECO sessions of route-7:

.. code-block:: text

   eco oau_slice_shift: before setup 275.1 ps, hold -24.4 ps, 0 limit violations, 0 rule violations
   eco oau_slice_bist:  before setup -61.9 ps, hold 5.3 ps, 0 limit violations, 0 rule violations
   eco oau_slice_bist:  after  setup 5.5 ps, hold 5.3 ps, 0 limit violations, 0 rule violations
   eco oau_slice_func:  after  setup 5.5 ps, hold 7.8 ps, 0 limit violations, 0 rule violations

The project's own check of the functional macro paths (``make
timing-macro``) reads +59.0 ps into the slice's macros and +325.2 ps out of
them on route-7 (the read address from ``u_read.ticket_1``), and +266.2 ps
and +380.8 ps at the intake (where it reports 132 of the 416 macro pins
untimed); on route-6 it read +91.4 ps and +320.5 ps at the slice.

The intake, laid out again with the copies and the ``scan_en`` change
(route-7), passes sign-off's slack in every mode (+6.7 ps setup, +12.3 ps
hold); its one copy meets setup into the ticket queue's macros by 21.7 ps
and hold by 20.7 ps. On route-7 both partitions pass sign-off's placement,
macros, grid, routing, slack and electrical checks, the early sign-off on
their placed layouts, the equivalence check of their final netlists, the
scan shift through every chain and the floorplan check; the four-state
reset check passes on the RTL. The bench passes at the slice, the intake
and the top, BIST in 3,589 cycles on every macro, and the mutant check
passes at all three (slice 26 of 30 and 17 of 20, intake 29 and 18, top 27
and 17).

Open and unchecked
------------------

- The BIST hold into the register files stands at the flow's 5 ps hold
  margin (+5.2 ps at sign-off, +5.3 ps in the flow). The gated clock
  reaches the copies about 30 ps before the macros' clock pins at the fast
  corner, and flat timing at the top may read a block's hold a few ps
  worse.
- The record port paths lie within a few ps of zero at sign-off and move
  with each layout (-0.8 to +8.5 ps above, and -6.7 ps on a back-half
  placement before the scan enable change), where the flow reads +5 ps
  after its repair. They are not BIST paths and were not changed here.
- Three of the slice's mutant survivors lie in the BIST controller: an
  inverted checkerboard phase, which a good memory cannot show, the fail
  flag taken on every cycle but the last, which needs a faulty macro, and
  the compare pipeline's first stage without its reset. The bench runs on
  good macros only; the BIST unit test finds stuck, mask and address faults
  with one copy.
- The top was placed again on route-7's views with the ``scan_en``
  change: the floorplan check passes there (5,563 scan flops in the tree)
  and the placement report reads -11.6 ps of setup before the clock tree.
  It was not taken through its clock tree, and flat timing across both
  levels was not run.
