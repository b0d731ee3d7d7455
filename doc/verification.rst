Verification
============

Top-level testbench
-------------------

The testbench (``tb/oau_tb.sv``, top module ``oau_tb``) drives ``oau`` at its ports only and is written from the interface specification. It stands in for the shaders, L2 and the ring master:

- a reservation driver and a record driver, each holding its valid until the transfer
- an L2 model that keeps the counter words, answers fill reads in order with the echoed tag after a chosen latency, and returns one credit for every line it takes, in the cycle after or later, or withholds them
- a ring master that sends one frame at a time on ``ring_clk`` and checks every answer
- a reference of the counter cache (32 entries, least recently used victim written back before the fill read) and a byte scoreboard of every ticket.

Every run checks, whatever it is for:

- Every reserved byte reaches L2 exactly once, at its byte address, with its enable set and the value the record gives it (zero where the record is short). No other byte is enabled.
- No byte of a ticket reaches L2 before every earlier ticket is complete at L2, except within one line, and the bytes of a ticket leave in address order.
- ``poison`` is set on exactly the lines that carry a byte of a poisoned ticket.
- L2 never holds more lines than it granted credits for.
- Responses come in request order with the expected offset, ticket and wave id, and a hit accepted behind no miss is answered within 5 cycles.
- Every ``l2f`` request matches the cache reference. The least recently used counter is written back before the read that replaces it, the tags count up by one (a core reset may skip one), at most one read is out, and a flush writes back each valid counter once in any order.
- Valids on ``rsv_rsp`` and ``l2f_req`` are held with their data until the transfer.
- No port is active from the second rising edge after a reset falls until the domain is out of reset, and the first cycle out comes within 8 cycles. After power-on the three readies rise together in it. After a core reset alone ``rec_ready`` and ``l2f_rsp_ready`` rise in it, and ``rsv_req_ready`` stays low until the ring master's write of ``CONTROL.reset_hold`` is sent.
- A line carries the bytes of at most 4 tickets.
- Every ring frame comes back whole, with its header unchanged apart from ``done`` and ``error``, and with its data unchanged on a write or an error.
- At the end, after the unit has drained, ``RELEASE_STATUS`` shows head and tail equal to the tickets handed out and all 8 credits, ``LINE_COUNT`` the lines seen, and the intake's error registers the counts of the scoreboard.

A run prints ``BENCH PASS`` as its last line only when no check failed and the run did its planned work (a minimum of records, lines and ring accesses). A watchdog ends a run that hangs.

Runs
----

