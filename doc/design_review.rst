Design review
=============

Reviewers who had no part in the plan were given only the requirements and the plan. They worked concrete cases through it by hand (areas and pins against the floorplan, timing budgets, clocks, resets and power, the design's own hazards) and reported only faults they could show with a failing case. The plan was then fixed. DR-15 and DR-16 come from a second reading of the fixed plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Two counters interleaved, each record 128 bytes at offset 64 mod 128. Every ticket makes two unshared L2 lines, and a sequencer that sees only completion bits commits two lines a cycle to a port that takes one. The descriptor came 5 to 7 commits too late to stop it.
     - serious
     - Descriptors stream in ticket order into an 8-entry queue at the top ahead of release. The sequencer commits by L2 lines after merging, one a cycle, each against a held credit.
     - test=records (interleaved stream, credits withheld), test=workload
   * - DR-02
     - The release budget left out the descriptor read: commit, register slice, ticket queue read and the way back put the descriptor at the merge in cycle 8 to 10, and ``l2w_valid`` at 11 to 13 against 9.
     - serious
     - Descriptors are prefetched (DR-01), which restores the 9-cycle chain with a cycle of merge wait.
     - test=workload (``line_release_cycles`` at most 12), assertion on the bound in the RTL
   * - DR-03
     - Two units miss on one counter, both fill 0 and both hand out offset 0. L2 gives no exclusive ownership.
     - moderate
     - A counter belongs to one unit at a time, assigned by software and moved only after a flush. The flush writes back and invalidates every valid counter, and ``CONTROL.flush`` reads 0 only once the last write-back has been accepted on ``l2f_req``, after which L2 shows the flushed value to any unit.
     - test=reservations (flush, later misses read the flushed values), test=flush (a reservation in the flush's first cycle, L2 slow to accept the write-backs), message model (ownership)
   * - DR-04
     - With line-interleaved slices the release bus was 1,024 bits a slice whatever ``LANES`` was, so the lane fallback did not relieve the slices' east edge.
     - moderate
     - 32-byte interleave across the slices: 256 bits in and 512 out per slice.
     - first floorplan of the slice (pins per edge)
   * - DR-05
     - After a core reset a stale record for ticket 5 wrote its lines and set its completion. The find-first, not bounded by the tail, released tickets 0 to 5 and the head passed the tail. Duplicates did the same, and a short lane mask released the previous owner's bytes.
     - serious
     - Record table bit per ticket, set at allocation and cleared on acceptance. Other records are dropped, counted and logged. The find-first stops at the tail. Exactly the reserved bytes are written, missing ones as zero.
     - test=bad_records, test=core_reset (stale record), message model (traffic)
   * - DR-06
     - A fill response from before a core reset arrives after it, while a fill for another counter is out, and is installed as that counter's value.
     - serious
     - Fill requests carry a tag that the response echoes. The tag is L2 link state, cleared only at power-on, and a stale response is dropped and counted.
     - test=core_reset (stale fill), message model (resets)
   * - DR-07
     - Eight credits used, then a core reset while L2 returns them. Resetting the count to 8 lets 13 lines into 8 buffers, and resetting it to 0 loses credits and stalls ``l2w``.
     - serious
     - The credit count is counted in every cycle and initialized only at power-on.
     - test=core_reset (credits across the reset), test=registers (power-on clears the count), message model (resets)
   * - DR-08
     - A core reset cleared the acknowledge of a ring write that the core had performed before the ring side saw it, and the write was performed again. A ring reset alone made the core perform an access to register 0.
     - serious
     - Each reset is synchronized into both domains and clears both halves of every ring-to-core handshake. The ring stop answers core accesses during a core reset with an error.
     - test=ring_reset (each reset across a ring write), test=core_reset (ring access during and at the end of the reset), message model (resets)
   * - DR-09
     - BIST started with tickets 20 to 119 in flight took the macros for about 4,000 cycles while the ports kept accepting. Lines and descriptors were overwritten and march patterns went to L2.
     - serious
     - A BIST start closes the ports, waits until no ticket is in flight and no fill is out, runs, and reopens the ports when the controllers hand back the macros.
     - test=bist (started in mid-traffic)
   * - DR-10
     - With line-interleaved slices about 1,118 wires had to pass the keep-out in 28 um of slice height, against about 1,020 M4 and M6 tracks.
     - serious
     - 32-byte interleave leaves at most about 820 wires beside the notch, in about 37 um.
     - first floorplan of the slice (wires at the notch), the slice routed with no violation (route-13)
   * - DR-11
     - The keep-out's lower edge lies in the channel below the third slice and blocks M1 to M6 there over 30 um. Above it the top has only M7, which is vertical, so east-west top nets cannot pass.
     - serious
     - The top's east-west traffic uses the other channels, widened up to 10 um where needed.
     - placement of the top (run place-2): zero overflow at the trial global route with the keep-out blocked; the top routed with no violation (route-13)
   * - DR-12
     - A full-height intake column of 46 um has 2,236 M3 and M5 tracks, against 992 wires of the compaction shifts and about 1,016 of the rotation at the worst horizontal cut.
     - serious
     - The intake is at least 80 um wide at 57%, and the wires per cut are counted before its shape is fixed.
     - first floorplan of the intake (wires per cut), global route of the intake
   * - DR-13
     - 9,494 um2 of macros and cells in a 260 x 58 um strip less a 900 um2 hole is 67% utilization, not 62%.
     - moderate
     - Slices budgeted at about 16,200 um2 with the notch, and the die re-derived at about 370 x 265 um.
     - slice floorplans at 62% (runs slice-62-east, slice-62-north, slice-62-split). The third holds 62.0% and places at -8.7 ps. The slice was later widened to its macro row (61.8%) and routed with no violation (route-13).
   * - DR-14
     - The record port of a line-interleaved slice needed 1,160 pins on a 58 um edge, against about 1,057 sites at half the M4 and M6 tracks.
     - moderate
     - 32-byte interleave: 329 pins.
     - first floorplan of the slice and of the intake (pins per edge)
   * - DR-15
     - A BIST start that drops ``rec_ready`` together with ``rsv_req_ready`` while a reserved ticket still awaits its record. The record can never arrive, the ticket is never released and the drain never ends, so the unit hangs.
     - serious
     - Only ``rsv_req_ready`` drops at the start, and ``rec_ready`` stays up until every ticket is released and no fill is out.
     - test=bist (records still to come and a fill out at the start), message model (``bist-closes-records`` deadlocks)
   * - DR-16
     - A record with a parity error could not poison its L2 lines when the poison bit sat in the descriptor, which is streamed to the top before the record may arrive.
     - serious
     - Poison travels with the completion and is stored beside the completion bitmap.
     - test=bad_records (parity errors), message model (``poison-in-descriptor`` trips)
   * - DR-17
     - Each core reset in mid-release could lose the credits of lines committed but not yet sent, if the surviving credit count were charged at commit. After a few resets no credit would be left until power-on.
     - serious
     - The link's credit count is charged only when a line leaves on ``l2w``, and the release sequencer's own count of uncommitted credits is reloaded from it while the core is in reset. Held in the RTL before the case was raised.
     - test=core_reset (credits returning across one reset, then three core resets in a row during release with credits returning from inside each reset to after its end, checking that L2 never receives more lines than it granted, every byte reaches L2 exactly once afterwards, and exactly 8 lines leave with credits withheld)
   * - DR-18
     - After a core reset alone, ticket numbers restart while the shaders keep running, so a record from before the reset is taken for the reservation that reuses its ticket number, and that reservation's own record is dropped as a duplicate.
     - serious
     - A core reset alone sets ``CONTROL.reset_hold`` of the intake, which keeps ``rsv_req_ready`` low while records are still accepted and dropped, until software writes the bit to confirm that no wave holds an old ticket or record. Power-on (the ring reset asserted in any cycle of the core reset) clears it.
     - test=core_reset (records from before the reset, two with the reissued ticket numbers, taken and dropped while ``rsv_req_ready`` is low, and the reissued tickets taking their own records), test=ring_reset and test=registers (the hold kept through further core resets, a ring reset and a write with bit 1 clear, and cleared by power-on), directed case ``case_reissued_ticket``
   * - DR-19
     - A flush left counters valid, so a buffer that came back to a unit after another unit had advanced it reused old offsets, and nothing said when a flush was complete.
     - serious
     - A flush writes back and invalidates every valid counter, and ``CONTROL.flush`` reads 0 only once L2 has accepted the last write-back.
     - test=reservations (flush, later misses read the flushed values), test=flush (a reservation in the flush's first cycle, L2 slow to accept the write-backs), message model (ownership)
   * - DR-20
     - Tickets of a few bytes each that fall in one L2 line merge one after the other. When the first record arrives last, its data waits in the accumulator while the slices read one ticket a cycle, about 39 cycles against the 12-cycle bound.
     - moderate
     - A line takes at most 4 tickets (12 - 9 measured cycles of chain leave 3 more commits). The fourth closes it with its byte enables, and a fifth ticket in the same L2 line starts a further write with its own credit. The RTL assertion on the bound follows every ticket in the open line. Before the fix it checked only the ticket right after the completed one and would not have fired.
     - test=records (32 tickets of 4 bytes in one line, record 0 last, giving 8 line writes, the first 11 cycles after ticket 0's window write against 12, and at most 4 tickets a line in every run), directed case ``case_merge_limit``, assertion on the bound in the RTL (all runs, with Verilator's assertions on)
