Release 1.1
===========

Release 1.1 is release 1.0 with ECO 1, which adds the register
``L2W_STALL_COUNT`` (interface specification, section L2 write stall count)
to the routed top of record by a functional ECO (run record ECO 1). It is
made from commit 5a7f8f9. Its run is signoff-14, a clean ``make signoff
SIGNOFF_FLAGS=--release`` on a fresh clone of that commit with an empty
build folder (15:58 to 18:26, 148 minutes, rc=0): every level was synthesized and laid
out to GDS, the ECO's layout stage patched the routed top of record into a
build folder of its own, the hand-off views were written and checked, the
sign-off command ran on the slice, the intake, the top of record and the
ECO's top in turn under the release bars (nothing may be open, and every
recorded figure is compared), and then our own checks ran on the top of
record and on the ECO's top. The tag ``v1.1`` stands on the commit that
records it, whose code, constraints, flow, patches and sign-off
configuration are those of 5a7f8f9; the commits between change only the
README and the run records.

Verdicts
--------

::

    check_handoff: all 57 files in build/handoff are present and not empty
    SIGNOFF PASS oau_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS oau_intake: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS oau: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS oau_eco: 31 passed; not applicable: antenna, rebuilt, faults

The ECO's configuration also passed its frozen check (7 of 7 items: ports,
pins, pin order, outline, placement and clock tree of the top of record,
with the 72 removed cells and the 33 new flops under ``except``) and its
goals (11 of 11).

Our own checks then passed, none of them failing (excerpts of the log):

::

    On the top of record and the partitions:
    27 passed, 0 failed, 0 listed                       (floorplan and scan)
    xcheck: PASS in 0 s
    scan_shift: PASS oau, 62 of 62 chains, in 2 s       (and 8 and 22 at the partitions)
    bist_fault: PASS gates faulty in 4 s                (and rtl clean, rtl faulty, gates clean)
    flat_timing: PASS
    port_skew: PASS
    slvt_share: PASS, every level at or below 25%
    macro_slack: PASS, every functional macro path at 30 ps or more
    port_budgets: PASS, 31 groups with 17 listed miss(es)
    test_map: doc/test_map_1_0.rst matches the routed design (62 chains)
    unit test unit-common passed (29 s)
    unit test unit-intake passed (22 s)
    unit test unit-slice passed (59 s)
    unit test unit-top passed (248 s)
    unit test unit-lint passed (7 s)

    On the ECO's top, with the partitions of record:
    8 passed, 0 failed, 0 listed                        (floorplan and scan)
    xcheck: PASS in 0 s                                 (patched RTL)
    scan_shift: PASS oau, 62 of 62 chains, in 2 s
    bist_fault: PASS gates faulty in 3 s                (and rtl clean, rtl faulty, gates clean)
    flat_timing: PASS
    port_skew: PASS
    slvt_share: PASS, every level at or below 25%
    port_budgets: PASS, 31 groups with 17 listed miss(es)
    test_map: doc/test_map.rst matches the routed design (62 chains)
    all top unit checks passed                          (patched copy)

Flat timing across both levels read, with the ECO's top, +7.1 ps of setup
(``func`` and ``bist``, slow corner) and +6.9 ps of hold in ``func`` and
+5.5 ps in ``bist`` and ``shift`` (fast corner); with the top of record,
+7.5 ps of setup and the same hold.

The port budget checks list the 17 groups of the pending list, on the top
of record and on the ECO's top alike; they stay open (README, section
Open).

The build repeats
-----------------

The routed DEFs of every level are byte for byte those of signoff-12 (the
same command at commit 473ca5e, earlier the same day), and the top of
record's is that of signoff-11, the build of record:

.. list-table::
   :header-rows: 1

   * - Level
     - ``6_final.def``, first 8 hex digits of its MD5
   * - ``oau_slice``
     - 72226b23
   * - ``oau_intake``
     - c8b9f88d
   * - ``oau``, the top of record
     - 823682cb
   * - ``oau_eco``, the top after ECO 1
     - 528db621

Of sign-off's figures in ``report.json`` (103 to 123 a configuration),
only the simulator's wall time (``rtl_simulation_s``) differs from
signoff-12.

Report excerpts
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``oau_slice``
     - ``oau_intake``
     - ``oau``
     - ``oau_eco``
   * - Setup slack, worst mode and corner
     - +15.3 ps
     - +5.9 ps
     - +7.5 ps
     - +7.1 ps
   * - Hold slack, worst mode and corner
     - +5.5 ps
     - +6.4 ps
     - +6.9 ps
     - +6.9 ps
   * - Port skew at SS (limit 37.0 ps)
     - 18.3 ps
     - 12.1 ps
     - 25.7 ps
     - 25.9 ps
   * - Clock slew at TT (limit 60 ps)
     - 26.1 ps
     - 30.3 ps
     - 24.3 ps
     - 29.8 ps
   * - Static drop, worst rail
     - 0.55% (limit 1.0%)
     - 0.65% (limit 1.0%)
     - 0.55% (limit 1.5%)
     - 0.55% (limit 1.5%)
   * - Power on the workload, TT
     - 155.8 mW
     - 67.3 mW
     - 708.3 mW (whole block)
     - 708.2 mW (whole block)
   * - Coverage, lines / branches
     - 97.2% / 96.6%
     - 99.3% / 98.3%
     - 99.5% / 98.7%
     - 99.5% / 98.7%
   * - Mutants caught, all / control
     - 26 of 30 / 18 of 20
     - 30 of 30 / 18 of 20
     - 27 of 30 / 17 of 20
     - 27 of 30 / 17 of 20
   * - Placed cells (sign-off's count, fill left out)
     - 18,238
     - 81,949
     - 33,498
     - 33,815
   * - Die area (goal)
     - 11,781 um2 (11,800)
     - 20,288 um2 (20,300)
     - 89,080 um2 (89,100)
     - 89,080 um2 (89,100)

The ECO's six surviving mutants lie in the intake (three), in a slice's
write and BIST logic (two) and in an idle stage of the top (one), none in
the logic that the ECO adds; the same six survive on the top of record.

How the release run came about
------------------------------

- signoff-12, the same command on a fresh clone of commit 473ca5e, gave
  the same four verdicts and every own check passed (129 minutes, rc=0).
  After it, a unit test of the release path that pins the stall flag's
  latency was added to the ECO's test patch (commit b1d0ca6), and the
  integration notes were brought to release 1.1.
- signoff-13 started the command at commit feceb85 and was stopped by us
  after 35 minutes, during the intake's sign-off, when we found that no
  unit test ran in ``make signoff`` or CI. Its four DEFs had already
  rebuilt byte for byte.
- Commit a25565a made the unit tests of every level (``make unit-tests``)
  and those of the top on the ECO's patched copy (``make eco-unit-top``)
  own checks of ``make signoff`` and steps of CI. Commit 5a7f8f9 brought
  the integration notes to release 1.1, with signoff-12's figures, which
  signoff-14 repeats.

What was not run
----------------

- ``make signoff`` under the normal bars was not run again at 5a7f8f9. The
  release bars run every check of a normal run and allow nothing open.
- ``--record`` was not run: ``--record`` and ``--release`` are not given
  together. ``runs/signoff.csv`` holds the ECO's rows from eco1-signoff
  (commit 473ca5e) and the other levels' from signoff-11, and the record
  check compared every recorded figure with them and passed.
- The unit tests ran seed 1 in the run. Other seeds were run by hand; the
  release path's ``data`` fault case is not reported at seed 3 (the
  verification plan, section Unit tests).
- CI on the release: see the run record ci-time-5.