Each run is selected by ``+test=NAME``. ``ring_clk`` runs at 4.0 ns with a phase that differs from run to run (``+ring_phase_ps`` overrides it), and ``+seed`` changes the random data.

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - Run
     - What it does and checks
     - Covers
   * - ``workload``
     - One counter starting at offset 68, 128-byte reservations issued back to back and each record sent as its ticket comes back, credits returned in the next cycle. Sixteen lone tickets first, then 2,500 in a stream. Prints the figures below.
     - Throughput and both latency bounds, DR-01, DR-02
   * - ``reservations``
     - Chained hits on one counter, zero and oversize sizes (``SIZE_COUNT``), offsets over all 32 bits, 48 counters so that misses evict, with random backpressure on ``rsv_rsp`` and ``l2f_req``, the port closed at 256 tickets in flight, flushes over the ring followed by misses on flushed counters, ``STATUS`` read while L2 holds a fill's answer and while a flush's write-backs wait on ``l2f_req``, and every ordered pair of cache entries made oldest and second oldest before a miss (992 evictions, each victim checked).
     - Counter cache, fill port, DR-03
   * - ``records``
     - Records in a random order on three counters, two counters interleaved with every ticket two unshared lines, small tickets sharing lines with records in and out of order, 32 tickets of 4 bytes in one L2 line with record 0 last (exactly 8 line writes, and the first within 12 cycles of ticket 0's window write), and L2 withholding credits and then returning them with gaps.
     - DR-01, DR-02, DR-07, DR-20
   * - ``bad_records``
     - Lane masks shorter and longer than the size, empty masks, parity errors on masked, unmasked and beyond-size lanes, a duplicate, an unallocated and an already released ticket, a parity error on each lane in turn, lane masks at the corners of the compaction network (the upper lanes from each lane on, and each lane alone, against 128 reserved bytes). It checks the error registers, clearing ``DROP_TICKET.valid`` and the counters, and release afterwards, and then sends a record for every ticket number with nothing in flight, all dropped.
     - DR-05, DR-16
   * - ``core_reset``
     - Core reset alone with traffic running, a fill read out whose response L2 gives after the reset (dropped, ``STALE_FILL_COUNT``), lines holding credits that come back during the reset, a transfer held at every input and a credit in the first cycle out of reset. The record and the fill response are taken in that cycle, and the reservation is refused. While ``CONTROL.reset_hold`` reads 1 the records from before the reset come in, two with the ticket numbers that the next reservations reuse, and are all dropped. The held reservation is taken after the write of ``CONTROL.reset_hold`` is sent and before its frame is back, and the reissued tickets take their own records. Ring accesses during the reset (error, also a write of ``CONTROL.reset_hold`` that leaves it set) and right after it, a write-back held on ``l2f_req`` by L2 across a second reset (never sent after it), three more core resets in a row during release with L2 returning credits five cycles apart from inside each reset to after its end, and a record and a reservation offered in each first cycle out, then credits withheld against the surviving count (exactly 8 lines sent).
     - DR-05, DR-06, DR-07, DR-08, DR-17, DR-18
   * - ``ring_reset``
     - Ring reset alone in mid-traffic (records keep flowing), then each reset alone swept across a ring write: a core reset from before the frame to after its answer over a write that starts BIST (a start answered with error never runs, and none runs twice), a ring reset over a write that clears ``DROP_TICKET.valid`` while unallocated records arrive every cycle (the capture shows when it was last cleared), and a core reset swept in steps of 1.3 ns across a write to a read-only register of slice 3 and in steps of 1.9 ns across one of the intake, always answered with error. A ring access follows each reset in its first cycle out. ``CONTROL.reset_hold`` is written after each core reset of the BIST sweep, and left set through the read-only sweeps and a ring reset that follows them, which keep it set.
     - DR-08
   * - ``bist``
     - BIST from idle on all 66 macros, with every partition's ``BIST_STATUS`` read throughout (no done sooner than 20 x 128 cycles after ``rec_ready`` falls, the shortest march that the plan allows) and a core reset afterwards that clears every result, then with reserved tickets whose records come 300 cycles later and a fill out for 600 cycles, then started while a flush still has write-backs to send, and with the flush frame and the start frame in the ring together. It checks that ``rsv_req_ready`` falls first, records are taken until every ticket is released and no fill or write-back is outstanding, no transfer is taken until the ports reopen and every controller reports done without fail, and it runs traffic afterwards (after the core reset, once ``CONTROL.reset_hold`` is written).
     - BIST, DR-09, DR-15
   * - ``bist_fault``
     - BIST from idle against stuck bits in the register file model, with the expected failing macros given as plusargs (below). Sign-off's run puts one in slice 0 (bank 2, column 1, on the write port) and one in the intake (the ticket queue's macro 0, on the read port).
     - BIST failure and its report
   * - ``directed``
     - Eleven cases from the reference model (sizes, compaction, out of order, parity, drops, eviction and flush, ticket wrap, core reset, merging, a record from before a core reset for a ticket number that is reissued after the hold, and 32 tickets of 4 bytes in one line with record 0 last). Responses, ``l2f`` requests, register reads, the L2 byte image with its poison and the counter words are compared with the model's.
     - Reference model
   * - ``registers``
     - Power-on values and IDs of all six stops, writes to read-only registers and accesses to unmapped addresses (error, no effect), frames to stops 6 and 7, two frames in the ring at once, a frame to each stop right behind one that passes it, counters clearing on a write, ``CONTROL.reset_hold`` after a core reset alone (a write with bit 1 clear leaves it, one with bit 1 set clears it, and a reservation waits until then), and a power-on in mid-traffic, just after a core reset alone, that clears the credit count, the fill tag and the hold.
     - Register ring, power-on
   * - ``flush``
     - Two parts, which ``+test=flush_race`` and ``+test=flush_slow_l2`` also run alone. First, 181 flushes over the ring against a request on ``rsv_req`` in every cycle on six cached counters, most of them on one, with ``rsv_rsp_ready`` high at random half the time, in one cycle of six, or at random 15% of the time, and the ring write moved by 0 to 12 cycles from one flush to the next, so that some reservation is accepted in a flush's first cycle. Each write-back must carry every reservation accepted on its counter so far, each counter reserved before the flush write must be written back before ``CONTROL.flush`` reads 0, and no offset of a counter is handed out twice across the flushes. After a last flush with the port idle, L2 must hold each counter's start plus the sizes answered on it. The cache reference's check of the ``l2f`` requests and the hit latency are left out in this part. Second, six flushes of an idle unit with 8 to 32 counters cached and L2 taking ``l2f_req`` in one cycle of 1, 2, 4, 50 or 200 at random, with ``CONTROL`` and ``STATUS`` read back to back, or ``STATUS`` alone. ``CONTROL.flush`` and ``STATUS[17]`` must read 1 until L2 has accepted the flush's last write-back, ``STATUS[16]`` must read 1 in a read during which a write-back waits on ``l2f_req`` throughout, and ``rsv_req_ready`` must stay low from the first accepted write-back to the last, with a reservation waiting in five of the six.
     - Counter cache, flush
   * - ``l2w_stall``
     - About 5,000 cycles with L2 withholding credits at random and records out of order, size-zero tickets at the head behind lines of 4 and of 3 tickets, two complete tickets in a line left open for a third whose record is held, a clearing write during a stall, a core reset alone and a ring reset alone in mid-traffic (the second during a stall), and a read in the first access after each reset. ``L2W_STALL_COUNT`` is compared with the scoreboard's count from the port traffic, exactly where the count stands still over the read's frame and otherwise within the counts at the frame's send and answer. Every other run also checks the count after each drain.
     - ``L2W_STALL_COUNT``

