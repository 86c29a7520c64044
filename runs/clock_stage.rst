Clock tree and repair round
===========================

The clock and repair-round stages are short first versions: the tree
builder with a skew bound of 60 ps, the constraints read again with the
tree in place, setup and hold repair, then one repair round that moves
only the cells it adds or resizes. They were run once on each level to
see where the next work lies.

Partition
---------

.. code-block:: text

   [INFO CTS-0901]  Latency 366.0 - 374.5 ps, skew 8.5 ps, largest slew at a register 45.3 ps
   [INFO RSZ-0046] Found 881 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 10411 hold buffers.
   eco: 134769 cells held in place

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed (ideal clocks)
     - Clock stage
     - Repair round
   * - ``clk_core`` worst setup slack
     - 13.3 ps
     - -248.4 ps
     - -230.1 ps
   * - Worst slack between registers
     -
     - -53.1 ps
     - -50.2 ps
   * - ``clk_core`` total negative slack
     - 0
     - -78.3 ns (4,780 ends)
     - -49.1 ns (4,576 ends)
   * - Worst hold slack
     - 25.2 ps
     - 3.5 ps
     - 7.7 ps
   * - Cells (taps apart)
     - 133,752
     - 145,748
     - 145,837
   * - Utilization
     - 62.5%
     - 65.4%
     - 65.4%

The core tree reaches its flops in 366 to 375 ps, a little over the
partition tree's budget of 350 ps. Two things stand out:

- The worst end is ``scan_out[7]``, which the functional constraints time
  against the host budget. Its chain ends in the gearbox at the east side
  of the partition, well over 100 um from its pin on the south edge, and with the
  clock now propagated the 450 ps budget cannot be met. Either the chains
  end next to their pins, or the scan outputs are timed only in the shift
  mode.
- 1,698 of the failing ends are ``u_demand_table`` entries. Their paths
  start at the buffer's slot state (``u_buffer.slot_tracker``), decide the
  miss, and fan out to the write enables of all 64 entries (3,584 flops), 29
  cells deep. Before the tree this family met by about 19 ps; with
  propagated clocks it misses by up to 24 ps. Registering the write
  decision, or its entry index, before the fan-out would remove the family.

Hold repair added 10,411 buffers at the slow corner alone, which is most
of the growth in cells; the fast corner is not loaded yet.

Top
---

With views from the placed partition the top's tree failed outright: the
view gave each partition's clock pin the whole unbuffered clock net, and
the tree reached the partitions after 5.4 to 7.7 ns with 21 ns slews. The
views are now written from the partition's clock stage, which gives the
pin a buffered load and 370 ps of insertion:

.. list-table::
   :header-rows: 1

   * - Views from
     - Tree latency
     - Skew at the top's sinks
     - ``clk_core`` worst setup slack
     - Worst hold slack
   * - Partition placement
     - 5,387 to 7,746 ps
     - 2,359 ps
     - -8,017 ps
     - -7,681 ps
   * - Partition clock stage
     - 404 to 1,192 ps
     - 788 ps
     - -1,066 ps
     - -845 ps

The top's tree is still far from balanced. It treats the partitions' pins
as sinks without holding the band's flops back to the partitions'
insertion, which the plan requires, and the top's own constraints (link
and configuration clocks, test mode) were not written yet. The top's clock
stage therefore decides nothing beyond the source of the views.

Not run: the fast corner, routing, and the shift mode.
