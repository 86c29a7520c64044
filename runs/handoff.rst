Hand-off views of both levels
=============================

``make handoff`` builds the hand-off views of the partition and of the top
from their final stages and checks them. We ran it on the final databases
in the build folder, which hold the layouts of run B of the clock and
shift-mode closure (100,222 and 29,332 instances), while a sign-off run
shared the machine:

::

   make handoff HANDOFF_DIR=<own folder> NUM_THREADS=3 -o build/<level>/final.odb -o ...

The ``-o`` options name each final file of both levels and the top's
synthesis and final stamps, so that make took them as they stood and did
not start the flow. The copy of each level's inputs was then held to the
hashes that make had just taken.

.. list-table:: Inputs
   :header-rows: 1

   * - Level
     - ``final.odb`` (sha256, first 16)
     - ``final.gds``
     - Instances in ``final.v``
   * - ``pf_channel``
     - ``a6bfe811c0c9207b``
     - ``e192568647c86ccc``
     - 100,222
   * - ``menkalinan_pf``
     - ``d8733a4c52097c5d``
     - ``b86676a9d7c3219f``
     - 29,332

The partition's LEF and its three Liberty files came out byte-equal to the
views in ``build/pf_channel/views``, and the top's synthesis and final
stamps hold the hashes of that LEF, its SS view and the partition's GDS.
The top's layout was therefore made from exactly the partition that is
handed off.

We ran the target twice on these inputs. The first run had the top's
timing views written over the partition's view, as before, and gives the
"before" column below. The second run, with the top's views written flat,
is the one that this record describes.

What was built
--------------

.. list-table::
   :header-rows: 1

   * - View
     - ``pf_channel``
     - ``menkalinan_pf``
   * - GDS
     - 179.5 MB
     - 271.3 MB
   * - LEF
     - 0.35 MB, 2,137 pins
     - 1.32 MB, 7,846 pins
   * - Liberty, SS / TT / FF
     - 5.7 / 5.6 / 5.5 MB
     - 20.6 / 20.3 / 20.6 MB
   * - Netlist, plain / with supply pins
     - 13.2 / 43.2 MB
     - 3.3 / 46.3 MB
   * - SPEF, each corner
     - 154.4 MB
     - 40.1 MB
   * - SDC, func / shift
     - 105 / 10,424 lines
     - 315 / 3,328 lines

The partition's shift SDC is long because its false paths to the D pins of
the chained flops name about 20,000 pins. The second run took 26.2 minutes
at three threads: 2.8 minutes for the partition's views, 12.4 for the top's
three flat timing views (about 4.1 minutes each), under a minute for the
abstracts, netlists and SDC files of both levels, and 10.1 minutes for the
checks. The inputs had been copied by the first run, which took 14.0
minutes in all. One flat view session (SS), run alone before the target,
took 4.2 minutes and 3.3 GB.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - ``pf_channel``
     - ``menkalinan_pf``
   * - LEF against GDS
     - pass: 2,137 pins on M4, M5 and M6, outline 288.198 x 116.64 um
     - pass: 7,846 pins on M4 to M7 and M9, outline 306.396 x 555.93 um,
       four copies of ``pf_channel`` (two mirrored), each the partition's
       GDS
   * - Netlists
     - pass: 100,222 instances, 425,145 taps and fillers in the supply
       netlist only
     - pass: 29,332 instances, 656,874 taps and fillers
   * - SDC, func / shift
     - pass: 6,424 / 27,097 constraint lines as from the source
     - pass: 33,623 / 31,622
   * - Timing view, SS
     - pass: within 0.4 ps on 11 ports
     - pass: within 0.5 ps on 10 ports
   * - Timing view, FF
     - pass: within 0.2 ps
     - pass: within 0.4 ps

The timing check puts a delay of 0 against ``clk_core`` on one port at a
time and reads the path through it, with the view's corner alone loaded and
no clock uncertainty. At the top it times both levels flat, the
partition's netlist and SPEF under each copy. Lines of the SS reports:

.. code-block:: text

   Port                     Arc         View   Derated     Plain    Diff  Endpoint
   host_req_addr[0]         setup      -39.6     -39.6     -57.7    -0.0  u_host_if.demand_addr[92]$_DFF_P_/D
   host_rsp_data[210]       late       459.7     482.7     459.7    -0.1  host_rsp_data[210]
   cxl_clk                  late       387.4     406.5     387.1     0.3  cxl_clk

   host0_req_addr[0]        setup     -221.5    -221.5    -252.3     0.0  u_channel0/u_host_if.demand_addr[92]$_DFF_P_/D
   host0_rsp_data[210]      late       744.1     780.9     743.8     0.3  host0_rsp_data[210]
   cxl0_clk                 late       653.8     686.0     653.4     0.5  cxl0_clk

