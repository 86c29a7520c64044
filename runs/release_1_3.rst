Release 1.3
===========

Release 1.3 is commit ``1f9df86``. Against release 1.2 it sizes both
outlines again at the specification's 64% utilization with the gated
netlist, and changes no RTL: a new partition floorplan, macro arrangement,
power grid pitch, placement density and port-buffer rule, finer clock
balancing, and the top derived from the smaller partition (run record
'Outline at 64% utilization').

Clean sign-off run
------------------

We cloned the repository at ``1f9df86`` into a new folder, pointed its
``build`` at an empty folder, and ran::

   make signoff NUM_THREADS=4 SIGNOFF_JOBS=10

The machine also carried, at a lower priority, the CI run below and a
hand-off build, and at full priority the ``--release`` runs below, so the
sign-off steps took longer than in release 1.2.

.. list-table:: Wall time, 26 December 2026 (UTC)
   :header-rows: 1

   * - Step
     - From
     - To
     - Minutes
   * - Partition flow, synthesis to GDS
     - 09:45:33
     - 10:01:43
     - 16
   * - Partition sign-off run
     - 10:01:43
     - 11:42:30
     - 101
   * - Partition timing views, top flow to GDS
     - 11:42:30
     - 11:48:17
     - 6
   * - Top sign-off run
     - 11:48:17
     - 12:37:53
     - 50
   * - Own checks
     - 12:37:53
     - 12:42:22
     - 5
   * - Whole ``make signoff``
     - 09:45:33
     - 12:42:22
     - 177

``make`` exited with status 2 (the own flat-timing check failed; see below). The flows built the same layouts as the
worktree from which the figures of the outline record come:
``pf_channel/final.odb`` ``adb7ada9c4d69864`` and
``menkalinan_pf/final.odb`` ``92d77fe83d906665`` (SHA-256, first 16).

Verdicts
--------

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1513 s
   PASS  slack        42 of 42 items passed, 1538 s
   PASS  drc          3 of 3 items passed, 2166 s
   PASS  mutants      2 of 2 items passed, 2722 s
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
   PASS  power        3 of 3 items passed, 2860 s
   PASS  ir           2 of 2 items passed, 3183 s
   PASS  exceptions   3 of 3 items passed, 6040 s
   PASS  constrained  19 of 19 items passed, 6042 s
   PASS  clocks       13 of 13 items passed, 6042 s
   PASS  sdc          20 of 20 items passed, 6044 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS pf_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 320 s
   PASS  slack        42 of 42 items passed, 321 s
   PASS  ir           2 of 2 items passed, 1307 s
   PASS  clocks       13 of 13 items passed, 2516 s
   PASS  sdc          21 of 21 items passed, 2523 s
   PASS  mutants      2 of 2 items passed, 2541 s
   PASS  drc          3 of 3 items passed, 2973 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS menkalinan_pf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's constraint audit finished in 100 minutes, under the
