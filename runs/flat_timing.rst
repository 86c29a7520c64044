Flat timing and clock skew on the clock-stage databases
========================================================

The sign-off command times each level alone, and the top sees the
partition only through its timing view. Two project scripts time the
whole block flat instead: the top's netlist is linked with the partition's
netlist under ``u_channel0`` to ``u_channel3``, and the partition's SPEF is
read once for each copy.

- ``make timing-flat`` runs ``scripts/flat_timing.tcl`` in both modes
  (``func``, ``shift``) at SS and FF, one corner to a session, and reports
  the worst setup and hold slack and the failing endpoints of every path
  group. Negative slack fails unless ``signoff/pending`` lists
  ``own_flat_<mode>_<corner>_<setup|hold>``.
- ``make skew`` runs ``scripts/skew_report.tcl`` in ``func`` at SS and FF.
  It judges the skew within each clock, the insertion from the
  ``clk_core`` pin, and the skew between ``clk_core`` and each divided
  clock over every pair of flops that exchange data. A figure over its
  limit fails unless ``signoff/pending`` lists
  ``own_skew_<figure>_<corner>``.

``STAGE=final`` (the default) reads ``final.v`` and ``final_<corner>.spef``
of both levels. ``STAGE=clock`` writes a netlist and placement estimates
from each level's ``clock.odb`` first. A missing input fails the check.

Constraints of the flat run
---------------------------

The top's constraints are read as they are, and three things are added
from the partition's own constraints:

- Each link clock is defined again on the link-down gate's clock pin
  inside its partition, under the same name. The top defines it on the
  partition's ``cxl_clk`` pin, which in a flat netlist is downstream of
  the link flops, so they would otherwise be timed on every core edge.
  The port delays on ``clk_link<n>_fwd`` are kept.
- The top takes the derates off ``u_channel*``, because the partition's
  view already carries them. Flat, the partition's cells are timed from
  Liberty, so 0.95 and 1.05 are set on them again. Without this the link
  paths read 75 ps better than in the partition's own run.
- The partition's SRAMs get the 10% derate of a typical-only view.

Inputs of these runs
--------------------

- Partition: its clock stage (96,010 cells, ``clk_core`` WNS +4.4 ps
  alone), with estimated parasitics.
- Top: the ``clock.odb`` in the top's build folder comes from an earlier
  floorplan. Its netlist holds three copies of the configuration clock
  mux, and the top's constraints stop on it (``expected one configuration
  clock mux under u_cfg_clock_mux, found 3``). The top's clock stage was
  therefore run again from its current placement, with the flow's clock
  script, into ``build/own_sta/top_clock`` and passed as
  ``FLAT_TOP_DB``. Its tree reports ``Latency 426.5 - 1170.0 ps, skew
  743.4 ps``.

::

   make STAGE=clock FLAT_TOP_DB=build/own_sta/top_clock/clock.odb timing-flat skew

Each flat session took 25 to 45 s at 4 threads and about 2.3 GB.

Flat timing
-----------

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup
     - Failing setup ends
     - Worst hold
     - Failing hold ends
   * - ``func``
     - SS
     - -387.6 ps
     - 1,037
     - -440.1 ps
     - 809
   * - ``func``
     - FF
     - -66.9 ps
     - 10
     - -224.9 ps
     - 3,672
   * - ``shift``
     - SS
     - +5,596.9 ps
     - 0
     - -463.8 ps
     - 5,876
   * - ``shift``
     - FF
     - +6,200.0 ps
     - 0
     - -240.6 ps
     - 7,261

Nearly every failure is a path between the band and a partition, which
the level runs cannot show:

.. code-block:: text

   clk_core   -387.6 setup   u_channel2/u_request_arb.request_addr[29] -> scan2_out[3]
   clk_core   -365.6 setup   u_accuracy.deg_upd_valid -> u_channel3/u_shared_if.deg_write_hash[1]
   clk_core   -431.8 hold    u_channel0/u_shared_if.dct_req_wdata[16] -> u_dct.request_wdata[16]
              launch clock 664.8 ps, capture clock 1201.9 ps

