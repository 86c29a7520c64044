Outline at 64% utilization
==========================

Release 1.2 kept the outlines fixed at RTL freeze, so the gated partition
filled 55.8% of its core where the specification asks for 64%, and the
top, derived from it, was larger by the same factor. This record sizes both
levels again with the gated netlist and no RTL change: the trial ahead of
the outline, the macro arrangements tried at it, the clock and grid changes
that came with it, and the figures against release 1.2. Release 1.2's
figures come from its clean sign-off run (run record 'Release 1.2') or its
layouts; the others name their run below.

All layout runs here are the project's flow at ``NUM_THREADS=4``, in a
worktree with its own build folder, on the same synthesized netlist as
release 1.2 (10,581 um2 of cells as the floorplan script counts them,
21,952 scan flops, 2,135 ports).

Trial at the planned outline
----------------------------

The plan put the core at about 273 x 106.65 um. The trial floorplanned and
placed the partition at 272.97 x 106.65 um (5,055 sites by 395 rows), then
ran the global route of the route stage's settings on the placed and on
the clock-stage database. The same global route on release 1.2's placed
database gives the reference. Global routes of a placed database route the
clock, reset and scan-enable nets unbuffered, so they overstate the
overflow; they serve only to compare.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2, placed
     - Trial, placed
     - Trial, clock stage
   * - Core
     - 286.0 x 114.5 um
     - 272.97 x 106.65 um
     - 272.97 x 106.65 um
   * - Cell area (with taps)
     - 13,049 um2
     - 12,966 um2
     - 13,389 um2
   * - Utilization
     - 53.8%
     - 60.2%
     - 61.7%
   * - Global-route overflow (sum over layers)
     - 446
     - 682
     - 432
   * - Setup at SS on global routes
     - -439 ps
     - -157 ps
     - -103 ps
   * - Hold on global routes
     - -10.6 ps
     - -10.5 ps
     - -8.7 ps

The smaller outline brought no growth at placement (12,966 against 13,049
um2, 0.6% less, with shorter wires). Release 1.2 grew by 675 um2 from
placement to its final layout; with the same growth the planned core would
end at 62.5%, under the 63% bound. The outline was therefore set from the
floorplan note's rule with its allowance refitted to the gated netlist as
the script counts cells (12.4%, run record figures in the floorplan note):
267.79 x 106.65 um, 4,959 sites, where the same growth gives 63.7%.

Macro arrangement
-----------------

Five arrangements of the two data SRAMs and the four trainer SRAMs were
tried at the new outline. The first three were judged on the placed
database only, which the unbuffered nets blur; the last two on the route
stage's own global route, after the clock tree and the repairs, as the
flow runs it. Overflow counts below are gcells in the congestion report
(the pending row's measure) unless marked as the layer sum.

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Outline
     - Judged at
     - Overflow
   * - Release 1.2's: data SRAMs facing a 26 um column, west of the
       middle; trainer stacks east of the middle
     - 271.35 um
     - placed
     - 682 (layer sum), most under the data SRAMs; setup -202 ps
   * - Data SRAMs back to back at the middle's west, pins outwards;
       trainer stacks as before
     - 272.97 um
     - placed
     - 682 (layer sum), most east of the high half's pins, over the
       trainer stacks
   * - The same, trainer stacks 36 um further east
     - 271.35 um
     - placed
     - 1,440 (layer sum); setup -33 ps
   * - The same, the four trainer SRAMs in one row along the south edge
     - 271.35 um
     - placed
     - 1,926 (layer sum)
   * - Data SRAMs back to back at the middle's west, trainer stacks east
       of the middle
     - 267.79 um
     - route stage
     - 3,442, most at x 140 to 180 um, the high half's pins and the
       trainer stacks; stopped before detailed routing
   * - Data SRAMs back to back on the middle, trainer stacks under them
     - 267.79 um
     - route stage
     - 4,313; stopped
   * - Data SRAMs apart, pins outwards, each 18 um beyond the trainer
       stacks, which stand on the middle of the south edge
     - 267.79 um
     - route stage
     - 125, spread, most west of the low half (x 20 to 50 um); wire
       length 983,006 um on global routes (release 1.2: 1,064,389 um)

All of these placed at the flow's target density of 0.72. The last
arrangement is the one kept. Every north-south cut of the core
then meets at most one macro column and keeps about 58 um of rows beside
it, where the back-to-back pair and the stacks beside or under it left the
east-west buses about 12 to 60 um around the high half's 520 pins. At a density of 0.72 its
overflow was twice release 1.2's 63 gcells; detailed routing ended with
no marker.

Placement density
-----------------

The overflowed gcells of the kept arrangement carried mostly the host
response data and the logic around the low data SRAM's pins, where the
placer had packed cells to its target density while the partition's cells
fill only about 54% of the free rows at placement. Three runs of the whole
partition flow with lower targets, each judged at the route stage's global
route and then taken to the final stage:

.. list-table::
   :header-rows: 1

   * - Target density
     - Overflowed gcells
     - Setup after eco (ps)
     - Final setup / hold (ps)
     - Final utilization
     - Final cells
   * - 0.72
     - 125
     - 2.0
     - 9.6 / 6.5
     - 63.9%
     - 75,010
   * - 0.66
     - 72
     - 18.7
     - 13.5 / 6.1
     - 63.5%
     - 73,927
   * - 0.60
     - 14
     - 30.5
     - 13.2 / 6.3
     - 64.1%
     - 75,802
   * - 0.56
     - 13
     - 20.2
     - not run to the end
     -
     -

The flow keeps 0.60. Its 14 gcells are over by one track each, 11 of them
along the low data SRAM's pin edge where routes turn round its corners (3
in the 1.08 um die margin above it); 0.56 left them where they were. The
pending row stays with the new figure. Detailed routing ended with no
marker at every density. The 0.60 run added 1,468 hold buffers in its
repair after routing, where the router pads endpoints that meet hold too
narrowly for coupling (release 1.2 added 1,479 there; the 0.66 run none).

