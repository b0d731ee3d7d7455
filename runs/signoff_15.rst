Flush, first flops and macro check derate (signoff-15)
======================================================

Release 1.1 lost data in two ways on a counter flush, put a multiplexer
between every slice macro output and its first flop, and left the register
file's setup and hold checks without a derate. All four changes went into
one round of layout at every level, with ECO 1 folded into the sources,
since the top was laid out anew anyway. Run signoff-15 is the clean
``make signoff SIGNOFF_FLAGS=--record`` of that round.

The faults and their mends
--------------------------

- A reservation accepted in the first cycle of a flush lost its advance.
  ``rsv_req_ready`` is a register one cycle behind ``flush_busy``, and the
  flush left its idle state when stages R0 to R3 and the skid were empty,
  which did not count a request taken in that same cycle. The flush then
  read that counter for its write-back before the request's sum was
  written, so L2 got the old offset. The flush now also waits while
  ``rsv_req_ready`` is high (e4ab4e3). The BIST drain already counted such
  a request, and the other conditions that close ``rsv_req_ready``
  (misses, ticket and response room) act on no counter.
- A flush ended before L2 had its write-backs. The fill controller ended
  the flush once its own request register was free, while up to four
  write-backs still waited in the top's two fill request slices. The top
  now reports each request that L2 accepts on ``l2f_req`` back to the
  intake (``fill_req_taken``, a register at the east pins and one beside
  the intake), and the fill controller counts requests handed to the top
  and not yet accepted. The flush, ``STATUS[16]`` and the reopening of
  reservations wait for that count to reach zero (e7d9217).
- The slice loaded its first flops only when the read had been enabled in
  the cycle before. Synthesis maps plain D flops, so the enable became an
  ``AO32x1`` in front of each of the 1,024 first flops of a slice. The
  flops now load in every cycle, which keeps their value between reads,
  because the macro holds its output (e4c7ff1).
- ``constraints/memories.tcl`` derated the register file's delays only,
  so its setup and hold checks stayed at the typical view's 50 ps. Both
  now carry 10%, each in the direction that lengthens it, 55 ps (b711b01).

ECO 1's change (the credit stall flag and ``L2W_STALL_COUNT``) is now part
of the sources (7b538fa), and its patches, make includes and scripts stay
in the tree outside the build and CI (eda0bbe).

Tests before and after
----------------------

Each test was run on the sources of release 1.1 (7b538fa, ECO 1 folded in,
no mend) and on the mended sources (b711b01).

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Test
     - 7b538fa
     - b711b01
   * - Bench ``+test=flush_race``
     - fails: ``flush write-back of counter 00000d000000 carries offset 03def80a, but the reservations accepted on it end at 03def83b``, then the same 50 bytes handed out twice
     - passes, 181 flushes, 71,721 cycles
   * - Bench ``+test=flush_slow_l2``
     - fails: ``CONTROL.flush reads 0 in cycle 2791 with 14 of 17 write-backs accepted on l2f_req``, ``rsv_req_ready high during a flush with 4 of its write-backs not yet accepted``, ``STATUS reads 00000067 while a write-back waited on l2f_req``
     - passes, 14,762 cycles
   * - ``make first-flops`` (slice netlist)
     - fails on the synthesized slice: 1,024 of 1,024 ``rdata_out`` bits drive an ``AO32x1``, none a flop
     - passes on the synthesized and the final slice: 1,024 bits, 1,024 first flops, 0 violations; the intake 128 of 128
   * - ``make timing-macro``, register file checks
     - fails at both levels: all 4,608 slice and 312 intake checks at 50.0 ps
     - passes: all at 55.0 ps, the library's 50.0 ps times 1.10

The bench runs ``+test=flush``, which holds both parts, at the top and at
the intake level. On 7b538fa the race part hit the race in about 2% to 14%
of its trials, depending on how responses were taken, and the run failed at
every one of the 12 ring phases tried. It can in principle miss the race on
another random stream.

From the final netlist of signoff-15, the first-flop check reads:

::

    oau_slice: 16 macros, 1024 rdata_out bits, 1024 first flops, 0 violations (build/oau_slice/layout/6_final.v)
    oau_intake: 2 macros, 128 rdata_out bits, 128 first flops, 0 violations (build/oau_intake/layout/6_final.v)
    first_flops: PASS, every rdata_out bit drives exactly one flop's data pin in 2 netlist(s)

Layout
------

A first build of b711b01 (build-1) laid out every level to GDS. The flow's
final reports read:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Setup
     - Hold
     - Router violations
   * - ``oau_slice``
     - 19,800
     - +6.4 ps
     - +10.7 ps
     - 0
   * - ``oau_intake``
     - 85,126
     - +0.8 ps
     - +5.6 ps
     - 0
   * - ``oau``
     - 38,980
     - +13.9 ps
     - +9.5 ps
     - 6

