Integration notes
=================

Menkalinan-PF is delivered as one hard block, ``menkalinan_pf``, that serves
four CXL x8 ports. It takes ``clk_core`` at 1.2 GHz, makes its own link and
configuration clocks and forwards them to the port controllers
(``cxl<n>_clk``) and to the register bridge (``ahb_clk``). Inside, four copies
of the partition ``pf_channel`` are stacked north to south around a band
that holds the registers, the shared tables and the /4 divider. Ports,
protocol, registers and resets are specified in *Interfaces and registers*.
These notes cover what the chip team needs to place the block and to close
timing around it.

The open items are listed in ``signoff/pending`` and summarised in the
README. The figures below name the run record that gives each one. Release
1.2 (commit ``3d8d20d``) clocks the partition's register arrays through 472
gates (runs: clock gating of the register arrays; release 1.2). Release
1.3 (commit ``67b858b``) keeps that netlist and sizes both outlines at
64% utilization (runs: outline at 64% utilization; release 1.3). Release
1.4 changes the partition's RTL for overlapping resets, the attach of a
demand to a crossing line and the full rate with hits (runs: partition
change for resets, attach and rate; release 1.4): 73,679 placed instances
in the partition and 32,189 in the top, a partition 0.49 um narrower, and
the top 0.48 um narrower with it. Flat timing across the hierarchy passes
in both modes at SS and FF; the host ports, whose budgets count from the
band's registers, keep +61.5 ps (outputs) and +35.3 ps (inputs) at SS.
Release 1.5 holds prefetches back while lines queue for the host port and
puts a buffer at the partition's ``clk_core`` pin (runs: held full rate,
hit classification and divider slew): 75,462 placed instances in the
partition and 30,560 in the top, a partition 0.05 um wider and the top with
it. Flat timing across the hierarchy passes in both modes at SS and FF;
the ports keep +25.3 ps of setup at SS. Figures that earlier records took
from the layouts of release 1.0 (commit ``c487a21``) are marked with that
release where they were not measured again. ``make handoff`` passes its checks
on the release 1.5 layouts, and the views agree with the layouts within
1.0 ps.

The partition's array gates take ``scan_en`` on their test enable, like
the link-down gate, so the chip's scan controller sees no new pin. Each
gate drives its flops with no tree below it, inside the partition's own
tree, and the partition's timing views give its new clock latency.

Hand-off views
--------------

