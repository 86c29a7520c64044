Scan shift and layout figures
=============================

Two checks of our own cover what the sign-off command does not measure.
``make scan-shift`` shifts a pattern through every scan chain of each
level's netlist, and ``make layout-figures`` measures utilization, plain
channels, the SLVT share, macro placement and routing layers on each
level's database. Both read a saved stage (``STAGE``, or
``OWN_STAGE_<level>`` for one level) and fail when an input is missing.
This record covers the routed partition (``final``) and the placed top
(``place``), because the top's clock-stage database was older than its
placement.

Scan shift
----------

``scripts/scan_shift.py`` traces each chain in the netlist from
``scan_in[n]`` through the scan input and QN output of every flop, and
through any buffers and inverters between them, to ``scan_out[n]``. It
fails when a link is cut, when a net feeds two scan inputs, or when a scan
flop is on no chain. The trace gives each chain's length and whether it
inverts, since the kit's SDFH flops have only QN. At the top it also follows
each partition's chain ports to the top's ``scan<n>_in`` and
``scan<n>_out`` pins.

The bench (``tb_gate/scan_shift_tb.sv``) holds ``scan_mode`` and
``scan_en`` high, drives the shift clock at 100 MHz (``clk_core`` of the
partition, ``scan_clk`` at the top) and shifts 104 bits into every chain at
once: a single one in zeros, a single zero in ones, then runs of one to
eight equal bits. Each chain starts the pattern at another offset, so two
chains joined to each other's outputs also fail. The bits must appear at
``scan_out[n]`` after exactly the chain's length, inverted where the chain
inverts. The netlist runs in the four-state simulator with the kit's cell
models and without timing, from an unknown state, so an unknown bit at the
output fails as well. At the top the partitions are black boxes, because no
chain crosses into them.

.. code-block:: text

   SHIFT PASS  pf_channel chain 0: 2584 flops, non-inverting, 104 bits out after exactly 2584 edges
   SHIFT PASS  pf_channel chain 7: 2585 flops, inverting, 104 bits out after exactly 2585 edges
   SCAN SHIFT PASS pf_channel: 8 chains
   PORT PASS   u_channel3 scan_out[7] <-> scan3_out[7], non-inverting
   SCAN SHIFT PASS menkalinan_pf: 2 chains

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Chains
     - Flops
     - Result
   * - ``pf_channel``
     - ``final.v`` (routed)
     - 8: one of 2,584 (non-inverting), seven of 2,585 (inverting)
     - 20,679
     - pass (simulation 5 s)
   * - ``menkalinan_pf``
     - written from ``place.odb``
     - 2 of 1,423 (inverting), and 64 partition chain ports
     - 2,846
     - pass (simulation 1 s)

Both levels, trace and simulation together with the layout figures, took
44 s. A Verilator build of the partition netlist with the kit's cell models had
not finished compiling after 25 minutes, so the bench runs in the
four-state simulator instead. With zero-delay models a flop behind a deeper
clock branch could take its neighbour's new value, but such a race would
shorten the chain by one flop, which the exact-length check reports.

Layout figures
--------------

``scripts/layout_figures.tcl`` reads the stage's database and DEF. A plain
channel is a gap between facing macro edges, or between a macro and the
core edge, with no other macro in between, that holds no rows or only taps.
Gaps next to a partition count as channels whatever the placer put in
them. Macros must lie on the manufacturing grid without a quarter turn,
with every signal pin on a track of its layer, every SRAM's pins facing
rows, and the top's partitions in ``R0`` north of the band and ``MX``
south of it. Routing layers are read from the DEF's signal and clock nets
and from the port shapes. A limit that is missed fails unless
``signoff/pending`` lists ``own_layout_<level>_<figure>``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - ``pf_channel`` (final)
     - ``menkalinan_pf`` (place)
   * - Utilization (cells, taps and macros over the core)
     - 64% in the partition
     - 63.5%
     - 83.4% (no limit)
   * - SLVT share of standard cells
     - at most 35%
     - 12.8% of 97,634
     - 5.2% of 24,193
   * - Widest plain channel
     - at most 12 um
     - 0.34 um, between the trainer banks of one stack
     - 10.06 um, between ``u_channel1`` and ``u_channel0``
   * - Macros on the grid and facing
     - no fault
     - 6 macros, 1,594 pins on tracks
     - 9 macros, 9,171 pins on tracks
   * - Routing layers
     - M1 to M6, M1 to M7 at the top
     - 99,709 nets, M1 to M6 only
     - not routed, fails

An earlier routed partition, saved before the last repair round, measured
64.3% and failed the utilization limit.

Checks on bad inputs
--------------------

Each check was run once on an input made wrong on purpose, in
``build/own_layout/bad``.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - Partition netlist with the scan input of flop 1,000 of chain 3 tied low
     - trace fails: ``chain 3 ... broken after 1000 flops``, 1,585 scan flops on
       no chain; the bench gives 104 of 104 bits wrong on chain 3
   * - Partition netlist with the scan enable of flop 1,500 of chain 5 tied low
     - trace passes, bench fails: ``SHIFT FAIL pf_channel chain 5: 2585 flops,
       104 of 104 bits wrong, first at edge 2585``
   * - Top netlist with ``scan0_in[0]`` and ``scan0_in[1]`` swapped
     - ``PORT FAIL u_channel0 scan_in[0] does not reach scan0_in[0]`` and the
       same for bit 1
   * - ``u_channel0`` moved 4.032 um north
     - channel fails: 14.09 um between ``u_channel1`` and ``u_channel0``
   * - One DCT SRAM moved 5 nm north
     - macros fail: 139 pins off their tracks
   * - ``u_channel2`` turned to ``R0``
     - macros fail: ``u_channel2 is R0, expected MX``, and channel fails
   * - Every second RVT and LVT cell of the partition swapped to SLVT
     - SLVT fails at 56.4%
   * - Every ``BUFx2`` of the partition swapped to ``BUFx16f``
     - utilization fails at 65.8%
   * - One M6 segment of the partition's DEF moved to M7
     - layers fail: ``net _000034_ on M7``

Not checked
-----------

- The top's routing layers, until the top is routed. The check fails at
  any stage without wires, so the top needs
  ``own_layout_menkalinan_pf_layers`` in ``signoff/pending`` until then.
- The partitions' own chains through the top's netlist. The top's trace
  shows that their ports reach the top's pins, and the partition's bench
  shifts them in the partition's netlist.
- Shift at speed with wire delays. The bench runs without timing, and
  shift timing is left to the sign-off command's shift mode.
- Capture. Only ``scan_en`` high is simulated.
