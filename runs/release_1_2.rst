Release 1.2
===========

Release 1.2 is commit ``3d8d20d``. Against release 1.1 it clocks the
partition's register arrays through 472 clock gates, with the RTL,
specification, benches, flow and sign-off settings that the change needed
(run record 'Clock gating of the register arrays'). Both levels end
SIGNOFF PASS.

Clean sign-off run
------------------

We cloned the repository at ``3d8d20d`` into a new folder, pointed its
``build`` at an empty folder, and ran::

   make signoff NUM_THREADS=4 SIGNOFF_JOBS=10

For its first 36 minutes of sign-off the machine also carried the CI run
below, and a hand-off build at two threads ran during the partition's
flow.

.. list-table:: Wall time, 26 December 2026 (UTC)
   :header-rows: 1

   * - Step
     - From
     - To
     - Minutes
   * - Partition flow, synthesis to GDS
     - 02:19:13
     - 02:34
     - 15
   * - Partition sign-off run
     - 02:34
     - 03:45:48
     - 71
   * - Partition timing views, top flow to GDS
     - 03:45:48
     - 03:51
     - 5
   * - Top sign-off run
     - 03:51
     - 04:42:18
     - 51
   * - Own checks
     - 04:42:18
     - 04:48:14
     - 6
   * - Whole ``make signoff``
     - 02:19:13
     - 04:48:14
     - 149

``make`` exited with status 0. The flows built the same layouts as the
working build folder from which the figures of the clock gating record
come: ``pf_channel/final.odb`` ``1c755f835b83f095`` and
``menkalinan_pf/final.odb`` ``7216a02256dcca1b`` (SHA-256, first 16).

Verdicts
--------

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1037 s
   PASS  gatesim      24 of 24 items passed, 1987 s
   PASS  drc          3 of 3 items passed, 2014 s
   PASS  mutants      2 of 2 items passed, 2250 s
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
   PASS  power        3 of 3 items passed, 2388 s
   PASS  ir           2 of 2 items passed, 2712 s
   PASS  exceptions   3 of 3 items passed, 4375 s
   PASS  constrained  19 of 19 items passed, 4376 s
   PASS  clocks       13 of 13 items passed, 4376 s
   PASS  sdc          20 of 20 items passed, 4378 s
   SIGNOFF PASS pf_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  ir           2 of 2 items passed, 1431 s
   PASS  mutants      2 of 2 items passed, 2262 s
   PASS  sdc          21 of 21 items passed, 2483 s
   PASS  drc          3 of 3 items passed, 3087 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS menkalinan_pf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's constraint audit finished for the first time: the
``func`` session in 55.9 minutes and the ``shift`` session in 49.5, under
the doubled time-out. It noted that its four ``tool:`` rows had nothing
left under them, and a later commit removed them. It also names the false
path on the functional D pins of chained flops in ``shift`` as needing the
project's proof; the constraints give it, the scan shift run with random
functional inputs. Both ``drc`` runs drew their usual windows (70 of 348
and 348 of 1,736) and found no judged marker.

Figures
-------

``--record`` wrote the run's figures into ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pf_channel``
     - ``menkalinan_pf``
   * - Setup, worst over modes and corners (SS)
     - +14.7 ps
     - +44.8 ps
   * - Hold, worst over modes and corners (FF)
     - +5.6 ps
     - +10.6 ps
   * - Power at the workload, TT
     - 75.5 mW
     - 426.4 mW (see below)
   * - Static IR drop, worst rail
     - 0.86%
     - 1.83%
   * - Placed cells
     - 75,337
     - 29,986
   * - Synthesized cells (sign-off count)
     - 61,210
     - 12,995
   * - Coverage, lines and branches
     - 100% and 99.7%
     - 99.9% and 99.3%
   * - Mutants, all and control
     - 86.7% and 85%
     - 86.7% and 75%

The top's power and drop count each partition at the 96.4 mW that
``signoff/menkalinan_pf.toml`` stated for release 1.1's partition, not at
its new 75.5 mW, so both top figures are high. A later commit sets 75.5
mW; the top's ``power`` and ``ir`` rerun on the same layout with it are
given under "Later runs".