Clock
-----

The partition's balance step ahead of the core and link tree roots now
keeps, for each buffer it adds, the threshold flavour of BUFx4 that comes
nearest its target. At the clock stage of the kept arrangement the
core-side gearbox flops came 3.9 ps from their target with one low-Vt
step (release 1.2: one regular step, 10.5 ps over) and the link flops 35
ps after them with none (release 1.2: 67 ps after one regular step of 37
ps).

The top balances its band to the mean arrival of the partition's core
flops, which the partition's views stage now writes (250.8 ps at SS), with
an offset of -10 ps at the clock stage for the band tree's growth after
routing that release 1.2 showed (31 ps). At the top's clock stage the band
was estimated 3.3 ps ahead of the partitions' core flops with no delay
stage.

Partition flow at the kept outline
----------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell area
     - Utilization
     - Cells
     - Setup (ps)
     - Hold (ps)
   * - place
     - 12,920
     - 61.2%
     - 69,279
     - 38.6
     - -10.5
   * - clock
     - 13,392
     - 62.8%
     - 72,316
     - 6.0
     - 6.2
   * - eco
     - 13,405
     - 62.9%
     - 72,337
     - 2.0
     - 6.2
   * - route
     - 13,633
     - 63.7%
     - 74,738
     - 4.3
     - 4.5
   * - final
     - 13,686
     - 63.9%
     - 75,010
     - 9.6
     - 6.5

No router marker and no antenna violation after detailed routing. The
project's floorplan check passes on the final layout (utilization 63.9%,
bounds 63% to 65%) and fails on release 1.2's (55.8%, and its data SRAMs
facing inwards).

Port buffers
------------

A first release run on the partition placed at 0.60 failed the sign-off's
``electrical`` check on one port: the clock stage's setup repair had
removed the buffer of ``cxl_snp_addr[11]`` together with a repair buffer in
front of it, which left the port on a flop's D pin. Every other check that
had finished by then passed (lock, size, placement, structure, design,
grid, crossings, equiv, bench, coverage, macros, lvs, parasitics, slack,
corners, rtl, routing, drc, gatesim, mutants, power, ir). The placement
stage now holds all 2,066 port buffers from repair, as the top already did
for its own. The partition flow with that change:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell area
     - Utilization
     - Cells
     - Setup (ps)
     - Hold (ps)
   * - place
     - 12,951
     - 61.3%
     - 69,662
     - 36.4
     - -10.4
   * - clock
     - 13,406
     - 62.9%
     - 72,368
     - 8.0
     - 6.3
   * - eco
     - 13,408
     - 62.9%
     - 72,256
     - 18.4
     - 6.5
   * - route
     - 13,545
     - 63.4%
     - 73,994
     - -2.2
     - -1.9
   * - final
     - 13,704
     - 63.9%
     - 75,802
     - 7.0
     - 6.8

