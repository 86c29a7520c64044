Partition change for resets, attach and rate
============================================

Three faults of ``pf_channel`` showed at its pins, and the deep run
of the gated-array bench had been kept out of the sign-off configuration
since it was written, because it failed (review finding V1). All four are
mended in one change of the partition's RTL (commits ``ca8689c``,
``8578fc7`` and ``9d0c3d2``), and both levels were laid out again. The
top's RTL did not change.

Faults and fixes
----------------

**Link side left unreset when the core and link resets overlap.** The
divider hold began two core edges after both resampled resets were low,
before the link-side reset had reached the port registers, and the link
synchronizer's resample flops kept their value across the stop. The port
then took both stale M2S requests and ``cxl_s2m_ready`` at the first
``cxl_clk`` edge after the restart. From a random power-on state the core
side could also read a stale link-side release, accept the waiting demand
12 cycles after the release and answer it with ``host_rsp_err``. The
divider hold and the link-down gate now wait until the link side is quiet
(link-side reset asserted, M2S valids and ready low), and a held flag keeps
the link flops in reset for the first two link edges that pass the gate
after any stop.

**Attach as the line crosses.** A demand accepted one core edge after the
S2M take of its prefetched line (two for slot 1) matched neither the attach,
which left out an entry whose line was being routed that cycle, nor the
fill queue, which starts at the next edge. It went out as its own miss. The
attach is now allowed in the route's cycle, and the route sends the line to
the host port under the demand's ID.

**Full rate with hits mixed among misses.** The response queue reserved
room for up to seven lines still crossing the gearbox and counted no pops,
so ``cxl_s2m_ready`` fell whenever a line or two waited behind hits, and
the host port idled while the next lines crossed. The ready rule now counts
the pops that the hit pipeline already guarantees in the present cycle and
the next two. A 16-entry queue also gave the full rate in a trial, but at
about 1,700 um2 of synthesized area (16,678 against 14,978 um2), which the
64% outline does not hold, so it was not kept.

**Review finding V1.** ``host_req_ready`` kept one demand table entry in
reserve for the registered free pick, which misses an entry released at its
own edge. The reserve is not needed: a demand that the ready admits
allocates two edges after the decision, when the pick has seen every entry
that the free count held. The rule now keeps none. All 64 tags are used,
but each entry lives about 12 core cycles longer than the port's round
trip, so the full rate holds to a round trip of 26 link cycles, not the 28
that *Interfaces and registers* gives. That is listed in
``signoff/pending``.

The first form of this fix (commit ``ca8689c``) also let the pick fall
back to the entry released at its own edge when no other was free. That
branch was reached 204 times in the deep run, but its pick was never used:
a demand can allocate at the next edge only if the ready admitted it two
edges before, and the free count then left another entry for the pick. A
copy of the RTL with the branch's pick cleared gave the same deep run,
cycle for cycle in its figures (1,060 cycles at 28). The top's mutant draw
had one mutant there (``pick_released`` with its compare stuck at 1) that
no run caught, which led us to the analysis. The branch was removed as
logic that serves no function (commit ``9d0c3d2``).

Tests
-----

Each new run of the gated-array bench was run on the RTL before the change
and failed, and passes after it (the four-state simulator, seed 1 unless
stated):

.. list-table::
   :header-rows: 1

   * - Run
     - Before the change
     - After it
   * - ``reset_overlap``
     - stale valids and ready taken at the first ``cxl_clk`` edge after the
       port's release, every channel, every release form
     - pass
   * - ``power_on_first``, 200 random starts (``make sim-power-on-random``)
     - 130 of 200 failed (``host_rsp_err`` to the first demand, or no
       demand accepted after power-on)
     - 0 of 200 failed
   * - ``attach_gearbox``, 74 trials
     - own M2S request at the take plus one cycle (slot 0) and plus two
       (slot 1)
     - pass
   * - ``full_rate`` at 64 buffer entries (``make sim-full-rate-size``)
     - seeds 2 and 4 failed (1,898 to 1,986 of 2,000); without the pop
       credit but with the other mends, seeds 1 to 4 failed (1,959 to
       1,993)
     - seeds 1 to 12 pass
   * - ``deep``
     - tag 63 never used, 1,000 demands in 1,075 cycles
     - pass; 1,000 demands in 1,060 cycles at a round trip of 28

With fixed round trips of 25 to 28 link cycles on the deep run's four
channels (a copy of the run, not committed), 1,000 demands took 1,000,
1,000, 1,030 and 1,060 cycles. ``full_rate`` at the package's 24 buffer
entries passed before the change on seeds 1 to 7, so only the 64-entry
target shows that fault. The main bench (``make sim``) and the gated-array
bench (``make sim-gating``) pass in full, and sign-off's bench check on
the RTL passed 15 of 15 items.