doubled time-out, on a machine shared with the runs named above. Both
``drc`` runs drew their usual windows (60 of the partition's 297) and
found no judged marker.

Figures
-------

``--record`` wrote the run's figures into ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pf_channel``
     - ``menkalinan_pf``
   * - Die
     - 269.95 x 108.81 um, 29,373 um2 (goal 30,000)
     - 288.14 x 524.61 um, 151,162 um2 (goal 154,500)
   * - Utilization
     - 63.7%
     - 83.3%
   * - Setup, worst over modes and corners (SS)
     - +5.0 ps
     - +37.7 ps
   * - Hold, worst over modes and corners (FF)
     - +5.5 ps
     - +8.7 ps
   * - Power at the workload, TT
     - 74.9 mW
     - 342.7 mW (each partition at 75.5 mW)
   * - Static IR drop, worst rail
     - 0.48%
     - 1.51%
   * - Placed cells
     - 75,022
     - 30,211
   * - Routed wire length
     - 842,960 um
     - 355,728 um
   * - Coverage, lines and branches
     - 100% and 99.7%
     - 99.9% and 99.3%
   * - Mutants, all and control
     - 86.7% and 85%
     - 86.7% and 75%

The top's power and drop count each partition at the 75.5 mW that
``signoff/menkalinan_pf.toml`` states; the partition's own run gives 74.9
mW, so both top figures are high by about 2.4 mW.

Own checks
----------

Every own check passed but one:

.. code-block:: text

   FAIL  own_flat_func_slow_ports_setup: worst -23.0 ps, and no pending row lists own_flat_func_slow_ports_setup
   PASS  own_flat_func_slow_registers_setup: worst 29.7 ps
   PASS  own_flat_func_fast_registers_hold: worst 6.3 ps
   PASS  own_flat_func_fast_ports_hold: worst 11.7 ps
   PASS  own_skew_within_clk_core_slow         72.3 (limit 120)  85620 flops, 445.1 to 517.4 ps
   PASS  own_skew_crossing_clk_link0_slow      30.2 (limit 120)  1334 pairs at u_channel0
   LAYOUT FIGURES PASS menkalinan_pf final
   SCAN SHIFT PASS pf_channel: 8 chains, every bit checked with random functional inputs
   SCAN SHIFT PASS menkalinan_pf: 2 chains, every bit checked with random functional inputs

Flat timing across the hierarchy, which derates every cell and wire of the
partitions, finds the host response outputs 23.0 ps short at SS:
``u_channel2/u_host_if.host_rsp_data[324]`` to ``host2_rsp_data[324]``,
launched at 529.8 ps, against the port budget that counts from the band's
registers (431.2 ps at the reference flop). The band's registers came out
23 ps ahead of the partitions' core flops, where the clock plan has them 20
ps after (release 1.2: about 40 ps after, and these ports had +38.7 ps).
The top's sign-off passes, since it times the partitions by their views;
the flat check is the one that sees it. ``make`` therefore ended with
status 2, and release 1.3 does not have a clean ``make signoff``: both
levels are SIGNOFF PASS, and the project's own flat timing of the host
outputs fails.

One top-only attempt followed, in a worktree on the release's partition
layout: the band's offset at the top's clock stage from -10 to +35 ps,
which put the band 27.8 ps after the partitions at that stage (one delay
stage). The top then ended at setup +7.6 ps and hold +8.3 ps in its flow,
with 32,170 cells (30,211) and 22 overflowed gcells (8), and flat timing
still found the host outputs 15.7 ps short: the later band tightened
their hold, and the top's hold repair added three buffers (121 ps) on
``host0_rsp_data[177]`` that its setup then paid for. The attempt was not
committed. The host outputs' window, the partition's output path against
the top's strip, is the open item; the flat check's row is listed in
``signoff/pending`` with these figures.

Skew and insertion at SS: within ``clk_core`` 72.3 ps (87.7 ps in release
1.2), latest core flop 517.4 ps, link flops at most 533.6 ps, ``clk_cfg``
461.6 ps; gearbox crossings at most 32.1 ps (79.0 ps), band 4:1 crossing
30.4 ps; the gated flops within 0.0 ps of the free-running ones at SS and
1.7 ps at FF. Worst clock-pin slew 42.1 ps at TT (60 ps limit), 61.6 ps at
SS on ``u_channel0``'s link divider flop, which sits on the partition's
clock pin net behind the top's downsized pin buffer.

CI
--

A clone of ``1f9df86`` ran ``.ci/run`` with an empty ``HOME`` at a lower
priority while the sign-off ran: rc=0 after 74 minutes (09:47:32 to
11:01:44).

Hand-off
--------

``make handoff`` on a worktree at the release's layouts (byte for byte)
passed at both levels: outlines 269.946 x 108.81 um and 288.144 x 524.61
um, views within 1.1 ps of the layouts (46 minutes, two threads).

Release runs
------------

``signoff run --release`` ran on each level in a worktree at ``1f9df86``
whose layouts are the release run's byte for byte (the top's with the
release run's partition report copied in for its ``levels`` check), at
four cores each, beside the release run.

Partition, 09:46 to 11:44:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 7113 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   FAIL  record       16 of 19 items passed, 0 s
           fail core_area_um2: 28559, recorded as 32746 (within 655)
           fail die_area_um2: 29373, recorded as 33615 (within 672)
           fail wire_length_um: 8.4296e+05, recorded as 8.7547e+05 (within 1.75e+04)
   SIGNOFF FAIL pf_channel (not signed off): 27 passed; failed: mutants, record; not applicable: frozen, antenna, rebuilt, levels, faults

The mutant bar fails as in release 1.2: the locked bench alone catches 25
of 30, the same survivors. The ``record`` failure is the worktree's: its
``runs/signoff.csv`` still held release 1.2's figures, since the release
run's ``--record`` wrote the new ones into the release clone only (they
are committed after the release). Every other check passed.

TOP_RELEASE
