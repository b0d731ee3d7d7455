Top gate-level simulation: a reset fall on a clock edge
=======================================================

Gate-level simulation of the top (``signoff run signoff/oau.toml --only gatesim``, on the synthesized
netlist of commit 978880f and on the final netlist, partitions as RTL) failed in one run from every start,
while the RTL bench passed:

.. code-block:: text

   fail synth/test=ring_reset: fails from seed1, seed2, seed3, ones: BENCH FAIL at 72376.805 ns:
     port active in core reset: rsv_req_ready 0 rec_ready 1 l2f_rsp_ready 1 rsv_rsp_valid 0
     l2f_req_valid 0 l2w_valid 0
   fail final/test=ring_reset: (the same)

Cause
-----

In the read-only sweep of ``ring_reset``, ``rst_n`` falls at 72375.323 ns, exactly on a ``clk`` edge. We
probed the netlist's reset tree around it. The synchronizer resets at once, but the pipeline flop had
already taken the old value at that edge, so the port gates close after the second edge that follows,
as the interface specification says for a fall within a setup time of an edge. The netlist is right.

The testbench counts edges with ``rst_n`` low and records the fall time in a separate process. In the
gate-level build, the clock process ran after ``rst_n`` fell but before the fall-time process. It counted
the coincident edge as the first edge with a stale fall time, expected the entry one edge early and
found the ports still open. The RTL build ran the two processes in the other order, so it passed by
chance. The ring reset's edge counter had the same race.

Fix
---

Commit 7416a90: when the first edge with the reset low sees a fall time older than the previous edge,
the fall has not been recorded yet and is taken as a fall at this edge, which is inside the setup window.
The check itself is unchanged. With the port gates moved one flop later in a scratch copy of the RTL,
the fixed bench still fails ``core_reset`` and ``ring_reset`` with "port active in core reset".

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - gatesim at ``oau`` (synthesized and final netlists)
     - 16 of 18, ``ring_reset`` fails from all 4 starts on both
     - 18 of 18
   * - lock, design, bench at ``oau_slice``, ``oau_intake``, ``oau``
     - pass
     - pass

Not covered
-----------

A fall up to 20 ps before an edge is caught at that edge by the zero-delay netlist and RTL, so the
ports close one edge before the testbench's entry edge. The port check allows this, but the checks that
``rsv_rsp_valid`` and ``l2f_req_valid`` are held until their transfer do not, when either is waiting on
its ready in the edge before. No run has hit that case yet.