The top's view written flat
---------------------------

The top's timing views used to be written with the partitions as black
boxes, each modelled by the partition's own view of the same corner. That
view is within 0.4 ps of its layout, yet the top's view came out up to
6.3 ps off flat timing at SS and 5.3 ps at FF, beyond the 5 ps tolerance,
and two pending rows listed it. Only the arcs that pass through a
partition were off, by 1.0 to 6.3 ps, while the arcs of the AHB ports,
which stay in the band, matched to 0.3 ps. This points to the nesting of
one model inside another: the partition's tables are read at the slews and
loads that the top gives its pins, not at those where its own check holds
them. We did not trace it further.

The top's view script now reads the design as the timing check does: the
top's final netlist with the partition's final netlist under each of the
four copies, each copy's SPEF read with ``read_spef -path``, and the top's
own SPEF, one corner to a session. The reading of the flat design, the
link clocks and the derates are procedures shared with the check, and the
constraints are read with the procedure of the project's flat timing:

- The top's functional constraints, less their driving cells, are read
  with the inputs of the partitions and SRAMs held, so that the port
  budgets count from the top's own registers.
- Each link clock is then moved to the link-down gate inside its
  partition, and the partitions' cells and SRAMs get the partition's own
  derates (0.95 and 1.05, SRAMs 0.90 and 1.10). The top's constraints set
  1.0 on ``u_channel*`` only because the partition views were taken to
  carry the derates.
- Every driver must have parasitics, or the view is not written.

The forwarded-clock model and the merge into one view are as before.

.. list-table:: Difference of the top's view to the layout, in ps
   :header-rows: 1

   * - Port
     - Arc at SS / FF
     - SS before
     - SS now
     - FF before
     - FF now
   * - ``host0_req_addr[0]``
     - setup / hold
     - -4.8
     - 0.0
     - +5.3
     - 0.0
   * - ``host3_wr_addr[19]``
     - setup / hold
     - -2.3
     - 0.0
     - +2.0
     - 0.0
   * - ``ahb_haddr[2]``
     - setup / hold
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - ``ahb_hwrite``
     - setup / hold
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - ``host0_rsp_data[210]``
     - late / early
     - +6.3
     - +0.3
     - +5.1
     - -0.2
   * - ``host3_req_ready``
     - late / early
     - +2.9
     - +0.5
     - +1.2
     - -0.4
   * - ``ahb_hrdata[0]``
     - late / early
     - -0.1
     - -0.1
     - -0.1
     - -0.1
   * - ``ahb_clk``
     - late / early
     - +0.1
     - +0.1
     - -0.3
     - -0.3
   * - ``cxl0_clk``
     - late / early
     - +4.5
     - +0.5
     - +3.5
     - 0.0
   * - ``cxl3_clk``
     - late / early
     - +2.6
     - +0.5
     - +1.0
     - 0.0

Both verdicts went from OPEN to PASS, and the pending rows
``handoff_timing_menkalinan_pf_slow`` and ``_fast`` were removed. The
check's reading of the flat design was moved into shared procedures with no
change to what it times. Run again on the first run's SS view, it gave
the same ten rows as the first run and, with no pending row, failed at
+6.3 ps.

Delay arcs without derates
--------------------------

The first version of the timing check judged every arc against the layout
timed with the constraints' derates, and every clock-to-output arc of the
partition came out about 5% short, while the setup and hold arcs matched to
0.0 ps. Timed without derates, the same outputs match. The timing model
puts the 5% derates of the paths inside into its constraint arcs and none
into its delay arcs, like a library cell, and the next level's cell derate
is what reaches them. The check judges delay arcs against the layout
without derates. On this run:

.. list-table::
   :header-rows: 1

   * - Delay arcs of the partition's view against the layout
     - SS worst
     - FF worst
   * - with the constraints' derates
     - -25.1 ps
     - +13.1 ps
   * - without derates
     - +0.4 ps
     - -0.2 ps

This matters at the top. Its constraints set the cell derate of
``u_channel*`` to 1.0 because the views were taken to carry the derates, so
the top's own sign-off counts the partitions' output delays 19 to 26 ps
short at SS and 10 to 13 ps long at FF on the outputs checked. The top's
constraints are unchanged here.

Duplicated cells in the top's GDS
---------------------------------

