Timing constraints
==================

Every clock of the block is derived from ``clk_core`` except ``scan_clk``,
and the two never run together. We time the block in two modes, each with its
own SDC at both levels:

- ``func``: ``clk_core`` at 833 ps, the /2 link clocks and the /4 configuration
  clock, with ``scan_mode`` and ``scan_en`` held at 0.
- ``shift``: ``scan_clk`` at 10 ns on every flop, with ``scan_mode`` and
  ``scan_en`` held at 1. No functional clock is defined.

The SDC files are in ps and fF. They live in ``constraints/pf_channel/`` and
``constraints/menkalinan_pf/`` as ``func.sdc`` and ``shift.sdc``, and each one
stands alone, because synthesis lets an SDC read only the files below its own
folder.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Level
     - Defined on
     - Period
     - Uncertainty (setup, hold)
   * - ``clk_core``
     - both
     - port ``clk_core``
     - 833 ps
     - 25, 8 ps
   * - ``clk_link``
     - partition
     - GCLK of the link-down gate (``u_link_clock.u_link_gate.g_cell.u_icg``), /2 of ``clk_core``
     - 1,666 ps
     - 50, 8 ps
   * - ``clk_link_fwd``
     - partition
     - port ``cxl_clk``, copy of ``clk_link``
     - 1,666 ps
     - 50, 8 ps
   * - ``clk_link0`` to ``clk_link3``
     - top
     - pin ``cxl_clk`` of ``u_channel<n>``, /2 of ``clk_core``
     - 1,666 ps
     - 50, 8 ps
   * - ``clk_link0_fwd`` to ``clk_link3_fwd``
     - top
     - port ``cxl<n>_clk``
     - 1,666 ps
     - 50, 8 ps
   * - ``clk_cfg``
     - top
     - Y of the shift mux ``u_cfg_clock_mux.u_mux``, /4 of ``clk_core``
     - 3,332 ps
     - 100, 8 ps
   * - ``clk_cfg_fwd``
     - top
     - port ``ahb_clk``
     - 3,332 ps
     - 100, 8 ps
   * - ``scan_clk``
     - both
     - port ``clk_core`` (partition), port ``scan_clk`` (top)
     - 10 ns
     - 100, 8 ps

Each divided clock is defined on a gate after its divider register, since the
tree builder stops on a generated clock at a register output. The link clock
sits on the gate's GCLK until the tree is built and on the gate's CLK pin
afterwards. Both give the same latency, traced through the divider flop, but
only the second times the gate's enable against the divided clock.

All crossings between ``clk_core``, the link clocks and ``clk_cfg`` are
single-cycle paths between related clocks, and the SDC declares no clock
groups. A core-to-link path has 833 ps, and so does a link-to-core path.

In ``shift`` the divider muxes pass ``scan_clk`` on to ``cxl_clk`` and
``ahb_clk``. We define a forwarded copy on each (``scan_clk_cxl``,
``scan_clk_cxl<n>``, ``scan_clk_ahb``) so that these pins are clock outputs
rather than unconstrained endpoints. No port is timed against them.

Port budgets
------------

Port delays on ``clk_core`` and ``scan_clk`` count from the mean clock arrival
at the registers (``at_mean_arrival``). Those on a divided clock count from its
forwarded clock at the pin. Every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Top
     - Partition
   * - Host fabric (``host``)
     - ``clk_core``
     - 375 ps
     - 450 ps
   * - CXL port (``cxl``)
     - forwarded link clock
     - 667 ps
     - 742 ps
   * - Shared (``dct_``, ``acc_``, ``deg_``, ``cfg_``, ``stat_``)
     - ``clk_core``
     - none (inside the top)
     - 550 ps
   * - AHB-Lite, ``ahb_hresetn`` included
     - ``clk_cfg_fwd``
     - 1,667 ps
     - none
   * - Scan chain ports in ``func``
     - ``clk_core``
     - 375 ps
     - 450 ps
   * - Every data port in ``shift``
     - ``scan_clk``
     - 3,000 ps
     - 3,500 ps

The host and CXL budgets at the top are the specification's. Between a top
pin and a partition pin there are only port buffers and wire, and we give them
75 ps, so a partition sees its pins 75 ps later for inputs and must drive them
75 ps earlier for outputs. That gives 375 + 75 = 450 ps on host ports and
667 + 75 = 742 ps on CXL ports.

The shared ports are registered on both sides. A 550 ps input delay leaves
the partition 833 - 550 - 25 = 258 ps from its pin to its input register,
which is wire and a setup time. The rest is the top's, whose path crosses the
band and a neighbouring partition on M7.

