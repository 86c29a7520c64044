Design review
=============

The plan was reviewed before design work, against the requirements alone.
The review worked concrete cases through it (area and pins against the
floorplan, budgets across boundaries and corners, clocks, power and the
design's own hazards) and kept only faults that it could show. A second
review of the corrected plan added the cases S1 to S6. Every finding below
is fixed in the specification or in *Interfaces and registers*.

A third review covered the clock gating of the register arrays in release
1.2 and added the cases G1 to G5. It worked the gates' load and their place
in the clock tree, the port and crossing timing against the tree's reference
flops, the staged write of the demand table, and what gating a small array
gains. Its fixes are in the specification, section "Clock gating of the
register arrays", and its cases are judged on the release 1.2 layout. A
review of the changed specification, against the requirements and the RTL
alone, added the cases H1 to H5. A review of the plan to size both outlines
again at the specification's 64% utilization with the gated netlist (no
RTL change) added the cases O1 to O4; they are judged on the layouts of
release 1.3.

Each finding is covered by a bench run or a layout run, and it is closed only
when that run passes. The status column is updated as they land. Bench runs
are named as in the verification note.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 15 7

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - A host write cancelled a prefetch that a demand had attached to, and
       the demand got no response. A demand meeting an already-cancelled
       entry waited a memory round trip, far over the miss limit, and one
       attached to a prefetch still queued behind misses could wait without
       bound.
     - serious
     - Only a sent, uncancelled prefetch takes an attached demand. Any other
       match goes out at once as its own miss. A demand attached before a
       cancel is answered with the returning line, and only the fill is
       dropped.
     - protocol models (messages), bench ``cancel``, miss latency over all
       runs
     - bench runs pass (sign-off bench, commit 447bd82)
   * - R2
     - A prefetched line waiting in the fill queue behind a run of hits was
       visible to no search port. A write or snoop to it matched nothing, the
       stale line was installed and later hit, and the duplicate filter let a
       second copy through.
     - serious
     - The prefetch stays in the tracker, searchable and cancellable, until
       its line is written into the SRAM, and the tag becomes valid in that
       cycle. A demand meeting a queued line is answered from the queue.
     - protocol models (pipeline with fill queue), bench ``cancel`` with
       long hit bursts
     - bench runs pass (sign-off bench, commit 447bd82)
   * - R3
     - With a full buffer, a fill written between a demand's tag match and
       its SRAM read replaced the matched entry, and the demand returned
       another line's data.
     - serious
     - An entry matched by a demand is pinned until its SRAM read.
     - protocol models (pipeline), bench ``full_buffer``
     - bench run passes (sign-off bench, commit 447bd82); 24 hits per channel on lines taken before the hit phase
   * - R4
     - A core reset alone cleared the demand table and the credits while the
       port controllers still held requests with old tags. An old line then
       answered a new demand with the same tag, and the credit count overran
       the controller.
     - serious
     - ``rst_core_n`` also clears every link side, the dividers run through
       it, and each channel stays out of service until its own link reset has
       been asserted and released.
     - bench ``reset_core`` (core reset in mid-traffic, then each link reset)
     - bench run passes (sign-off bench, commit 447bd82)
   * - R5
     - The register file left reset two ``clk_cfg`` cycles after the bridge,
       so the first write after ``ahb_hresetn`` was lost with an OKAY
       response. Snoops sent just after a link reset fell into the same kind
       of window.
     - serious
     - ``ahb_hresetn`` is a synchronous ``clk_cfg`` input with the AHB
       budget. ``cxl_s2m_ready`` is low while the link side is in reset, the
       port sends nothing while it is low, and a link reset clears the
       channel's buffer and tracker.
     - bench ``reset_cfg`` and ``reset_link``, each with an access in the
       first cycle after the reset ends
     - bench runs pass (sign-off bench, commit 447bd82)
   * - R6
     - One requester streaming through a page at one demand per cycle hit one
       trainer bank every cycle. The one-entry write buffer dropped 63 of 64
       updates and the stride never trained.
     - serious
     - A read of the buffered row is served from the buffer and leaves the
       port to the write. A newer update replaces the buffered one, and the
       newest update is forwarded to the next read of the row.
     - bench ``stream_degree`` (prefetches start within a stated number of
       demands)
     - bench run passes (sign-off bench, commit 447bd82)
   * - R7
     - Fills lowered ``cxl_s2m_ready`` a round trip after the fill queue's
       threshold had acted, and the lost link cycles were never made up, so
       acceptance fell below one demand per cycle.
     - serious
     - Fills never lower ``cxl_s2m_ready``. A prefetched line that finds the
       fill queue full is dropped and counted. Only the response queue lowers
       ready.
     - bench ``workload`` (``demands_per_kcycle``, goal 1,000)
     - bench run passes, 1,000 demands per 1,000 cycles (sign-off bench, commit 447bd82)
   * - R8
     - A requester throttled to degree 0 never issued again, so its counters
       and degree never changed, even after the thresholds were lowered or
       the configuration was reset.
     - serious
     - One probe prefetch in every 64 triggers at degree 0. After a threshold
       write or a configuration reset the top sweeps all 256 counters and
       broadcasts the degrees again.
     - bench ``stream_degree`` (down to degree 0 and back), bench ``ahb``
     - bench runs pass (sign-off bench, commit 447bd82)
   * - R9
     - The /2 divider chain takes 120 to 200 ps at SS. Hung off the balanced
       core leaves, it put link flops at 760 to 820 ps against 765, and the
       120 ps core-to-link skew could not hold with core flops under 650 ps.
     - serious
     - The divider is clocked at the partition's clock entry with its own
       link trunk. Budgets are 250 ps top trunk, 350 ps core tree, 150 ps
       divider chain and 100 ps link tree.
     - skew report at SS and FF
     - passes on the routed levels: core-to-link skew 33.5 ps at SS and 22.9 ps at FF, link flops at 507 ps at most, core flops at 500 ps (make skew, run B of the clock and shift-mode closure). The plan's link tree is now delayed at its root to 20 to 40 ps after the core flops instead of the core root to the link flops (specification, clock tree budgets)
   * - R10
     - The band's ``clk_core`` flops, hung off the root split, arrived about
       340 ps before the partition flops that they exchange data with. This
       is a hold failure on every shared port that only flat timing shows.
     - serious
     - Band flops and the /4 divider output are delayed to the partitions'
       arrival. The top's tree takes each partition pin with the insertion
       of its timing view.
     - flat timing, both modes, SS and FF, skew report
     - passes: flat timing meets every path in both modes at SS and FF, and the band arrives at 467 to 497 ps, with the partitions' core flops at 461 to 500 ps (make timing-flat and make skew, run B of the clock and shift-mode closure)
   * - R11
     - Only M6 runs east to west over a macro. About 600 free tracks cross a
       data SRAM, against about 1,050 nets when the S2M bus and the hit data
       both crossed the same macro.
     - serious
     - The fill queue and response choice sit in the data column, so at most
       one 512-bit bus crosses each data SRAM. The SRAMs are arranged to
       leave a macro-free band of rows at least 12 um tall along the
       partition.
     - partition global route with zero overflow, congestion map in the run
       record
     - miss: 53 gcells over the adjusted capacity after the first global route on the current netlist (19 at RTL freeze), 51 of them at the eastern data SRAM's back edge, where its own write and read data cross it because their cells are placed east of it; listed in the pending file, and detailed routing closes with no marker (runs: partition routing at the data SRAMs)
   * - R12
     - The top's 8 um port-buffer strips get no taps from the stock tap step,
       which skips rows under 14 um beside a macro, so every top port buffer
       broke the tap distance rule.
     - serious
     - The top's floorplan script places a tap in every strip row, and these
       taps count in the top's instances.
     - early sign-off on the top's placed database
     - early sign-off on the top's placed database runs in CI; taps are checked there
   * - R13
     - The plan said the kit had no timing model for two SRAMs. It has
       typical-only Liberty (218 ps clock to data, 50 ps setup and hold) and
       lacks only simulation models.
     - minor
     - Reworded. The SRAM stage is budgeted at 240 ps with the 10% derate,
       and figures resting on these views are estimates.
     - placed timing at SS
     - placed timing at SS meets at both levels (partition +52.4 ps, top +101.7 ps)
   * - S1
     - The plan did not say when a write address reaches the channel
       relative to the port's ordering. A prefetch issued after the write
       address could reach memory ahead of the write data, bring back the old
       line and install it, and a later demand hit returned stale data.
     - serious
     - The host presents a write address only once the port orders that
       write ahead of every later M2S read of the line and before any later
       demand to it. A later prefetch reads the new data, and one in flight
       is cancelled.
     - bench ``cancel`` (writes mixed with prefetches and demands to one
       line), protocol models (messages)
     - bench runs pass (sign-off bench, commit 447bd82)
   * - S2
     - Reset synchronizers with asynchronous assertion fed functional flops
       that use the reset synchronously. The assertion edge then reached
       them at any point in the cycle, so one register of a transfer could
       clear a cycle before the register taking it, and that path was
       untimed.
     - serious
     - Each synchronizer output is resampled by two plain flops of the
       destination clock, so both edges of every reset are synchronous. The
       minimum reset lengths include these cycles.
     - bench ``reset_sweep`` (each cycle of a transfer between clocks),
       ``reset_core``, ``reset_link``
     - bench runs pass (sign-off bench, commit 447bd82)
   * - S3
     - Link-down only stopped the link clock. Demands in flight waited
       forever, the credits kept their old count, and on restart the link
       side passed stale crossing data into the core.
     - serious
     - ``cxl_link_up`` low is a link reset of that channel: ready low,
       demands in flight answered with error, credits cleared and restored
       when the restarted link side leaves reset, both crossing directions
       qualified. The link clock stops low.
     - bench ``reset_link`` (link-down variant), ``credits_link``
     - bench runs pass (sign-off bench, commit 447bd82)
   * - S4
     - The demand table had one entry per request credit (32), which at one
       demand per core cycle covers only 16 link cycles from acceptance to
       data. The port returns credits when it forwards a request, so the table
       ran out before the credits did, and with a round trip of 28 link cycles
       acceptance fell to about half the required rate.
     - serious
     - The demand table is sized for the request-to-data latency: 64 entries
       cover a port round trip of up to 26 link cycles (finding V1),
       independently of the 32 credits. A demand is accepted only when its table entry and the
       room it needs are reserved.
     - bench ``credits_link`` (early credit returns, long round trip),
       ``workload``
     - bench runs pass (sign-off bench, commit 447bd82)
   * - S5
     - The flag that keeps a channel out of service after a core reset was
       in the core domain and set as the core reset ended. At power-on with
       ``cxl_rst_n`` released first, no link reset was left to clear it, and
       the channel stayed out of service for good.
     - serious
     - The flag lives outside the core reset. It is set on the assertion
       edge of ``rst_core_n`` and cleared while ``cxl_rst_n`` is asserted,
       and the clear wins. At power-on both resets are asserted together for
       their minimum length with ``clk_core`` running, and every release
       order works.
     - bench ``reset_sweep`` (each release order at power-on),
       ``reset_core``
     - bench runs pass (sign-off bench, commit 447bd82)
   * - S6
     - The plan listed ``ahb_hresetn`` among the asynchronous inputs with
       synchronizers, which would bring back the lost first write of R5.
     - serious
     - ``ahb_hresetn`` is a synchronous input of the ``clk_cfg`` domain,
       driven on both edges synchronously to ``ahb_clk`` and timed with the
       AHB budget. Only ``rst_core_n``, ``cxl_rst_n`` and ``cxl_link_up`` are
       asynchronous.
     - bench ``reset_cfg``, bench ``ahb``, early sign-off (port budget on
       ``ahb_hresetn``)
     - bench runs pass (sign-off bench, commit 447bd82)
   * - S7
     - No bench run sends a prefetch from the last tracker entry. The lookup
       takes a candidate only while two entries are free beyond those in
       flight, and allocates the lowest free entry, so a channel holds at
       most 11 prefetches against ``TRACKER_ENTRIES`` = 12.
     - minor
     - The lookup counts one entry beyond the candidates in flight, not two,
       because the registered free pick already leaves out the entry taken
       at the same edge (commit 4e3b3b3). Every entry now carries
       prefetches. The stream_degree burst check then failed on channel 2
       (first prefetch beyond the burst 38 cycles after it, against the
       bench's 24), which finding S8 explains.
     - bench ``full_buffer`` (tracker-entry check, every entry)
     - fixed, ``full_buffer`` passes at 24 and 64 buffer entries (runs:
       last tracker entry)
   * - S8
     - In a burst of one demand per cycle, the issuer's candidates reach
       the lookup about six cycles after the demands to the same lines.
       Their misses are already in flight, and the duplicate filter
       searches the buffer and the tracker but not the demand table, so the
       candidates fill the tracker with prefetches of demanded lines. After
       finding S7 gave the tracker its last entry, the first prefetch
       beyond a 24-demand burst came 38 cycles after it on channel 2.
     - minor
     - Open. The specification sets no time for the first prefetch beyond
       a burst, and throughput is met. Filtering against the demand table
       would be a fifth search port and needs a review of its own. The
       bench's burst window was widened from 24 to 120 cycles, so the run
       still fails if no prefetch follows the burst (runs: bench mutants).
     - bench ``stream_degree`` (burst case)
     - open, found by the bench after the fix of S7
   * - G1
     - ``pf_clock_gate`` was an ICGx1 (46 fF and 320 ps of transition at its
       output). One gate on a 512-flop entry loads it with about 229 fF, and
       even a 56-flop demand-table entry gives about 215 ps of delay and
       430 ps of transition. The gate is also a tree stage that the budget
       did not hold, so gated flops reached about 688 ps on the plan's
       budgets, and the skew within ``clk_core`` on the release layout grew
       from 39 ps to about 127 ps.
     - serious
     - The wrapper takes the ICG drive as a parameter. A gate drives one
       group of 16 to 64 flops with one enable, at drive 2 above 32 flops,
       with no tree below it. The gate is a stage inside the 350 ps core
       tree, and the tree balances the ungated flops to the gated ones.
     - sign-off slew and capacitance at SS; skew report insertion and skew
       within ``clk_core`` with gated flops counted (runs: clock gating)
     - fixed: clock-pin slew 40.8 ps at TT, skew within ``clk_core``
       87.7 ps (SS), partition core 26.1 ps, core insertion 569.9 ps;
       sign-off ``electrical`` passes (runs: clock gating, release 1.2)
   * - G2
     - The host response register (568 flops, one enable) was on the gated
       list. It launches the host outputs, which kept +3.5 ps of flat setup
       at SS. A gate in place of one tree buffer delays it by about 40 ps,
       and the host outputs fall to about -37 ps.
     - serious
     - Port registers, the host response register among them, stay on free
       clocks.
     - flat timing of the host outputs at SS (runs: clock gating)
     - fixed: ports +38.7 ps flat setup at SS, the host outputs no
       longer the worst (runs: clock gating)
   * - G3
     - Port budgets took their reference from the mean arrival of all
       ``clk_core`` flops, and the link tree was placed 40 ps after that
       mean. With 76% of the core flops gated and arriving about 80 ps
       later, the mean moves by about 60 ps. Flat setup of the host inputs
       then goes from +49.2 ps to about -10 ps, and the worst crossing pair
       from 33.5 ps to about 95 ps.
     - serious
     - The link tree takes its reference from the core-side gearbox flops,
       which are ungated. The port budgets were first taken from the port
       registers as well; finding H1 replaced that part.
     - flat timing of the host inputs; skew report crossing table at SS and
       FF (runs: clock gating)
     - fixed: flat timing of all ports passes; gearbox crossing 79.0 ps
       (SS) and 44.0 ps (FF) (runs: clock gating)
   * - G4
     - Registering only ``miss_valid`` while the enable stayed
       ``allocate && pick[i]`` wrote to the wrong entry. Miss A takes entry i
       in cycle c, and i goes out as its M2S tag. The pick moves to j at the
       next edge, so A's ID and address were written into j, and A's line,
       returning with tag i, was answered with the old occupant's ID and
       address.
     - serious
     - The decision, the row and the write data are registered together,
       and the row chosen with the decision is written one edge later. Every
       read that can meet the row in the cycle between takes the staged
       values.
     - bench runs with back-to-back demand misses (miss latency and
       response ID checks), extra bench ``misses``, equivalence of the
       final netlist with the RTL
     - fixed: every bench run passes with logs equal to release 1.1's,
       ``misses`` catches the fault, sign-off ``equiv`` passes (runs:
       release 1.2)
   * - G5
     - Gating the 256 x 3-bit degree table put 256 gates on the tree
       (528 fF, against the 344 fF of the flop clock pins that they replace).
       They draw power on every edge and remove no path, because the
       table's write select is already a register.
     - minor
     - Arrays whose write select is registered and whose entries are too
       small to group keep their hold muxes, and a gate drives at least 16
       flops.
     - synthesized cell count and clock-tree power before and after (runs:
       clock gating)
     - fixed: the degree table keeps its 768 hold muxes and adds no
       gate; partition synthesis 61,216 cells against 81,317, clock power
       9.2 mW against 12.4 mW (runs: clock gating, release 1.2)
   * - H1
     - The fix of G3 took the port budgets from the port registers, but the
       sign-off command counts port delays from the mean arrival of all
       ``clk_core`` registers and wants every register on a port path
       within 30 ps of it. With about two thirds of the core flops gated
       and lagging by a delay d, the mean moves by about 0.64 d, so the
       free-running port registers fall out of that window once d passes
       about 47 ps, well inside the 120 ps skew limit.
     - serious
     - The port budgets stay on the mean of all ``clk_core`` registers.
       The tree keeps the mean of the gated flops within 30 ps of the
       free-running ones at SS and FF, and the skew report judges that for
       each partition. The link tree's delay takes the core-side gearbox
       flops as its reference.
     - skew report, gated offset of each partition at SS and FF; sign-off
       port budgets (runs: clock gating)
     - fixed: gated flops 2.6 ps (SS) and 1.7 ps (TT) ahead of the
       free-running ones (runs: clock gating)
   * - H2
     - At the drives first chosen, an ICGx2 driving 64 clock pins (about
       29 fF) gives about 130 ps of slew at TT before any wire, and an
       ICGx1 on 32 pins about the same, against the 60 ps clock-pin limit
       at TT. At SS the ICGx2 reaches 264 to 306 ps.
     - serious
     - Every gate is an ICGx4 on 23 to 32 flops, 472 gates in all.
     - skew report, worst clock-pin slew at TT (limit 60 ps) and at SS and
       FF; sign-off electrical (runs: clock gating)
     - fixed: 40.8 ps at TT, sign-off ``electrical`` passes (runs: clock
       gating, release 1.2)
   * - H3
     - A gate in place of one leaf buffer level adds about 100 to 165 ps at
       SS, so a tree that takes the gate's clock pin as an ordinary sink
       leaves the gated flops that much late: skew over 120 ps at SS, and
       at FF only about 65 ps less that delay of hold, before derates, on
       the staging register to array paths, which have no logic.
     - serious
     - The tree builder takes each gate with its output net as the
       insertion delay of the gate's clock pin and hangs the gate that much
       earlier, and placement keeps each group around its gate. Hold on
       the staging paths is repaired at FF like every other path.
     - skew report within ``clk_core`` and gated offset at SS and FF;
       sign-off hold at FF (runs: clock gating)
     - fixed: flat hold +6.4 ps at FF, sign-off ``slack`` passes (runs:
       clock gating, release 1.2)
   * - H4
     - Two arrays written one entry at a time were neither gated nor
       listed with a reason: the hit data register (512 flops, loaded in
       the cycle after a read, in the SRAM read stage that sets the cycle)
       and the trainer's write buffer (4 x 54).
     - minor
     - Both are gated directly from their registered enables.
     - synthesized cell count; bench runs
     - fixed, all bench runs pass with logs equal to release 1.1's
   * - H5
     - The fill queue's bypass at the hit read could never be taken: a
       fill read comes two edges after its take, and the slot being read
       is kept out of the free slots from the take on, so no push can be
       staged for it. The 512 muxes served no function.
     - minor
     - The bypass is removed, and the specification says why none is
       needed.
     - bench runs; extra bench ``bypass``
     - fixed, all bench runs pass with logs equal to release 1.1's
   * - O1
     - The first plan sized the core at (13,646 + 4,557) / 0.64 = 28,444
       um2, which holds release 1.2's final cells at exactly 64.0%. Any
       growth from repair or a denser tree at the smaller outline passes
       64%, and a window of 62.5% to 64% held only if the cells shrank.
     - serious
     - The final utilization must lie within one point of 64% (63% to
       65%); a trial placement and global route at the planned outline
       measures the growth before the outline is fixed.
     - trial at 272.97 x 106.65 um; partition flow at the chosen outline;
       the project's floorplan check, bounded on both sides
     - fixed: the trial placed 12,966 um2 of cells against release 1.2's
       13,049, so no growth came from the smaller outline, and the outline
       was set from the refitted rule (267.79 x 106.65 um); the final
       layout of release 1.3 holds 63.7%, and the check fails on release 1.2's 55.8%
       (runs: outline at 64% utilization)
   * - O2
     - The floorplan note's formula and script kept a 22% allowance fitted
       to the free-running netlist: 67.6% of the planned core, over the
       script's stop, and a die of about 30,880 um2, over the new goal.
     - serious
     - The allowance is refitted to the gated netlist in the note and in
       the script, so that formula, script and plan give one outline.
     - floorplan stage at the new outline; the floorplan note's
       derivation against the final figures
     - fixed: 12.4% from release 1.2's figures as the script counts them
       (10,581 um2 synthesized, 13,724 um2 final, 78 um2 of taps, 1,756
       um2 of scan swap and port buffers), taps at 0.25%; the script
       derives the width (4,959 sites) and stops over the die goal; the
       final layout of release 1.3 is at 63.7% against the rule's 64%
   * - O3
     - A partition at its 30,000 um2 goal (die 275.7 x 108.8 um) gives a
       top die of 293.9 x 524.6 = 154,190 um2, over a 154,000 um2 top goal.
     - minor
     - Top goal derived from the partition goal on whole rows and sites:
       154,500 um2.
     - sign-off die_area_um2 at both levels
     - fixed in the limits; the top that the partition at 269.95 x 108.81
       um gives is 288.14 x 524.61 um (151,162 um2)
   * - O4
     - The 106 um minimum height left out the trainer stacks' 0.3 um gap
       and the track offsets; the real figure is 106.4 um. At 395 rows the
       free band is 12.25 um (394 rows stop the script), down from about
       20 um, where release 1.2 overflowed.
     - minor
     - At least 395 rows; aspect changes are taken in width; the overflow
       row leaves the pending list only after a global route of the new
       macro arrangement shows none.
     - global route of the partition at the new outline, with its
       congestion map in the run record
     - partly fixed: 395 rows, width from the rule; the data SRAMs no
       longer stand over the trainer stacks, so the band is not where the
       routes cross. The route stage's global route of release 1.3 still
       leaves 6 gcells over their adjusted capacity by one track each
       (63 in release 1.2), at the low data SRAM's pin edge, so the
       overflow row stays listed; detailed routing ends with no marker
   * - V1
     - Found by the gated-array bench's ``deep`` run, not by a review.
       ``host_req_ready`` keeps one demand table entry in reserve for the
       registered free pick, so at most 63 misses are outstanding and tag
       63 is never used. With each credit returned at once and a round trip
       of 28 link cycles, 1,000 demands take 1,075 cycles: the full rate
       holds to about 25 link cycles, against the 28 that the specification
       gives for 64 entries. Release 1.1's RTL fails the run the same way.
     - minor
     - The ready rule keeps no entry in reserve: a demand that it admits
       allocates two edges later, when the registered pick has seen every
       entry that the free count held.
     - extra bench ``deep``, in the sign-off configuration and make
       sim-gating
     - partly fixed: ``deep`` passes, with all 64 tags in use, but 1,000
       demands take 1,060 cycles at a round trip of 28 link cycles, so the
       full rate holds to 26; the miss is listed in ``signoff/pending``
   * - V2
     - Found at the pins with hits mixed among misses at one demand per
       cycle, held for 8,500 cycles, not by a review. The request choice
       sent a prefetch in every M2S slot that a hit left, so both link
       directions ran full, the response queue filled behind hit data and
       ``cxl_s2m_ready`` fell. Each S2M slot lost that way delayed every
       later line, the demand table filled, and at 64 buffer entries and
       degree 4 a channel accepted 1,970 to 1,999 demands in 2,000 cycles.
     - serious
     - Prefetches also wait while two or more lines are in the response
       queue, so at the full rate the streams settle on plain misses.
     - extra bench ``full_rate_held``; ``make sim-full-rate-size`` at 64
       entries, 8 seeds
     - fixed: 2,000 in every window on every seed at 24, 40 and 64 entries
