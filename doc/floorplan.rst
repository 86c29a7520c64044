Floorplan
=========

Data enters each channel on the west (host fabric), leaves on the east
(port controller) and meets the top on the south (shared ports). The
partition floorplan follows that flow, and the top stacks four copies of
the partition around a middle band that holds the top's own logic. The
scripts that build both floorplans are ``flow/pf_channel/floorplan.tcl`` and
``flow/menkalinan_pf/floorplan.tcl``. They find macros by master name and
ports by prefix, and derive every size below from the synthesized netlist.

Partition
---------

Outline
~~~~~~~

The core is 395 rows high and as wide as 64% utilization asks, once the
flow has added what synthesis does not see:

.. code-block:: text

   core width = (A_cells * 1.124 + N_flops * 0.073 + N_ports * 0.087 + A_macros)
                / (0.64 - 0.0025) / 106.65 um, rounded up to whole sites

- ``A_cells`` is the synthesized standard-cell area. The 12.4% allowance
  covers the clock tree and timing repair. It is the growth of the gated
  netlist from synthesis to its final layout in release 1.2, counted as
  the floorplan script counts cells: 10,581 um2 synthesized and 13,724 um2
  final, of which 78 um2 were taps and 1,756 um2 the scan swap and the
  port buffers, so (13,724 - 78 - 1,756) / 10,581 = 1.124. The allowance
  was 22% before the register arrays were gated, fitted to the
  free-running netlist, and that figure no longer fits: with it the
  outline came out about 13% larger than 64% asks.
- Each flop grows by 0.073 um2 when it becomes a scan flop
  (``SDFHx1`` against ``DFFHQNx1``).
- Each port gets a buffer (``BUFx2`` area as the estimate).
- Taps take 0.25% of the core, the share they took in release 1.2
  (2,672 taps of 0.029 um2).

The height is fixed by the macros, not by the area. The data SRAMs hang
from the north edge and the trainer stacks stand on the south edge, and
where they overlap in height the core must hold

.. code-block:: text

   46.83 (data SRAM) + 43.52 (trainer stack with its 0.3 um gap)
   + 0.05 (track offsets) + 12 (free band) + 4 (halos) = 106.4 um

which 395 rows of 0.27 um give (106.65 um); 394 rows stop the script. Any
change of aspect is therefore taken in width. The script prints the
estimate and the die area, and stops if the die would pass the
specification's goal of 30,000 um2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (freeze outline)
     - Release 1.5
   * - Synthesized cells
     - 10,581 um2 (21,952 scan flops, 2,135 ports)
     - 10,555 um2 (21,956 scan flops, 2,135 ports)
   * - Macros
     - 4,557 um2 (two ``fakeram7_64x256``, four ``fakeram7_128x64``)
     - the same
   * - Core
     - 286.0 x 114.5 um (32,746 um2)
     - 267.35 x 106.65 um (4,951 sites by 395 rows, 28,513 um2)
   * - Die
     - 288.2 x 116.6 um (33,604 um2)
     - 269.51 x 108.81 um (29,326 um2)

Release 1.3 had the release 1.2 netlist and a core of 4,959 sites (die
269.95 x 108.81 um). The partition change of release 1.4 took 30 um2 off
the synthesized area, and the script gave 9 sites fewer (269.46 x 108.81
um). The prefetch hold of release 1.5 added 4 um2 and one site.

The final utilization must lie within one point of the specification's
64%, and the project's floorplan check bounds it on both sides (63% to
65%) on the final layout. Release 1.2's layout fails it at 55.8%.

Macros
~~~~~~

All pins of the kit's SRAMs lie on one short edge, on M4. The SRAMs are
turned so that each faces the logic that uses it, and placed so that no
SRAM's own data crosses it.

