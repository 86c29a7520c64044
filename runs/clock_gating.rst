Clock gating of the register arrays
===================================

Release 1.1 kept every register array on a free clock, with a hold mux on
each bit. Release 1.2 clocks the partition's arrays that are written one
entry at a time through ``pf_clock_gate`` (specification, section "Clock
gating of the register arrays"). This record gives the figures before and
after, the probe that came ahead of the layout, the tree and placement
work that the gates needed, and what stays open. Figures marked "release
1.1" come from the clean sign-off of release 1.1 (run record 'Release
1.1') or from its layouts; the others come from the layouts of commit
``3d8d20d``, which the release run rebuilt (run record 'Release 1.2').

Synthesis
---------

The partition's synthesis, on the same script and constraints:

.. list-table::
   :header-rows: 1

   * - Cells
     - Release 1.1
     - Release 1.2
   * - Flops (DFFHQN)
     - 20,679
     - 21,952
   * - Clock gates (ICG)
     - 1
     - 473
   * - AO32 (hold muxes)
     - 18,890
     - 7,950
   * - INVx1
     - 18,833
     - 10,771
   * - All cells
     - 81,317
     - 61,216
   * - Standard-cell area
     - 11,884 um2
     - 10,435 um2

The 1,273 extra flops are the staging registers of the registered writes.
472 gates drive 13,892 flops. The hold muxes left are those of the arrays
that stay on free clocks (the degree table, the gearbox crossing flops, the
port registers) and of control flops. The degree table (review finding G5)
keeps its 768 hold muxes, as planned, and adds no gate to the tree.

Probe: paths at the endpoints
-----------------------------

The constraint audit record ('Partition constraint audit') traced the
audit's time to the paths that the timer keeps at the endpoints under
CRPR. We counted them with ``scripts/path_census.tcl`` in openroad at SS,
clocks propagated, CRPR and gating checks on, as the audit session has
them (the layout tool's timer keeps no such counts and was not used for
them). The clock-stage probes take parasitics from placement, the final
ones the extracted SS SPEF.

.. list-table::
   :header-rows: 1

   * - Layout
     - Endpoints
     - Paths at the endpoints
     - One port search, 1 thread
   * - Release 1.1, clock stage
     - 42,997
     - 3,606,276
     - 5.7 to 5.9 s
   * - First gated RTL (``8f50eed``, four arrays), clock stage
     - 45,505
     - 1,236,104
     - 2.3 to 3.2 s
   * - All arrays gated (``21d18a3``), clock stage
     - 45,771
     - 431,428
     - 1.1 s
   * - Release 1.1, final
     - 42,997
     - 5,902,637
     - 11.2 to 11.9 s
   * - Release 1.2, final
     - 46,011
     - 470,695
     - 0.9 to 1.0 s

The first probe fell by a factor of three only. The cones that remained
were those of the tracker's addresses and the request arbiter's miss queue
(284,000 and 272,000 paths), both written at a decision of the same cycle,
which the next commit gated with staged writes. On the final layout the
paths fall by a factor of 12.5 and a search by a factor of 12. The largest
groups left are the buffer tags (75,480 paths on 2,208 endpoints, whose
data is a mux over the tracker entries), the tracker's 10-bit IDs (45,326),
and the host response register (31,211), which stays on a free clock. The
searches timed were from ``cxl_s2m0_data[300]``, ``host_req_addr[5]`` and
``rst_core_n``.

The gating checks at the gate enables, at SS on the final layout: setup
+113.7 ps (``u_trainer.g_buffer[0].u_low_gate``), hold +112.5 ps.

Clock tree and placement
------------------------

Three layouts led to the one that was kept.

- Gates of 54 to 64 flops on ICGx2, no placement weight, the release 1.1
  clock step (``21d18a3``). The tree builder left the gated nets without a
  tree, as its list of clock nets asks, but the placer laid each group
  along its bit slices: clock-pin slew up to 629 ps at SS, 198 ps of skew
  in the tree, and hold repair stopped at its buffer limit (14,548
  buffers, -61.3 ps).
- The same groups with the gated nets weighted 25 in global placement. The
  groups closed up (skew 37 ps, slew 132 ps at SS), but the data column
  overflowed in global routing (2,809 gcells, setup -345 ps on global
  routes), and detailed routing had 352 markers after eight iterations. A
  sweep of the weight at global route alone gave either compact groups or
  a routable design, not both.
- Groups of 23 to 32 flops on ICGx4 (review finding H2), weight 10. The
  tree builder takes each gate with its net as the insertion delay of the
  gate's clock pin: core tree 250 to 267 ps, 17 ps of skew and 42 ps of
  clock-pin slew at SS in its own report. Global routing left 63
  overflowed gcells, detailed routing none.

The clock step also delays the core root by one buffer and the link tree
by one, both against the core-side gearbox flops (review findings G3, H1).

Skew, from ``make skew`` on the final layouts (late arrival from the top's
``clk_core`` pin, no derates):

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.1
     - Release 1.2
   * - Skew within ``clk_core``, SS / FF
     - 120 ps
     - 39.1 / 60.4 ps
     - 87.7 / 53.0 ps
   * - A partition's core flops, SS
     - 120 ps
     - 23.6 ps
     - 26.1 ps (gated 25.4, free-running 23.3)
   * - Gated mean against free-running mean, SS / TT
     - 30 ps
     -
     - -2.6 / -1.7 ps
   * - Core insertion, latest, SS
     - 650 ps
     - 499.8 ps
     - 569.9 ps
   * - Gearbox crossing, worst pair, SS / FF
     - 120 ps
     - 33.5 / 22.9 ps
     - 79.0 / 44.0 ps
   * - Worst clock-pin slew, TT
     - 60 ps
     - 77.1 ps (the /2 divider flop)
     - 40.8 ps (the /2 divider flop)

Within a partition the gated and free-running flops now agree within 3 ps.
The skew within ``clk_core`` grew because the band's registers come about
45 ps after the partitions' core flops, where the plan sets 20 ps: the
top's band delay is set from the partition views' latency. The link flops
land 65 to 70 ps after the core-side gearbox flops at SS, above the plan's
target of 40 to 60 ps, because the one delay buffer added at the link
root is a step of about 37 ps. Both stay inside their limits. The divider
rows of the report (/2 divider per partition, /4 divider in the band) are
shown at SS, TT and FF as before.

Layout
------

.. list-table::
   :header-rows: 1

   * - Partition, final
     - Release 1.1
     - Release 1.2
   * - Placed cells, taps apart
     - 100,216
     - 75,337
   * - Utilization of the core
     - 60.5%
     - 55.8%
   * - Setup (flow, SS) / hold (flow)
     - +14.9 / +6.7 ps
     - +18.0 / +6.4 ps
   * - Global-route overflow, gcells
     - 53
     - 63
   * - Detailed-routing markers
     - 0
     - 0

The outline stays the one fixed at RTL freeze, so utilization falls by 4.7
points. The overflow is at the same place as before: 52 of the 63 gcells
lie at x 143 to 149 um, at and east of the eastern data SRAM's back edge,
where that SRAM's own data crosses it on M6 (run record 'Partition routing
at the data SRAMs'). The gating moved no net away from there, and the
pending row stands with the new count.

The top's final layout: 29,986 cells (29,323 in release 1.1), setup
+41.8 ps and hold +11.1 ps in the flow (+21.5 and +9.9 before). Its place
stage now misses hold by 11.1 ps on the CXL data inputs on ideal clocks,
which the route repair closes; a pending row lists it.

Flat timing of both levels (``make timing-flat``): registers +18.1 ps
setup (SS) and +6.4 ps hold (FF), ports +38.7 ps setup (SS) and +11.7 ps
hold (FF), both modes passing. The host outputs, which had +3.5 ps of
setup in release 1.1, are no longer the worst ports (review finding G2).

``make handoff`` on the same layouts passes its checks at both levels: the
SRAM cells are empty and placed, both netlists hold the same instances
(75,343 and 29,995), every exception in the written SDC has its reason,
and the timing views are within 0.9 ps of the layouts at SS and FF.

The scan shift run (``make scan-shift``) passes through all eight chains
of the partition and both of the top, with every gate open through
``scan_en``.

The top's band
--------------

The band's own enable flops in the top's synthesis (13,004 cells, 2,846
flops) are the status counters (1,188, counters that count on their own
events), the DCT read data registers (256, four of 64 bits, each loaded in
the cycle after a read), the accuracy queues (202, two-entry queues that
shift on every pop) and about 90 configuration copies. Only the DCT read
data is an array of the planned kind. Gating it would remove at most 256
hold muxes with their inverters, about 4% of the top's cells, and stop 256
flops of the band's clock, against a new gated branch in the band's
delayed tree. We did not gate it in this release.

Sign-off of the partition
-------------------------

From the release run (run record 'Release 1.2'), against release 1.1's
clean sign-off. Power is the sign-off's, at TT with the workload run's
activity.

.. list-table::
   :header-rows: 1

   * - Partition
     - Release 1.1
     - Release 1.2
   * - Power, all
     - 94.5 mW
     - 75.5 mW
   * - Clock network
     - 12.4 mW
     - 9.2 mW
   * - Sequential cells
     - 31.5 mW
     - 17.9 mW
   * - Combinational cells
     - 15.3 mW
     - 13.2 mW
   * - SRAMs
     - 35.2 mW
     - 35.2 mW
   * - Leakage
     - 1.00 mW
     - 0.93 mW
   * - Setup (SS) / hold (FF), all modes
     - +12.0 / +6.3 ps
     - +14.7 / +5.6 ps
   * - Static IR drop, worst rail
     - 0.75%
     - 0.86%
   * - Constraint audit, ``func`` / ``shift`` session
     - stopped at 60 min, both
     - 55.9 / 49.5 min, finished
   * - Verdict
     - SIGNOFF OPEN (audit, ``tool:``)
     - SIGNOFF PASS, 28 checks

The audit's ``sdc``, ``exceptions``, ``clocks`` and ``constrained`` all
pass. The func session took 55.9 minutes against the 120 that the doubled
time-out allowed, with the CI run sharing the machine for the first
30 minutes of it, so the plain 60-minute time-out would have left under 5
minutes to spare. The clock power falls by a quarter although 472 gates
were added, and the sequential power by 43%, since the gated flops see no
clock edge while their row is not written.

Open
----

- Mutants (partition, checks-only run on ``b6d3dc1``): 26 of 30 and 17
  of 20 caught with both benches, which passes. The gated-array bench's
  ``cancel_wait`` run catches the waiting prefetch sent after its cancel
  (mutant 15), which no run caught in release 1.1, but in only 6 of 80
  trials with shifted timing outside the sign-off configuration, so the
  catch has no margin. The
  design's own bench alone, which binds at a release, catches 25 of 30
  (83.3%, bar 85%). Its survivors are those of release 1.1 and a flipped
  bit of a buffer tag's requester hash, which reaches the pins only
  through the top's accuracy counters.
- The gated-array bench's ``deep`` run fails (review finding V1).
