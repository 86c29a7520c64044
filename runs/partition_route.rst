Partition routing
=================

The partition now runs through global and detailed routing, a repair round
on extracted wires (``route_eco``), filler insertion and the GDS merge. The
run below started from the committed floorplan at ``BUFFER_ENTRIES`` 24,
SS corner, 8 threads.

Two router markers remained after the first detailed route, both M4
spacing between a net on the lowest pin of an upper trainer SRAM and the
obstruction of the SRAM below it. The stacks were abutted, so the pin lay
closer to its neighbour than M4 spacing allows, whatever the router did.
The floorplan now leaves 0.3 um (snapped to the M4 tracks) between the two
SRAMs of each stack, under a placement blockage, and the markers are gone.

The first repair round after routing read its own estimates in place of
the extracted wires and made setup worse (-12.0 ps to -35.1 ps). The stage
now uses the router's repair on extracted wires, which routes and extracts
each round again and keeps a round only if it helps. The stage reports
also had to write the extracted parasitics to SPEF and read them back,
because extraction alone does not annotate the timer.

.. list-table:: SS, extracted, ``clk_core`` 833 ps
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Router markers
     - Cells
   * - place
     - +41.2
     - -9.0 (ideal clocks)
     -
     - 94,186
   * - clock
     - +4.4
     - +9.7
     -
     - 97,013
   * - route
     - +16.2
     - +9.9
     - 0
     - 97,634
   * - final
     - +16.2
     - +9.9
     - 0
     - 97,634 and 366,016 fillers

Global routing ends with some overflow against the adjusted capacity
(600 gcell edges with M2 0.45, M3 0.35 and M4 to M6 0.20), mostly on M6 over
the west data SRAM and on M2 along the data column's west side, where the
host response bits leave the column. Detailed routing closed with no marker
regardless. Not yet done: a floorplan or adjustment change that brings the
overflow itself to zero.
