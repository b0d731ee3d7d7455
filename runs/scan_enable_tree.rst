Se-1: the top's scan enable tree kept from the repairs
======================================================

On the routed top the repair on the global routes gives the scan enable
tree's upper levels repeaters, so its flops sit 7 to 27 buffers from the
port, while the floorplan and scan check holds the placed tree only (one
level of spread at most). Se-1 tried to keep the tree balanced through
routing. It ran the placement, clock tree and global route stages of the
top on the floorplan and grid of an experiment build of route-13's code,
on branch ``se``; nothing of it landed.

Trial
-----

The top's upper levels were kept from the repairs, as the partitions' are.
Kept alone, without repeaters, their longest branches came out at 416 ps of
slew at the global route (limit 320 ps):

::

    scan_en_tree_2_12/A                   320.00  415.77  -95.77 (VIOLATED)

Each branch of an upper level then took the same number of repeaters
(BUFx12f), evenly along it, as many as the level's longest branch needs at
80 um spacing: 4, 3, 1 and 1 on the four levels, 515 repeaters, so that
every flop stands 13 buffers from the port. Global placement pulled each
chain of repeaters together at one end (the first of a chain 190 um from
its driver), so the repeaters were put back on their branches before
legalization. The slew then met its limit at the global route, but setup
fell from +9.0 ps to -82.4 ps (TNS -3.07 ns) on a path from the top's reset
pipeline to the BIST sequencer's start registers:

::

    The worst path runs from u_reset_tree.core_reset_n\[0\]$_DFF_P_/CLK
    to u_bist_seq.start\[4\]$_SDFF_PP0_/D, with slack -79.927.

Why placing 515 repeaters on their lines cost that path 90 ps was not
traced. The trial was taken back, and the routed top keeps the repair's
unbalanced upper levels; the item stays open.

Se-2: upper levels grouped within a span, a root at the port
============================================================

Se-2 ran the whole flow from the floorplan on main's code (1d764f2) in a
build of its own. The partitions came out identical to main's (same routed
DEF), so every difference below is the top's.

Se-1 again
----------

We applied se-1's change to main's current top first. Its repeaters came
out at 4, 3, 1 and 0 per branch on the four levels (111 repeaters, not
515), every flop stood 12 buffers from the port, the worst slew on the tree
was 299.7 ps with the case on ``scan_en`` lifted, and the global route
stage ended at +5.9 ps of setup against main's +8.8 ps. The -82.4 ps of the
route-13 build did not come back, so its cause could not be traced here.
The path it named is the top's longest register path: from
``u_reset_tree.core_reset_n[0]`` in the east strip, launched about 560 ps
into the clock tree, through nine repair buffers across the die to
``u_bist_seq.start[4]`` beside the partitions' control pins, in the 6 um
column west of the slices. Any change to that column or to the east
strip's clock tree moves it.

Cause
-----

The tree groups its upper levels by count alone. In the east strip, which
holds 4,500 of the 5,565 scan flops, a group of six is compact, but over
the channels and the west column a group of six leaves spans up to 390 um,
and its buffer stands at the centre of its loads, often on a partition.
The repair on those branches is what puts the flops 7 to 31 buffers from
the port on main's routed top.

Two tries that failed on the way:

- Each upper buffer moved to the centre of the box around its driver and
  its loads, and into the region there. The buffers stood 40 to 50 um off
  their loads at the channel edges, legalization moved other cells up to
  235 um, and setup fell to -267 ps at the global route.
- Groups held within a span that doubles each level (100 um first), with
  the buffers at their loads' centre. The tree stayed at 4 levels and met
  slew everywhere but at the port, which drove four top buffers across
  382 um at 605 ps.

Fix tried
---------

Above the leaves a group must also keep within 200 um (half the perimeter
of its box), and the span is doubled only where no two buffers of a level
would share a group otherwise. The tree ends in one root buffer beside the
port, held in place through the incremental global placement. Every level
is kept from the repairs, and the slew repair of the scan enable nets on
the global routes is dropped. The tree grows from 4 to 8 levels and from
480 to 499 buffers, and no repeater is added.