The merge reads the partition's GDS beside the kit's cell layouts, and a
cell that both hold is kept twice, the partition's copy under a suffix
(``AND2x2_ASAP7_75t_L$1``). There are 210 such cells on this layout, and
the layout check holds each to its original.

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - Top SS view with the setup of ``host0_req_addr[0]`` 10 ps later,
       no pending row (this run, after the check's flat reading was moved
       into shared procedures)
     - ``FAIL handoff_timing_menkalinan_pf_slow: the view is +10.0 ps off
       the layout at worst over 10 ports (tolerance 5 ps), and no pending
       row lists it``, exit 1
   * - Partition LEF with ``host_req_addr[0]`` renamed
     - ``FAIL handoff_layout pf_channel: 1 LEF pins without a GDS label of
       their name on their layer ...; 1 GDS labels that name no LEF pin``
   * - Top stamps that do not hold the partition views' hashes
     - ``FAIL handoff_layout menkalinan_pf: the top's stages did not read
       .../pf_channel.lef; ... pf_channel.gds``
   * - Supply netlist with one ``.VDD(VDD)`` taken out
     - ``FAIL handoff_netlist pf_channel: 1 instances without both supply
       pins, such as FILLER_0_0``
   * - Partition func SDC without its ``set_false_path -hold`` line
     - ``FAIL handoff_sdc ...: 4 constraint lines only from the source``
   * - The same without the comment above ``set_max_delay``
     - ``FAIL handoff_sdc ...: 1 exceptions without a comment above them``
   * - Partition SS view with the setup of ``host_req_addr[0]`` 10 ps later
     - ``FAIL handoff_timing_pf_channel_slow: the view is +10.0 ps off``;
       with a pending row of that key, ``OPEN``, exit 0
   * - Inputs stamp whose hash of ``final.v`` differs from the copy
     - ``handoff pf_channel: final.v changed while it was copied; run the
       target again``, and the target fails

   * - Release 1.0 partition GDS, whose SRAM cells carry their LEF shapes
       (with the SRAM check of the later run below)
     - ``FAIL handoff_layout pf_channel: SRAM cells with shapes, where the
       kit has no SRAM layout: fakeram7_128x64 fakeram7_64x256``, exit 1

All but the first and the last were seen on the layouts of the earlier
hand-off run (111,695 partition instances) and were not repeated here.

Later run: SRAMs as empty cells and the top's new input delays
--------------------------------------------------------------

The flow's GDS now writes the kit's SRAMs as empty cells (run record
'SRAMs as black boxes in the GDS'), and the top's ``func`` constraints
give the asynchronous inputs an input delay of 0 on ``clk_core``. The
layout databases did not change. We ran ``make handoff`` again in the
same way (own folder, three threads, ``-o`` on every final file) at
commit ``bb9f310``. Its layout check failed at the top on the empty SRAM
cells, which it had been written to reject; the check now requires every
SRAM cell to be empty and placed, and a second run with that check
(commit ``4ec1cd6``) passed:

.. list-table:: Inputs of the later run
   :header-rows: 1

   * - Level
     - ``final.odb`` (sha256, first 16)
     - ``final.gds``
     - GDS size
   * - ``pf_channel``
     - ``a6bfe811c0c9207b`` (as above)
     - ``4de669f1dbc56221``
     - 179.4 MB
   * - ``menkalinan_pf``
     - ``d8733a4c52097c5d`` (as above)
     - ``85279015f6fb4902``
     - 271.2 MB

.. code-block:: text

   PASS  handoff_layout pf_channel: ... supply pins VDD VSS; 2 SRAM cells, each empty, 6 placed in all
   PASS  handoff_timing_pf_channel_slow: the view is +0.4 ps off the layout at worst over 11 ports (tolerance 5 ps)
   PASS  handoff_timing_pf_channel_fast: the view is -0.2 ps off the layout at worst over 11 ports (tolerance 5 ps)
   PASS  handoff_layout menkalinan_pf: ... 4 SRAM cells, each empty, 29 placed in all; 4 copies of pf_channel (2 mirrored) ...
   PASS  handoff_sdc menkalinan_pf menkalinan_pf_func.sdc: 33632 constraint lines as from the source, every exception with a reason
   PASS  handoff_timing_menkalinan_pf_slow: the view is +0.5 ps off the layout at worst over 10 ports (tolerance 5 ps)
   PASS  handoff_timing_menkalinan_pf_fast: the view is -0.4 ps off the layout at worst over 10 ports (tolerance 5 ps)

The netlist and SDC checks of both levels passed as well. The worst
offsets of the timing checks are those of the first run; the arcs were not
compared one by one.

Open and not checked
--------------------

- The top's constraints take the derate off the partitions' delay arcs
  (above).
- The top's ``clk_core`` clock tree path arcs now come from the flat
  design. They were not checked against the layout.
- Not checked: DRC and LVS of the hand-off GDS (it is the flow's GDS, which
  sign-off reads), the LEF's obstructions, the arcs of ports other than the
  21 named in ``mk/handoff.mk``, the TT views, and the content of the SPEF.
  The views model the functional mode only, and capture in the test mode
  has no constraints.
