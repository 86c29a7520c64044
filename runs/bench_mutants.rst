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
