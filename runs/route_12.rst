Route-12: scan enable trees, supply pin landings and the notch
==============================================================

Route-12 rebuilt every level from placement on route-11's netlists, with
the changes below and the top's clock balance of run trunk-1
(``runs/top_clock_balance.rst``). It was made for four misses of route-11:
the floorplan and scan check, which failed CI in three items, the top's
static drop of 12.0%, the intake's static drop of 1.31%, and the top's scan
enable slew.

Scan enable trees
-----------------

The check found the partitions' scan flops 2 to 6 (slice) and 2 to 8
(intake) buffers from the scan enable port. Every buffer on those paths was
one of the tree's own, so no repeater had been added. The placement stage's
slew repair, which runs with the case analysis on ``scan_en`` lifted, had
moved loads between the tree's upper buffers, which were no longer kept
from the repairs: ``scan_en_tree_3_1`` drove ``scan_en_tree_3_2`` and a
level 4 buffer beside its own level 2 loads. In the partitions every level
is now kept from the repairs, as the leaves were.

At the top, sign-off read 469.8 ps of slew at 23 scan flops of the west
fill request stage on route-11. The leaf that drives them took 15 flops
along channel 0, 204 um end to end, because the tree cut its groups by
count only. A leaf now takes at most 16 sinks within 50 um (half the
perimeter of their box). The top's upper levels cross the die and stay
open to the repairs, but the top repairs slew only on placement's
estimates, and one branch of 350 um then came out at 392 ps once routed.
The top's global route stage therefore runs the slew repair once more
with every other net held by ``set_dont_touch``; it added 199 buffers, all
on the tree. The floorplan check reads the placed tree (4 levels at every
level); on the routed top the repeaters put the flops 7 to 27 buffers from
the port.

Supply pin landings
-------------------

Sign-off's static drop at the top feeds each partition's current into the
centre of each of its supply pin shapes, which are tied to the instance's
one node. The partitions' pins were their whole M6 straps, so the current
entered at the straps' middles, up to 5 um of M6 (1.32 ohm/um) from the
nearest top M7 strap of its net. On route-11 single V6 connections carried
up to 39 mA of a slice's 218 mA, where the mean was 2 mA, and the drop read
12.0% (VDD) and 8.9% (VSS) against the top's share of 1.5%.

Each partition pin is now cut into pieces, one centred on each top M7
strap of its net that crosses it, at least one strap wide; the rest of the
strap is a plain wire. Both levels take the M7 straps' places from the die
stack (``flow/outline.tcl``), and the top's grid stage fails if a piece does
not lie centred under a strap of its net. The slice has 111 pieces a net,
the intake 208.

Intake rails
------------

The intake's worst drop stood at its register files' clock buffer, between
the two macros, on rails that only the M5 straps between the macros' halos
feed. The slice had met the same dead end and halved its M5 pitch to
2.7 um. The intake now takes that pitch too; M5 strap use goes from 7% to
14% of the tracks, where global routing used 32%.

The notch
---------

One slice register file, ``u_bank1_col0``, the first east of the notch, had
44% of the 144 cells that drive its inputs on its pin side, against the
check's half. Its 64 write multiplexers stood above the notch, behind the
macro's back, where global placement spilled them from the crowded pair's
gap. A fence of the drivers between each pair's macro centres was tried
first: with ten rows above the pair it overflowed 634 gcell edges at the
gaps' mouths, and reaching the core's north edge it left the rest of the
logic 107% of the area outside the fences. A soft placement blockage over
the notch, up to the macro row's top, now keeps global placement off the
two macros' backs; legalization and the clock tree may still use it. The
lowest share is now 74%.

Results
-------

==========  ==========================  ==========  ==========
Level       Figure                      route-11    route-12
==========  ==========================  ==========  ==========
slice       setup / hold (flow)         +10.6/+7.9  +6.2/+10.5
slice       setup / hold (sign-off)     -8.0/+3.8   +12.2/+4.1
slice       static drop VDD (sign-off)  0.53%       0.55%
intake      setup / hold (flow)         +11.2/+12.6 +5.6/+12.3
intake      setup / hold (sign-off)     +19.0/+11.2 +4.5/+6.8
intake      static drop VDD / VSS       1.31/1.38%  0.65/0.67%
top         setup / TNS (flow)          -89.2/-1.51 -35.7/-0.96
top         hold (flow)                 +9.1        +7.2
top         limit violations (flow)     23 pins     0
every       floorplan and scan check    21 of 24    24 of 24
every       router violations           0           0
==========  ==========================  ==========  ==========

The whole sign-off of both partitions passes on route-12 (SIGNOFF PASS
oau_slice, SIGNOFF PASS oau_intake). The intake's setup slack fell from
+19.0 to +4.5 ps, on the record inputs (``rec_wave[7]``). The top's whole
sign-off on its final layout stands in the run record of the top's setup
closure.
