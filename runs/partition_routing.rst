Partition routing at the data SRAMs
===================================

The partition closure database left 19 gcells over their adjusted capacity
after the first global route, each by one track, and 30 ``M4.S.2`` markers
at the pin edges of the trainer SRAMs in the sampled drc run. We looked for
the cause of both and tried changes to placement and to the first global
route, with the global-route reserves of the route stage (M2 0.45, M3 0.35,
M4 0.20, M5-M6 0.10) as they were. Each change cut the overflow, but each
that reached the final stage lost setup there, so none was kept, and both
rows stay listed.

Runs 1 to 4 started from the synthesized netlist and floorplan of the
partition closure run (the flow at ``b2962c8``). The partition's clock stage
and shift constraints changed while they ran, so runs 5 and 6 repeat the
changes on the flow at ``36c9802``, from its own netlist and floorplan, and
run 7 measures the flow at ``b4dea14`` without changes. Every
run used 4 threads and was judged at the route stage's first global route,
before detailed routing. The router's log lines of these runs are kept in
``tools/logs/partition_routing.txt``.

Global-route overflow
---------------------

The first global route of the partition closure database left 20 gcell
edges over their adjusted capacity by 21 tracks in all, each with free
tracks, in 19 gcells. Six lie in the last two gcell columns over the eastern
data SRAM before its back edge (x = 143.1 to 144.2 um) and one at its pin
edge (x = 110.6 um). Ten lie just east of its back edge (x = 146.5 to
148.2 um), in the band and beside the western trainer stack, and two in the
band under its pin corner.

Cause
~~~~~

Only M6 runs west to east over an SRAM, and over the eastern data SRAM it is
nearly full. We counted the nets whose M6 route guides cross the middle of
that SRAM (x = 127 um). There are 507 of them, against about 560 M6 tracks
left over it after the power straps and the 10% reserve, so its rows run at
about 90%:

.. list-table:: Nets crossing the eastern data SRAM on M6, first global route of the partition closure database
   :header-rows: 1

   * - Nets
     - From
     - To
   * - 278
     - logic east of the SRAM, x = 146 to 170 um (124 ``OAI21`` cells, the
       rest buffers and inverters)
     - the data column: within three cells, 148 reach the write pins of the
       eastern SRAM itself (``u_data_low`` ``wd_in``) and 28 those of the
       western one
   * - 131
     - read pins of both data SRAMs (``rd_out``)
     - response choice, x = 149 to 196 um (``AO221`` cells)
   * - 86
     - logic east of the middle
     - host pins and logic west of x = 84 um
   * - 12
     - other
     -

The design review (R11) has the fill queue and the response choice in the
data column, so that one 512-bit bus crosses each data SRAM. Placement puts
the write data's drivers and the response choice east of the eastern SRAM
instead. Its pins face west, so its own write and read data cross it, and
the band under it carries what M6 cannot. The overflowing gcells are those
with the least room on that path: the last M6 column over the SRAM, where
wires leave it for the logic east of it, its pin edge, where the read data
climbs from the M4 pins to M6, the row of the topmost M6 strap (3 tracks
left), and the band next to its corners, where the detour meets dense
logic.

Attempts
~~~~~~~~

1. Routability-driven placement, with the route stage's reserves set before
   global placement so that the placer sees the router's capacity. 17
   gcells were left, and setup after the clock tree fell from -16.1 ps to
   -57.0 ps (-3.4 ps against +0.8 ps after the stage that follows).
2. Partial placement blockages at 50% in a 4 um strip in front of the
   eastern SRAM's pins (x = 104.5 to 108.5 um, from y = 66.4 um to the
   core's north edge), in the band under its pin corner (x = 104.5 to
   114.8 um, y = 46.7 to 66.4 um) and in a 4 um strip along its back edge
   (x = 146.4 to 150.4 um, from y = 46.7 um up). The pin-edge gcells and
   the band corners cleared, and 7 gcells were left, five of them in the
   last M6 column over the SRAM. The first try stopped in the placement
   check, because a fixed tap cell lay under a blockage, so the second kept
   each blockage 0.3 um from the halo.
