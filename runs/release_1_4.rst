Release 1.4
===========

Release 1.4 is commit ``be69c1a``. Its RTL, constraints and flow are
those of ``12cfc53``, which the clean sign-off run below built. Against
release 1.3 it carries the partition change for resets, attach and rate
(run record of that name):
the link side is cleared before the link clock stops after overlapping
resets, a demand attaches to its prefetched line in the cycle in which the
line reaches the channel, the S2M ready counts the pops that the hit
pipeline guarantees, and the demand table keeps no entry in reserve. Both
levels were laid out again with the same flow, apart from one fallback in
the top's clock stage.

Clean sign-off run
------------------

We cloned the repository at ``12cfc53`` into a new folder, pointed its
``build`` at an empty folder, and ran::

   make signoff NUM_THREADS=4 SIGNOFF_JOBS=6

Beside it ran, at a lower priority, the flows and own checks of the main
checkout, the top's mutant check there, the hand-off build and a CI run.

.. list-table:: Wall time, 27 December 2026 (UTC)
   :header-rows: 1

   * - Step
     - From
     - To
     - Minutes
   * - Partition flow, synthesis to GDS
     - 02:57:16
     - 03:14:42
     - 17
   * - Partition sign-off run
     - 03:14:42
     - 04:22:59
     - 68
   * - Partition timing views, top flow to GDS
     - 04:22:59
     - 04:31:14
     - 8
   * - Top sign-off run
     - 04:31:14
     - 05:39:04
     - 68
   * - Own checks
     - 05:39:04
     - 05:43:14
     - 4
   * - Whole ``make signoff``
     - 02:57:16
     - 05:43:14
     - 166

``make`` exited with status 2, because both levels ended SIGNOFF FAIL
(below); every own check passed.

The flows built the same layouts as the main checkout:
``pf_channel/final.odb`` ``11e0564102f69f67`` and
``menkalinan_pf/final.odb`` ``087cf79f35f359bd`` (SHA-256, first 16).

A first run, from a clone of ``e27dae6``, was stopped during the
partition's sign-off, once its ``crossings`` check had failed on the
link-up synchronizer's clear through the new ``quiet_q`` register (fixed
in ``12cfc53`` by naming it under ``gated_by``). The demand table's
unused fallback was also removed before the second run (commit
``9d0c3d2``), so the second run is a new layout.

Partition verdict
-----------------

.. code-block:: text

   PASS  crossings    3 of 3 items passed, 774 s
   PASS  coverage     3 of 3 items passed, 935 s
   PASS  bench        15 of 15 items passed, 1048 s
   PASS  slack        42 of 42 items passed, 1119 s
   PASS  ir           2 of 2 items passed, 2646 s
   PASS  drc          3 of 3 items passed, 2745 s
   PASS  mutants      2 of 2 items passed, 3168 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
   FAIL  clocks       11 of 13 items passed, 4093 s
           fail slew/func/TT: 68.477 ps (at most 60), u_link_clock.divider_q$_DFF_P_/CLK; 1 of 21962 pins over
           fail slew/shift/TT: 68.477 ps (at most 60), u_link_clock.divider_q$_DFF_P_/CLK; 1 of 21962 pins over
   FAIL  goals        3 of 4 items passed, 0 s
           fail bench_max_hit_latency_cycles: 53 (at most 6)
   SIGNOFF FAIL pf_channel (not signed off): 26 passed; failed: clocks, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Two misses, both listed in ``signoff/pending`` after the run:

- The link divider's clock pin. The divider flop and the shift mux hang on
  the ``clk_core`` pin's own net with the core tree's root buffer, and
  placement left the divider about 50 um east of the pin, at (184.9, 19.4)
  um, so its clock pin sees 68.5 ps of slew at TT against 60 behind the
  BUFx4 that the partition's constraints assume at ``clk_core``. It is the
  one pin over of 21,962. Inside the block the top's pin buffer drives the
  pin, and the project's skew report reads 46.9 ps there at TT. The
  partition's clock stage places neither cell; that is the fix for the
  next layout.