The AHB budget is half of the ``clk_cfg`` period, the usual split with the
bridge. ``ahb_hresetn`` is released on ``ahb_clk``, so it is timed as a data
input of ``clk_cfg`` with the same budget.

In ``func`` the scan chain ports carry no data, but after stitching they reach
the first and last flop of each chain. They take the host budget so that no
port is left untimed in that mode.

In ``shift`` the tester drives and strobes every pin on ``scan_clk``, resets
included. We allow it 30% of the period in each direction at the top pins
(3,000 ps), which leaves 4 ns of the 10 ns period inside the block. The
partition's share is 3,500 ps, so the top keeps 500 ps for the scan port
buffers that run from the north edge to each partition's south edge.

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output sees 4 fF,
in both modes and at both levels.

Asynchronous inputs
-------------------

``rst_core_n``, ``cxl_rst_n`` and ``cxl_link_up`` (``cxl<n>_rst_n`` and
``cxl<n>_link_up`` at the top) enter through synchronizers. A maximum delay
of one core period (833 ps) from the pin, without clock latency, bounds their
wire at each level, and hold is not checked on them. Two levels together take
under two core cycles, far below the 16-cycle minimum length of either reset.

At the top they also get an input delay of 0 on ``clk_core`` in ``func``. It
adds nothing to the bound, which counts from the pin, but gives the bounded
paths a launch clock. Without it the timer listed their 13 ends (the
partitions' 12 pins and the first stage of the /4 divider's core-reset
synchronizer) as unconstrained, although the bound timed them. The
partition's flow lists no unconstrained endpoint at its final stage without
such a delay, so the partition has none.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Exception
     - Level and mode
     - Reason
   * - ``set_case_analysis 0`` on ``scan_mode`` and ``scan_en``
     - both, ``func``
     - The root and divider muxes pass the functional clocks, and scan flops
       take their functional input.
   * - ``set_case_analysis 1`` on ``scan_mode`` and ``scan_en``
     - both, ``shift``
     - The muxes pass ``scan_clk``, the reset synchronizers are bypassed and
       scan flops take their scan input.
   * - ``set_max_delay 833 -ignore_clock_latency`` and
       ``set_false_path -hold`` from the asynchronous inputs
     - both, ``func``
     - They enter through synchronizers, so only their wire is bounded.
   * - ``set_max_delay`` of 1,667 + 833 ps plus the mean ``clk_cfg``
       arrival, ``-ignore_clock_latency``, and ``set_false_path -hold``
       from ``ahb_hresetn`` to the first stage of
       ``u_cfg_divider.u_ahb_reset_sample``
     - top, ``func``
     - The /4 divider samples ``ahb_hresetn`` on the root clock through a
       two-flop synchronizer to release its hold. The AHB budget of 1,667 ps
       can't be met in one core cycle there, so only the wire from the pin
       is bounded, to one core period after the pin switches. The input
       delay counts from ``clk_cfg_fwd`` at ``ahb_clk``, whose arrival
       ``-ignore_clock_latency`` does not remove, so the bound adds the mean
       ``clk_cfg`` register arrival (0 before the tree). The paths to the
       ``clk_cfg`` flops keep the budget.
   * - ``set_multicycle_path 2 -setup`` and ``1 -hold`` between the CXL ports
       and ``clk_core``
     - top, ``func``
     - The partition's timing view gives its link pins against its
       ``clk_core`` pin, which cannot show that the link flops take only
       every other core edge. These paths really have one link cycle.
   * - Generated clocks on inner pins (link gate, configuration mux,
       partition ``cxl_clk`` pins)
     - ``func``
     - The divided clocks start after their dividers, as above.
   * - ``set_multicycle_path 2 -setup`` and ``1 -hold`` from the scan inputs
       and to the scan outputs
     - top, ``func``
     - With ``scan_en`` low the scan inputs reach only scan-input pins, which
       the case analysis deselects, and nothing samples a scan output.
       The wires run up to 500 um from the north pins to the partitions'
       chain ends.
   * - ``set_false_path -hold`` from ``rst_core_n``, ``cxl_rst_n`` and
       ``cxl_link_up``
     - partition, ``shift``
     - The tester holds the resets and the link state steady while it
       shifts, and their first synchronizer stages are in no chain.
       Recovery keeps its bound.
   * - ``set_false_path -to`` the D pins of the chained scan flops
     - partition, ``shift``
     - The kit's scan flop keeps a setup and hold check on D that is not
       conditioned on SE, so with ``scan_en`` at 1 every functional D pin
       was timed against ``scan_clk`` while the flop takes SI. The
       exception covers the D pins of the 20,678 chained flops only. SI
       stays timed, and so does the link divider flop
       (``u_link_clock.divider_q``), which is kept out of the chains and
       takes its functional input on SI.
   * - Partition cells derated at 1.0 at the top
     - top, both modes
     - The partition's views are written with the 5% derates, which their
       check arcs carry. Their clock-to-output arcs carry none, but derated
       at the top without the common clock path credit that a view can't
       give, they failed hold at FF by 3.8 ps on the CXL outputs, where
       flat timing of the netlists reads +11.5 ps. Flat timing across the
       hierarchy (``make timing-flat``) derates every cell and wire of the
       partitions and is the check of the paths through them. The top's
       layout flow reads these constraints and then derates the
       partitions' late delays by 1.05, so that its setup repair sees the
       paths out of the partitions as flat timing does; with 1.0 it left
       the host outputs 23.0 ps short in flat timing (runs: outline at 64%
       utilization).