3. As 2, with the whole band under the SRAM blocked (x = 104.5 to
   150.4 um, y = 46.7 to 66.4 um, cut at the column of tap cells at
   x = 125.8 um) and the back strip from y = 66.4 um up. 6 gcells were
   left: three of M6 over the SRAM near its pin edge, one in the row of the
   topmost M6 strap at its back edge and two in the core margin above it.
4. As 3, with the first global route not weighted by slack
   (``-critical_nets_percentage 0``). With weights, the critical write data
   of the eastern SRAM (``u_buffer.u_data_low.u_macro/wd_in[250]`` was the
   worst setup endpoint at the first repair) held the shortest rows over the
   SRAM. Without them no gcell was over its adjusted capacity.

The blockages were asked at 50%. The global placer counted half of their
area as taken, but the legalizer then moved every cell out of them (largest
move 47.6 um against 18.8 um, wire length 5% longer after legalization
against 2%), so they ended empty. Cell density is 2.8% in the band under
the SRAM and 0% in both strips, where the partition closure database has
59%, 41% and 68%. Runs 2 to 6 were judged with these empty areas.

We also ran the global route alone on the placed databases with 150
rounds against the default 50, and without slack weights:

.. list-table:: Gcells over the adjusted capacity, first global route, flow at ``b2962c8``
   :header-rows: 1

   * - Placed database
     - As in the route stage
     - 150 rounds
     - Without slack weights
   * - Partition closure
     - 19
     - 10
     - not run
   * - Run 1
     - 17
     - 17
     - not run
   * - Run 2
     - 7
     - 7
     - 2
   * - Run 3
     - 6
     - 6
     - 0

More rounds ended by themselves after 42 to 76, with no gain on the placed
databases of runs 1 to 3, so the route stage keeps the default.

Runs 5 and 6 took the blockages of run 3 to the flow at ``36c9802``, with and
without the first global route unweighted. Its own placed database, routed
in the same way (run 0 below), leaves 86 gcells, 82 of them between x = 140
and 150 um at the eastern SRAM's back edge. With the blockages, those clear,
and new ones appear at the SRAM's pin edge and in two columns that the wires
going round the SRAM cross, at x = 108.9 um (under its pin corner, down to
y = 24 um) and x = 152.2 um (1.8 um east of the back strip). Unchanged,
this flow's first global route has 6% more wire than that of ``b2962c8``
(1,130,847 um against 1,071,738 um).

Results
~~~~~~~

.. list-table:: Partition flow, flow at ``b2962c8``, SS
   :header-rows: 1

   * - Figure
     - Partition closure
     - Run 3
     - Run 4
   * - Gcells over adjusted capacity, first global route
     - 19
     - 6
     - 0
   * - Setup ``clk_core``, route stage
     - +8.1 ps
     - +10.0 ps
     - -9.1 ps
   * - Setup ``clk_core``, final
     - +9.0 ps
     - +6.7 ps
     - +7.1 ps
   * - Hold, final
     - +7.2 ps
     - +8.1 ps
     - +7.3 ps
   * - Hold, worst scene of both modes (repair log)
     - not kept
     - +8.1 ps
     - +7.3 ps
   * - Router markers
     - 0
     - 0
     - 0
   * - Cells
     - 111,689
     - 109,905
     - 113,445
   * - Utilization
     - 63.6%
     - 63.2%
     - 64.2%

Run 4 reached no overflow, and the repair after routing met setup and hold
in both modes, but final setup was 1.9 ps below the partition closure's
+9.0 ps. Without slack weights the setup repair before detailed routing
started from -87.1 ps (-64.5 ps in run 3) and ended at -12.1 ps, and the
repairs added 3,540 cells more than in run 3, which took utilization to
64.2%, over the 64% of the specification.