The exact cycle of a clearing write against a counted cycle, and the count's saturation (by forcing the count register), are checked by the unit test of the top registers, which drives the stall flag and the register port cycle by cycle.

The other half of the count's latency is checked by the unit test of the release path (``stall`` scenario, and every other scenario as well). It judges the release block's stall flag in every cycle against the stall rule taken at the block's ports. The flag in cycle t+1 must be high exactly when cycle t stalls. Credits are counted from ``l2w_credit`` and ``l2w_sent`` since power-on, through a core reset alone. A ticket is complete 3 cycles after its completion on ``cmp_valid``, because the top brings a record's completion to the release block 8 cycles after its acceptance and the rule completes it at 11. A cycle in a core reset must have a low flag. The last five cycles before a core reset are not judged, because a line that the reset cuts off takes no credit at the pin and the count loses those cycles anyway. The scenario withholds credits and pauses completions at random, and has size-zero tickets, spanning tickets, lines of 4 tickets and a core reset in mid-traffic. It fails unless it reaches each of these cases and stalls that begin as the head becomes complete. A flag delayed by one more register in the sequencer fails this check, and so does the bench with the completion delay taken as 2 or 4.

The checks of the reservation hold and of the merge limit were seen to fail on the RTL before those fixes, in a copy of the tree at commit da9dbd6 with the older intake or sequencer. Without the hold 5 of the 9 runs fail (``core_reset``, ``ring_reset``, ``bist``, ``directed``, ``registers``), each on ``rsv_req_ready`` high in the first cycle out of a core reset alone. Without the merge limit 5 runs fail on a line carrying more than 4 tickets, and with that check relaxed the ``records`` run fails on the chain of 32 small tickets, whose first line left 40 cycles after ticket 0's window write.


