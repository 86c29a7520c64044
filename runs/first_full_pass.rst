First full pass
===============

Both levels were taken through every stage to GDS and then through a whole
``signoff run`` each, with the project's own checks on the final layouts.
The partition's layout comes from the flow at commit 7ff0a2d (with the tool
hook of 39f6a22), the top's from 25d5380. Both runs were made at ``-j 4``
and ``-j 3`` while CI and other runs shared the machine.

The bench was being extended in the working tree while the partition's
whole run read it, so the partition's ``bench``, ``coverage`` and
``gatesim`` items of ``stream_degree`` ran on an unfinished version of the
new delta-pattern check (0 of 64 demands met a prefetch) and failed. The
finished bench passes all 12 runs (``--only design,bench``, 16 of 16 items).
These items are not listed as misses. The gate-level runs of every other
test passed on the synthesis and the final netlists, from three random
starts and from all ones.

Partition
---------

.. list-table:: ``signoff run signoff/pf_channel.toml``
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, grid, equiv, placement, crossings, lvs,
       parasitics, corners, rtl, macros, routing, power, ir
     - pass
   * - structure
     - 50 unread DCT row bits, now allowed with their reason
   * - electrical
     - slew on 13 pins at SS, up to 328 ps against 320 ps
   * - slack
     - hold in shift at FF, -7.3 ps on 706 CXL inputs; every other mode
       and corner meets
   * - drc
     - 90 markers of M4.S.2 at the east trainer SRAMs' pin edge
   * - sdc, exceptions, clocks, constrained
     - error: the audit session did not finish within 60 minutes

Top
---

.. list-table:: ``signoff run signoff/menkalinan_pf.toml`` (checks finished when this record was written)
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, placement, rtl, equiv, parasitics, corners,
       lvs, grid, routing, coverage, power, macros, exceptions, clocks,
       constrained
     - pass
   * - sdc
     - the partitions' instance derate of 1.0 needed its reason under
       ``depth_derates``, now given
   * - gatesim
     - all 24 runs stopped at the first edge on the partition RTL's
       demand-table assertion, from a random start before any reset; the
       assertion now waits for the first core reset (not re-run)
   * - structure
     - 32 unread AHB inputs, now allowed with their reason
   * - crossings
     - the ``ahb_hresetn`` synchronizer entry also named the ``clk_cfg``
       registers; now limited to the divider
   * - electrical
     - slew on 82 pins at SS, up to 371 ps, on the band-to-partition wires
   * - slack
     - setup -522 ps on ``ahb_hresetn`` to the divider's synchronizer
   * - ir
     - VSS 2.03% against 2%, VDD within

Own checks
----------

.. list-table:: ``make signoff-own`` targets, STAGE=final
   :header-rows: 1

   * - Check
     - Result
   * - flat timing
     - register-to-register paths meet (+16.9 ps setup at SS, +7.2 ps hold
       at FF); port paths read -762 ps because the budget procedure finds no
       clock latency at its reference pin in a netlist without LEF views;
       shift hold -23.5 ps (SS) and -17.8 ps (FF) on the CXL inputs
   * - skew
     - core to link at the gearbox 16.4 ps (SS), 12.9 ps (FF); link flops
       at 725 ps at most; ``clk_core`` insertion 779 ps against 650 ps and
       skew within ``clk_core`` 395 ps
   * - layout figures
     - partition utilization 65.4% against 64%; channels, SLVT, layers and
       macros within their limits
   * - scan shift
     - all eight partition chains and both top chains shift through

CI
--

A clean clone ran ``.ci/run`` three times while the fixes below landed:
missing make rules for the final stage's side files, the divider that the
floorplan check found outside the chains, the top's derate reason, the
partition's shift-mode resets in early sign-off and the top's chain trace
through its repeaters. The last full run (commit ae8391f) passed the
function checks (mutants OPEN), the flow of both levels with byte-equal
figures to this record, the flow gates and early sign-off of both levels;
the floorplan checks and equivalence proofs then passed in the same clone
at commit 09ffcc1.

What the next pass must change
------------------------------

- a slew margin in the repair after routing, at both levels,
- shift-mode hold repair after routing (the CXL inputs),
- a larger partition core, since hold repair at both corners grew the
  cells by about 8,000,
- the top trunk (309 to 341 ps against 250 ps), so that the partitions'
  core root needs less delay and the insertion comes under 650 ps,
- M4 spacing at the trainer SRAMs' pin edge,
- the ``ahb_hresetn`` path to the divider and the VSS drop at the band's
  clock root,
- the audit session of the partition's timing, run alone to see whether it
  ends,
- the tests for the mutants that survive (``runs/bench_mutants.rst``).

RTL freeze is not declared, since the block is still 1.6 times the
specification's 285,000 placed instances.
