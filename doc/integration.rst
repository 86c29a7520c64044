Integration notes
=================

Menkalinan-PF is delivered as one hard block, ``menkalinan_pf``, which serves
four CXL x8 ports of the root port. It takes ``clk_core`` at 1.2 GHz and makes
its own link and configuration clocks, which it forwards to the port
controllers and to the register bridge. Ports, protocol, registers and resets
are specified in *Interfaces and registers*. This note covers what chip
integration needs around them.

Nothing in the layout is final yet. Items marked *to be produced* below do not
exist at this stage.

Outline and pins
----------------

The block is about twice as tall as wide, roughly 256 x 515 um with the
planned cell count. The outline is set again from the first synthesis, and the
floorplan note gives the values in use (*to be produced*). The four channels
are stacked north to south, channel 0 at the north, with the register band
between channels 1 and 2.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
   * - North
     - ``clk_core``, ``rst_core_n``, ``scan_clk``, ``scan_en``,
       ``scan_mode``, every ``scan_in``, ``scan_out``, ``scan<n>_in`` and
       ``scan<n>_out``, the AHB-Lite pins and ``ahb_clk``
     - M5 and M7
   * - West
     - ``host<n>_*``, each channel's group level with its partition
     - M4 and M6
   * - East
     - ``cxl<n>_*``, each channel's group level with its partition, with
       ``cxl<n>_clk`` at the middle of the group
     - M4 and M6
   * - South
     - none
     -

The host fabric must connect from the west and the port controllers from the
east, because data enters on the west and leaves on the east. Pin order within
each group and the exact pin positions are *to be produced* with the top's
floorplan.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Clock
     - Notes
   * - ``clk_core``
     - in
     - 1.2 GHz (833 ps)
     - From the root-complex tree. Every other functional clock is made
       from it.
   * - ``cxl<n>_clk``
     - out
     - 600 MHz, ``clk_core`` / 2
     - Forwarded link clock of channel n. The port controller samples and
       drives every ``cxl<n>_`` signal on its rising edges. Stopped low while
       the link is down, and held low at power-on.
   * - ``ahb_clk``
     - out
     - 300 MHz, ``clk_core`` / 4
     - Forwarded ``clk_cfg``, which clocks the register bridge. Held low
       while ``rst_core_n`` and ``ahb_hresetn`` are both asserted.
   * - ``scan_clk``
     - in
     - 100 MHz
     - Shift only, asynchronous to the functional clocks.

The insertion delay from the ``clk_core`` pin is at most 650 ps to core flops
and 765 ps through a divider. The port controller and the bridge must be
clocked from the forwarded clocks, not from their own copy of a divided clock,
because the port budgets count from the forwarded clock at the pin.

The port controller must not need ``cxl<n>_clk`` to bring its link up or to
drive ``cxl<n>_rst_n`` and ``cxl<n>_link_up``, since that clock is stopped
while the link is down and held at power-on.

Resets
------

At power-on:

1. Start ``clk_core``.
2. Assert ``rst_core_n``, every ``cxl<n>_rst_n`` and ``ahb_hresetn`` together,
   and hold ``rst_core_n`` and ``cxl<n>_rst_n`` asserted for at least 16 core
   cycles with ``clk_core`` running.
3. Release them in any order. The release of ``rst_core_n`` must not wait for
   a forwarded clock, because the link and configuration clocks start only
   once ``rst_core_n`` or their own reset is released.

A channel accepts demands once its core and link resets are released, its
link is up and the error answers of its last link reset are sent. The host
sees this as ``host<n>_req_ready`` going high.

