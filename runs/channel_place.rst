Partition placement
===================

The partition was placed with the partition's functional constraints at
the slow corner (SS, 5% derate, ideal clocks), from the 112,777-cell
netlist, in a core of 310.6 x 124.5 um. Timing-driven global placement,
scan stitching by location, ``repair_design``, ``repair_timing -setup`` and
detailed placement take about three minutes on four threads (global
placement 49 s, setup repair 107 s).

.. code-block:: text

   [INFO RSZ-0027] Inserted 1259 BUFx4_ASAP7_75t_R input buffers.
   [INFO RSZ-0028] Inserted 807 BUFx4_ASAP7_75t_R output buffers.
   [INFO RSZ-0059] Removed 7307 buffers.
   [INFO RSZ-0040] Inserted 6289 buffers.
   scan: 24934 flops in 8 chains of 3116 3117 3117 3117 3116 3117 3117 3117

.. list-table::
   :header-rows: 1

   * - Figure
     - With end caps
     - Taps by row check
   * - ``clk_core`` worst setup slack
     - -0.5 ps
     - -8.7 ps
   * - ``clk_core`` total negative slack
     - -0.6 ps (2 ends)
     - -31.6 ps (12 ends)
   * - ``clk_link``, ``clk_link_fwd`` worst setup slack
     - 548.6 ps, 629.8 ps
     - 566.9 ps, 637.8 ps
   * - Worst hold slack (ideal clocks)
     - 26.6 ps
     - 26.9 ps
   * - Cells (taps apart)
     - 135,153
     - 133,904
   * - Taps
     - 4,490
     - 3,326
   * - Utilization
     - 62.7%
     - 62.4%
   * - SLVT share of cells
     - 17.6%
     - 17.3%

The first run used the tap master as an end cap on every row piece, as the
kit's flow does. The second drops the end caps and lets the row check put
taps only where no tap reaches (806 of them), which saves 1,164 instances.
The slack moved by 8 ps with the new tap positions, and both runs are
inside the target of -42 ps. A repeat of the second run gave the same
figures.

Figures come from a session of their own that reads the saved database.
Inside the placement session, after setup repair, path queries still
reported -41.6 ps on the earlier scratch constraints where a fresh session
read -17.7 ps, so the flow no longer reports from the session that
changed the design.

Worst paths
-----------

All paths within 1 ps of failing lie in the allocation and search logic of
the demand table, the tracker and the buffer. Depth counts cells from the
launching flop to the capturing flop, and logic leaves out buffers and
inverters.

.. list-table::
   :header-rows: 1

   * - Slack
     - From
     - To
     - Depth
     - Logic
   * - -8.7 ps
     - ``u_demand_table.entry_valid[2]``
     - ``u_demand_table.allocate_index[5]``
     - 28
     - 24
   * - -7.9 ps
     - ``u_tracker.entry_valid[2]``
     - ``u_tracker.free_pick_valid``
     - 27
     - 25
   * - -5.2 ps
     - ``u_demand_table.pick[0]``
     - ``u_demand_table.allocate_index[1]``
     - 23
     - 20
   * - -3.2 ps
     - ``u_tracker.entry_valid[2]``
     - ``u_tracker.free_pick[31]``
     - 27
     - 25
   * - -2.0 ps
     - ``u_buffer.slot_tracker[4]``
     - ``u_buffer.alloc_index[1]``
     - 36
     - 25
   * - -0.5 ps
     - ``u_lookup.candidate_addr[25]``
     - ``u_tracker.state[34]``
     - 24
     - 18
   * - -0.5 ps
     - ``u_tracker.state[31]``
     - ``u_request_arb.request_addr[26]``
     - 23
     - 19
   * - -0.1 ps
     - ``u_demand_table.entry_valid[14]``
     - ``u_host_if.host_rsp_id[4]``
     - 23
     - 20

The free-entry searches (64 entries in the demand table and the buffer, 32
in the tracker) each find the first free entry and encode its index in one
cycle, 20 to 25 logic levels deep. Before placement, synthesis estimated
the clock missed by 214 ps, on the host write search from
``u_host_if.write_addr`` to ``u_lookup.cancels_owed``, which repair brought
to 4 ps of slack. Precomputing the next
free index a cycle ahead, or splitting the search into two halves with a
registered choice, would take them out of the critical set before the
clock tree adds its skew.

Not checked here: hold after the clock tree, congestion (no global route
yet), and the other corners.