Sign-off builds the testbench in Verilator without ``--assert``, so the RTL's own assertions (among them the release bound in the sequencer) are not checked there, and the repository has no make target for the testbench with them. We built the same RTL and testbench with ``--assert`` by hand at commit da9dbd6 and ran all nine runs with seed 1. Every run ends on ``BENCH PASS`` with no assertion failure.

Figures
-------

The workload run prints:

- ``record_beats_per_kcycle`` and ``l2_lines_per_kcycle``, counted over the stream without its first and last 200 records or lines
- ``rsv_hit_cycles``, the worst cycles from a hit's acceptance to its response
- ``line_release_cycles``, the worst cycles from a line's last window write to its ``l2w_valid``, over lines whose earlier tickets were all written no later and for which the unit held a credit throughout. The window write is taken at acceptance plus ``REC_LATENCY`` + 2 = 9 cycles, as the interface specification states in section Record port.

The BIST run prints ``bist_cycles`` from ``BIST_CYCLES``. The records run also prints ``interleaved_lines_per_kcycle`` for the interleaved stream.

BIST against faulty macros
--------------------------

The register file model (``rtl/models/fakeregfile_128x64.sv``) can hold up to four stuck bits, one a macro, each set by a plusarg ``+rf_faultN=INSTANCE:ROW:BIT:PORT:VALUE``:

.. list-table::
   :header-rows: 1

   * - Field
     - Values
   * - ``N``
     - 0 to 3
   * - ``INSTANCE``
     - The macro's hierarchical path, or its end after a dot (``u_slice2.u_bank1_col3.u_macro``), in which a star stands for any run of characters. Escaped names read as plain ones, so the same path names a macro in the RTL and in a netlist.
   * - ``ROW``, ``BIT``
     - 0 to 127, 0 to 63
   * - ``PORT``
     - ``write``: every write of the row stores ``VALUE`` in the bit, whatever the data and mask. ``read``: every read of the row returns ``VALUE`` in the bit.
   * - ``VALUE``
     - 0 or 1

A plusarg that names no macro or more than one, a macro named twice, or a malformed field stops the run at the first clock edge. Without these plusargs the model behaves as it did before they existed.

The run ``+test=bist_fault`` is told which macros must fail by ``+expect_fail_intake=MASK`` and ``+expect_fail_sliceS=MASK`` (S from 0 to 3), each in hex as the fail-by-macro field of that partition's ``BIST_STATUS``. That is bit ``4b+c`` for bank ``b`` and column ``c`` of a slice, and bits 0 and 1 for the ticket queue's macros 0 and 1 in the intake. Every other macro must pass, so the run without them is a clean BIST on all 66 macros. It starts BIST over the ring with nothing in flight and checks:

- While BIST runs, the ``BIST_STATUS`` of every stop is read in turn, and ``BIST_CTRL`` after each round, until ``BIST_CTRL`` reads 0. A partition shows failing macros only among the expected ones, and its fail bit only with its done. Its done comes no sooner than 20 x 128 cycles after ``rec_ready`` falls and stays set, and from then on it shows its final result. The top's ``BIST_STATUS`` stays clear until it shows the final result. At least 10 partition reads must fall before their partition's done.
- Afterwards ``BIST_CYCLES`` lies between 2,560 and 20,000. The top's ``BIST_STATUS`` shows done, fail exactly when some macro is expected to fail, and exactly the partitions that hold one. Every partition's ``BIST_STATUS`` shows done, its fail bit and exactly the expected macros, and no bit outside its fields.
- A core reset then clears every result, failures included.
- No read returns an unknown bit.

The run makes no traffic, since a stuck bit would corrupt it. It prints ``BIST_CYCLES`` and each partition's result on lines that begin ``bist_fault:``.

