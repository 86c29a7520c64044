Top placement
=============

The top was placed from the partition's views, in the stacked outline of
331.0 x 595.9 um (see the floorplan notes). The views now come from the
partition's database after its clock tree (see the clock stage record). The top's own
constraints were not written yet, so this run used a short constraint
file kept in the build folder: ``clk_core`` at 833 ps with the core
uncertainty and derates, and 375 ps on every host and port pin against
``clk_core``. The link and configuration clocks were left out, so the
figures below cover ``clk_core`` paths only.

.. code-block:: text

   [INFO RSZ-0027] Inserted 4943 BUFx4_ASAP7_75t_R input buffers.
   [INFO RSZ-0028] Inserted 2863 BUFx4_ASAP7_75t_R output buffers.
   scan: 2832 flops in 2 chains of 1416 1416

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``clk_core`` worst setup slack
     - 66.0 ps
   * - Worst hold slack (ideal clocks)
     - 31.3 ps
   * - Cells (taps apart), with 7,806 port buffers
     - 23,530
   * - Taps (521 of them added by the row check)
     - 6,147
   * - Utilization (partitions and SRAMs count as macros)
     - 84.3%

The port buffers sit in the strips beside their partitions, and the band
logic gathers round the DCT banks and the accuracy SRAM. The worst paths
run inside the accuracy unit, from its queue and threshold compares to the
degree it writes back, with 66 ps to spare.

With views taken from the placed partition (ideal clocks), synthesis had
reported a 36 ps miss on the feed-through from ``u_channel0/host_rsp_data``
to ``host0_rsp_data``, and placement left 70.3 ps on it. With views taken
after the partition's clock tree, the worst port path of the top
(``cxl3_m2s1_addr[16]``) meets by 208 ps, and the worst path into a
partition pin (``u_channel0/deg_upd_valid``) by 235 ps.

Placement took under a minute on four threads (global placement 10 s). Not checked here: the link and
configuration clocks, hold after the tree, and routing.