- The hit latency by the main bench. The main bench, which is held fixed,
  counts a demand accepted after the S2M take of its prefetched line as a
  buffer hit and holds it to 6 cycles. The interface specification, as
  changed for this release, attaches a demand accepted up to the cycle in
  which that line reaches the channel, and the attached demand's line
  then waits in the response queue behind hit data. In run
  ``full_buffer`` one such demand was answered 53 cycles after acceptance
  (46 in ``cancel``); every buffer and fill-queue hit took 5. The
  four-state runs show the same (38 and 40 cycles). Release 1.3 sent such
  a demand out as its own miss.

Partition figures
-----------------

From the run's report (``--record`` wrote them into ``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Die
     - 269.95 x 108.81 um, 29,373 um2
     - 269.46 x 108.81 um, 29,320 um2 (goal 30,000)
   * - Utilization
     - 63.7%
     - 63.9%
   * - Setup, worst over modes and corners (SS)
     - +5.0 ps
     - +20.7 ps
   * - Hold, worst over modes and corners (FF)
     - +5.5 ps
     - +5.7 ps
   * - Power at the workload, TT
     - 74.9 mW
     - 76.6 mW
   * - Static IR drop, worst rail
     - 0.48%
     - 0.61%
   * - Placed cells
     - 75,022
     - 73,679
   * - Routed wire length
     - 842,960 um
     - 919,822 um
   * - Coverage, lines and branches
     - 100% and 99.7%
     - 100% and 99.8%
   * - Mutants, all and control (own bench alone)
     - 86.7% and 85% (83.3% and 85%)
     - 90% and 85% (86.7% and 85%)
   * - Clock-pin slew, worst at TT
     - within 60 ps
     - 68.5 ps at the divider (listed)

Top verdict
-----------

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1614 s
   PASS  clocks       13 of 13 items passed, 2392 s
   PASS  sdc          21 of 21 items passed, 2405 s
   PASS  drc          3 of 3 items passed, 3884 s
   PASS  mutants      2 of 2 items passed, 4068 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
   FAIL  levels       0 of 1 items passed, 0 s
           fail pf_channel: build/signoff/pf_channel/report.json says FAIL
   FAIL  goals        3 of 4 items passed, 0 s
           fail bench_max_hit_latency_cycles: 53 (at most 6)
   SIGNOFF FAIL menkalinan_pf (not signed off): 27 passed; failed: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

The hit latency is the partition's miss again, from the same main bench
through the whole block, and ``levels`` fails because the partition's run
does. Both are listed in ``signoff/pending`` after the run.

This run read the bump sites committed for release 1.3's die, since the
floorplan stage's new sites had not been written back, and counted each
partition at 75.5 mW. At the release commit (``be69c1a``) the sites are
those of this die and each partition counts at its measured 76.6 mW; the
top's ``power`` and ``ir`` checks were run again there on the same
layouts, in the main checkout:

.. code-block:: text

   PASS  power        3 of 3 items passed, 400 s
   PASS  ir           2 of 2 items passed, 902 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Die
     - 288.14 x 524.61 um, 151,163 um2
     - 287.66 x 524.61 um, 150,909 um2 (goal 154,500)
   * - Utilization (partitions as macros)
     - 83.4%
     - 83.5%
   * - Setup, worst over modes and corners (SS)
     - +31.8 ps
     - +36.5 ps
   * - Hold, worst over modes and corners (FF)
     - +8.8 ps
     - +8.2 ps
   * - Power at the workload, TT
     - 342.8 mW
     - 343.2 mW in the run; 347.6 mW at the release commit
   * - Static IR drop, worst rail
     - 1.51%
     - 1.51% in the run; 1.53% at the release commit
   * - Placed cells
     - 30,572
     - 32,189
   * - Routed wire length
     - 355,176 um
     - 367,436 um
   * - Coverage, lines and branches
     - 99.9% and 99.3%
     - 99.9% and 99.3%
   * - Mutants, all and control
     - 86.7% and 75%
     - 86.7% and 75%, the same by the main bench alone
   * - Global-route overflow
     - 7 gcells
     - none