Its first global route left 15 gcells over their capacity by one track
each, all at and just west of the low data SRAM's pin edge (x 52.4 to 59.3
um). The top built on it, however, missed setup by 24.2 ps at its final
stage, on the host response outputs: ``u_channel1/host_rsp_data[315]``
left the partition with a 408 ps slew into the 50 fF of the top's wire,
driven by a held BUFx4. In release 1.2 the partition's repair after
routing had sized its output buffers for the host outputs' tightened
budget (338 of 710 stayed BUFx4, the rest from BUFx2 to BUFx16f), which
holding them prevented. So only the input ports' buffers are held; the
removed buffer was an input's. A run that held none and kept the clock
stage's setup repair from removing buffers instead still ended with
``cxl_snp_addr[11]`` on its flop, so that way was dropped.

With the 1,259 input port buffers held, the partition's final layout is
at 63.7%, 75,022 cells, setup +7.9 ps and hold +6.3 ps, its first global
route leaves 6 gcells over capacity (all at the low data SRAM), and the
top built on it ends at setup +9.1 ps and hold +8.7 ps with 8 gcells over
capacity in the band. Every port of the partition then meets a buffer or
an inverter. These are the layouts of the release run (run record
'Release 1.3').

Top flow at the new partition
-----------------------------

The figures below are the top's on the partition placed at 0.72; the
release run rebuilds both on the partition at 0.60.

The top's floorplan derives its outline from the partition's LEF (269.95 x
108.81 um): core 285.98 x 522.45 um, die 288.14 x 524.61 um, 151,162 um2
against the goal of 154,500 um2. Its channels are 10.04 um, the band 54.94
um. The supply bump sites were written again for the new die.

.. list-table::
   :header-rows: 1

   * - Stage
     - Utilization
     - Cells
     - Setup (ps)
     - Hold (ps)
   * - place
     - 82.9%
     - 23,316 (with the partitions as four macros)
     - 91.8
     - 0.7
   * - clock
     - 82.9%
     - 23,316
     - 7.6
     - -5.5
   * - route
     - 83.3%
     - 29,310
     - 38.4
     - 4.5
   * - final
     - 83.4%
     - 29,768
     - 19.0
     - 10.0

Hold at placement now passes (+0.7 ps; release 1.2 missed by 11.1 ps
there), so that pending row was removed. The top's first global route left
15 gcells over their capacity by one track each, over the third DCT SRAM's
pin edge and in the 6.5 um between it and ``u_channel1`` (release 1.2:
none). On the partition placed at 0.60 it left 3 (setup +11.6 ps, hold
+10.0 ps at the final stage), and 6 with the DCT columns widened from 16
to 18 um, so the columns stay at 16 um. Detailed routing ended with no
marker, and the overflow is listed. The project's floorplan check
passes at the top.

Band and partition pins after the first release attempt
--------------------------------------------------------

The first release attempt at this outline (commit ``1f9df86``) ended with
flat timing of the host response outputs 23.0 ps short at SS (run record
'Release 1.3'). Four top-only runs followed on that partition layout,
unchanged since. Each is the top's flow to GDS at ``NUM_THREADS=4`` with
the project's flat timing (``make timing-flat``) on its layout; trial 4
is the committed flow, and the release run rebuilt the same layout.

What the first attempt's layout showed, read from its databases and flat
reports:

- ``u_channel0``'s clock pin arrived 15 ps before the others at SS and 28
  ps at FF once the stage was done. Its pin sat behind one regular-Vt
  delay stage and a pin buffer downsized to BUFx4_ASAP7_75t_R, which on
  the pin load took 57.2 ps at SS and 27.5 ps at FF (2.1 times), where
  the trunk's BUFx24_ASAP7_75t_L on ``u_channel3`` took 53.9 and 37.0
  (1.5 times). The pins had been balanced before the divider was hung on
  the band buffer's net, which then made the three pins behind it about
  10 ps later.
- The top's flow saw the host outputs at -0.9 ps where flat timing read
  -23.0 ps: the partition's clock-to-output arcs carry no derate, and the
  sign-off constraints leave them so for hold (the top's functional
  constraints give the reason), so the repair left BUFx2_ASAP7_75t_R wire
  buffers of about 80 ps on the top's wires to those ports.
- Routed and extracted, the band's tree arrived 35 ps earlier than the
  clock stage estimated it (mean late arrival at SS 530.6 against 566.0
  ps, trial 2), while the partition pins moved by under 2 ps.

