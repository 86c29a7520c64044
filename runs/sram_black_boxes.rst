SRAMs as black boxes in the GDS
===============================

Until commit ``1ca3e2b`` the DRC of both levels failed on rule ``M4.S.2``
(minimum spacing between M4 shapes on one track, 40 nm) at SRAM pin edges:
30 markers in the partition's sampled run and 396 in the top's (release
1.0). The run record of the partition's routing at the data SRAMs had
found every one of them between a signal pin and a supply strip of one
SRAM abstract, 24 nm apart, and the same count with every routed M4
shape taken out.

Cause
-----

The kit has no layout for its SRAMs (``fakeram7_128x64``,
``fakeram7_64x256``, ``fakeram_256x64``, ``fakeram7_256x32``), only LEF
abstracts. The flow's GDS merge (``flow/lib/merge_gds.py``) passed each
SRAM's LEF to KLayout as a macro layout, so the merged GDS drew every SRAM
as its LEF pins and supply strips. The sign-off command takes a macro as a
black box only when the GDS has no metal in its cell. It then draws the
black box from its LEF pins itself and does not count a marker that lies
among that abstract's own pins, on their layer. Because our GDS put the
abstract's shapes into the cell, each SRAM was read as a drawn macro of
the project, and the gap between its own pin and strip counted as ours.

The abstracts' geometry is the same in the kit's other SRAMs: 13 of its 15
``fakeram`` LEFs put M4 signal pins from 0 to 0.024 um and supply strips
from 0.048 um in from the edge. The two others, ``fakeram7_64x256`` (the
partition's data SRAMs) and ``fakeram7_64x28``, end their pins at 0.036 um
and start their strips at 0.096 um.

Fix
---

``merge_gds.py`` now writes each SRAM without a layout as an empty cell
of its name. It stops if a named SRAM is not placed in the design or
holds sub-cells, and its log names each black box. The layout databases
are unchanged; only the GDS changes. At the top, the partition's GDS
brings its own SRAMs as empty cells too.

Runs
----

Both runs were made on the layouts of release 1.0 (the final databases
were byte for byte the same before and after the change), with the GDS
of both levels written again.

.. code-block:: text

   signoff run signoff/pf_channel.toml --only drc,lvs -j 6
   PASS  lvs          7 of 7 items passed, 289 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_64x256
   FAIL  drc          3 of 4 items passed, 935 s
           fail pending/rule/M4.S.2: nothing fails under the pending row pf_channel:drc:rule/M4.S.2: remove the row
           note: the deck ran on 70 of the die's 348 windows; --seed draws others

The one failed item is the pending row, which the run asks to remove; it
was removed in the same commit as the fix. The top's run, on the same
layouts with the partition's new GDS inside:

.. code-block:: text

   signoff run signoff/menkalinan_pf.toml --only drc -j 6
   FAIL  drc          3 of 4 items passed, 3220 s
           fail pending/rule/M4.S.2: nothing fails under the pending row menkalinan_pf:drc:rule/M4.S.2: remove the row
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x64
           note: the deck ran on 348 of the die's 1736 windows; --seed draws others

Both runs drew the same windows as the release's runs (the draw depends
on the database's wires and the seed, and neither changed), so the
figures compare window for window.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - SRAMs as black boxes
   * - Partition ``M4.S.2`` markers (70 of 348 windows)
     - 30
     - 0
   * - Partition markers in rules that stock blocks break too (not judged)
     - 50,022
     - 49,968
   * - Partition ``lvs``
     - passed
     - passed
   * - Top ``M4.S.2`` markers (348 of 1,736 windows)
     - 396
     - 0
   * - Top markers in rules that stock blocks break too (not judged)
     - 274,689
     - 273,979

Other windows
-------------

After release 1.1 we ran ``--only drc`` again on the same layouts with
other draws of windows (``--seed``), in the working build folder:

.. list-table::
   :header-rows: 1

   * - Level, seed
     - Windows
     - Result
     - Markers in stock rules (not judged)
   * - ``pf_channel``, 1
     - 70 of 348
     - PASS, 1,177 s
     - 52,545
   * - ``pf_channel``, 2
     - 70 of 348
     - PASS, 1,377 s
     - 51,139
   * - ``menkalinan_pf``, 1
     - 348 of 1,736
     - PASS, 3,074 s
     - 278,493

We did not count how many windows the draws share, so these runs cover up
to three fifths of the partition and two fifths of the top.

Not run
-------

- The windows that no draw took, at either level.
- The sign-off command draws each black box from its LEF pins and still
  judges routed wires against them, but it does not count a marker on a
  pin layer inside the box that bounds that SRAM's pins on the layer,
  which covers its M4 strips. A spacing fault between a routed wire and an
  SRAM's strip there would therefore not show. At the partition's trainer
  SRAMs the windows of the run record of the routing at the data SRAMs
  held the same markers with every routed M4 shape taken out, so routed
  wires added none there; the top's DCT banks and accuracy SRAM were not
  measured that way.