.. list-table::
   :header-rows: 1

   * - Macros
     - Place
     - Pins face
   * - Data SRAM, low half (``u_buffer.u_data_low``)
     - flush with the north core edge, its east edge 45.7 um west of the
       middle
     - west (``R0``), towards the host pins that its read data goes to
   * - Data SRAM, high half (``u_buffer.u_data_high``)
     - flush with the north core edge, its west edge 45.7 um east of the
       middle
     - east (``MY``), towards the port-controller pins that its write data
       comes from
   * - Trainer banks (two stacks of two)
     - flush with the south core edge, centred on the middle, next to the
       shared pins
     - each other, across the 18 um trainer column

The data SRAMs stand 18 um beyond the trainer stacks on either side, so
every north-south cut of the core meets at most one macro column and keeps
about 58 um of rows beside it for the east-west buses: the host response,
the S2M data and each half's traffic to the far side run under the data
SRAMs and over the trainer stacks.

That arrangement was chosen after four others at the 64% outline (runs:
outline at 64% utilization). Release 1.2 had both data SRAMs facing a 26
um column west of the middle; the eastern one's pins faced west while the
logic that writes and reads it was placed east of it, so its own data
crossed it on M6 (507 nets at its middle, about 90% of the tracks left)
and global routing overflowed at its back edge (63 gcells, listed). At the
smaller outline, the data SRAMs back to back at the middle with the
trainer stacks beside them left the high half's pins facing the stacks,
and the route stage's global route left 3,442 gcells over their adjusted
capacity, most of them there; with the stacks under the pair it left
4,313. Apart, with the stacks between them, it left 125, spread over the
partition, 14 once the placement density was lowered from 0.72 to 0.60,
and 6 in release 1.3's layout (with the input port buffers held), by one
track each at the low data SRAM's pin edge.

The two SRAMs of each trainer stack stand 0.3 um apart (snapped to the M4
tracks) under a placement blockage. Abutted, the upper SRAM's lowest M4 pin
lay closer to the lower SRAM's obstruction than M4 spacing allows, and the
router left a marker at each stack.

Flush edges leave no short rows above or below a macro. Every signal pin of
these SRAMs lies 12 nm above a 48 nm step, so each macro is moved off the
edge by less than one M4 pitch to put its pins on the M4 tracks; no row
fits in that gap. Each macro has a 2 um halo in which the tap step cuts
the rows, so the trainer column holds rows 14 um long.

The script checks the free band between the bottom of the data SRAMs and
the top of the trainer stacks (12.3 um at 395 rows, at least 12 um), which
binds only if a later arrangement puts them over each other.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layers
     - Count
   * - ``host_*``
     - west
     - M4, M6
     - 675
   * - ``cxl_*``
     - east
     - M4, M6
     - 1,239
   * - ``dct_*``, ``acc_*``, ``deg_*``, ``cfg_*``, ``stat_*``, ``clk_core``,
       ``rst_core_n``, ``scan_*``
     - south, within 40 um of the middle
     - M5
     - 221

The pin placer orders pins within their edge range for wire length, at
its minimum distance of two tracks from one pin to the next. The east edge
is 108.81 um long at 395 rows: 2,267 M4 tracks, and about 1,458 M6 tracks
beside the M6 supply straps. The 1,239 port-controller pins take 716 M4
and 523 M6 positions two tracks apart (1,432 and 1,046 tracks), with room
left on both layers.

Tracks
~~~~~~

The tracks are the kit's, except that M6 starts 20 nm above the die edge in
place of 16 nm. Mirroring a partition moves each pin by twice its track
offset. With offsets of 12 nm (M4) and 20 nm (M6), a mirrored copy can
be placed so that both layers fall on the top's tracks, because the two
shifts agree modulo 16 nm, the common step of the 48 nm and 64 nm pitches.
With the kit's 16 nm on M6 no placement fits both layers.

Taps
~~~~