::

    fanout tree: scan_en drives 5570 sinks through 8 levels of BUFx4_ASAP7_75t_R
    and BUFx12f_ASAP7_75t_R (499 buffers, ...)
    PASS oau routed scan enable tree: 5565 scan flops at 8 to 8 buffer levels
    scan_en tree: 500 nets, worst input slew 159.6 ps at u_desc_stage.q[7]$_DFF_P_/SE

The top's worst setup path moved to the shader input ``rsv_rsp_ready``
into the intake (+8.5 ps), and the path from ``u_tail_stage.q[6]`` to the
find-first, main's worst at +14.3 ps, read +9.7 ps.

Results
-------

Slew is read at the slow corner with the case on ``scan_en`` lifted, at the
global route on the router's estimates and at the final stage on the
extracted SPEF.

=============================  ================  ================
Top                            main              se-2
=============================  ================  ================
Placed tree                    4 levels          8 levels
Routed flops from the port     7 to 31           8 to 8
Scan enable buffers, routed    658               500
Worst tree slew, final         139.7 ps          159.6 ps
Worst tree slew, global route  not read          155.2 ps
Setup, global route            +8.8 ps           +5.1 ps
Hold, global route             +8.8 ps           +9.1 ps
Setup, final (slow)            +14.3 ps          +8.5 ps
Hold, final (slow)             +6.3 ps           +8.8 ps
Router violations              0                 0
=============================  ================  ================

Outcome
-------

The tree is balanced by construction and meets slew with room. The top's
flow setup is 5.8 ps below main's, but still met, and sign-off's own slack
and electrical checks on the se-2 layout pass (setup +8.8 ps, hold +6.4 ps):

::

    PASS  electrical   19 of 19 items passed
    PASS  slack        63 of 63 items passed
    figures: period_ns=0.7407 setup_slack_ns=0.008845 hold_slack_ns=0.006424

The change went into the release candidate (e99dd38), and its clean build
(signoff-7) failed our flat timing across both levels at the slow corner:

::

    func   slow   setup       -7.3      -15.6  u_intake/u_rsv_pipe.u_rsp_queue.out_data[52]$_DFFE_PP_/D
    FAIL flat_timing/func/setup/slow: worst setup slack -7.3 ps at u_intake/u_rsv_pipe.u_rsp_queue.out_data[52]$_DFFE_PP_/D, TNS -15.6 ps

On this top the hold repair put a hold buffer (HB1xp67, 37.3 ps at the
slow corner) on the shader's ``rsv_rsp_ready`` between its port buffer
and the intake's pin, which route-13's top does not have. The top, timed
through the intake's view, saw a hold need there that flat timing does not
(route-13 reads +16.0 ps of flat hold on that path without the buffer), and
the buffer costs the flat setup path into the response queue's output
register 27 ps (+20.0 ps on route-13). We took the change back, and the
release builds route-13's top again.

The floorplan and scan check now holds the routed tree of every level
(6_final.def) as well as the placed one, and fails on a bad case that is
balanced when placed and repeated on one branch when routed. On route-13's
top it reads 7 to 31 levels, which stands in the pending list under
``floorplan/oau/routed_scan_enable_tree``; the check prints a listed miss
and fails on any miss that is not listed.

Not checked: the setup loss was not traced to a cell (it moved with the
placement, and runs of nearby settings ranged from -4.7 ps to +8.6 ps at
the global route), why the top's view asks for hold on ``rsv_rsp_ready``
was not traced, and a span other than 100 and 200 um, a stronger root or
fewer trunk buffers per group were not tried. The next attempt is se-2
with the shader's ready input kept from the top's hold repair, judged by
flat timing before it lands.

Se-3: the upper levels built again after the repairs
====================================================

