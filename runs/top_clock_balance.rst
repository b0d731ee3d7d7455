Top clock balance after routing
===============================

The top's trunk is balanced in the clock tree stage: each partition's
registers (its clock pin's arrival plus the insertion delay that its view
records) and each of the top's register trees are padded to one target at
the slow corner. On route-11 that balance did not survive routing. The east
strip's registers, balanced within a pad of the partitions' before routing,
were clocked 61 ps before them after it, and the top missed setup by
89.2 ps on paths from the intake into the descriptor stage.

Cause
-----

We read the clock arrival of every branch at the slow corner on route-11's
clock tree database, with the stage's own estimate and with the extraction
rules' forecast, and on the routed database with its SPEF:

===================  ==============  ==============  ==========
Branch               stage estimate  rules forecast  routed
===================  ==============  ==============  ==========
east strip           540.4           480.3           479.7
intake registers     557.6           542.5           542.9
west column          557.9           548.3           549.9
channel 0            543.7           516.6           528.0
channel 2            529.2           483.7           510.6
slice 0 registers    540.8           530.1           537.5
slice 3 registers    540.2           518.7           543.7
===================  ==============  ==============  ==========

The clock tree stage sets ``set_wire_rc -clock -layer M5`` for the tree
builder. That call also drops the extraction forecast that the session's
loader sets up, for every net, and the layout tool then prices the
hand-built trunk by the platform's layer values. A 90 um trunk segment on
M6 was estimated at 15.2 fF and 64 ps, and extracted at 10.6 fF and 48 ps.
The east strip's tree hangs behind four such segments, so it was padded for
delay that it never had. With the forecast, the east strip, the intake and
the west column land within 2 ps of their routed arrivals.

The forecast still reads the branches on the spine 7 to 27 ps early. The
spine runs on M7 up the west channel, and the trunk to channel 2 runs on M6
between the slices. Both lie beside the partitions' buses, and a routed
spine segment took 23.3 fF where the forecast gave 15.7. The tree builder
gives its own upper nets double spacing, but the hand-built trunk had none.

Fix
---

In ``flow/top_clock.tcl`` only, so the partitions' flows are unchanged:

- the balance calls ``set_extraction_rules_file`` again before its first
  round, so it reads the forecast, and so does the rest of the top's clock
  tree stage;
- every trunk net gets a rule of double spacing (``create_ndr``,
  ``assign_ndr``) when its buffer is placed.

Run trunk-1 is the top rerun from its clock tree stage to ``6_final`` on
route-11's partitions and views, with 4 threads (the clock tree stage took
30 s and detailed routing 94 s). Its code is commit 87522d0, whose comments
were reworded after the run. After routing, the spine's branches were 7 to
17 ps later than the forecast (slice 3 11.8, channel 2 16.5), against 7 to
27 ps without the rule.

Results
-------

==========================================  ==============  ==============
Figure                                      route-11        trunk-1
==========================================  ==============  ==============
setup WNS, global route (flow)              -111.4 ps       -38.6 ps
setup TNS, global route (flow)              -2.40 ns        -0.15 ns
hold buffers added at global route          3,203           360
setup WNS, routed (flow, ``6_final.log``)   -89.2 ps        -35.6 ps
setup TNS, routed (flow)                    -1.51 ns        -0.06 ns
hold, routed (flow)                         +9.1 ps         +10.9 ps
setup WNS / TNS (ps / ns), flat, func slow  -88.2 / -18.1   -49.0 / -2.46
hold, flat, func fast                       +11.3 ps        +11.3 ps
hold, flat, BIST fast (inside the slices)   +5.4 ps         +5.4 ps
L2 port registers from the mean (skew)      -72.1 ps        -28.7 ps
core_gate_n[0] from the mean (skew)         -29.0 ps        +16.7 ps
branch arrivals, slow, routed               479.7 to 549.9  508.5 to 540.3
cells / cell area                           41,614 / 4,939  38,686 / 4,649
router violations                           0               0
==========================================  ==============  ==============

Flat timing is from ``make timing-flat`` and the skew figures from ``make
timing-skew``, whose check now passes in the functional and BIST modes
against its 30 ps limit. In the shift mode flat timing passes as before
(setup +495.6 ps, hold +5.4 ps). The worst flat path now runs from
``rsv_rsp_ready`` through two hold cells into the intake's response queue
(-49.1 ps). In the flow's report seven ends miss: the same input
(-35.6 ps), the intake into the fourth slice's record inputs (-14.0 ps),
``rsv_req_data[41]`` (-4.5 ps) and four find-first registers behind the tail
stage (-2.7 ps at most). The descriptor stage no longer misses.

Sign-off's timing groups alone (``signoff run --only timing``) on trunk-1
read as follows, against the whole run signoff-2 on route-11:

=====================================  ====================  ====================
Item                                   route-11 (signoff-2)  trunk-1
=====================================  ====================  ====================
setup, func and BIST, SS               -81.9 ps, 71 ends     -35.3 ps, 9 ends
setup TNS, SS                          -1.74 ns              -0.07 ns
hold, worst corner                     +5.0 ps               +11.1 ps
port_skew, clk, SS (limit 37.0 ps)     38.2 ps               31.9 ps
scan enable slew, SS (limit 320 ps)    469.8 ps              450.9 ps
=====================================  ====================  ====================

The nine ends that miss are the shader inputs ``rsv_rsp_ready`` (-35.3 ps)
and ``rsv_req_data[41]`` (-4.7 ps) into the intake, the intake's record
outputs into the fourth slice (-18.3 ps) and the tail stage into the
find-first (-3.8 ps). The port skew is read at the west port gate's register
``u_reset_tree.core_gate_n[0]``, which now arrives late rather than early,
with 5 ps to spare. Its line runs round the intake in one net of 252 um,
the longest of the trunk, and was clocked 19 ps later than the forecast.

Not checked
-----------

- The fast corner is still not balanced, only reported. The branches there
  lie between 271 and 307 ps.
- The spine's remaining 7 to 17 ps is not corrected. On trunk-1's global
  routes the spine's branches read 4.5 to 9.4 ps earlier than routed, so a
  second balance there would catch about half of it. We did not try it.
- The partitions' clock tree stages make the same ``set_wire_rc`` call, so
  their repairs after the tree also run without the forecast. They were not
  rerun.
- The top's GDS, views and hand-off files were not rebuilt, and the full
  sign-off was not run.