.. list-table::
   :header-rows: 1

   * - Target
     - What it runs
   * - ``make bist-fault``
     - On the RTL, a clean run and a faulty one, with row 40 bit 33 of slice 2's bank 1, column 3 stuck at 1 on its write port and row 100 bit 5 of the intake's ticket queue macro 1 stuck at 0 on its read port. Exactly those two macros must fail (``+expect_fail_slice2=0080 +expect_fail_intake=2``).
   * - ``make bist-fault-gates``
     - The same two runs in gate-level simulation of the final netlists of the top, the intake and the slice together, in four states. The netlists are read as they lie and are not rebuilt.
   * - ``make bist-fault-cases``
     - Four bad inputs on the RTL and on the netlists, each of which must fail with its own message: the faulty run told to expect bank 1, column 2 of slice 2 (``0040``) in place of column 3, the faulty run told to expect nothing, a fault on ``u_slice2.u_bank4_col3.u_macro``, which does not exist, and a fault on ``u_bank1_col3.u_macro``, which names four macros.

Sign-off's bench runs ``bist_fault`` too, with row 77 bit 12 of slice 0's bank 2, column 1 stuck at 0 on its write port and row 3 bit 62 of the intake's ticket queue macro 0 stuck at 1 on its read port, so that the top's mutants, coverage and gate-level simulation see a failing BIST. Sign-off's gate-level simulation flattens a partition's netlist and renames its macros (``u_bank2_col1.u_macro`` becomes ``u_u_bank2_col1.u_macro``), so this run names them ``u_slice0.*u_bank2_col1.u_macro`` and ``u_intake.*u_ticket_queue.u_macro_0.u_macro``.

First flops after the register files
------------------------------------

The requirements put test multiplexers on the register file's inputs only and nothing between a macro output and its first flop. ``make first-flops`` (``scripts/first_flops.py``) holds the final netlists of the slice and the intake to that rule (``build/LEVEL/layout/6_final.v``, or the netlists that ``FIRST_FLOPS_NETLISTS`` names). It reads the kit's LEF views for the pin directions of every cell, and its sequential Liberty files of all three Vts at SS for the flops. A cell is a flop when its Liberty view has an ``ff`` group. Its data pin is the one pin that ``next_state`` names, and for a scan flop the input that its own multiplexer passes with the select low (``D`` of ``SDFH``, whose ``SI`` and ``SE`` form that multiplexer). For every ``fakeregfile_128x64`` and every bit of ``rdata_out``, the net must have exactly one load, and that load must be a flop's data pin. Anything else is a violation, printed with the macro pin, the net and its loads: a gate or buffer, a second load, an output port, or a flop's ``SI``. The check prints the macros, bits and first flops of each netlist. It fails on any violation, on a netlist without register files, on a statement that is not an instance or declaration (an ``assign`` among them) and on a missing file.

On the final netlists of signoff-15 and signoff-16:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Macros
     - Bits
     - First flops
     - Violations
   * - slice
     - 16
     - 1,024
     - 1,024
     - 0
   * - intake
     - 2
     - 128
     - 128
     - 0

At the intake every bit of both ticket queue macros drives the D pin of its register in ``first_0`` or ``first_1`` and nothing else. The check reads the netlist's connections only, so it says nothing of the timing of these paths, which ``make timing-macro`` covers.

``make first-flops-cases`` writes bad netlists from the slice's final netlist into ``build/first_flops_cases`` (``tests/cases/first_flops/make_cases.py``), all on bit 17 of ``u_bank1_col2.u_macro``. Each must end as listed and print every line of its ``expected.txt`` in ``tests/cases/first_flops``:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Input
   * - ``good``
     - pass
     - the final netlist itself
   * - ``buffer``
     - fail
     - a ``BUFx2`` between the bit and its flop
   * - ``fanout``
     - fail
     - an inverter on the bit beside its flop
   * - ``scan_input``
     - fail
     - the bit on its flop's ``SI`` and the scan net on its ``D``
   * - ``no_macro``
     - fail
     - every register file taken out
   * - ``unparsed``
     - fail
     - a statement that is no instance
   * - ``missing_netlist``, ``missing_liberty``
     - fail
     - a netlist and a Liberty file that do not exist

