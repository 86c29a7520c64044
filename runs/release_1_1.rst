Release 1.1
===========

Release 1.1 is commit ``4ec1cd6``. Its layouts are those of release 1.0
(the final databases are byte for byte the same). Against release 1.0 it
changes:

- the top's ``func`` constraints: an input delay of 0 on ``clk_core`` for
  the asynchronous inputs, which gives their one-period bound a launch
  clock (commit ``1ca3e2b``; *Constraints*, section "Asynchronous
  inputs");
- the GDS merge: the kit's SRAMs, which have no layout, are written as
  empty cells of their names, so that sign-off takes them as black boxes
  (commit ``3c7ae52``; run record 'SRAMs as black boxes in the GDS');
- the hand-off layout check, which now requires every SRAM cell to be empty
  and placed (commit ``4ec1cd6``; run record 'Hand-off views of both
  levels', later run).

The design is not signed off: both levels end SIGNOFF OPEN. The partition
is open only on its constraint audit, which the sign-off command can't
finish on it within its time-out (``tool:`` rows), and the top only on
``levels``, because the partition's verdict is OPEN.

Clean sign-off run
------------------

We cloned the repository at ``3c7ae52`` into a new folder beside the
project's lock, pointed its ``build`` at an empty folder, and ran::

   make signoff NUM_THREADS=4 SIGNOFF_JOBS=10

``4ec1cd6`` differs from ``3c7ae52`` only in the hand-off layout check
(``scripts/handoff_check_layout.py``), a comment in ``mk/handoff.mk``,
the integration notes and run records, none of which the flow or
``make signoff`` reads (``git diff --stat 3c7ae52 4ec1cd6``).

For parts of the run the machine also carried sign-off runs of the top
on the working build folder (``--only drc`` at six cores to 18:19, the
constraint audit at two to 18:52), two hand-off builds at three threads
(18:19 to 18:36 and 18:51 to 18:57) and the CI run below (18:57 to
19:25).

.. list-table:: Wall time, 25 December 2026 (UTC)
   :header-rows: 1

   * - Step
     - From
     - To
     - Minutes
   * - Partition flow, synthesis to GDS
     - 17:42:18
     - 17:58:57
     - 17
   * - Partition sign-off run
     - 17:58:57
     - 19:24:41
     - 86
   * - Partition timing views, top flow to GDS
     - 19:24:41
     - 19:30:16
     - 6
   * - Top sign-off run
     - 19:30:16
     - 20:20:20
     - 50
   * - Own checks
     - 20:20:20
     - 20:25:02
     - 5
   * - Whole ``make signoff``
     - 17:42:18
     - 20:25:02
     - 163

The flows rebuilt the layouts of release 1.0: ``pf_channel/final.odb``
``a6bfe811c0c9207b`` and ``menkalinan_pf/final.odb`` ``d8733a4c52097c5d``
(SHA-256, first 16), the same as in release 1.0. The GDS files differ from
those of the working build folder, which were merged by the same script,
in their time stamps; they differ from release 1.0's by the empty SRAM
cells. ``make`` exited with status 0.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Items
     - Open
   * - ``pf_channel``
     - SIGNOFF OPEN
     - 24 passed, 4 open, 6 not applicable
     - ``clocks``, ``sdc``, ``constrained``, ``exceptions``: the audit
       session did not finish in 60 minutes (``tool:`` rows)
   * - ``menkalinan_pf``
     - SIGNOFF OPEN
     - 28 passed, 1 open, 5 not applicable
     - ``levels``, since the partition's run says OPEN

Lines of the partition's run:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 897 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_64x256
   PASS  slack        42 of 42 items passed, 1338 s
   PASS  drc          3 of 3 items passed, 1975 s
   PASS  ir           2 of 2 items passed, 2329 s
   OPEN  sdc          0 of 1 items passed, 5139 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every
           time-out); see .../signoff/pf_channel/timing/func/SS/audit.log [open: tool: ...]
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN pf_channel (not signed off): 24 passed; open: clocks, sdc, constrained,
           exceptions; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lines of the top's run:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 770 s
   PASS  lvs          7 of 7 items passed, 1215 s
   PASS  ir           2 of 2 items passed, 1251 s
   PASS  constrained  19 of 19 items passed, 2644 s
   PASS  sdc          21 of 21 items passed, 2654 s
   PASS  drc          3 of 3 items passed, 3002 s
   OPEN  levels       0 of 1 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN menkalinan_pf (not signed off): 28 passed; open: levels; not applicable:
           frozen, antenna, rebuilt, faults, record

Both ``drc`` runs drew the same windows as in release 1.0 (70 of 348 and
348 of 1,736) and found no judged marker, where release 1.0 had 30 and 396
of ``M4.S.2``. The top's constraint audit passed with the new input
delays. The partition's audit timed out again, with the sign-off command
unchanged at version 1.6d, so its ``tool:`` rows stay (run record:
partition constraint audit).

Figures
-------

``--record`` wrote the same values into ``runs/signoff.csv`` of the clean
checkout as the repository holds from release 1.0, so the file did not
change. The main figures are those of release 1.0: setup +12.0 ps and
+50.7 ps (SS), hold +6.3 ps and +9.8 ps (FF), power 94.5 mW and 425.8 mW,
IR drop 0.75% and 1.83% (worst rail), 100,216 and 29,323 placed cells, for
the partition and the top. The DRC figures changed:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pf_channel``
     - ``menkalinan_pf``
   * - Judged DRC markers, release 1.0
     - 30
     - 396
   * - Judged DRC markers, this run
     - 0
     - 0
   * - Markers in rules that stock blocks break too (not judged), this run
     - 49,968
     - 273,979

Own checks
----------

Every own check passed, with the figures of release 1.0: flat timing
registers +17.3 ps setup (SS) and +6.7 ps hold (FF), ports +3.5 ps setup
(SS) and +10.1 ps hold (FF), asynchronous inputs +320.8 ps; ``clk_core``
insertion 499.8 ps with 39.1 ps (SS) and 60.4 ps (FF) skew; crossing skew
at most 33.5 ps at the gearboxes and 36.7 ps at the band; layout figures
of both levels; scan shift of the 8 partition chains and 2 top chains with
random functional inputs, every bit checked.

CI
--

A clone of ``ce50149`` (``4ec1cd6`` with the hand-off run record) ran
``.ci/run`` with an empty ``HOME``, unpinned, while the partition's
sign-off run went on: rc=0 after 28 minutes (18:57:17 to 19:25:37).

Open items
----------

- Partition constraint audit: the sign-off command's audit session can't
  finish on the partition within its time-out (``tool:`` rows). The flow's
  counts of unmatched constraints and unconstrained endpoints, the written
  reason of every exception and the skew report stand in. The top's
  ``levels`` stays open for the same reason.
- Partition global-route overflow: 53 gcells at the eastern data SRAM's
  back edge before detailed routing, which ends with no marker (flow gate
  row).
- Review finding S8, open in the design review table.
- DRC ran on sampled windows only, as the sign-off command draws them.
  Later ``--only drc`` runs with two more draws at the partition and one
  more at the top passed (run record 'SRAMs as black boxes in the GDS');
  windows that no draw took were not checked.