Se-2 built the balanced tree at placement, which moved the whole top: the
hold repair then added 700 more delay cells than on main, one of them on
the shader's ``rsv_rsp_ready``. We traced that cell before trying again.
The top's flow times the shader inputs against the mean clock arrival of
the top's own registers, while flat timing takes the mean over every
register of both levels. On se-2's top the two references stood 15.9 ps
apart at the slow corner (``u_lane3.open_data[104]`` at 553.5 ps against
``u_slice1/u_read.rel_data[111]`` at 569.4 ps), which is the gap between
the flow's +8.5 ps and flat timing's -7.3 ps on that path. The cell was
needed by the top's reference at the fast corner (+2.9 ps without it, under
the 5 ps margin) and not by the flat one.

Fix
---

Se-3 leaves the placement, clock tree and repairs of the top as they are on
main, and changes only what the global route stage does with the scan
enable net. Where main repaired the upper levels on the global routes, the
stage now takes them out down to the kept leaves and builds them again:
groups of at most six within 200 um (half the perimeter, doubled only
where a level would not shrink), a buffer at each group's centre, one root
buffer beside the port, the whole new trunk kept from every later repair.
A new buffer that stands inside a fence joins that fence's group, so that
the legalizer leaves it where it was put. The timing repairs then run as
before, with ``scan_en`` held at 0.

::

    fanout tree: scan_en trunk rebuilt above 399 leaves, 99 buffers of BUFx12f_ASAP7_75t_R in 8 levels (74 in fences), in place of 81 buffers
    PASS oau routed scan enable tree: 5565 scan flops at 9 to 9 buffer levels, at most 16 loads on a net
    scan_en tree: 499 nets, worst input slew 156.1 ps at scan_en_tree_1_30/A

The hold repair on the global routes inserted 1,282 delay cells, as on
main, and the partitions' layouts are unchanged (same routed DEF).

Results
-------

Flow figures from the final report, flat timing from ``make timing-flat``
(both levels' netlists and SPEF), tree slew at the slow corner on the
extracted SPEF with the case on ``scan_en`` lifted. Main is the release
top (route-13 code, rebuilt in this session with the same routed DEF).

==============================  ================  ================
Top                             main              se-3
==============================  ================  ================
Routed flops from the port      7 to 31           9 to 9
Worst tree slew, final          139.7 ps          156.1 ps
Setup, global route             +8.8 ps           +9.1 ps
Hold, global route              +8.8 ps           +8.9 ps
Setup, final (flow)             +14.3 ps          +6.9 ps
Hold, final (flow)              +6.3 ps           +6.9 ps
Flat setup, slow                +15.5 ps          +7.5 ps
Flat hold, fast (func, bist)    +6.3, +5.5 ps     +6.9, +5.5 ps
Port budget groups missed       18 of 31          17 of 31
Router violations               0                 0
==============================  ================  ================

The top's worst setup path is main's, from ``u_tail_stage.q[6]`` in the
channel to the find-first in the east strip through seven repair buffers,
and it lost 7.4 ps. The new trunk buffers in the channel took sites along
that route in legalization (largest move 63.7 um); we did not trace which.
Its slack is still above the flow's 5 ps margin and positive flat.

Sign-off's layout and timing checks on the se-3 top, each in a run of its
own (``--only placement,routing,slack,clocks,electrical,parasitics``), pass:

::

    PASS  electrical   19 of 19 items passed, 342 s
    PASS  slack        63 of 63 items passed, 343 s
    PASS  clocks       24 of 24 items passed, 1258 s
    figures: ... setup_slack_ns=0.007533 hold_slack_ns=0.006856

Port skew reads 25.7 ps and clock slew 24.3 ps. Our own port skew, port
budget and floorplan and scan checks pass (27 items, none listed), and the
slice's read command group now keeps its budget, so 17 groups stay listed.

Outcome
-------

The change lands, and the pending row of the routed top's scan enable tree
goes. It costs the top 8 ps of flat setup against main, which keeps +7.5 ps.
