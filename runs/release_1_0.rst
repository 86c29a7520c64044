Release 1.0
===========

Release 1.0 is commit ``c487a21``. It holds the RTL frozen at ``cceb08f``
with the fix of review finding S7, the layouts of run B of the clock and
shift-mode closure, and the sign-off configuration of both levels. The
design is not signed off: the partition ended SIGNOFF OPEN and the top
SIGNOFF FAIL in the clean run below.

Clean sign-off run
------------------

We cloned the repository at ``c487a21`` into a new folder beside the
project's lock, pointed its ``build`` at an empty folder, and ran::

   make signoff NUM_THREADS=4 SIGNOFF_JOBS=11

The flows ran at four threads, as in CI. The sign-off runs had 11 cores;
for parts of the run the machine also carried the CI run below (pinned to
four cores, 12:41 to 13:58), a hand-off build at three threads (to 13:08)
and a sign-off ``--only drc`` run of the top at eight (13:42 to 14:34).

.. list-table:: Wall time, 25 December 2026 (UTC)
   :header-rows: 1

   * - Step
     - From
     - To
     - Minutes
   * - Partition flow, synthesis to GDS
     - 12:07:51
     - 12:39:39
     - 32
   * - Partition sign-off run
     - 12:39:39
     - 14:28:40
     - 109
   * - Partition timing views, top flow to GDS
     - 14:28:40
     - 14:34:50
     - 6
   * - Top sign-off run
     - 14:34:51
     - 15:26:00
     - 51
   * - Own checks
     - 15:26:00
     - 15:31:04
     - 5
   * - Whole ``make signoff``
     - 12:07:51
     - 15:31:04
     - 203

The flows rebuilt the layouts of run B byte for byte: the final database,
netlist and SPEF of both levels and the partition's LEF and Liberty views
have the same SHA-256 as those in the working build folder
(``pf_channel/final.odb`` ``a6bfe811c0c9207b``, ``menkalinan_pf/final.odb``
``d8733a4c52097c5d``). Only the GDS files differ, in their time stamps.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Items
     - Open or failed
   * - ``pf_channel``
     - SIGNOFF OPEN
     - 23 passed, 5 open, 6 not applicable
     - ``drc`` (rule ``M4.S.2``, 30 markers at the trainer SRAMs' pin
       edges, listed); ``clocks``, ``sdc``, ``constrained``,
       ``exceptions`` (the audit session did not finish in 60 minutes,
       ``tool:`` rows)
   * - ``menkalinan_pf``
     - SIGNOFF FAIL
     - 27 passed, 1 failed, 1 open, 5 not applicable
     - ``drc`` failed on rule ``M4.S.2``, 396 markers, every one at an SRAM
       pin edge (below); ``levels`` open, since the partition's run says
       OPEN

Lines of the partition's run:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 2902 s
   OPEN  drc          3 of 4 items passed, 3104 s
   OPEN  sdc          0 of 1 items passed, 6537 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=81311 die_area_um2=33615 core_area_um2=32746 cell_area_um2=15189
            wire_length_um=9.1841e+05 power_mw=94.489 period_ns=0.833
   SIGNOFF OPEN pf_channel (not signed off): 23 passed; open: drc, clocks, sdc, constrained,
            exceptions; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lines of the top's run:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 913 s
   PASS  ir           2 of 2 items passed, 1466 s
   PASS  sdc          21 of 21 items passed, 2911 s
   FAIL  drc          3 of 4 items passed, 3067 s
           fail rule/M4.S.2: 396 of 'Min. horizontal spacing between M4 : 40nm' at (110.43, 267.52)
           in menkalinan_pf, (110.45, 267.52) in menkalinan_pf, (110.45, 266.36) in menkalinan_pf and
           393 more; stock blocks have none
           note: the deck ran on 348 of the die's 1736 windows; --seed draws others
   OPEN  levels       0 of 1 items passed, 0 s
           fail pf_channel: build/signoff/pf_channel/report.json says OPEN [open: listed at the block's level]
   SIGNOFF FAIL menkalinan_pf (not signed off): 27 passed; failed: drc; open: levels; not applicable:
           frozen, antenna, rebuilt, faults, record

The top's constraint audit (``sdc``, ``exceptions``, ``clocks``,
``constrained``) finished within its time-out and passed. The partition's
timed out again, as in every earlier whole run, with the sign-off command
unchanged at version 1.6d, so its ``tool:`` rows stay.

The top's ``drc`` had never finished in an earlier run, so no pending row
listed it at the release commit. Its 396 markers lie between an SRAM's
signal pin and the supply strip on the same M4 track, 24 nm apart against
the rule's 40 nm:

.. list-table:: Top ``M4.S.2`` markers by SRAM
   :header-rows: 1

   * - SRAMs
     - Abstract
     - Markers
   * - DCT banks 0 to 3, in the band
     - ``fakeram_256x64``
     - 174
   * - accuracy SRAM, in the band
     - ``fakeram7_256x32``
     - 18
   * - trainer SRAMs inside the partitions
     - ``fakeram7_128x64``
     - 204

Each of these abstracts has signal pins from 0 to 0.024 um in from its
edge, on M4 tracks whose supply strip starts at 0.048 um. This is the
geometry already measured at the partition's trainer SRAMs, where the count
did not change with every routed M4 shape taken out (run record: partition
routing at the data SRAMs). The same 396 markers came from a sign-off
``--only drc`` run of the top on the same layout in the working build
folder, made while the partition's run went on. The miss is listed for the
top since commit ``c783260``.