At SS the band's flops are clocked at about 1,140 ps and the
partitions' flops at 711 to 755 ps (without derates). Every shared port
therefore misses setup into a partition and hold into the band by about
400 ps. The top's tree must bring the band and the partition pins
together, as the specification's clock tree budgets require. The worst
setup path is a scan output of partition 2, timed against the host
budget in ``func``, with 630 ps of buffers and wire between the chain's
last flop and the top's pin.

Smaller items seen at FF only: link hold of -8.9 ps inside each partition
(about 120 ends), and -16.3 ps on the forwarded link ports, because the
partition's hold repair ran at SS alone.

Clock skew and insertion
------------------------

Latencies are taken without derates, as the late arrival of the rising
edge at each flop's clock pin. Dividers and SRAM clock pins are not sinks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - SS
     - FF
   * - Skew within ``clk_core`` (80,538 flops)
     - 120 ps
     - 441.6 ps
     - 257.7 ps
   * - Insertion to core flops
     - 650 ps
     - 1,153.0 ps
     - 654.5 ps
   * - Skew within ``clk_link<n>`` (1,240 flops each)
     - 120 ps
     - 19.6 ps
     - 24.8 ps
   * - Insertion to link flops, worst partition
     - 765 ps
     - 1,168.9 ps
     - 658.5 ps
   * - Skew within ``clk_cfg`` (85 flops)
     - 120 ps
     - 29.8 ps
     - 17.4 ps
   * - Insertion to ``clk_cfg`` flops
     - 765 ps
     - 1,562.3 ps
     - 864.6 ps
   * - ``clk_core`` against ``clk_link<n>`` at the gearbox (1,333 pairs)
     - 120 ps
     - 426.3 ps
     - 222.9 ps
   * - ``clk_core`` against ``clk_cfg`` in the band (132 pairs)
     - 120 ps
     - 424.3 ps
     - 215.3 ps

The report also breaks each partition's tree into the specification's
budget segments (not judged):

.. code-block:: text

   Partition       Trunk  Core tree To divider Div. chain  Link tree
   u_channel0      429.8      301.0      287.7      232.0      195.0
   u_channel3      455.9      299.2      286.0      232.0      195.0
   band                -          -     1139.0      223.4      199.9

Against the budgets (trunk 250, core tree 350, divider chain 150, link
tree 100):

- The top trunk takes 430 to 456 ps to the partition pins.
- The partition's divider is clocked from a leaf of the core tree
  (``clkbuf_leaf_477_clk_core``), 288 ps after the partition pin, not at
  the clock entry. Its chain of 232 ps and the link tree of 195 ps then
  put the link flops about 430 ps after the core flops, which is the
  crossing skew above.
- The band's /4 divider sits at 1,139 ps, behind the late band tree.

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - ``shift`` constraints as committed, SS
     - ``PASS own_flat_shift_slow_setup: worst 5596.9 ps``
   * - The same with the ``scan_clk`` period cut from 10,000 to 4,000 ps
     - ``FAIL own_flat_shift_slow_setup: worst -403.1 ps``, exit 2
   * - Pending list with ``own_flat_shift_slow_hold``
     - ``OPEN`` on the hold figure, exit 0
   * - The same list without that row
     - ``FAIL own_flat_shift_slow_hold: worst -463.8 ps``, exit 2
   * - Pending list with every skew figure at FF
     - ``OPEN`` on the eight figures over their limits, exit 0
   * - The same list without ``own_skew_crossing_clk_link0_fast``
     - ``FAIL`` on that figure only, exit 2
   * - ``STAGE=final`` before the top is routed
     - ``FAIL input missing: build/menkalinan_pf/final.v`` in every session
   * - ``STAGE=clock`` on the top's older ``clock.odb``
     - the top's constraints stop, and the target fails

A run of the routed partition (``final.v`` and its extracted SPEF) under
the clock-stage top gave -384.4 ps setup and -407.0 ps hold at SS in
``func``, and no driver without parasitics.

Not checked
-----------

- Skew in ``shift``: the targets name the functional clocks only, and
  shift hold is in the flat timing.
- The top's port paths count from the reference pin that the constraints'
  procedure picks over the flat design. The flat netlist is linked from
  Liberty alone, so SRAM clock pins are among the candidates, and the pin
  chosen at SS was an SRAM's (664.8 ps). Port budgets are judged by each
  level's own sign-off run.
- SRAM figures rest on typical-only views and are estimates, and so is
  every figure here that uses placement parasitics.
