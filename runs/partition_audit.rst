Partition constraint audit
==========================

The sign-off checks ``sdc``, ``exceptions``, ``clocks`` and ``constrained``
of the partition are all judged from one audit session for each mode at the
slow corner. In the checks-only sign-off run of 24 December on the layout of
``pf_channel_prev`` (``build/so_audit``, 10,533 s), the ``func``
session and then the ``shift`` session were stopped at the command's time-out,
and all four checks stayed open:

.. code-block:: text

   OPEN  sdc          0 of 1 items passed, 10533 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/menkalinan/build/so_audit/out/timing/func/SS/audit.log

The top's audit session, on 36,000 cells and the partitions' timing views,
finished in 54 minutes.

Slow step
---------

The audit session writes its findings to a table as it goes. When it was
stopped, that table held the constraints as read, the unconstrained
findings, the census of each clock pair, and the first 219 ports of the
port census that had paths (68 of them inputs, the last one
``cxl_s2m0_data[147]``). The port census asks the timer for the paths of
each port in turn, from an input (``find_timing_paths -path_delay min_max
-from PORT``) or to an output (``-to PORT``). It runs once before the
exceptions are applied and once after them. The partition has 1,320
inputs, 1,319 of them not clock sources, and 815 outputs.

Measurement
-----------

We loaded the same libraries (the sign-off's own copies of the sequential
ones), layout, SS parasitics and ``func`` constraints in openroad, with
clocks propagated, on-chip variation and recovery and gating checks on, as
the audit session has them, and timed single searches. Each probe was one
session at 2 threads, and some searches were timed at 1 thread, which is
what the audit session uses.

- Probe A read the database and SS parasitics that the sign-off run had
  made from ``pf_channel_prev``.
- Probe B read ``build/pf_channel/final.def`` and ``final_slow.spef``, the
  current final layout.
- Probe C read the same layout as probe B with the ``shift`` constraints.

.. list-table::
   :header-rows: 1

   * - Step
     - Probe A
     - Probe B
   * - Reading the constraints (with the reference register search)
     - 358 to 374 s
     - 350 s
   * - Full timing update
     - 311 s
     - 267 s
   * - Search from one input, 2 threads
     - 10.8 to 16.0 s (10 inputs)
     - 9.8 to 12.0 s (3 inputs)
   * - Search from one input, 1 thread
     - 20.4 and 35.2 s
     - 16.3 to 22.6 s (5 inputs)
   * - Search to one output
     - 0.0 to 0.1 s
     - 0.0 s

A search costs the same whichever input it starts from. The inputs timed
were CXL data bits on ``clk_link_fwd`` (no reference pin), host, shared and
configuration inputs counted from the reference register, and
``rst_core_n``. With the timer's search debugging on, the filtered arrival
pass from ``cxl_s2m0_data[300]`` found 8 arrivals, so the search itself
ends at once. A profile of three searches in probe A (perf, 25,196 samples)
puts the time into the collection of path ends after it (share of the
samples, callees included):

.. code-block:: text

   66.18%  sta::VisitPathEnds::visitPathEnds
   66.16%  sta::VisitPathEnds::visitClkedPathEnds
   46.62%  sta::VisitPathEnds::visitCheckEnd
   32.82%  sta::PathGroups::makeGroupPathEnds
   31.89%  sta::VisitPathEnds::checkEdgeEnabled

The rest is the second thread waiting. ``PathGroups::makeGroupPathEnds``
visits every one of the 42,997 endpoints with all of its paths, whatever the
``-from`` point is. A ``-to`` search visits only its own endpoint, which is
why outputs cost nothing.

Cause
-----

The endpoints hold 9.57 million paths in probe A and 9.41 million in probe
B, and 14,914 endpoints (probe B) hold 9.28 million of them. An entry of the
demand table is typical (probe A, paths counted by tag with the CRPR pin
masked, then two of the tags):

.. code-block:: text

   u_demand_table.entry_addr[1218]$_DFFE_PP_/D: 2377 paths
      1  default ^min clk_core ^ clk_src clk_core crpr_pin * min
      1190  default ^max clk_core ^ clk_src clk_core crpr_pin * max
      1  default vmin clk_core ^ clk_src clk_core crpr_pin * min
      1185  default vmax clk_core ^ clk_src clk_core crpr_pin * max
      72356 default ^max clk_core ^ clk_src clk_core crpr_pin u_buffer.slot_tracker\[0\]$_DFFE_PP_/CLK max  arrival 1.116173264925635e-9
      72320 default ^max clk_core ^ clk_src clk_core crpr_pin u_buffer.slot_tracker\[11\]$_DFFE_PP_/CLK max  arrival 1.0846649134421682e-9

