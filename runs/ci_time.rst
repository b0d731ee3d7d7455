Ci-time-1: CI with the levels side by side
==========================================

CI had taken 40 minutes on a1443fe, with every step in turn, against an aim
of about 30. ``scripts/ci.sh`` now runs the three levels' sign-off of their
sources and bench beside the flow once synthesis is done, and the
equivalence, early and layout sign-off steps of the three levels side by
side, each pinned at four threads. No check was dropped.

Run
---

A fresh clone of commit 97e6350, ``.ci/run`` with an empty home folder and
only ``PATH`` and the kit's variables set. The machine was also running a
whole sign-off of the top and three experiment builds, so the time is an
upper bound.

::

    ci: 29 passed, 0 failed

    real    93m18.376s
    user    362m39.889s

.. list-table::
   :header-rows: 1

   * - Steps
     - Wall time
   * - Synthesis, then the flow at full size (beside the next row)
     - 14 min
   * - Sign-off of sources, bench, mutants and coverage, three levels side by side
     - about 75 min
   * - Equivalence, early and layout sign-off, own checks and their bad cases
     - about 16 min

Cause
-----

The sign-off of the sources and bench sets the time, and within it the
compile of the testbench. Its main initial block, with every test and
every task that they call inlined, becomes one coroutine of 438,565 lines
of C++ (24.6 MB in one file), which the compiler takes 20 to 25 minutes to
build on one core. Each level builds it several times (the bench, two
coverage builds, the mutant builds and the gate-level builds), and no
thread count shortens a single compile. Marking the tasks as not inlined
is refused by the simulator, since they read the module's signals.

Not done
--------

The aim of about 30 minutes is not met. The next step is to give each test
an initial block of its own, so that the simulator writes one coroutine a
test and the compiler builds them side by side. That changes the
testbench, so it needs a whole sign-off again, and it is left for the next
round. The run was not repeated on an idle machine.

Ci-time-2: CI on release 1.0
----------------------------

A fresh clone of the tag ``v1.0`` (commit f7b006f), ``.ci/run`` with an
empty home folder, on a machine that ran nothing else but our scan shift
checks for a few seconds::

    ci: 29 passed, 0 failed

    real    109m49.544s

The slice level now runs its own testbench and finished its sources, bench,
mutants and coverage in about a minute. The top's testbench compile still
sets the time: the top's bench step alone took 3,525 s, and the intake's and
top's mutant runs ended about 85 minutes in. The run took longer than
ci-time-1, and we have not found why. The aim of about 30 minutes is still
not met; the fix proposed above (one initial block a test) was not made.

Ci-time-3: the testbench compile
--------------------------------

We built the top-level testbench as sign-off does and measured the C++ that
the simulator writes. Each test already had an initial block, and so a
coroutine, of its own. The file ``Vbench_oau_tb__0.cpp`` held 341,226 lines
(20.8 MB), and 339,353 of them were one function, the coroutine of the
reservations test. Its sweep over every ordered pair of CAM entries runs
three loops of 32 with constant bounds, and the simulator unrolled all three,
which left 32,927 inlined calls of ``reserve`` in straight code. Task
inlining was not the cause. Over the whole bench ``ring_job`` is inlined at
68 places and ``drain`` at 48, and no other function exceeds 8,400 lines.

The two outer loops of the sweep now carry the simulator's metacomment that
keeps a loop rolled (commit 2894921). Nothing else in the bench changed. The
generated C++ falls from 42.1 MB to 22.9 MB, the reservations test's
coroutine from 339,353 lines to 7,616, and every run prints the same lines
as before, to the cycle, at both levels.

Each figure below is from ``signoff run signoff/LEVEL.toml --only
design,bench -j 4``, on 3c91309 before and on 2894921 after, with the
compile taken from the bench's build logs:

.. list-table::
   :header-rows: 1

   * - Level
     - C++ compile
     - Bench check
     - Whole command
   * - oau, before
     - 1,696 s
     - 1,722 s
     - 28 min 44 s
   * - oau, after
     - 44 s
     - 64 s
     - 66 s
   * - oau_intake, before
     - 1,964 s
     - 1,990 s
     - 33 min 12 s
   * - oau_intake, after
     - 37 s
     - 52 s
     - 54 s

The ten runs take 5.6 s together at the top, against 5.8 s before. With
``--only mutants,coverage -j 4`` on 2894921 the mutant and coverage builds
take about a minute each, and the figures are those of release 1.0:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants caught
     - Control mutants caught
     - Lines, branches
     - Whole command
   * - oau
     - 27 of 30
     - 17 of 20
     - 99.5%, 98.7%
     - 12 min
   * - oau_intake
     - 30 of 30
     - 18 of 20
     - 99.3%, 98.3%
     - 7 min

On 3c91309 the coverage check of the top took 2,184 s against 88 s on
2894921. The mutant check before the change was not waited for. CI as a
whole was not run after the change, so its time is not measured. Note that
the bench steps of the intake and the top compile the same sources with the
same options, so CI builds that bench twice.

Ci-time-4: CI after the bench fix
---------------------------------

A fresh clone of commit aeed96c, ``.ci/run`` with an empty home folder and
only ``PATH`` and the kit's variables set, on a machine that ran nothing
else. CI now prints each step's wall time::

    ci: 29 passed, 0 failed

    real    32m0.672s
    user    186m10.680s

