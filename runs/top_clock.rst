Top clock tree and partition views
==================================

The top's clock stage now builds its own trunk from the ``clk_core`` pin
to the four partition pins and the band, lets the tree builder build the
band's register tree and the ``clk_cfg`` tree below it, and delays the band
to the partitions' registers. The partition's views are written per corner
and carry the forwarded link clock. All figures are at the slow corner
(SS, 0.63 V, 100 C) in the functional mode, from the clock-stage views of
the partition, unless a row says otherwise.

Partition views
---------------

Three problems in the old view decided the top's clock before any tree was
built:

- Only the slow view existed, written in the flow's setup, which loads the
  slow cells. The top's sign-off names a slow, a typical and a fast view.
- ``cxl_clk`` had no arc (the cause is in the link clock view record), so
  ``clk_link<n>`` and the forwarded clocks at the top had no latency.
- The ``clk_core`` pin's clock tree path ran to 755 ps, because the link
  registers behind the /2 divider count as sinks of ``clk_core``. The top's
  tree builder takes that figure as the partition's insertion.

``flow/pf_channel/views.tcl`` now loads one corner's cells in each session
and writes two models from the same database. The first is the usual port
model. The second is written after the two link clocks are deleted and
``cxl_clk`` gets an output delay on ``clk_core``. The divider output is
then data, so ``cxl_clk`` gets a ``clk_core`` arc through the divider, the
link-down gate, the shift mux and the link trunk, and the link registers
drop out of the clock tree path. The script copies that arc and the two
clock tree path arcs into the port model, with their table templates
renamed, and stops if any of them is missing. ``VIEW_STAGE=final`` reads
``final.odb`` and each corner's SPEF in place of the placement estimate.

.. list-table::
   :header-rows: 1

   * - View
     - ``clk_core`` tree path, min / max
     - ``cxl_clk`` arc, early / late
     - CXL input hold arc
   * - Slow, before
     - 293 / 755 ps
     - none
     - 750 ps
   * - Slow, clock stage
     - 293 / 320 ps
     - 747 / 791 ps
     - 750 ps
   * - Typical, clock stage
     - 206 / 232 ps
     - 520 / 548 ps
     - 519 ps
   * - Fast, clock stage
     - 155 / 182 ps
     - 390 / 410 ps
     - 390 ps
   * - Slow, final stage
     - 249 / 295 ps
     - 671 / 717 ps
     - 647 ps

All values are at the smallest slew and load of their tables. The views
keep their 5% derates in the arcs, so the top's constraints set the cell
derate of ``u_channel*`` to 1.0, to avoid derating them twice.

What the views still leave out:

- The common part of the clock path inside the partition, from
  ``clk_core`` to the link trunk, is shared by ``cxl_clk`` and the link
  registers. The view cannot credit it, so CXL input hold at the top reads
  about 60 ps worse than flat timing would.
- They are written in the functional mode only. In ``shift`` the link
  registers are clocked past the divider, and the top's shift-mode check
  reads every CXL input as a hold miss of about 510 ps.
- Paths inside the partition, which its own sign-off covers.

Top clock tree
--------------

The old clock stage let the tree builder build one tree from the root mux.
It put the root mux in the band, 300 um from the ``clk_core`` pin, and
reached the mux through a wandering chain of buffers in 200 to 350 ps. It
then balanced the band's registers to the partitions' pins plus 755 ps.

The stage now works in these steps:

1. The ``clk_core`` and ``scan_clk`` pins sit on the north edge above the
   partitions' clock pins (floorplan), and the root mux stands beside them.
2. The SRAM clock pins are taken off the root.
3. A trunk of three large buffers runs down the column of the partition
   clock pins: at the pin, in the channel between ``u_channel0`` and
   ``u_channel1``, and in the middle of the band. There it drives one
   buffer beside each partition pin and the root of the band's tree.
4. The tree builder builds the band's register tree and the ``clk_cfg``
   tree only.
5. The early partition pins get delay buffers until all four are within
   about 15 ps of the latest.
6. Delay buffers go in front of the band's root until the band's registers
   arrive 60 ps after the partitions' registers, which are the pin arrival
   plus the view's insertion (314 ps at the pins' slew).
7. The /4 divider flops get a buffer of their own, fed from the net whose
   arrival puts ``clk_cfg`` at its registers with the band. The shift input
   of the configuration mux is moved the same way.
8. Each SRAM gets a buffer beside its clock pin, hung one level above the
   nearest leaf of the band's tree.
9. Setup and hold are repaired on global routes.

All balancing and repair use global routes, because the placement estimate
prices the trunk about 40 ps slower than global routing does, and a tree
balanced on one estimate and repaired on the other took 2,900 hold
buffers.

.. code-block:: text

   clock: partition pins 301.2 to 321.0 ps after 2 stages, partition insertion 313.9 ps
   clock: band registers 53.9 ps after the partitions' registers, 2 stages
   clock: band 678.8 ps, clk_cfg 1075.0 ps before the move; divider moved to clock_trunk_band_clock (12.8 ps off its target)
   clock: 8 hold cells on scan inputs driven by the divider
   [INFO RSZ-0032] Inserted 1 hold buffers.
   [INFO RSZ-0032] Inserted 41 hold buffers.

Problems found on the way, with cause and fix:

- Hold at the band's host inputs into the partitions. The port budgets
  count from the band's registers, while the partition captures at its
  pin plus its insertion. With the band exactly at the partitions'
  registers, the early and late derates between them left these inputs
  25 to 60 ps short, and repair spent 900 buffers. The band is aimed 60 ps
  later, inside the 120 ps allowed between the two, and 42 buffers remain.
- The divider flops now take their clock about 360 ps ahead of the band.
  Their scan outputs feed the next scan flops, which failed hold by 260 ps,
  and repair does not touch those nets because they also carry ``clk_cfg``.
  The stage puts hold cells in front of those scan inputs (8 cells).
- An SRAM clock pin loads a leaf like about forty register pins. Hung on a
  leaf directly, it made that leaf 80 ps late and spread the band's
  registers over 120 ps. Each SRAM now has its own buffer.
- Hold repair padded every CXL input that met hold narrowly (3,000 to
  4,000 buffers), because the view understates their slack. The repair now
  runs with a hold margin just under zero, so ends that already meet are
  left alone.
- The scan ports in the functional mode cross the die (up to 500 um from
  the north pins to ``u_channel3``) and missed setup by up to 220 ps. In
  that mode no scan input is selected and nothing samples a scan output, so
  the constraints give them two core cycles for setup and keep hold.

Before and after
----------------

"Stock tree" is the tree builder alone on the new views, before repair.
"Global routes" gives the same database timed on global routes, on which
it was balanced and repaired. The stage report times it on the placement
estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Old clock stage
     - Stock tree, new views
     - Now, stage report
     - Now, global routes
   * - ``clk_core`` WNS
     - -1,066.1 ps
     - -210.4 ps
     - +50.0 ps
     - +56.2 ps
   * - ``clk_core`` TNS
     - -2,090 ns
     - -3.8 ns
     - 0
     - 0
   * - Worst hold slack, all clocks
     - -844.6 ps
     - -34.7 ps
     - +7.1 ps
     - +9.4 ps
   * - Hold buffers
     - 5,954 (limit reached)
     - none yet
     - 42, and 8 hold cells on scan inputs
     - same
   * - Clock buffers
     -
     - 219
     - 196 in the trees, 26 trunk, delay, SRAM and divider cells
     - same
   * - Partition clock pins
     - 404 to 1,192 ps (all sinks)
     - 338 to 367 ps
     - 360 to 380 ps
     - 309 to 341 ps
   * - Band registers
     -
     - 748 to 756 ps
     - 706 to 759 ps, mean 721 ps
     - 646 to 724 ps, mean 681 ps
   * - ``clk_cfg`` registers
     -
     - 1,046 to 1,089 ps
     - 757 to 759 ps
     - 718 to 724 ps
   * - SRAM clock pins
     -
     -
     - 723 to 733 ps
     - 675 to 697 ps
   * - Forwarded link clocks at the ports
     - no latency
     -
     - 1,206 to 1,225 ps
     - 1,155 to 1,186 ps
   * - Cells (taps apart)
     - 29,686
     -
     - 24,528
     - same

The partitions' core registers come after their pins by 293 to 320 ps on
the clock-stage view, so they arrive at about 600 to 660 ps on global
routes, and the band registers sit 54 ps after them. At the top the CXL
outputs meet hold by 33 ps and the CXL inputs by 34 ps.

Power sources and grid vias
---------------------------

The floorplan now checks every via array of the grid on V6 and V8 against
the cut pitch that the deck's spacing needs, and stops the stage if one is
short or none exists. On the current grid:

.. code-block:: text

   floorplan: cut pitch met by 5447 V6, 528 V8 via arrays

V6 arrays stand at a 78 nm pitch (46 nm between 32 nm cuts) and V8 arrays
at 114 nm. A trial grid without ``-cut_pitch`` gave V8 arrays at 98 nm, and
the check stopped on it.

The same step writes ``bumps.toml`` beside the floorplan database, in the
sign-off configuration's form. Each rail has bumps on a 50 um pitch over
the die, the ground bumps moved by half a pitch both ways. Each bump feeds
the M9 strap of its own rail below it, as five source points 4 um apart
under its 16 um pad: 330 points on ``VDD`` (66 bumps) and 250 on ``VSS``
(50 bumps) on the current 297.8 x 543.0 um die.

Not done or not checked
-----------------------

- Insertion. The trunk reaches the partition pins in 309 to 341 ps on
  global routes against the 250 ps of the plan, and the band registers
  arrive at 681 ps on average against the specification's 650 ps. With the
  routed partition's views, whose tree is about 40 ps shorter, the band
  moves to about 640 ps.
- Through the divider, the partition's link registers arrive about 790 ps
  after its clock pin, because its /2 divider hangs on a leaf of the core
  tree rather than at the clock entry. The forwarded clocks therefore leave
  the top about 1,170 ps after the ``clk_core`` pin.
- The fast corner is not repaired. Timed with the fast cells and the fast
  view, 363 ends miss hold by up to 22 ps, nearly all host inputs of the
  partitions and SRAM write data.
- The shift mode is not repaired. Apart from the CXL inputs that the
  functional-mode view misreads, 12 ``ahb_hrdata`` registers miss hold.
- The divider flops, about 360 ps ahead of the band, are skew by design
  and show in any skew figure over all ``clk_core`` registers.
- Static IR drop with the bump sources is not analysed, and the top is not
  routed. Flat timing across the hierarchy has not been run.