Own checks
----------

Every own check passed: flat timing registers +18.1 ps setup (SS) and
+6.4 ps hold (FF), ports +38.7 ps setup (SS) and +11.7 ps hold (FF);
``clk_core`` insertion 569.9 ps with 87.7 ps (SS) and 53.0 ps (FF) of
skew, each partition's gated flops within 2.6 ps of its free-running ones,
crossing skew at most 79.0 ps at the gearboxes and 28.6 ps at the band,
worst clock-pin slew 40.8 ps at TT; layout figures of both levels; scan
shift of the 8 partition chains and the 2 top chains, every bit checked.

CI
--

A clone of ``3d8d20d`` ran ``.ci/run`` with an empty ``HOME``, unpinned,
while the partition's sign-off run went on: rc=0 after 36 minutes
(02:43:30 to 03:19:22).

Release run
-----------

With both levels at SIGNOFF PASS, ``signoff run --release`` ran on each
level of the same clone (``--out build/signoff_release/<level>``, six and
five cores). The results are under "Later runs".

Open items
----------

- The design's own bench alone catches 25 of 30 of the partition's
  mutants (83.3%), where the release bars want 85%. The gated-array bench
  lifts it to 26 of 30, which passes outside ``--release``; the main bench
  is locked (run record 'Clock gating of the register arrays').
- Partition global-route overflow: 63 gcells at the eastern data SRAM's
  back edge before detailed routing, which ends with no marker (flow gate
  row).
- Review findings S8 and V1, open in the design review table. The
  gated-array bench's ``deep`` run fails on V1 and is a listed miss.
- DRC ran on sampled windows only, as the sign-off command draws them.

Later runs
----------

The top's ``power`` and ``ir`` on the release layout, with each partition
at 75.5 mW (commit after the release; ``--only power,ir`` on the working
build folder, whose top layout is byte for byte the release's):

.. code-block:: text

   PASS  power        3 of 3 items passed, 384 s
   PASS  ir           2 of 2 items passed, 982 s
   figures: power_mw=342.76

The block draws 342.8 mW at the workload (425.8 mW in release 1.1), and
the top's worst-rail drop is 1.43% (1.83% in the release run, which
counted 96.4 mW a partition).

``signoff run --release`` of the partition, on the release clone (03:54 to
05:24, five cores, sharing the machine with the top's runs):

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 1802 s
   PASS  sdc          20 of 20 items passed, 5085 s
   FAIL  mutants      1 of 2 items passed, 5160 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL pf_channel (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

At a release only the design's own bench counts, and it is locked. Its
survivors are those of release 1.1's draw (the response register's reset
value, which the project's own proof shows changes nothing at the pins,
a gearbox condition, a waiting prefetch sent after its cancel, and a bit
of the requester hash in the trainer) and one new one, a flipped bit of a
buffer tag's requester hash (``u_buffer.tag_hash[131]``), which reaches
the pins only through the top's accuracy counters. The gated-array bench
catches the waiting prefetch but does not count here. Every other check
passed, the audit among them (``func`` session 55 minutes).

``signoff run --release`` of the top, on the release clone, started at
04:45 on six cores. When this record was written (05:54) it had passed
every check but two that were still running, ``mutants`` and ``drc``:
lock, size, structure, design, placement, equiv, grid, parasitics,
electrical, slack, corners, crossings, rtl, coverage, power, bench,
routing, lvs, macros, gatesim, ir, clocks, exceptions, constrained and
sdc. Its verdict is not known here. The top's own bench caught 86.7% and
75% of its mutants in the release run, where the release bars are 85% and
70%, and its ``drc`` passed there.

The session ended while the top's ``--release`` run was still in
``mutants`` and ``drc``, which stopped the run; its log ends with the
checks listed above, and no verdict was written. It was not run again on
release 1.2's layouts, since release 1.3 replaces them; release 1.3's
record gives the ``--release`` verdict of both levels on its own layouts.