.. list-table:: Partition flow, flow at ``36c9802``, SS
   :header-rows: 1

   * - Figure
     - Run 0 (no change)
     - Run 5 (blockages, unweighted route)
     - Run 6 (blockages)
   * - Gcells over adjusted capacity, first global route
     - 86
     - 25
     - 50
   * - Setup ``clk_core``, route stage
     - not run
     - -157.3 ps
     - -28.6 ps
   * - Setup ``clk_core``, final
     - not run
     - not run
     - -28.5 ps
   * - Hold, final
     - not run
     - not run
     - +6.5 ps
   * - Router markers
     - not run
     - 0
     - 0
   * - Utilization, final
     - not run
     - not run
     - 61.0%

Run 0 is the first global route alone, on the placed database of that flow
without changes. Run 7 repeats it on the flow at ``b4dea14``, whose clock
trees are built of low-threshold buffers, from the same placement: 53
gcells, 51 of them between x = 143.6 and 148.8 um at and just east of the
eastern SRAM's back edge. This is the figure of the overflow row.

In run 5 the setup repair before detailed routing ended at -66.6 ps on 417
endpoints, so the run was stopped after the route stage, and the route
stage keeps its slack weights.

In run 6 the worst setup ends at the route stage were the eastern SRAM's
write pins (``u_buffer.u_data_low.u_macro``, -28.6 ps) and host response
outputs. The repair after routing, which works with extra margin on the
host ports, started from -95.5 ps and kept one round. The others were
undone, because they lost more than they won or lost a check that had been
met, and 35 pins stayed past their slew or load limit. The final stage read
-28.5 ps. The blockages cost 2.3 ps of final setup with the flow at
``b2962c8`` (run 3), and with this flow final setup misses by 28.5 ps, so
placement keeps no blockages.

Trainer SRAM pin edge (M4.S.2)
------------------------------

The ``fakeram7_128x64`` abstract has 34 signal pins on M4 tracks that also
carry a supply strip. The pin runs from 0 to 0.024 um in from the SRAM's
edge and the strip starts at 0.048 um, 24 nm apart, where the deck wants
40 nm between two M4 shapes on one track. The flow's GDS keeps the
abstract's shapes on the pin layer, and sign-off reads them as metal.

We ran the flow's KLayout deck for ASAP7 on windows of 1.2 um by 44.7 um
over the four trainer SRAMs' pin edges (x = 164.2 to 165.4 um and 182.2 to
183.4 um), cut from the final GDS:

.. list-table:: ``M4.S.2`` markers in the windows, each an edge, two at each gap
   :header-rows: 1

   * - Window content
     - Partition closure
     - Run 3
     - Run 4
     - Run 6
   * - As routed, with the abstract's pins as metal
     - 272
     - 272
     - 272
     - 272
   * - Routed M4 left out, abstract's pins as metal
     - 272
     - 272
     - 272
     - 272
   * - As routed, abstract's pins left on the pin layer
     - 0
     - 0
     - 0
     - 0

Every marker lies between a pin and its strip (x = 164.771 and 164.795 um
in the western stack, 182.843 and 182.867 um in the eastern one), at all 34
pins of each of the four SRAMs, and the count does not change when every
routed wire and via pad on M4 is taken out. The gap is the abstract's own,
so no routing blockage or pin access setting can clear it, and we made no
router run for it. Sign-off's sampled run reported 30 markers of this rule.
The row stayed, with the abstract's geometry as the cause. Only ``M4.S.2``
was counted in the windows, since a window's cut edges make markers of
their own. The markers were later traced to the flow's GDS merge, which
drew the SRAMs from their LEF abstracts, so that sign-off did not take them
as black boxes; with the SRAMs written as empty cells none remains (run
record 'SRAMs as black boxes in the GDS').

Not run
-------

- No sign-off run on any of these layouts.
- Runs 1 and 2 stopped after the first global route, run 5 after the route
  stage, and run 0 was the first global route alone.
- A floorplan that turns the eastern data SRAM's pins towards the logic
  that writes and reads it, or a region that keeps the write select and the
  response choice in the data column, was not tried.
