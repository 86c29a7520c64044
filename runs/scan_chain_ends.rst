Scan chain ends
===============

The chains were stitched in column order across the whole partition, so
chain 0 began at the west edge and chain 7 ended in the gearbox, more than
100 um from the scan pins on the south edge. The functional constraints
time the scan ports against the host budget, so the chain ends could not
meet it once the clock was propagated. The order also mixed ``clk_core``
and ``clk_link`` flops, and every shift connection between the two clocks
was a hold check across the divider, which the clock stage mended with
12,511 hold buffers.

Stitching now works in three steps (``scan_stitch`` in
``flow/lib/scan.tcl``):

- each chain starts at the single ``clk_core`` flop nearest its
  ``scan_in`` pin and ends at the one nearest its ``scan_out`` pin, so no
  chain ends on a synchronizer stage or a link flop,
- the body of the chains is taken in the old column order, but with the
  link flops (and the top's ``clk_cfg`` flops) after all ``clk_core``
  flops, so the shift order crosses between clocks only a few times,
- each chain takes an equal share of the body between its two ends.

.. code-block:: text

   scan: scan_in[0] takes u_shared_if.dct_req_wdata\[37\]$_DFFE_PP_ at 2.2 um
   scan: scan_out[7] takes u_trainer.upd_row\[2\]$_DFFE_PP_ at 6.7 um
   scan: 20679 flops in 8 chains of 2584 2585 2585 2585 2585 2585 2585 2585
   scan: 2846 flops in 2 chains of 1423 1423

Every partition chain end lies within 7 um of its pin. The top's own two
chains end 150 to 180 um from theirs, because the top's flops are all in
the band and its scan pins are on the north edge.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Ends at the pins
   * - Placed ``clk_core`` worst setup slack
     - 57.1 ps
     - 39.7 ps
   * - Clock stage ``clk_core`` worst setup slack
     - 14.8 ps
     - 11.3 ps
   * - Clock stage worst hold slack
     - 12.7 ps
     - 10.1 ps
   * - Hold buffers at the clock stage
     - 12,511
     - 2,104
   * - Cells after the clock stage (taps apart)
     - 107,166
     - 97,013
   * - Utilization after the clock stage
     - 66.3%
     - 63.1%

After the tree no ``scan_in`` or ``scan_out`` port is among the failing
ends, and no end fails. The placed hold slack with ideal clocks is -9.1 ps
(the clock stage repairs hold).

Top
---

At the top the partition chains run from the north pins to each
partition's shared edge, up to 430 um for ``u_channel3``. The placement
estimate prices every wire at the average of M2 to M7, and these wires
lie on M6 and M7, so the top's placement now ends with a global route,
parasitics from it and one more setup repair, which takes seconds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Ends at the pins, placement estimate
     - Ends at the pins, global-route estimate
   * - ``clk_core`` worst setup slack
     - -327.0 ps
     - -81.5 ps
     - 27.0 ps
   * - ``clk_core`` failing ends
     - 24
     - 16
     - 0
   * - Worst hold slack (ideal clocks)
     - 30.2 ps
     - 60.4 ps
     -
   * - Cells (taps apart)
     - 24,193
     - 24,193
     -

The 16 ends that fail by the placement estimate are all ``scan_in`` pins
of ``u_channel1`` to ``u_channel3`` (worst ``u_channel3/scan_in[6]``,
-81.5 ps). The stage report still uses the placement estimate, so the
top's ``place.metrics`` shows -81.5 ps. The scan outputs meet by both
estimates.

Not checked
-----------

- The shift mode, and a shift simulation through the new chains.
- Hold at the top after its clock tree, and the fast corner.
- The top's clock stage, which was not rerun.