The tap step places a tap every 50 um along each row, offset by 25 um in
alternate rows. A stock tap step can skip rows shorter than 14 um beside a
macro, and it leaves row ends up to a full step from the nearest tap. The
script therefore walks every row after it and adds a tap wherever no tap of
the same row lies within 25 um, against the kit's rule of 30 um. In the
partition it added 806 taps (3,326 in all), and no point of a row is
farther than 25 um from a tap of that row.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch
   * - M1, M2
     - rails along the rows
     - 0.018 um
     - 0.54 um (two rows)
   * - M5
     - straps, north to south, also over the SRAMs, joined to their M4 rails
     - 0.12 um
     - 4.32 um (5.4 um before the 64% outline)
   * - M6
     - straps, west to east, the block's supply pins
     - 0.288 um
     - 5.4 um

Signal routing uses M2 to M6. The top reaches the supply pins from M7.

The partition's share of the drop is 1%. Release 1.2 dropped 0.86% on the
freeze outline, its worst cells in the top row beside the eastern data
SRAM, on row rails between two M5 straps. The same power on a core 13%
smaller draws about 15% more current per strap, which would take the drop
to about 1.0%. The M5 pitch is therefore 4.32 um: the rails between straps
are a fifth shorter, and the straps take about 12% of M5's tracks in place
of 10%. M5 carries little signal wiring in this partition (26% of its
capacity in release 1.2's global route, the least of M2 to M6). The M6
straps, which are also the supply pins and share the east edge with 523
port-controller pins, keep their pitch.

Clock trees
~~~~~~~~~~~

The /2 divider is taken off the core tree before the tree is built and is
clocked from the ``clk_core`` pin's own net, so the link clock starts at the
clock entry. Its gate, shift mux and the link tree follow. The core tree is
then delayed at its root by buffers until the mean arrival of the core
flops reaches that of the link flops, so that the gearbox exchanges data
between clocks that arrive together. On placement estimates four buffers
(about 33 ps each) took the core flops from 399 to 532 ps against 517 ps for
the link flops. The divider is kept out of the scan chains, since a chain
through it would be a path from the clock entry into the leaves that hold
repair cannot mend; its scan input takes its functional input.

Hold is repaired at the slow and the fast corner, and with the test pins
free, so that the scan inputs, the shift mux's core-clock branch and the
tester's reset edges of the shift mode get their buffers in the same pass.
Setup repair keeps to the functional mode.

Scan chains
~~~~~~~~~~~

The partition has eight chains of about 2,585 flops. Each starts at the
``clk_core`` flop nearest its ``scan_in`` pin and ends at the one nearest
its ``scan_out`` pin, both within 7 um of the south edge. In between, the
flops are taken column by column (10 um columns, upwards and downwards in
turn), with the link flops last, so that the shift order crosses between
``clk_core`` and ``clk_link`` only a few times. The top stitches its own two
chains the same way, with the ``clk_cfg`` flops last.

Top
---

Outline
~~~~~~~

The plan gives the top as about 270 x 500 um. Those figures hold the four
partitions only when all four are stacked in one column: 270 um is one
250 um partition with its two port-buffer strips, while two partitions side
by side would need at least 500 um. The partition also came out larger than
planned (288.2 x 116.6 um at RTL freeze against 250 x 100 um). We therefore
keep the plan's rules and derive the outline from the partition's real
size:

- the four partitions are stacked north to south in one column,
  ``u_channel0`` and ``u_channel1`` as placed (``R0``), then the band, then
  ``u_channel2`` and ``u_channel3`` mirrored (``MX``), so that the mirrored
  copies turn their shared edge towards the band,
- a 6 um pin margin at the north and south edges,
- 10 um plain channels between ``u_channel0`` and ``u_channel1`` and
  between ``u_channel2`` and ``u_channel3`` (the limit is 12 um),
- a band 55 um tall,
- an 8 um port-buffer strip on each side of the partitions.

.. code-block:: text

   core width  = 2 * 8 + W_partition                 = 16 + 288.2              = 304.2 um
   core height = 2 * 6 + 4 * H_partition + 2 * 10 + 55 = 12 + 466.6 + 20 + 55 = 553.6 um

On whole rows and sites, with a 1.08 um margin, the die is 306.4 x 555.9 um
(top floorplan stage at RTL freeze). These are the outlines that the
specification's 64% gives: the partition is routed at 63.6%, and the top's
cells, SRAMs and partitions fill 84.2% of its core (final stage).

The top is then 1.8 times as tall as wide, against about 2 in the plan.
``u_channel1`` and ``u_channel2`` face the band directly. ``u_channel0`` and
``u_channel3`` reach it on M7 over their neighbours, and M7 runs north to
south, so their shared pins take straight wires.

Each copy is placed by ``place_macro``, which moves it by less than a track
pitch so that its pins fall on the top's tracks.

Band
~~~~

The band holds the register bridge, the configuration crossing, the DCT and
the accuracy unit with their SRAMs, the /4 divider and the first split of
the clock. The four DCT banks (``fakeram_256x64``, 16.7 x 42 um) form two
face-to-face pairs around 16 um columns, centred on the die with 20 um
between the pairs, and the accuracy SRAM (``fakeram7_256x32``, 8.4 x 42 um)
stands east of them, facing west. All five are centred in the band's
height, with their pins on the M4 tracks.

Pins and port buffers
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layers
   * - ``host<n>_*``
     - west, within the height of ``u_channel<n>``
     - M4, M6
   * - ``cxl<n>_*``
     - east, within the height of ``u_channel<n>``
     - M4, M6
   * - ``ahb_*``, ``clk_core``, ``rst_core_n``, ``scan_*``
     - north
     - M5, M7

Every port gets one buffer, which the placer puts in the strip between its
pin and the partition pin that it drives or comes from. The strips,
channels and margins are rows under 14 um long beside a macro. The same row
check as in the partition gives every strip row a tap (about 3,750 strip
rows), and 6,145 taps in all.

Power grid
~~~~~~~~~~

The top keeps the partition's rails and M5/M6 straps for its own cells, and
adds M7 straps over everything. Where an M7 strap crosses a partition, it
takes the partition's M6 supply pins. M8 and M9 form the mesh that the
bumps feed.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width
     - Pitch of a VDD and VSS pair
     - Gap within the pair
     - Vias below
   * - M7
     - 0.544 um
     - 10.8 um
     - 0.072 um
     - M6 to M7, 4 x 7 cuts at a pitch of 0.078 um
   * - M8
     - 2.0 um
     - 12.5 um
     - 1.6 um
     - M7 to M8, 26 x 7 cuts
   * - M9
     - 2.0 um
     - 6.0 um
     - 1.0 um
     - M8 to M9, 17 x 18 cuts at a pitch of 0.114 um

All four partitions share one centre line (x = 153.171 um), and one M7 pair
and one M9 pair straddle it, VSS to the west. The bumps stand in columns
50 um apart, one of them on that line. Along a column the rails alternate
every 25 um, and neighbouring columns are shifted by one bump, so each rail
has a bump every 50 um in both directions (53 VDD and 52 VSS bumps). A bump
feeds the M9 strap of its own rail nearest to it over the 16 um of its pad,
which sign-off takes as five source points. The floorplan script derives
the offsets from the partitions' placement, stops if a pair misses the
line, and writes the bump sites in sign-off's form.

The cut pitches keep stacked vias at the deck's spacing. Signal routing
uses M2 to M7, so M8 and M9 cost no tracks, and each M7 pair with its
spacing takes 1.3 um of every 10.8 um (1.5 um with the old gap of
0.256 um).

Drop budget
^^^^^^^^^^^

The specification allows a static drop of 3% per rail. The partition's and
the top's drops add, so the partition keeps 1% for its own grid and the top
gets 2%, which is 14 mV at the typical corner's 0.7 V.

Each partition draws 96.4 mW in its own power check, which is 137.7 mA.
Sign-off feeds a hardened block at the middle of each of its supply pins,
and the pins of one block are joined at its terminal. A partition's current
therefore enters the top's grid at 22 VDD points (6.26 mA each) and 23 VSS
points (5.99 mA each), all on the centre line, and the worst node of each
rail is a partition's terminal. The top's own cells and SRAMs draw 41.5 mW
in all, nearly all of it in the band.

Sign-off takes each layer's resistance from the kit's RC rules. The kit
gives none for M8 and M9, and sign-off then takes M7's.

.. list-table::
   :header-rows: 1

   * - Layer or cut
     - Kit's figure
     - As drawn
   * - M6 (partition pin, 0.288 um)
     - 0.380 ohm/sq
     - 1.32 ohm/um
   * - V6
     - 8.2 ohm a cut
     - 0.29 ohm an array
   * - M7 (0.544 um)
     - 0.401 ohm/sq
     - 0.74 ohm/um
   * - V7
     - 8.2 ohm a cut
     - 0.045 ohm an array
   * - M8, M9 (2.0 um)
     - 0.401 ohm/sq
     - 0.20 ohm/um, 2.5 and 1.2 ohm/sq for one rail of the mesh
   * - V8
     - 6.3 ohm a cut
     - 0.021 ohm an array

The path of a pin's current has three parts:

- M6 from the pin's middle to the nearest M7 strap of its rail, and V6.
  With the old pattern (offset 2.0 um) the nearest VDD strap was 1.91 um
  away, 2.07 ohm with the strap 8.89 um the other way in parallel, which is
  13.0 mV at 6.26 mA, and 14.8 mV with V6. The centred pair puts each strap
  0.31 um from the middle (0.41 ohm), and sign-off then counts V6 alone,
  1.8 mV. This was the largest single term, and it costs no metal.
- M7 from the pin to the nearest M8 strap of its rail, which may be up to
  6.25 um away at a 12.5 um M8 pitch (up to 2.3 ohm with both directions),
  and V7. The pins are joined, so the close ones carry more. Sign-off
  counts about 5 mV here.
- The mesh from the M8 straps to the bumps. With the bumps 25 um either
  side of the centre line and the VDD M9 pitch at 12.5 um, this was 21.5 mV
  on VDD. A bump column on the line and the M9 pitch halved (1.2 ohm/sq
  for one rail, the least that 2 um straps allow, since 2 um straps need
  1.0 um of spacing on M8 and M9) bring it to about 5 mV.

.. list-table:: Drop at the worst partition terminal (runs: top IR drop)
   :header-rows: 1

   * - Part of the path
     - VDD, old grid
     - VDD
     - VSS, old grid
     - VSS
   * - M6 in the pin, V6
     - 14.2 mV
     - 1.8 mV
     - 9.7 mV
     - 1.8 mV
   * - M7, V7
     - 5.1 mV
     - 4.7 mV
     - 5.7 mV
     - 5.0 mV
   * - M8, V8, M9 to the bumps
     - 21.5 mV
     - 4.6 mV
     - 11.0 mV
     - 6.0 mV
   * - Total (sign-off)
     - 40.8 mV (5.83%)
     - 11.1 mV (1.58%)
     - 26.4 mV (3.78%)
     - 12.8 mV (1.83%)

The first two rows come from runs of the same analysis with the layers
above set to no resistance, and the third row is what remains.

M8 stays at 2 um on 12.5 um. M8 at 2 um on 6 um would take the mesh's part
down by a further 4 to 5 mV (1.16% and 1.22% in all), but it lies above the
clock trunk on M7 and added 10% to the trunk's capacitance. The band's
clock then came 14 ps later after routing, and two host inputs into
``u_channel0`` and ``u_channel1`` missed setup by 1.5 ps in the flow.