Figures
-------

.. list-table:: Main figures of the clean run, SS unless named
   :header-rows: 1

   * - Figure
     - ``pf_channel``
     - ``menkalinan_pf``
   * - Setup slack, both modes
     - +12.0 ps
     - +50.7 ps
   * - Hold slack, both modes, FF
     - +6.3 ps
     - +9.8 ps
   * - Power (workload)
     - 94.5 mW
     - 425.8 mW
   * - Static IR drop, VDD
     - 0.75%
     - 1.58% (VSS 1.83%), each partition at its own power
   * - Placed cells
     - 100,216
     - 29,323
   * - Utilization
     - 60.5%
     - 83.9%
   * - DRC markers judged (sampled windows)
     - 30 (70 of 348 windows)
     - 396 (348 of 1,736 windows)
   * - Mutants caught, all and control
     - 86.7% and 75%
     - 86.7% and 70%
   * - Line and branch coverage
     - 100% and 99.7%
     - 99.9% and 99.3%

``--record`` wrote the figures of both runs into ``runs/signoff.csv`` of
the clean checkout, and they were copied into the repository after the run.

Own checks
----------

``make signoff`` then ran the project's own checks on both final layouts,
and every one passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``timing-flat``
     - both levels flat, ``func`` and ``shift`` at SS and FF: registers
       +17.3 ps setup (SS) and +6.7 ps hold (FF), ports +3.5 ps setup (SS)
       and +10.1 ps hold (FF), asynchronous inputs +320.8 ps
   * - ``skew``
     - insertion at SS: ``clk_core`` 499.8 ps, link 511.4 ps, ``clk_cfg``
       522.5 ps; skew within ``clk_core`` 39.1 ps (SS) and 60.4 ps (FF);
       crossing skew 33.5 ps (SS) and 22.9 ps (FF) at the gearboxes, 36.7
       and 35.7 ps at the band
   * - ``layout-figures``
     - partition 60.5% utilization, 14.4% SLVT, 6 SRAMs facing logic; top
       83.9%, 6.0% SLVT
   * - ``scan-shift``
     - 8 partition chains (2,584 and 2,585 flops) and 2 top chains (1,423
       flops) traced and shifted with random functional inputs on every
       cycle, every bit checked

The goal ended ``signoff: menkalinan_pf ended SIGNOFF FAIL`` and make
exited with status 2, after the own checks had reported.

CI on the release commit
------------------------

A second clone of ``c487a21`` ran ``.ci/run`` with an empty ``HOME``,
pinned to four cores: rc=0 after 4,593 s (12:41:17 to 13:57:50). A first
attempt under ``env -i`` stopped in synthesis, because that also cleared
the machine's ``FLOW_HOME``, which the flow reads; the repository was not
changed for it.

Open items at release
---------------------

- Partition ``drc``: ``M4.S.2``, 30 markers at the trainer SRAMs' pin edges
  (the kit's abstract), listed.
- Top ``drc``: ``M4.S.2``, 396 markers at SRAM pin edges, the same cause,
  not listed at the release commit (above).
- Partition constraint audit: the sign-off command's audit session can't
  finish on the partition in its time-out (``tool:`` rows; run record:
  partition constraint audit). The flow's counts of unmatched constraints
  and unconstrained endpoints and the skew report stand in.
- Partition global-route overflow: 53 gcells at the eastern data SRAM's
  back edge before detailed routing, which ends with no marker (flow gate
  row; run record: partition routing at the data SRAMs).
- The top's flow gate lists 13 unconstrained endpoints, because the
  asynchronous inputs have no input delay (pending rows).
- The top's hand-off timing views at this commit read up to 6.3 ps (SS)
  and 5.3 ps (FF) off flat timing on host arcs (pending rows at this
  commit).
- Review finding S8, open in the design review table.

After the release
-----------------

Commits after ``c487a21`` change no RTL, constraint or layout script:

- ``eb902ca``: the pending rows of the top's unconstrained endpoints give
  their measured cause.
- ``6758e76`` and ``95f5599``: the top's hand-off timing views are written
  from both levels flat. On the layouts of this release (the same hashes)
  ``make handoff`` then passes every check, the top's checked arcs within
  0.5 ps of the layout at SS and 0.4 ps at FF (run record: hand-off
  views). Its two pending rows were removed.
- ``c783260``: the top's ``M4.S.2`` row. With it, a whole sign-off run
  of the top in the same checkout at ``e171f3d`` (the same layouts, the
  partition's report of the clean run, ``-j 12 --record``, 15:31:39 to
  16:18:46) ended SIGNOFF OPEN: 27 passed, ``drc`` open on that row and
  ``levels`` open on the partition. It wrote the same figures into
  ``runs/signoff.csv``.

  .. code-block:: text

     OPEN  drc          3 of 4 items passed, 2813 s
     OPEN  levels       0 of 1 items passed, 0 s
     SIGNOFF OPEN menkalinan_pf (not signed off): 27 passed; open: drc, levels; not applicable:
             frozen, antenna, rebuilt, faults, record

- ``e171f3d``: ``runs/signoff.csv`` takes the figures of this run.