The slice lost 1,275 cells, the load enables and their ``AO32x1``
multiplexers. The top's six violations were end-of-line spacing on M4 at
``u_slice0`` and ``u_slice2``'s record pins (x = 100.64 um), where two nets
each came down the last M5 track before the slice's edge. Routing only the
two nets of each violation again, from their guides, left three violations
in each of six rounds, each time at the next pin, and always on
``net243`` (a repair buffer in the channel into ``u_slice2/wr_data[185]``).
Routing again every net with wires within 1.5 um of a violation (423 nets)
left none in one round of 16 s. The ECO stage now does that, in up to four
rounds (759a352). In signoff-15 it routed 427 nets again in its first
session (``shift``) and left no violation.

Signoff-15
----------

Run signoff-15 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone
of commit 24a826e with an empty build folder (05:29 to 07:01, 92 minutes,
rc=2). It built and
laid out every level to GDS, wrote and checked the hand-off, ran the
sign-off command on each level and renewed ``runs/signoff.csv``, then ran
our own checks. Its routed DEFs of the partitions are byte for byte those
of build-1. Its top is build-1's up to the route; from the ECO stage on, it
has the nets around the six rule violations routed again, and the repairs
after that differ by a few hold buffers.

::

    check_handoff: all 57 files in build/handoff are present and not empty
    SIGNOFF PASS oau_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS oau_intake: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS oau: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

One own check failed, and the run ended with an error:

::

    FAIL oau_slice utilization: starting 60.7% against 62% (setting 0.62); placed 65.1%
    26 passed, 1 failed, 0 listed
    own check check-floorplan failed

The slice's outline comes out of the outline stage at 220.4 x 53.5 um, as
in release 1.1, because its width is set by the row of macro pairs east of
the notch, and its height is the least at which the die, at 1.4:1, leaves
the east strip its 25 um (25.9 um now). Its netlist lost 1,712 of its 12,234
synthesized cells with the first flops' load multiplexers, so the same
outline now starts at 60.7% (61.8% before), outside the check's 1% band. A
slice 0.54 um lower would start at 61.4%, but it would narrow the die by
3.0 um and the east strip below 25 um, so 62% needs another outline rule
and a layout of every level. The miss
stands in ``signoff/pending`` under ``floorplan/oau_slice/utilization``.

Every other own check passed:

::

    xcheck: PASS
    scan_shift: PASS oau_slice, 8 of 8 chains; PASS oau_intake, 22 of 22 chains; PASS oau, 62 of 62 chains
    bist_fault: PASS rtl clean, rtl faulty, gates clean, gates faulty
    flat_timing: PASS
    port_skew: PASS
    slvt_share: PASS, every level at or below 25%
    macro_slack: PASS, every functional macro path at 30 ps or more, register file setup and hold at the library's times 1.10
    port_budgets: PASS, 31 groups with 15 listed miss(es)
    test_map: doc/test_map.rst matches the routed design (62 chains)
    first_flops: PASS, every rdata_out bit drives exactly one flop's data pin in 2 netlist(s)
    unit tests: common, intake, slice, top and lint passed


Figures against release 1.1 (signoff-14, the top after ECO 1):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Signoff-15
   * - Setup, slice / intake / top
     - +15.3 / +5.9 / +7.1 ps
     - +7.5 / +2.5 / +13.5 ps
   * - Hold, slice / intake / top
     - +5.5 / +6.4 / +6.9 ps
     - +7.5 / +5.8 / +8.7 ps
   * - Flat timing, setup / hold
     - +7.1 / +5.5 ps
     - +9.7 / +7.5 ps
   * - Register file paths, slice / intake
     - 91.5 / 224.0 ps (checks at 50 ps)
     - 77.7 / 164.5 ps (checks at 55 ps)
   * - Cells placed, slice / intake / top
     - 21,075 / 85,330 / 40,230
     - 19,800 / 85,126 / 38,980
   * - Power
     - 708.2 mW
     - 706.4 mW
   * - Static drop, top VDD / VSS
     - 0.55% / 0.48%
     - 0.55% / 0.47%
   * - Clock slew, slice / intake / top
     - 26.1 / 30.3 / 29.8 ps
     - 25.8 / 30.2 / 24.6 ps
   * - Mutants, slice / intake / top
     - 26 and 18 / 30 and 18 / 27 and 17
     - 26 and 18 / 30 and 18 / 27 and 16
   * - Port budget groups listed
     - 17
     - 15

The intake's setup fell to +2.5 ps, on the shader input ``rsv_req_data[53]``
into the reservation skid (its input budget of 460 ps leaves it 280 ps), and
the slice's to +7.5 ps. The top's worst hold is ``scan_in[7]`` into
``u_lane0.data[1]`` in ``shift`` at the fast corner, and flat timing's worst
hold is a slice register file address pin, now against the derated 55 ps
hold check.
