Integration notes
=================

The ordered append unit is delivered as one hard block, ``oau``, with its five partitions (``u_intake`` and ``u_slice0`` to ``u_slice3``) already placed inside it. These notes list what the chip needs to know to place it, clock it, reset it and test it. The ports and registers are specified in the interface specification, and the derivation of the floorplan and budgets is in the plan.

Outline and pins
----------------

- The block is a rectangle of 1.4:1, east-west. The current outline is given by the layout flow from the synthesized areas; the placement pass of the runs table (run place-2) has a die of 353.1 x 252.3 um.
- Shader ports (``rsv_*``, ``rec_*``) are on the west edge, L2 ports (``l2f_*``, ``l2w_*``) on the east edge, and the ring, scan, clocks and resets on the south edge.
- The chip's thermal monitor sits in a 30 x 30 um keep-out centred 40% across and 55% up from the block's southwest corner. The block places no cell there and routes nothing on M1 to M6 over it. M7 crosses it.
- The block routes signals up to M7. Its power grid reaches M9 and is fed from the chip's bumps on M9. The partitions' supply pins are landings under the top's M7 straps only (see the plan's power grid section); a partition placed anywhere else needs its pins cut again for that grid.

Timing
------

- ``clk`` is 740 ps (1.35 GHz at SS, 0.63 V, 100 C), and ``ring_clk`` 4.0 ns, asynchronous to it. In scan shift both clocks run at 10 ns.
- The port budgets are those of the specification: shader ports 370 ps outside the block, L2 ports 300 ps, ring ports 1.6 ns, each against ``clk`` or ``ring_clk`` as named. Scan ports have 250 ps against the clock edge in every mode, so the chip's scan logic must drive and sample them within that.
- The constraints for the three modes (``func``, ``bist``, ``shift``) are in ``constraints/``. They count port budgets from the mean clock arrival at the block's registers.

Resets
------

- ``rst_n`` and ``ring_rst_n`` may be asserted asynchronously. They are released synchronously inside the block, and each must be held low for at least 16 cycles of its clock with both clocks running.
- Both resets asserted together are power-on, and also clear the L2 link state (credit count, fill tag). The L2 must reset its end of both links at the same time.
- A core reset alone keeps the link state: credits and stale fill responses are handled across it. It loses the cached counters, so software flushes them over the ring before a planned core reset.

L2 requirements
---------------

- ``l2f_req`` is served in order, and a write-back that L2 has accepted is visible to every later access to that counter from any unit.
- L2 grants 8 ``l2w`` line buffers at power-on and returns a credit for each line. The block sustains one line a cycle only when each credit comes back in the cycle after its line; a slower return lowers the rate.

Software rules
--------------

- A counter address belongs to one unit at a time. Before an append buffer moves to another shader engine, software flushes the unit (``CONTROL.flush`` of ring stop 1) and waits until it reads 0.
- A record must arrive before 256 further reservations have been made, or its ticket number has been reused.
- BIST is started by a write of 1 to ``BIST_CTRL`` (ring stop 0). It waits for every reserved ticket's record, so it must not be started while a wave that will never send its record holds a reservation.

Test
----

The test map lists every BIST controller with its macros, and every scan chain with its partition, clock, length and top-level ports. It is generated from the stitched layout by ``scripts/test_map.py``.
