Bench: full buffer, hit classification, link timing and SRAM models
===================================================================

Full-buffer run
---------------

The full-buffer run failed on every channel with the sign-off bench:

.. code-block:: text

   BENCH FAIL cycle 1652: channel 0 had no buffer hit, so the full buffer was not tested
   channel 0: 1300 accepted, 1300 answered (0 err), 0 hits, 1300 misses, 0 attached
   channel 0 port: 1315 requests, 15 prefetches, lowest credit count 15

Its first phase offered one demand per cycle to short streams, and every
demand missed. Demands go ahead of prefetches at the request arbiter, so
the misses took every link slot and 15 prefetches left in 1,750 cycles. The
buffer never filled, and the run never reached the state that it was
written for. The design follows the specification here. The stimulus was
wrong.

At one demand per cycle a buffer can gain no lines at all, because each
prefetch needs a link slot that a demand left free, and a demand leaves one
free only by taking a line. We changed the stimulus, not the check:

- the streams fill the buffer at one demand every two cycles for 800 cycles,
  then pause for 60 cycles so the fills in flight land;
- the second phase runs at one demand per cycle, first to the lines of the
  filling phase (newest first), then 70% to the newest prefetched lines with
  writes and snoops, while the streams keep filling.

The check that every channel has hits stays, and so does the data check of
every answer. A new check shows that the buffer was full when the second
phase began: each channel must hit at least ``BUFFER_ENTRIES`` (24) lines in
that phase that were taken on S2M more than 16 cycles before it. Each such
hit proves an entry that held its line at the start of the phase.

With a filling phase of 500 cycles the new check failed on two channels
(23 and 22 such hits, four-state simulator), so it is seen to fail. With 800
cycles:

.. code-block:: text

   [2012] channel 0: 24 hits in the hit phase to lines taken before it, 89 hits in all
   [2012] channel 2: 24 hits in the hit phase to lines taken before it, 82 hits in all

.. list-table::
   :header-rows: 1

   * - Channel 0 figure
     - Before
     - After
   * - Prefetches sent
     - 15
     - 196
   * - Buffer hits
     - 0
     - 89
   * - Hits to lines taken before the hit phase
     - (not checked)
     - 24 of 24 entries
   * - Worst hit latency
     - (none)
     - 5

Hit or attached
---------------

The scoreboard took the oldest prefetch of the line with the right version
as the source of a demand's data. When a line had been prefetched, hit and
prefetched again, a demand that attached to the second prefetch was counted
as a hit of the first, with the latency of a memory round trip. The cancel
run reported ``hit_latency_cycles 24`` for one such demand. The scoreboard
now applies the contract's rule: a copy in flight at the acceptance whose
data was taken before the answer makes the demand attached, and only without
one is the newest copy taken before the acceptance a hit. Both cancel seeds
now give a worst hit of 5 cycles in Verilator (73 hits and 98 attached with
seed 1, 79 and 87 with seed 2).

Link port timing
----------------

``tb/pf_link_timing_check.sv`` asserts on every channel that the M2S outputs
and the port model's S2M, snoop and credit inputs change only in the core
cycle after a rising ``cxl_clk`` edge, which the top's two-cycle relation
for the link pins needs. It was seen to fail on two bad inputs, each a
temporary copy of a bench file, in the four-state simulator:

.. code-block:: text

   M2S tag fed to the check one core cycle late:
   BENCH FAIL cycle 48: channel 0 M2S outputs changed in a core cycle that does not follow a rising cxl_clk edge
   credits driven one core cycle after the link edge:
   BENCH FAIL cycle 322: channel 3 port model changed S2M, snoop or credit inputs away from a rising cxl_clk edge

Neither copy is in the repository. Every run passes with the check in both
simulators.

SRAM models
-----------