.. list-table::
   :header-rows: 1

   * - Steps
     - Wall time
   * - Synthesis
     - 12 s
   * - The flow at full size, beside the sign-off of sources, bench, mutants and coverage (slice 72 s, intake 370 s, top 673 s)
     - 683 s
   * - Equivalence and early sign-off, three levels side by side (the intake's early sign-off the longest)
     - 190 s
   * - Sign-off's layout checks, three levels side by side (slice 136 s, intake 748 s, top 358 s)
     - 748 s
   * - Floorplan check, own checks and their bad cases, one after another
     - 288 s

CI took 32 minutes against 110 in ci-time-2, with every check kept. The
flow and the top's mutants now share the first 11 minutes, and the intake's
layout checks set the third group. The own checks, which only read the
layouts, still run one after another behind the layout checks; run beside
them they would save up to about five minutes, which we have not tried.

Ci-time-5: CI on release 1.1
----------------------------

A fresh clone of the tag ``v1.1`` (commit 6a39c1c), ``.ci/run`` with an
empty home folder and only ``PATH`` and the kit's variables set, on a
machine that ran nothing else. CI now also runs the ECO's layout stage, its
sources and bench, its layout checks and own checks, and the unit tests of
every level and of the ECO's top::

    failed: ECO 1 unit tests
    ci: 35 passed, 1 failed

    real    31m48.412s
    user    264m43.248s

The one failure was CI's own: the ECO's unit tests reported ``MISS mutant
late_close does not build``, because the mutant's build folder was deleted
under it. The ECO's own checks, running beside it, made the patched copy of
the sources again in the middle of the run, since the copy's key read every
file under ``tests/``, and the bad cases of the checks before them had left
Python byte-code caches there. Every other step passed, the ECO's unit
tests' other cases among them. Commit d8cb0eb leaves the caches out of the
key; a cache file written by hand then left the key as it was, and a
changed test file still changed it.

.. list-table::
   :header-rows: 1

   * - Steps
     - Wall time
   * - Synthesis and the ECO's sources and synthesis
     - 17 s
   * - The flow at full size, beside the sign-off of sources, bench, mutants and coverage (slice 98 s, intake 412 s, top 717 s, the ECO's top without mutants and coverage 77 s)
     - 760 s
   * - Equivalence and early sign-off, three levels side by side, beside the ECO's layout stage (122 s)
     - 178 s
   * - Sign-off's layout checks on the slice, the intake, the top and the ECO's top side by side (slice 250 s, intake 954 s, top 471 s, the ECO's top 525 s), beside the ECO's own checks (83 s), the unit tests (507 s), the ECO's unit tests (657 s) and our own checks one after another
     - about 960 s

Ci-time-6: CI after the key fix
-------------------------------

A fresh clone of commit d8cb0eb, run as ci-time-5 on an otherwise idle
machine::

    ci: 36 passed, 0 failed

    real    30m30.223s
    user    255m17.979s

The patched copy of the sources was made once, at the start, and both unit
test steps ended on ``all top unit checks passed``. The steps took 17 s
(synthesis), 772 s (the flow, beside the sign-off of sources and bench:
slice 93 s, intake 428 s, top 715 s, the ECO's top 67 s), 197 s
(equivalence and early sign-off, beside the ECO's layout stage, 129 s) and
844 s (sign-off's layout checks: slice 216 s, intake 844 s, top 436 s, the
ECO's top 462 s, beside the ECO's own checks, 81 s, the unit tests, 442 s,
the ECO's unit tests, 610 s, and our own checks). CI takes 30.5 minutes
with every check of ci-time-4 and the ECO's and unit tests' steps added,
against an aim of about 30.

Ci-time-7: CI on release 1.2
----------------------------

A fresh clone of the tag ``v1.2`` (commit f9f98e1), ``.ci/run`` with an
empty home folder and only ``PATH`` and the kit's variables set, while
nothing else ran::

    failed: floorplan check fails on its bad cases
    ci: 32 passed, 1 failed
    rc=2 seconds=1506

The release's ``make signoff`` (signoff-16) passed. CI failed one step,
the floorplan check's bad cases: the ``faults`` case read the project's
pending list, in which the slice's starting utilization is now listed, so
its utilization fault was taken as a listed miss and the case no longer
showed the check failing on it::

    faults: no 'FAIL oau_slice utilization' in the check's report
    listed miss: floorplan/oau_slice/utilization: starting 18.9% against 62% ...

Commit 1ea1393, after the tag, gives every bad case an empty pending list
of its own, written by the cases' generator, and changes nothing else. The
steps took 10 s (synthesis), 628 s (the flow, beside the sign-off of
sources and bench: slice 70 s, intake 343 s, top 711 s), 165 s
(equivalence and early sign-off) and 620 s (sign-off's layout checks:
slice 129 s, intake 620 s, top 322 s, beside the unit tests, 535 s, and our
own checks). CI has 33 steps now that ECO 1's steps are gone and the
first-flop check and its bad cases are in: 25.1 minutes.

Ci-time-8: CI after the bad cases' pending fix
----------------------------------------------

A fresh clone of commit 1ea1393, run as ci-time-7::

    ci: 33 passed, 0 failed
    rc=0 seconds=1704

The floorplan check's bad cases failed as expected, each on its own empty
pending list. The steps took 13 s (synthesis), 764 s (the flow, 729 s,
beside the sign-off of sources and bench: slice 84 s, intake 424 s, top
764 s), 177 s (equivalence and early sign-off) and 749 s (sign-off's layout
checks: slice 145 s, intake 749 s, top 437 s, beside the unit tests, 662 s,
and our own checks). CI takes 28.4 minutes, within the aim of about 30.