``--record`` wrote both levels' figures into ``runs/signoff.csv``; the
top's power there is the run's 343.2 mW.

Own checks
----------

.. code-block:: text

   PASS  own_flat_func_slow_registers_setup: worst 23.2 ps
   PASS  own_flat_func_slow_ports_setup: worst 35.3 ps
   PASS  own_flat_func_fast_registers_hold: worst 6.2 ps
   PASS  own_flat_func_fast_ports_hold: worst 17.9 ps
   PASS  own_skew_within_clk_core_slow         87.4 (limit 120)  85624 flops, 465.4 to 552.8 ps
   PASS  own_skew_crossing_clk_link2_slow      52.6 (limit 120)  1354 pairs at u_channel2
   PASS  own_skew_crossing_clk_cfg_slow        29.7 (limit 120)  194 pairs at band
   PASS  own_skew_clock_slew_clk_core_typical    46.9 (limit 60)  worst at u_channel3/u_link_clock.divider_q$_DFF_P_/CLK
   LAYOUT FIGURES PASS pf_channel final
   LAYOUT FIGURES PASS menkalinan_pf final
   SCAN SHIFT PASS pf_channel: 8 chains, every bit checked with random functional inputs
   SCAN SHIFT PASS menkalinan_pf: 2 chains, every bit checked with random functional inputs

Flat timing across the hierarchy passes in both modes at SS and FF; its
host rows at SS are +61.5 ps at the outputs and +35.3 ps at the inputs
(release 1.3: +14.2 and +30.4 ps). Inside the block the link divider's
clock pin is the worst ``clk_core`` pin at TT, 46.9 ps, where the
partition's own run, with a BUFx4 assumed at ``clk_core``, reads 68.5 ps.
The skew and insertion figures are in the specification, section "Clock
tree budgets", and in the integration notes.

CI
--

A clone of the release commit ``be69c1a`` ran ``.ci/run`` with an empty
``HOME`` at a lower priority beside the top's sign-off: rc=0 after 34
minutes (04:51 to 05:25). Its mutant checks, with the three later
gated-array runs, gave 86.7% and 85% for the partition and 86.7% and 75%
for the top by the main bench alone. An earlier CI run, at ``21845a9``,
had failed on the committed bump sites, which led to their rewrite. A CI
run at ``e27dae6`` had failed the top's mutant bar (25 of 30) before the
gated-array bench became an extra bench of the top and the demand table's
unused fallback was removed.

Hand-off
--------

``make handoff`` at two threads on the main checkout, whose layouts are
the release run's (``final.odb`` hashes above), passed at both levels:
outlines 269.46 x 108.81 um and 287.658 x 524.61 um, 73,685 and 32,198
instances in the netlists, views within 1.1 ps of the layouts.

Release runs
------------

``signoff run --release`` was not run on this release. It allows nothing
open, and both levels already end on listed misses.

Between the sign-off run and the release commit
-----------------------------------------------

The commits from ``12cfc53`` to ``be69c1a`` add three runs to the
gated-array bench (``queue_room``, ``reset_pinned`` and ``dct_burst``,
commit ``e82b039``) for the mutants that the top's draw had left, the
pending rows above, the top's bump sites for this die and the partitions'
measured power (``be69c1a``), and documents and pictures of this layout.
None of them changes the RTL, the constraints or the flow, so the layouts
are the run's. The bench and mutant checks of both levels with the new
runs, and the top's power and drop, were run at ``be69c1a`` (CI, and the
run above); the other checks were not run again. Later commits change
documents and the pending list only.