``make handoff`` builds every view of both levels from the final stage of
the flow, and checks them. It copies each level's final database, netlist,
GDS and parasitics into ``HANDOFF_DIR/<level>/inputs`` first (``build/handoff``
unless ``HANDOFF_DIR`` is set) and writes every view from that copy, so a
flow run that rewrites ``build/`` meanwhile cannot mix two layouts. The copy
is held to the hashes of the files that the flow wrote. The views of one
level are:

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Built from
     - Checked
   * - GDS
     - ``<level>.gds``
     - the flow's merged GDS of the final stage: cells, the SRAMs as empty
       cells of their names (the kit has no SRAM layout; the chip's
       assembly puts each memory's layout in by that name) and, at the top,
       the partition's own GDS
     - against the LEF: top cell, outline, pin names, pin layers and pin
       shapes, supply pins included. At the top also the four copies of
       ``pf_channel`` (two mirrored), each equal to the partition's GDS
   * - LEF
     - ``<level>.lef``
     - abstract of the final database, with every occupied layer obstructed
       over the whole outline
     - against the GDS (above)
   * - Liberty
     - ``<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model of the final design and its SPEF, one corner to a
       session, from the functional constraints less their driving cells.
       The top's is timed flat, with the partition's final netlist and SPEF
       under each copy and the partition's own derates on its cells.
       Forwarded clocks get their arcs from a second model without the
       divided clocks
     - setup and hold arcs and clock-to-output arcs of 10 or 11 ports at SS
       and FF against the same paths timed in the layout, flat across both
       levels at the top
   * - Netlist
     - ``<level>.v``, ``<level>_supply.v``
     - the flow's final netlist, which the equivalence proof reads, and one
       with supply pins written from the database
     - same instances in both, taps and fillers only in the supply
       netlist, every instance on ``VDD`` and ``VSS``
   * - SPEF
     - ``<level>_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - the final stage's extraction. The kit has one set of rules, so the
       three files are equal
     - not checked beyond the copy's hash
   * - SDC
     - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - the committed constraints of each mode, written out as they stand on
       the final layout (see below)
     - read alone on the layout, each gives exactly the constraints of its
       source, and every exception keeps its comment

The results of the last run are in the run record (runs: hand-off views).
Every checked arc of both levels was within 0.5 ps of the layout there.

Not checked: DRC and LVS of the hand-off GDS (sign-off runs them on the
flow's GDS, which is the same file), the LEF's obstructions against the
GDS, Liberty arcs other than the ports named in ``mk/handoff.mk``, the
typical corner's Liberty, the shift mode's timing views (there are none),
and the SPEF's content.

Liberty conventions
~~~~~~~~~~~~~~~~~~~

- The setup and hold arcs carry the block's own 5% derates and no clock
  uncertainty. They must not be derated again, and the chip's own
  uncertainty applies on top.
- The clock-to-output arcs carry no derate, like a library cell's. The chip
  derates them as it does its own cells (``set_timing_derate -cell_delay``
  reaches them and leaves the check arcs alone). Note that the top's own
  constraints set the cell derate of ``u_channel*`` to 1.0, so the top's
  sign-off counts the partitions' output delays without their 5%. That is
  19 to 26 ps at SS and 10 to 13 ps at FF on the partition outputs checked
  (runs: hand-off views). The top's own view is timed flat and does not
  depend on this setting.
- Every arc is against ``clk_core``. The arcs of the ``cxl<n>_*`` data ports
  are single-cycle against ``clk_core``, because the model leaves out
  exceptions with ``-to``. The chip must give them their link cycle back
  with the same multicycle pairs as the top's functional constraints
  (``-setup 2 -end`` and ``-hold 1 -end`` from the inputs, ``-setup 2
  -start`` and ``-hold 1 -start`` to the outputs).
- The top's ``clk_core`` clock tree path arcs come from the flat design
  and were not checked against the layout. Take the insertion from the
  table under Clocks.
- The views model the functional mode only.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The committed constraints take their port budgets from a helper that finds
the register nearest the mean clock arrival, and they select clock gates
and muxes by query. The hand-off SDC keeps the source's comments where they
stand and writes each command that uses a variable or a helper result as the
call that it made on the final layout: named objects, the chosen
``-reference_pin`` (``u_cfg_cross.core_accuracy_raise[5]$_DFFE_PP_/CLK`` at
the top), and computed values, such as the ``ahb_hresetn`` bound of
3,238.3 ps. The reference pin is chosen with SS and FF loaded together,
while sign-off chooses it in each corner's own session, so the two can name
different registers near the mean. The ``ahb_hresetn`` bound takes the mean
``clk_cfg`` arrival at SS at every corner, which only loosens it at FF. The
file ends by propagating every clock, so it is for the routed layout only.

Outline, placement and keep-outs
--------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Top
     - Partition
   * - Outline
     - 287.71 x 524.61 um (150,936 um2)
     - 269.51 x 108.81 um (29,326 um2)
   * - Signal layers
     - M1 to M7
     - M1 to M6
   * - Supply pins
     - ``VDD``, ``VSS`` on M9, 2 um straps on a 6.0 um pitch
     - ``VDD``, ``VSS`` on M6, 0.288 um straps on a 5.4 um pitch

Outlines are those of the floorplan note at the specification's 64%
utilization (release 1.5): 395 rows by 4,951 sites in the partition, and
the top derived from it on whole rows and sites. Release 1.4 had 269.46 x
108.81 um and 287.66 x 524.61 um, release 1.3 269.95 x 108.81 um and
288.14 x 524.61 um, release 1.2 and earlier 288.2 x 116.6 um and 306.4 x
555.9 um. The pins keep their edges and
layers; their positions along each edge follow the shorter edges, so a
chip floorplan made for release 1.2 must take the new pin positions from
the LEF. The LEF obstructs
M1 to M9 over the whole outline, so the chip routes nothing across the
block. Its pins lie on the outline edges, and the chip must reach them from
outside.

Inside the block, each partition of release 1.5 (269.51 x 108.81 um) has
its 675 host pins on the west edge from y = 1.3 to 108.0 um (386 on M4,
289 on M6), its 1,239 port-controller pins on the east edge from y = 0.8
to 108.0 um (703 on M4, 536 on M6), each two tracks from the next, and its
221 shared, clock, reset and test pins on M5 along the south edge from x =
94.8 to 174.7 um, within 40 um of the middle. The supply pins are the M6
straps, a ``VDD`` and a ``VSS`` in each 5.4 um, 20 of each, across the
whole width. The top takes them from its M7 straps.

The block was built and checked in ``R0`` only. Inside it, ``u_channel0``
and ``u_channel1`` are placed ``R0`` and ``u_channel2`` and ``u_channel3``
``MX``, so that every copy turns its shared pins towards the band. Each copy
is moved by less than a track pitch so that its pins fall on the top's
tracks, which works for ``MX`` because the partition's M4 and M6 tracks are
offset by 12 and 20 nm from its edge. Another orientation of a partition or
of the block must keep its pins on the next level's M4 and M6 tracks in the
same way, and was not tried.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
   * - West
     - ``host<n>_*``, each group level with its partition
     - M4, M6
   * - East
     - ``cxl<n>_*``, each group level with its partition, ``cxl<n>_clk``
       among them
     - M4, M6
   * - North
     - ``clk_core``, ``scan_clk``, ``rst_core_n``, ``scan_*``, ``ahb_*``
       and ``ahb_clk``
     - M5, M7

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Clock
     - Use
   * - ``clk_core``
     - in
     - 833 ps
     - every functional clock is made from it
   * - ``scan_clk``
     - in
     - 10 ns
     - shift mode only, asynchronous to the functional clocks
   * - ``cxl<n>_clk``
     - out
     - 1,666 ps, ``clk_core`` / 2
     - channel n's port controller samples and drives every ``cxl<n>_``
       signal on it. Stopped low while the link is down
   * - ``ahb_clk``
     - out
     - 3,332 ps, ``clk_core`` / 4
     - the register bridge runs on it. Held low while ``rst_core_n`` and
       ``ahb_hresetn`` are both asserted

The port controllers and the bridge must run on the forwarded clocks, not
on a divided copy of their own, because the block's budgets on those ports
count from the forwarded clock at its pin. The port controller must not
need ``cxl<n>_clk`` to bring its link up.

Insertion and skew from the ``clk_core`` pin, without derates, are those of
the skew report (runs: skew report). The delay to each forwarded clock pin,
also without derates, is the latest path at SS and the earliest at FF, from
the hand-off timing check (runs: hand-off views):

.. list-table::
   :header-rows: 1

   * - Sink
     - SS, earliest to latest
     - FF, earliest to latest
   * - ``clk_core`` flops of the partitions
     - 545.9 to 587.6 ps
     - 322.1 to 365.2 ps
   * - ``clk_core`` flops of the band
     - 586.6 to 614.4 ps
     - 335.1 to 360.5 ps
   * - ``clk_link<n>`` flops
     - 587.2 to 616.5 ps
     - 353.1 to 384.4 ps
   * - ``clk_cfg`` flops
     - 574.1 to 577.9 ps
     - 337.3 to 342.0 ps

The flop figures are those of the skew report of the release 1.5 layouts
(``make skew``, run with the release's sign-off). The ``clk_core`` flops
outside the dividers spread over 68.5 ps at SS and 43.1 ps at FF, and the
insertion meets the specification's 650 ps with 35.6 ps to spare. The
partitions' core flops are about 50 ps later than in release 1.4, since
the partition's clock entry buffer and its slower link tree moved both of
its trees, and the top's band follows them. The
forwarded clocks leave each partition about 35 ps at FF after its link
flops (specification, clock tree budgets); the hand-off timing check
gives the delay to each forwarded clock pin. The host budgets count from
the arrival at the reference pin, a band register near the band's mean
(band mean 594.7 ps at SS and 340.8 ps at FF), so the chip's registers on
the host ports should be clocked about that long after the edge at
``clk_core`` for the budgets to hold as stated. Skew was not measured in the shift mode.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock of the budget
     - Input and output delay (max, min)
   * - Host fabric ``host<n>_*``
     - ``clk_core``, from the mean arrival at the block's registers
     - 375 ps, 0
   * - Port controller ``cxl<n>_*``
     - ``cxl<n>_clk`` at its pin
     - 667 ps, 0
   * - AHB-Lite ``ahb_*``, ``ahb_hresetn`` included
     - ``ahb_clk`` at its pin
     - 1,667 ps, 0
   * - Scan chain ports in the functional mode
     - ``clk_core``, as the host ports
     - 375 ps, 0, with two cycles for setup
   * - Every port in the shift mode
     - ``scan_clk``, from the mean arrival at the block's registers
     - 3,000 ps, 0

Delays are those of the driver and wire outside the block. Every port is
driven by a ``BUFx4`` and loaded with 4 fF in the block's own sign-off.
``rst_core_n``, ``cxl<n>_rst_n`` and ``cxl<n>_link_up`` are asynchronous,
bounded to 833 ps from the pin (3,000 ps in shift) with no hold check.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk_core`` and the clocks made from it
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` on every flop, through the root mux at the north pin and
       the divider muxes

``scan_mode`` must stay high for the whole test, since it also bypasses the
reset synchronizers. Capture (``scan_mode`` high, ``scan_en`` low) is not
timed by these constraints.

Resets
------

At power-on, ``rst_core_n`` and every ``cxl<n>_rst_n`` are asserted together
for at least 16 core cycles with ``clk_core`` running, and may then be
released in any order. ``ahb_hresetn`` is asserted with them, and the
bridge may release it before or after ``rst_core_n``. A channel accepts
demands (``host<n>_req_ready`` high) once its core and link resets are
released, its link is up and the error answers of its last link reset are
sent.

.. list-table::
   :header-rows: 1

   * - Pin
     - Kind
     - Minimum length
   * - ``rst_core_n``
     - asynchronous
     - 16 core cycles. Each channel then needs its own link reset before it
       returns to service
   * - ``cxl<n>_rst_n``
     - asynchronous
     - 16 core cycles
   * - ``cxl<n>_link_up``
     - asynchronous
     - low for at least 16 core cycles. Low acts as a link reset and stops
       ``cxl<n>_clk`` low
   * - ``ahb_hresetn``
     - synchronous to ``ahb_clk``, timed with the AHB budget
     - 2 ``clk_cfg`` cycles

Test
----

.. list-table::
   :header-rows: 1

   * - Pins
     - Chains
     - Length
   * - ``scan_in[1:0]`` to ``scan_out[1:0]``
     - the top's two chains, inverting
     - 1,423 flops each
   * - ``scan<n>_in[7:0]`` to ``scan<n>_out[7:0]``
     - channel n's eight chains, chain 0 inverting, the others
       non-inverting
     - 2,743 (chain 0) and 2,744 flops

Chain lengths are those of the scan shift run on the routed netlists of
release 1.2 (runs: clock gating of the register arrays). No
chain crosses a partition boundary. ASAP7's scan flop has only QN, so a
chain of an odd number of flops inverts. The link divider flop of each
partition stays out of the chains.

Power
-----

The supply pins are ``VDD`` and ``VSS`` on the top's M9 straps, where the
block's own analysis places its bump sources (``signoff/menkalinan_pf_bumps.toml``).
The static drop limit of 3% per rail is shared between the levels: 1% inside
a partition and 2% at the top, as the sign-off limits state. The
partition reads 0.50% on its worse rail in the sign-off run of release
1.5 (0.61% in release 1.4), with its M5 straps at 4.32 um. The top reads
1.50% on its worse rail with each partition counted at its measured 74.9
mW, inside its 2% (runs: held full rate, hit classification and divider
slew; the grid itself is
described in runs: top IR drop).