There is no disabled arc and no clock group.

Proofs of the multicycle paths:

- CXL ports: the bench asserts on every channel, in every run, that each
  ``cxl_m2s*`` output changes only in the core cycle after a rising edge of
  ``cxl_clk`` and that the port model changes the credit, S2M and snoop
  inputs only then (``tb/pf_link_timing_check.sv``). The flat timing run,
  which times the link flops themselves, meets on these paths.
- D pins of chained flops in ``shift``: the gate-level scan shift run
  drives every functional input of the level with new random values on
  every shift cycle and still checks every bit of every chain
  (``make scan-shift``), so no functional D pin is observed in that mode.
  The run is zero-delay, so it shows the logic of the exception and not
  the timing of SI, which stays checked.
- Scan ports: the scan shift check traces every chain from its
  ``scan_in`` pin to its ``scan_out`` pin through scan-input pins alone
  (``make scan-shift``), so a scan input reaches no functional pin.

The layout flow reads both modes in one session from the clock tree on:
the functional constraints as mode ``func`` and the shift constraints as
mode ``shift``, each with a scene at SS and FF, so that hold repair sees
every shift path on the shift clocks. The functional constraints keep the
hold checks from the asynchronous inputs there (``flow_shift_hold``).
Earlier the flow freed ``scan_mode`` and ``scan_en`` for hold repair in
one mode, which let the divided clock and the shift clock meet at the link
flops and padded paths that exist in neither mode (runs: clock structure and
shift-mode hold).

SRAMs and variation
-------------------

A derate of 5% early and late applies to every cell and net, on clock and data
paths. The four SRAM macros have a typical Liberty view only, so their cell
delays take 10% early and late (``set_timing_derate -cell_delay`` on their
library cells). The partition's own view is written at each corner and takes
the plain 5%.

Corners
-------

Each mode is timed at SS (0.63 V, 100 C) with maximum RC for setup and hold,
at FF with minimum RC for hold, and at TT. The SRAM views are the same at every
corner.

Names the constraints rely on
-----------------------------

The SDC finds its inner objects by query on the flat netlist. These names must
stay:

- Partition: exactly one ICG cell (``ICGx*``) whose name contains
  ``u_link_clock``, the link-down gate of ``pf_link_clock``, with pins CLK
  and GCLK. The forwarded clock leaves on ``cxl_clk``.
- Top: exactly one ``AO22x*`` cell whose name contains ``u_cfg_clock_mux``,
  the mux after the /4 divider, with output Y, and exactly one register whose
  name contains ``u_cfg_divider``, ``u_ahb_reset_sample`` and ``stage_1``,
  with input D. The partitions are
  ``u_channel0`` to ``u_channel3``, each with a ``cxl_clk`` pin.
- Ports ``scan_mode``, ``scan_en``, ``scan_clk`` (top), the scan chain ports
  and ``ahb_clk``, ``cxl_clk``, ``cxl<n>_clk``.

An SDC stops with an error if a query finds other than one cell.

Using the constraints in the flow
---------------------------------

- The SDC sources ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``.
  Synthesis must be allowed to read that folder.
- Source the SDC again after the tree is built, with ``::clock_tree_built``
  set to 1, so that the port delays follow the tree and the link clock moves to
  the gate's CLK pin.
- A partition's timing views are written from the functional SDC without its
  ``set_driving_cell`` line, one corner in each session.
- The top traces each link clock through its partition's view, so the view
  must carry an arc from ``clk_core`` to ``cxl_clk`` with the partition's
  insertion delay. Without it the top's link clocks have no latency.
