SRAM pins on the M4 tracks
==========================

Every signal pin of the kit's SRAMs lies 12 nm above a 48 nm step of the
macro's own origin, on M4. Placed exactly flush with the core edges, the
data SRAMs started at y = 78.75 um and the trainer stacks at 1.08 um, which
put all their pins 30 nm and 24 nm off the M4 tracks. The router would
then reach each of the 1,600 SRAM pins of a partition off grid.

The floorplan now moves each SRAM by less than one M4 pitch, down for the
data SRAMs and up for the trainer stacks, so that the pins fall on the
tracks (``on_m4_tracks`` in ``flow/lib/stage.tcl``). The data SRAMs start
at 78.720 um and the trainer stacks at 1.104 um. No row fits in the 30 or
24 nm left between a macro and the core edge, so the macros still leave no
short row behind. The top's band SRAMs are placed the same way.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flush, pins off track
     - Pins on track
   * - ``clk_core`` worst setup slack
     - -8.7 ps
     - 13.3 ps
   * - ``clk_core`` total negative slack
     - -31.6 ps (12 ends)
     - 0
   * - Worst hold slack (ideal clocks)
     - 26.9 ps
     - 25.2 ps
   * - Cells (taps apart)
     - 133,904
     - 133,752
   * - Utilization
     - 62.4%
     - 62.5%
   * - SLVT share of cells
     - 17.3%
     - 18.5%
   * - Free band between the SRAM rows
     - 30.5 um
     - 30.4 um

The move is for pin access. The slack gain comes from global placement
starting from a slightly different floorplan, not from the pins, which
placement does not time. Pin access itself is first checked in routing.

The run was repeated from the same inputs: the floorplan and placement
databases and DEF files came out byte for byte the same.