The kit's models of ``fakeram_256x64`` and ``fakeram7_256x32`` OR a write
into the row. ``sim/fakeram_256x64.sv`` and ``sim/fakeram7_256x32.sv`` write
the row, with the kit's pin names and the read timing of the other two
models, and ``make sim`` now uses all four project models. All 11 runs of
``make sim`` pass in the four-state simulator, and ``cancel`` with seed 2 as
well.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``--only design,bench``, top
     - design PASS; bench 12 of 12 runs pass (16 of 17 items), the one
       failure being the pending row of ``full_buffer``, which now passes
   * - Run times in Verilator
     - 6.5 s for all 12 runs, longest ``workload`` 1.2 s
   * - ``--only coverage``, top
     - PASS, lines 99.5% (1,461 of 1,468), branches 98.7% (525 of 532)

Not done or not checked
-----------------------

- Mutants were not judged. The top-level run (``--only mutants``) built its
  mutated design and ran the bench with no mutant on, but its proofs had not
  finished after 25 minutes and the run was stopped. The partition's
  mutants were not started. No survivors are known yet.
- The bad inputs of the link timing check were run in the four-state
  simulator only, not in Verilator.
- The full buffer is shown at the start of the second phase. A replacement
  in that phase is inferred from it, not observed at the pins.

Surviving mutants
=================

The top-level mutant check caught 16 of 30 mutants drawn over all modules and
9 of 20 in control logic, against bars of 26 and 14. Most survivors change
which prefetches are sent, when, or what the status counters and the DCT
hold, and the bench checked data and latency alone. We added checks and
runs of existing tests, left every earlier check in place and changed no RTL.

New checks
----------

- **STAT counts.** Every run without a reset after its power-on (workload,
  cancel, full_buffer, stream_degree, ahb) reads all nine STAT registers of
  every channel after a drain. Demand, miss, hit (demand minus miss),
  pf_useful (equal to hit), pf_issued and error must equal the bench's own
  counts. The ahb run also requires train_dropped to be zero for streams at
  one demand every four cycles.
- **Divider hold.** At every power-on, ``cxl_clk`` must stay low from 8 core
  cycles after both resets are asserted until the first release.
- **Duplicate prefetch.** The port model fails a prefetch of a line while
  another prefetch of that line is unanswered.
- **Attach rule.** A demand that goes out as its own miss although its line
  had a sent, uncancelled prefetch with no attached demand fails the run
  (with margins for the send, for cancels and for outages, as
  *Verification* gives them).
- **Degree by hash.** The useless requesters of stream_degree now share hash
  0xDA, and a fresh stream of hash 0x5A, one bit apart, must still see its
  first prefetch within 8 demands while 0xDA is at degree 0.
- **Delta patterns.** Two streams per channel with alternating strides (2, 4
  and 1, 3), whose delta pairs fall in all four DCT banks. With the DCT on,
  at least 60% of their demands must meet a prefetch (25 of 32 on every
  channel). With ``dct_enable`` clear, none may be prefetched.
- **Entries stay valid.** full_buffer writes 16 lines that no channel holds
  between its filling and hit phases.
- **Attached lines together.** On every channel, the port withholds the
  prefetch data of a trained page until two demands are attached to it, then
  returns it two lines per link cycle.

Each new check was seen to fail: the STAT check on mutant 98, the divider
hold on 7, the duplicate prefetch on 2, the degree by hash on 26, the pattern
share on 8, 15 and 101, the full-buffer writes on 29. The dct_enable and
train_dropped checks were seen to fail on a temporary copy of the bench
(CONTROL written 0x3 instead of 0x1, and six streams at one demand per
cycle), which is not in the repository:

.. code-block:: text

   BENCH FAIL cycle 6708: 144 prefetches for delta-pattern streams with CONTROL.dct_enable clear
   BENCH FAIL cycle 2588: channel 3 STAT train_dropped 160 for a stream at one demand every four cycles

Before the cancel log of the attach rule took every host write, not only
writes to lines with a prefetch in flight, the rule also failed mutants 12
and 15 in the cancel runs. That version could not tell a prefetch cancelled
while it waited from a missed attach, so we narrowed it, and 12 survives.