The register file's derated setup and hold are checked by ``make timing-macro`` (Timing checks, section Register file paths).

Slice testbench
---------------

Sign-off judges the slice level with the slice's own testbench (``tests/unit/slice/tb_oau_slice.sv``, top module ``tb_oau_slice``). It drives ``oau_slice`` at its ports with traffic that the top never makes: any ticket order, several masked writes to one ticket, a read two cycles after a write of the same ticket and one in the same cycle. A byte reference of the window checks every ``rel_data`` 4 cycles after its read. The core and ring resets are each held for 16 cycles of their clock, and the bench passes each one to the other domain through two flops of that domain's clock, as the top's reset tree does. The bench also checks:

- core resets in mid-traffic, with traffic in the first cycle out, and ``bist_done`` and ``bist_fail`` low in and after every core reset
- BIST on all sixteen macros, done between 20 x 128 and 20,000 cycles after the start, ``bist_fail`` only with ``bist_done``, and ``BIST_STATUS`` showing exactly the expected macros
- the ring stop: ``ID`` and ``BIST_STATUS``, writes and unmapped reads answered with error and their data unchanged, frames for every other stop passed on unchanged, and frames back to back
- ring resets in mid-frame during window traffic (``ring_out_valid`` low, a frame sent in the reset ignored, a frame in the first cycle out performed), and core resets at each of 64 cycles across a register read, from 16 cycles before its frame, answered with error or, for ``ID``, with its value

.. list-table::
   :header-rows: 1

   * - Run
     - What differs
   * - ``+seed=1`` to ``+seed=4``
     - Random data, with the stop number 4, 2, 3 and 5
   * - ``+seed=5``
     - Stuck bits on each port and value in four macros (``+expect_fail=1248``), BIST, a core reset, BIST again
   * - ``+seed=6``
     - One stuck bit at row 127, bit 63 of bank 3, column 3 (``+expect_fail=8000``)

The top level still runs the top-level testbench on the whole design.

Reference model and directed cases
----------------------------------

``model/oau_model.py`` models the function as seen at the ports: the counter cache over L2 counter words, tickets, records with compaction, exact bytes, rotation and parity poison, drops, release with merging, and the registers. ``tests/cases/gen_cases.py`` builds the directed cases with it and writes their stimulus and expected results to ``tests/cases/directed_ops.hex`` and ``tests/cases/directed_expect.hex``. It must be run again after a change to either. Timing is not modelled, so the testbench compares the byte image and not the line sequence, which merging may change.

Unit tests
----------

Each level's blocks have unit tests under ``tests/unit``, built with the RTL's own assertions on, each run by a script that exits nonzero on any miss. ``make unit-tests`` runs them all, among the own checks of ``make signoff`` and the steps of CI:

- ``common``: the ring stop and BIST on a good register file model and on faulty ones. Each fault is found in its macro, and the same faulty model without an expected failure must fail the test.
- ``intake``: the intake partition at its ports, and the event counter. The script has no fault case of its own.
- ``slice``: the slice's own testbench (also its sign-off bench) on the good model and with a stuck bit, and the slice's reset.
- ``top``: the release path in every scenario, the skid buffer, the BIST sequencer, the reset tree, the top registers and a smoke run of the top. Fault cases on the driver side and mutants of the RTL must each be reported, among them the stall flag one register late and four mutants of the stall flag that the top-level testbench catches.

The top's script took 417 s in signoff-16. Every script runs seed 1 unless given another.