.. list-table:: Top-only trials on the release 1.3 partition
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - 1
     - pin balance as one pass of low-Vt stages and pin sizes; band
       offset 30 ps
     - judged at the clock stage: pins 219.4 to 233.0 ps (13.6 ps apart);
       the divider, tapped onto the band's BUFx4 delay stage, put the band
       84.3 ps after the partitions
   * - 2
     - up to three passes, and a second balance once every clock load is
       on; the divider and the shift mux tap only the trunk's band buffer
       or the band's tree, the divider through delay stages
     - pins within 2.5 ps at the stage's end; band 13.5 ps ahead of the
       partitions nominal, routed; flat host outputs -27.5 ps, 463 failing
   * - 3
     - the flow derates the partitions' late delays by 1.05; band offset
       65 ps (three delay stages)
     - flat host outputs +24.4 ps, host inputs +52.7 ps, every flat row
       passing; but the shift mux's input hung 39.6 ps off its target
   * - 4
     - the shift mux's input also through delay stages (committed)
     - flat host outputs +14.2 ps, host inputs +30.4 ps; within
       ``clk_core`` 29.9 ps at SS and 34.6 ps at FF; the band 5.6 ps
       after the partitions' core flops, nominal

The clock plan puts the band 20 ps after the partitions' core flops. The
band's delay stages come in steps of about 25 ps, and trial 4 stands at
three of them. We did not run a fourth stage. From the trials' shifts, it
would bring the band to about 30 ps after and the host inputs' setup to
about 5 ps, so the three stages that split the host ports' margins are
kept, and the offset is listed against the plan. At FF ``u_channel0``'s
pin still arrives 12 to 18 ps before the others (late arrivals 152.9,
164.7, 163.6 and 171.0 ps), since its path has more cell and less wire
delay than the pins behind the band buffer. The clock stage balances at
SS.

Before and after
----------------

Release 1.2 (commit ``3d8d20d``) against release 1.3 (commit ``67b858b``),
each from its clean release run: sign-off figures from ``runs/signoff.csv``
(``--record``), flow figures from each level's final stage, skew from the
project's skew report at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Partition die
     - 288.2 x 116.6 um, 33,615 um2
     - 269.95 x 108.81 um, 29,373 um2 (goal 30,000)
   * - Top die (the block)
     - 306.4 x 555.9 um, 170,335 um2
     - 288.14 x 524.61 um, 151,163 um2 (goal 154,500)
   * - Partition utilization
     - 55.8%
     - 63.7% (63% to 65%)
   * - Top utilization (partitions as macros)
     - 84.0%
     - 83.4%
   * - Placed cells, partition / top / block
     - 75,337 / 29,986 / 331,334
     - 75,022 / 30,572 / 330,660
   * - Routed wire length, partition / top
     - 875,473 / 350,643 um
     - 842,960 / 355,176 um
   * - Power at the workload, partition / block
     - 75.5 / 342.8 mW (rerun with 75.5 mW a partition)
     - 74.9 / 342.8 mW (the top counts 75.5 mW a partition)
   * - Setup, partition / top (sign-off, SS)
     - +14.7 / +44.8 ps
     - +5.0 / +31.8 ps
   * - Hold, partition / top (sign-off, FF)
     - +5.6 / +10.6 ps
     - +5.5 / +8.8 ps
   * - Flat timing, host ports, setup at SS
     - +38.7 ps
     - +14.2 ps (-23.0 ps in the first attempt at ``1f9df86``)
   * - Latest core flop / within ``clk_core`` (SS)
     - 569.9 / 87.7 ps
     - 534.6 / 29.9 ps
   * - Gearbox crossing, worst pair (SS)
     - 79.0 ps
     - 32.7 ps
   * - Band registers against the partitions' core flops (SS)
     - about 40 ps after
     - 4.9 to 12.0 ps after (23 ps ahead in the first attempt)
   * - Global-route overflow, partition / top
     - 63 / 0 gcells
     - 6 / 7 gcells (listed)
   * - Detailed-routing markers, partition / top
     - 0 / 0
     - 0 / 0
   * - Static IR drop, worst rail, partition / top
     - 0.86% / 1.43% (rerun)
     - 0.48% / 1.51%

What failed on the way: the plan's outline left the final cells under
63% at the trial's growth; the pair of data SRAMs back to back at the
middle, with the trainer stacks beside or under it, overflowed global
routing by thousands of gcells; the placement density of 0.72 left 125;
the clock stage's setup repair removed an input port's buffer (sign-off
``electrical``); holding the output buffers as well cost the top 24.2 ps
of setup; skipping buffer removal at the clock stage alone did not keep
the input buffer; and in the first release attempt the band came out ahead of the
partitions and flat timing of the host outputs failed, which a later band
alone did not mend (run record 'Release 1.3'); the partition pins' balance,
the flow's late derate of the partitions and a later band did (section
above).