Results
-------

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
     - Bar
   * - All modules
     - 16 of 30 (53%)
     - 22 of 30 (73%)
     - 26 (85%)
   * - Control logic
     - 9 of 20 (45%)
     - 11 of 20 (55%)
     - 14 (70%)

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
   * - 2
     - lookup ``candidate_tracker_match``, one entry address bit stuck
     - caught, duplicate prefetch (reset_cfg)
   * - 7
     - ``divider_hold`` stuck at 0
     - caught, divider hold (every power-on)
   * - 8
     - trainer ``bank_read[0]`` stuck at 1
     - caught, pattern share (stream_degree)
   * - 15
     - DCT ``bank_select[0]`` stuck at 0
     - caught, pattern share, 18 of 32 on channel 0
   * - 26
     - requester hash bit 7 stuck at 0
     - caught, degree by hash
   * - 29
     - ``write_buffer_match`` stuck at 1 for one entry
     - caught, full-buffer writes (23 of 24 entries)
   * - 98
     - STAT low-half flag inverted
     - caught, STAT counts (hit read 1,507,416)
   * - 101
     - ``core_dct_enable`` stuck at 0
     - caught, pattern share (0 of 32)
   * - 25
     - DCT bank 3 write data bit 37 inverted
     - no observable change: bit 37 lies in the spare field of a DCT
       entry, which no read uses
   * - 6
     - ``tag_pinned`` loses ``!rst_n`` in its clear
     - no observable change: the clear also acts while ``service`` is low,
       and the same reset clears ``service``, so ``tag_pinned`` is cleared
       one cycle later, well within the 16-cycle reset
   * - 90
     - ``evict_pointer`` moves on fills to free entries
     - the contract leaves the replacement choice free among unmatched
       entries, so no pin check applies
   * - 0
     - gearbox ``lines_pending`` bit 1 inverted
     - survives: changes when ``cxl_s2m_ready`` falls near a full response
       queue, which no run reaches
   * - 1
     - response ``tracker_pick`` picks several attached lines
     - survives: the attached-lines test returns two lines per link cycle,
       but no run holds two attached lines waiting for the host port in
       one cycle
   * - 3
     - tracker ``entry_sent[2]`` stuck at 0 (channel 2)
     - survives: the attach rule covers it, but no run attaches a demand
       to tracker entry 2 of channel 2
   * - 12
     - arbiter sends a cancelled waiting prefetch of entry 6
     - survives: in these runs the prefetch leaves within 16 cycles of its
       cancel, inside the margin of the attach rule (it was caught before
       the margin covered every write)
   * - 5, 109
     - DCT request queue ``push_learn``, ``batch_useful[2]`` stuck
     - survives: learn requests and useful counts are seen only through
       prediction and degree rates
   * - 9, 91, 104, 110
     - trainer SRAM address bit, ``buffer_match``, ``bank_read``,
       ``insert_allowed``
     - survives: each loses or aliases a training update in a case that
       the streams do not reach
   * - 92, 106
     - issuer ``degree_table`` reset, accuracy ``queue_hash`` bit
     - survives: the degree of another requester changes, and no run
       compares degrees per requester
   * - 94, 97
     - fill queue ``slot_ready`` and ``push_onehot``
     - survives: both need a write to a line waiting in a nearly full fill
       queue and a later demand to it

Not done
--------

- The sign-off bars are still missed. The next tests are a directed write
  to a line waiting in the fill queue under a hit burst (94, 97), two
  attached lines waiting behind hit data (1), degrees read back per
  requester after batches (92, 106, 109), and attach cases spread over all
  tracker entries of every channel (3).
- The partition's own mutant check (``signoff/pf_channel.toml``) was not
  run.
- All twelve runs pass on the RTL (``--only design,bench``: 16 of 16 items,
  about 6 s for all runs in Verilator).