The first quiet decision was written as a plain AND of the port registers.
A four-state start then never resolved, because the divider waited for
link flops that only a running divider could clear: every gated-array run
failed with no channel in service after power-on. The decision is now
written as an if, which a four-state start takes as quiet, and the divider
is held at once as before. From any two-state start the decision is exact.

First layout
------------

The first layout of the change, from the RTL of commit ``ca8689c``, showed
two problems.

- The project's skew report failed: ``own_skew_crossing_clk_link3_fast``
  162.0 ps (limit 120), from ``u_gearbox.cxl_s2m_ready`` to
  ``u_link_clock.divider_q``. The divider flop is clocked at the
  partition's clock entry, ahead of the balanced leaves, and it read the
  port registers through the quiet decision. The quiet state now goes
  through ``quiet_q``, a core register on the balanced tree that loads in
  every core cycle (commit ``8578fc7``). A power-on value then stands for
  one cycle at most.
- The top's clock stage stopped with "no tap for a target of 140.5 ps":
  the configuration divider's target lay before the earliest band tap,
  the trunk's band buffer at 182.8 ps. The nearest-tap search now falls
  back to the earliest tap and says so (commit ``31881de``). On the two
  later layouts the target was met from a tap, on the final one through
  two delay stages (2.5 ps off), so the fallback did not act there.

The partition's first global route on that layout left 202 gcells over
their adjusted capacity, against 6 in release 1.3, most of them under the
low data SRAM where the host response bus runs west, and some in the die
margin above its corners. Global routes of its placement at two threads
left 134 gcell edges over. A placement density of 0.56 gave 284, weighting
the host response port nets by 4 gave 1,977, and taking the die margin
above the data SRAMs out of M2 to M4 moved the overflow to the SRAMs'
edges (160 against 112 on the same database). None was kept. The layout
after the ``quiet_q`` change left 9 gcells, so the count moves with small
netlist changes at this outline.

Final layout
------------

Flow figures of the final layout at ``NUM_THREADS=4`` (RTL of commit
``9d0c3d2``; the release run rebuilt the same partition database), against
release 1.3, and the project's flat timing and skew report on it:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - This change
   * - Partition die, from the netlist's area
     - 269.95 x 108.81 um, 29,373 um2
     - 269.46 x 108.81 um, 29,320 um2
   * - Top die
     - 288.14 x 524.61 um, 151,163 um2
     - 287.66 x 524.61 um, 150,909 um2
   * - Partition utilization, final
     - 63.7%
     - 63.9%
   * - Partition placed cells
     - 75,022
     - 73,679
   * - Partition setup and hold, final stage
     - +7.9 ps, +6.3 ps
     - +13.4 ps, +6.2 ps
   * - Partition global-route overflow
     - 6 gcells
     - 363 gcells
   * - Top placed cells
     - 30,572
     - 32,189
   * - Top setup and hold, final stage
     - +27.1 ps, +9.0 ps
     - +32.4 ps, +8.2 ps
   * - Top global-route overflow
     - 7 gcells
     - none
   * - Flat host ports, setup SS and hold FF
     - +14.2 ps, +20.4 ps
     - +35.3 ps, +17.9 ps
   * - Skew within ``clk_core``, SS
     - 29.9 ps
     - 87.4 ps (band 540.5 to 552.8 ps, partitions 465.4 to 512.4 ps)
   * - Gearbox crossing, SS and FF
     - 32.7 ps, 15.3 ps
     - 51.0 to 52.6 ps, 30.5 to 30.8 ps
   * - Band 4:1 crossing, SS
     - 49.9 ps
     - 29.7 ps

Every row of the flat timing and the skew report passes. The band now
stands 54 to 65 ps after the partitions' core flops at SS, where the clock
plan puts it 20 ps after. The band stage chose four delay stages with its
estimate at 81.6 ps after the partitions, and the routed band came out
about 30 ps earlier than estimated. We did not rerun the top with three
stages. The gearbox crossing now lies inside the plan's 40 to 60 ps at SS.

The partition's global-route overflow of this layout is the largest of the
three layouts of the change (202, 9 and 363 gcells), now in the data
column between the trainer stacks and the high data SRAM; detailed routing
again closed with no marker. The layout before the fallback's removal
(commit ``8578fc7``) had 9 gcells, setup +15.4 ps and hold +6.1 ps at the
partition's final stage, and passed the flat timing and skew report too
(within ``clk_core`` 74.8 ps at SS).

Not done
--------

- No ECO or metal-only change was needed, since both levels were laid out
  again; no ECO script or patch was left from earlier layouts.
- The full rate at a round trip of 27 and 28 link cycles is not met (above).
- The four-state power-on from an unknown start still shows unknown link
  flops at the first ``cxl_clk`` edge after the restart. A stopped clock
  cannot clear them, and no run checks that edge from an unknown start.