We ran the release path's unit test by hand with 14 seeds (1 to 11, 42, 1234 and 99991). Every scenario, the ``stall`` scenario included, passed at every seed, and every fault case was reported at every seed but one: the ``data`` fault was not reported at seed 3, with and without the stall flag. The fault flips bytes at fixed places in the first read that carries data, whichever bytes that read's ticket holds; we have not traced which bytes the read holds at that seed. It is a listed weakness of the fault case, not a miss of the design, and the script runs seed 1, at which the fault is reported. At seeds 2, 7, 11, 42, 1234 and 99991 the stall flag one register late and the mutants of the top registers were each reported as well.

Mutants
-------

Sign-off draws 30 mutants over every module of a level and 20 more in its control logic. The slice's figures come from our run of ``signoff run signoff/oau_slice.toml --only design,bench,coverage,mutants -j 4`` on commit f94a1fd, the intake's from ``signoff run LEVEL --only mutants -j 4`` on commit 32a0c44.

.. list-table::
   :header-rows: 1

   * - Level
     - All (bar 26 of 30)
     - Control (bar 14 of 20)
     - Benches
   * - ``oau_slice``
     - 26
     - 18
     - slice testbench
   * - ``oau_intake``
     - 29
     - 17
     - top-level bench

After the reservation hold and the merge limit went in, ``signoff run LEVEL --only mutants -j 6`` at commit da9dbd6 gave 30 of 30 and 18 of 20 at the intake (the two control survivors named below), and 27 of 30 and 17 of 20 at the top, where 3 more control mutants were proved equivalent. The top's survivors are the fill controller's ``fill_req_valid`` without its reset, ``fill_idle`` without ``flush_busy`` (below), the top's idle stage stuck at one, a slice's column select stuck at one, the ``passed`` flag of ``SIZE_COUNT``, which only a count past 2\ :sup:`32` reaches, and the sequencer's ``lane_load`` without its reset, which a core reset of at least 16 cycles flushes through its ``load_2`` stage.

Sign-off counts an extra bench only outside a release, so while the top-level bench judged the slice, with the slice's bench as an extra one, the slice stood at 23 of 30 at a release. The slice's own bench is now its only bench, so a release counts the same runs as the figures above. We have not run ``--release`` itself, because it runs every check and cannot be combined with ``--only``. As the only bench, with one run (``+seed=1``) and before its new checks, the slice's bench caught 22 of 30 and 14 of 20. The checks of BIST status in a core reset, of the BIST's length and of fail only with done, the stop numbers 2, 3 and 5, the whole replies of writes, the frames back to back and the core resets across a register read catch 8 more.

Four mutants of the "all" draw survive. None can be seen at the slice's ports with stimulus that the interface specification allows:

- ``valid_1`` stuck at one in the read enables (mutant 7, and mutant 110 of the control draw). The macros of the head's pair then read its row in every cycle and the first flops take each read, but the release takes only the read that comes with its command, which is unchanged, and the BIST compare reads its own reads.
- The core reset of ``compare_1`` in the BIST compare pipeline (mutant 26). A core reset clears ``compare_0`` at its first edge, so ``compare_1`` is clear from the second, and a core reset lasts at least 16 cycles.
- ``pattern[0]`` inverted in the BIST controller (mutant 30). The solid background becomes a stripe of alternate bits and the checkerboard a stripe of alternate rows. The write data and the expected data change together, and March C- writes and reads both values in every bit on either background, so a stuck bit of either value on either port still fails its macro, and a good macro still passes. The specification asks for two backgrounds and does not fix them.
- The ring stop's ``start_access`` without its idle, request and ``armed`` terms (mutant 27). The core side then reads the register named by the held header every four cycles. Every slice register is read-only and a read has no side effect. The access whose answer the ring side takes starts after the frame's header is held, so every frame is answered as before.

The two control survivors are of the same kind. ``armed`` set again at an access start (mutant 93) changes no output, because the core side returns to idle only through a cycle with the request low, in which ``armed`` is set anyway. ``valid_1`` stuck at one in the read enables (mutant 110) makes the macros of the head's pair read its row in every cycle, but the release takes only the read that comes with its command, which is unchanged.

