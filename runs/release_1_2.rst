Release 1.2
===========

Release 1.2 mends the counter flush, the slice's first flops and the
register file's check derate on a new layout of every level (run record
Flush, first flops and macro check derate). It is made from commit 25248cd.
Its run is signoff-16, a clean ``make signoff SIGNOFF_FLAGS=--release`` on
a fresh clone of that commit with an empty build folder (06:45 to 08:08, 83 minutes, rc=0):
every level was synthesized and laid out to GDS, the hand-off views were
written and checked, the sign-off command ran on the slice, the intake and
the top in turn under the release bars (nothing may be open, and every
figure is compared with the record that signoff-15 wrote), and then our own
checks ran. The commits after 25248cd change only documents, run records
and the reason text of one pending row.

Verdicts
--------

::

    check_handoff: all 57 files in build/handoff are present and not empty
    SIGNOFF PASS oau_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS oau_intake: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS oau: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock check passed at every level (2 of 2 items), and the record check
passed 16, 21 and 21 items. Every routed DEF is byte for byte that of
signoff-15, and of sign-off's figures only ``rtl_simulation_s`` differs.

Our own checks then passed, none of them failing (excerpts of the log):

::

    26 passed, 0 failed, 1 listed
    xcheck: PASS in 0 s (build/checks/xcheck/rtl/xcheck.log)
    scan_shift: PASS oau, 62 of 62 chains, in 1 s (build/checks/scan/oau/sim.log)
    flat_timing: PASS
    port_skew: PASS
    slvt_share: PASS, every level at or below 25%
    macro_slack: PASS, every functional macro path at 30 ps or more, register file setup and hold at the library's times 1.10
    port_budgets: PASS, 31 groups with 15 listed miss(es)
    test_map: doc/test_map.rst matches the routed design (62 chains)
    first_flops: PASS, every rdata_out bit drives exactly one flop's data pin in 2 netlist(s)
    unit test unit-common passed (22 s), unit-intake (19 s), unit-slice (44 s), unit-top (417 s), unit-lint (6 s)

The listed item of the floorplan check is the slice's starting
utilization (60.7% against 62%), and the listed port budget groups are the
15 of budgets-6. The figures of the README and the integration notes are
those of signoff-15, which this run repeats.

What was not run
----------------

- CI on the release commit is recorded in the run record CI time.
- Sign-off's gate-level simulation ran every bench run, ``+test=flush``
  among them, on the synthesized and the final netlist of the top, and
  passed.