The late paths differ only in the clock pin of the register that launched
them. With clock reconvergence pessimism removal (CRPR), the timer keeps one
arrival for each launching clock pin unless that arrival can't become the
worst even after the largest credit. Under the 5% early and late derates on
the whole tree that leaves about 1,190 launching registers at each entry.
The derates are the specification's, and CRPR is the timer's own setting in
the sign-off session, so no constraint of ours sets the count.

As a control only, we turned CRPR off in each probe after the measurement
above. The figures are not a sign-off condition.

.. list-table::
   :header-rows: 1

   * - Probe B
     - CRPR on (as signed off)
     - CRPR off
   * - Tags
     - 88,086
     - 5,314
   * - Clock infos
     - 41,410
     - 22
   * - Paths at endpoints
     - 9,412,056
     - 176,830
   * - Full timing update, 2 threads
     - 267 s
     - 10 s
   * - Search from one input, 1 thread
     - 16.3 to 22.6 s
     - 0.4 s

Probe A gave the same picture. The update took 311 s with CRPR and 14 s
without it, and a search from one input took 0.7 s without CRPR at 1 and at
2 threads.

At about 20 s a search and 2 x 1,319 searches, the ``func`` audit needs about
14 hours at its one thread (12 to 26 hours between the fastest and the
slowest search that we timed), against its 60 minutes. In ``shift``
(probe C) the timer held 88,062 tags, 41,400 clock infos and 42,996
endpoints, and a search from one input took 5.5 to 6.0 s at 1 thread (3
inputs). Its 1,314 inputs on ``scan_clk`` then need about 4 hours, also
beyond the time-out. The machine was shared with other runs during all
three probes, so single search times vary by up to a factor of two. The
top's session made about 9,900 searches from its 4,934 inputs within 51
minutes, so under 0.31 s each.

Constructs checked
------------------

None of the partition's constraint constructs changes the cost, which
grows with the paths at the endpoints and not with the start point. We
checked each one that could make a search slow:

- Reference pins. ``at_mean_arrival clk_core`` picked
  ``u_demand_table.entry_id[590]$_DFFE_PP_/CLK`` in probe A and
  ``u_demand_table.entry_addr[1670]$_DFFE_PP_/CLK`` in probe B, and
  ``at_mean_arrival scan_clk`` picked
  ``u_buffer.slot_data[1580]$_DFFE_PP_/CLK`` in probe C. A walk back
  through every timing arc from any of them reaches only the ``clk_core``
  port. No input gates or selects the clock ahead of a reference pin, and
  searches from these inputs end.
- Link clock. The link-down gate and the shift mux lie only on the link
  clock. Ahead of ``cxl_clk`` the walk reaches ``clk_core`` and
  ``scan_mode``, which is held at 0 and has no input delay. The CXL ports
  count from ``clk_link_fwd`` with no reference pin, and their searches
  cost the same as the others.
- Generated clock on the gate. The sign-off session sets the tree as
  built, so ``clk_link`` starts at the gate's CLK pin. A walk back from
  there reaches only ``clk_core`` through the divider flop.
- Exceptions. There are two, a maximum delay and a hold false path from
  the three asynchronous inputs, both by ``-from`` only. No exception uses
  ``-through``.
- Flow-only branches. ``flow_shift_hold`` is unset at sign-off, so the hold
  false path stands, as the constraints intend.

Run
---

No sign-off run was made. With no construct of ours to rewrite, a run with
changed constraints would test nothing, and by the figures above an
unchanged run would spend about 14 hours in the ``func`` audit alone.

Open
----

- The four checks stay on the pending list as a limit of the sign-off
  command (``tool:``), with the figures above and the project's own checks
  standing in.
- A patience of 80 (a time-out of about 27 hours) would cover the slowest
  estimate. That was not tried, and it would add some 18 hours to a whole
  run.
- The ``shift`` figure is an estimate from three searches and the input
  count. No whole audit session was timed in either mode.

Later run: the gated arrays
---------------------------

Release 1.2 clocks the partition's register arrays through gates, and the
array D pins now see only their staged write data. The path census of the
final layout fell from 5.9 million paths at the endpoints to 0.47 million,
and a search from one input from 11.2 to 11.9 s to 0.9 to 1.0 s (run
record 'Clock gating of the register arrays'). In the clean sign-off run of
release 1.2, with the time-out doubled, the ``func`` audit session
finished in 55.9 minutes and the ``shift`` session in 49.5, and ``sdc``,
``exceptions``, ``clocks`` and ``constrained`` all passed. The four
``tool:`` rows were removed.