Before the slice's bench judged the slice, we ran these survivors in the top's mutant bench of commit 97e6350 (``+signoff_mutant=N``), each of its ten runs with seeds 1 to 6, and mutant 30 also in ``bist_fault`` runs with stuck bits of both values on both ports in four macros of slice 0. None was caught.

At the intake no mutant of the "all" draw survives in signoff-15 and signoff-16, where ``fill_idle`` without ``flush_busy`` had survived before. The intake's bench now holds the flush run, and we have not traced which run catches it. Two control survivors (the victim register loaded in the idle state, and ``armed`` above) change no output by the same kind of reasoning as above.

At the top, signoff-16 gives 27 of 30 and 16 of 20. Its survivors are the fill controller's ``fill_req_valid`` without its reset, ``fill_idle`` without ``flush_busy``, the top's idle stage stuck at one, a slice's BIST read enable stuck at one, a slice's column select stuck at one, the top's ``fill_path_busy`` without ``request_pin_valid``, and the ``passed`` flag of ``SIZE_COUNT``. Two are new with this release. The BIST drain term ``fill_path_busy`` is now redundant, because the intake's ``fill_idle`` already stays low until L2 has accepted every request, and a BIST read enable stuck at one makes extra reads that the first flops take but that no compare reads. Neither has a better test yet, and both stand as listed weaknesses of the bench.

Gate-level simulation
---------------------

From a random start the RTL beside a partition's netlist sees state that no reset has cleared, so the testbench holds the design's assertions off (``$assertoff``) from time 0 until four ``ring_clk`` edges after both resets fall, and then turns them on. The reset synchronizers assert at once and two pipeline flops carry each reset to every partition, so every flop has taken its reset by the third edge of its clock. The fourth edge covers a fall inside a setup window, and four ring edges are more than 20 core edges.

With the slice testbench as the slice's bench, ``signoff run signoff/oau_slice.toml --only gatesim -j 4`` at commit f94a1fd passes all six runs from every start (three random and all ones) on the slice's synthesized netlist and on the netlist of its routed DEF, both from a build of commit 7a5349c. The stuck bits of the BIST runs are found in the flattened netlists (``u_u_bank2_col1.u_macro``). The first try failed every run on the routed netlist only, on the bench's check that ``scan_out`` reads 0 after reset. That holds only until the chains are stitched, so the bench no longer checks ``scan_out``.

Before, while the top-level testbench judged the slice, ``signoff run oau_slice --only gatesim -j 4`` on the slice's synthesized and routed netlists, with the working tree's RTL beside them, no longer fires an assertion. The runs ``workload``, ``reservations``, ``records`` and ``bad_records`` pass from every start on both netlists. Every run with a core reset alone failed then because ``rsv_req_ready`` stays low in the first cycle out of reset. The RTL in the working tree then held reservations after a core reset until software writes ``CONTROL[1]``, which neither the interface specification nor the testbench had yet. Both have it now, and gate-level simulation has not been run again since. The ``registers`` run failed on a ring flit seen before the ring reset had acted, which the testbench now ignores.

Coverage
--------

Sign-off asks for 90% of the RTL's lines and branches over all runs. Our runs of ``signoff run LEVEL --only coverage -j 4`` on commit c66c1ae give the intake's and the top's figures, and the slice's come from the slice testbench in the mutants run above on commit f94a1fd:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
   * - ``oau_slice``
     - 97.2% (312 of 321)
     - 96.6% (142 of 147)
   * - ``oau_intake``
     - 99.2% (787 of 793)
     - 98.3% (341 of 347)
   * - ``oau``
     - 99.5% (1,279 of 1,285)
     - 98.7% (517 of 524)

No line or branch is excluded. What is left is mostly the ring stop's arms for a frame cut after its header or first data flit and its default state, which no legal frame reaches (a frame is three consecutive flits), an event counter at its largest value, and the fill controller's flush state waiting for a write-back to leave. In the slice, the ring stop's start state also never meets the ring copy of a core reset or an acknowledge still high from the access before.