.. list-table::
   :header-rows: 1

   * - Pin
     - Kind
     - Minimum length
     - Rules
   * - ``rst_core_n``
     - asynchronous
     - 16 core cycles
     - Clears the whole block. Each channel then needs its own link reset
       before it returns to service.
   * - ``cxl<n>_rst_n``
     - asynchronous
     - 16 core cycles
     - Demands in flight on channel n are answered with error. The port
       forgets its outstanding tags and grants 32 credits again after
       release.
   * - ``cxl<n>_link_up``
     - asynchronous
     - low for at least 16 core cycles
     - Low acts as a link reset of channel n and stops ``cxl<n>_clk`` low.
       The port treats it as a link reset too.
   * - ``ahb_hresetn``
     - synchronous to ``ahb_clk``, both edges
     - 2 ``clk_cfg`` cycles
     - Timed with the AHB budget. It must not pass through a synchronizer.

The port controller sends neither S2M data nor snoops while
``cxl<n>_s2m_ready`` is low, and presents a host write address only in the
order given in *Interfaces and registers*, section "Host writes".

Timing
------

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock at the pin
     - Input and output delay
   * - Host fabric
     - ``clk_core``
     - 375 ps
   * - Port controller
     - ``cxl<n>_clk``
     - 667 ps
   * - AHB-Lite
     - ``ahb_clk``
     - 1,667 ps

Delays are against the clock at the block's pin. The block keeps the rest of
each period. Every port is driven and loaded as the specification's limits
state for sign-off (``BUFx4`` driver, 4 fF load).

The constraints are kept per level and mode:

.. list-table::
   :header-rows: 1

   * - File
     - Mode
     - Status
   * - ``constraints/menkalinan_pf/func.sdc``
     - functional
     - *to be produced*
   * - ``constraints/menkalinan_pf/shift.sdc``
     - scan shift
     - *to be produced*
   * - ``constraints/pf_channel/func.sdc``
     - functional, partition
     - *to be produced*
   * - ``constraints/pf_channel/shift.sdc``
     - scan shift, partition
     - *to be produced*

The skew report gives, for each partition, the skew between ``clk_core`` and
``clk_link<n>`` at the gearbox crossing flops, and between ``clk_core`` and
``clk_cfg`` at the band crossing, at SS and FF. Both must stay within 120 ps.
The report is *to be produced* with the first routed top.

Hand-off views
--------------

The Makefile builds every view from a clean checkout. The target that does so
is *to be produced*, and so are all the views.

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Contents
   * - GDS
     - top, partition
     - merged layout with the SRAM macros
   * - LEF
     - top, partition
     - outline, pins, routing obstructions (M1 to M7 at the top, M1 to M6
       in a partition), supply pins
   * - Liberty
     - top, partition
     - timing views at SS and FF, from the routed layout
   * - Netlist
     - top, partition
     - routed Verilog netlist, with stitched scan chains
   * - SPEF
     - top, partition
     - extracted parasitics at each corner
   * - SDC
     - top, partition
     - the constraints above, per mode

The SRAM macros inside the block are the kit's ``fakeram`` macros, whose
timing views exist at the typical corner only, so SRAM timing in the block's
Liberty is an estimate.

Power
-----

The block's supply pins are ``VDD`` and ``VSS``. Inside, partitions use M1 and
M2 rails with M5 and M6 straps, and the top joins them with M7 straps to its
own M8 and M9 mesh. The chip connects to the M9 straps, where the block's IR
analysis places its supply sources (a bump array). Signal routing stays on M1
to M7, so M8 and M9 over the block are power only.

The static IR drop inside the block is held to 3% per rail, 1% in a partition
and 2% at the top. The strap pitch and the source points are *to be produced*
with the top's power grid.

Test
----

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Notes
   * - ``scan_clk``
     - in
     - shift clock, drives every flop in ``shift``
   * - ``scan_mode``
     - in
     - High for the whole test. Bypasses the reset synchronizers and the
       divided clocks.
   * - ``scan_en``
     - in
     - shift enable
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - the top's two chains
   * - ``scan<n>_in[7:0]``, ``scan<n>_out[7:0]``
     - in, out
     - the eight chains of channel n

Every chain inverts, because ASAP7's scan flop has only QN. No chain crosses a
partition boundary. Chain lengths and order are *to be produced* with the
first stitched netlist. The shift mode is timed at 100 MHz by the shift
constraints.
