Signoff-11: clean make signoff after se-3 and ci-time-3
=======================================================

Signoff-11 is ``make signoff SIGNOFF_FLAGS=--record`` at commit e1d6eaf,
from an empty build folder: every level synthesized and laid out to GDS with
its ECOs, the hand-off written and checked, the sign-off command on the
slice, the intake and the top in turn, then our own checks. It took 80
minutes. Against release 1.0 it carries two changes: the top's scan enable
trunk built again on the global routes (se-3, ``runs/scan_enable_tree.rst``)
and the top-level testbench's sweep kept a loop (ci-time-3,
``runs/ci_time.rst``). ``runs/signoff.csv`` is renewed from it.

A first start with ``--release --record`` together was refused by the
sign-off command at every level (the record must be written in a run of its
own). That start was stopped during our own checks, the build folder was
emptied, and signoff-11 ran from the beginning.

Verdicts
--------

::

    check_handoff: all 57 files in build/handoff are present and not empty
    SIGNOFF PASS oau_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS oau_intake: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS oau: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable in a run that writes the record. Our own
checks then passed::

    27 passed, 0 failed, 0 listed                       (floorplan and scan)
    PASS oau routed scan enable tree: 5565 scan flops at 9 to 9 buffer levels, at most 16 loads on a net
    xcheck: PASS in 0 s
    scan_shift: PASS oau_slice, 8 of 8 chains, in 0 s
    scan_shift: PASS oau_intake, 22 of 22 chains, in 1 s
    scan_shift: PASS oau, 62 of 62 chains, in 2 s
    bist_fault: PASS gates faulty in 2 s
    flat_timing: PASS
    port_skew: PASS
    slvt_share: PASS, every level at or below 25%
    macro_slack: PASS, every functional macro path at 30 ps or more
    port_budgets: PASS, 31 groups with 17 listed miss(es)
    test_map: doc/test_map.rst matches the routed design (62 chains)

The scan shift check read each level's final netlist (``6_final.v``), the
first whole ``make signoff`` to do so since e6c0606. The floorplan and scan
check lists nothing: the routed top's scan enable tree is balanced. The 17
port budget groups are those of the pending list.

The partitions' routed DEFs are byte for byte those of release 1.0, and the
top's is that of the se-3 experiment build, so every figure of the
partitions repeats signoff-10's.

Report excerpts
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``oau_slice``
     - ``oau_intake``
     - ``oau``
   * - Setup slack, worst mode and corner
     - +15.3 ps
     - +5.9 ps
     - +7.5 ps
   * - Hold slack
     - +5.5 ps
     - +6.4 ps
     - +6.9 ps
   * - Static drop, VDD / VSS
     - 0.55% / 0.53%
     - 0.61% / 0.65%
     - 0.55% / 0.48%
   * - Port skew, clock slew
     - 18.3 ps, 26.1 ps
     - 12.1 ps, 30.3 ps
     - 25.7 ps, 24.3 ps
   * - Power
     - 155.8 mW
     - 67.3 mW
     - 708.3 mW
   * - Mutants, all and control
     - 26 of 30, 18 of 20
     - 30 of 30, 18 of 20
     - 27 of 30, 17 of 20
   * - Coverage, lines and branches
     - 97.2%, 96.6%
     - 99.3%, 98.3%
     - 99.5%, 98.7%

Flat timing across both levels read +7.5 ps of setup (``func`` and
``bist``, slow corner) and +6.9 ps of hold in ``func`` and +5.5 ps in
``bist`` and ``shift`` (fast corner). Our own port skew check reads the
registers of ``rsv_*``, ``rec_*``, ``l2f_*`` and ``l2w_*`` within 24.7 ps of
the mean of ``clk`` (limit 37.0 ps) and ``ring_*`` within 27.2 ps of the
mean of ``ring_clk`` (limit 200 ps). Register file paths: slice 91.5 ps,
intake 224.0 ps.

Against release 1.0 the top lost 8.0 ps of setup (its worst path, from
``u_tail_stage.q[6]`` to the find-first, moved with the new trunk buffers in
the channel, see se-3), gained 0.6 ps of hold, and its port skew rose from
19.8 ps to 25.7 ps. Power and drop are unchanged.

Release bars
------------

The release bars were then applied to the same build, one level at a time
in runs of their own (release-2, ``signoff run signoff/LEVEL.toml
--release``), each compared with the record that signoff-11 wrote::

    SIGNOFF PASS oau_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS oau_intake: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS oau: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Their figures are those of signoff-11, and ``record`` passes at every level.
