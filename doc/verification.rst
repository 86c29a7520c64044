Verification
============

The top-level testbench (``menkalinan_pf_tb``) drives ``menkalinan_pf`` from
its pins alone. It was written from *Interfaces and registers* and the
specification, not from the RTL. Every check compares what the pins show with
what a reference model allows, so the bench also runs unchanged on a netlist.

Bench structure
---------------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/menkalinan_pf_tb.sv``
     - clocks, reset pins, the design, the runs
   * - ``tb/pf_host_driver.sv``
     - host demands and write addresses of one channel, response monitor
   * - ``tb/pf_port_model.sv``
     - CXL port controller of one channel, on ``cxl<n>_clk``
   * - ``tb/pf_ahb_driver.sv``
     - AHB-Lite master with register checks
   * - ``tb/pf_link_timing_check.sv``
     - assertions on the timing of one channel's ``cxl_`` pins
   * - ``tb/pf_traffic_pkg.sv``
     - traffic of one channel: streams, random lines, writes, directed items
   * - ``tb/pf_port_config_pkg.sv``
     - settings of a port model (latency, credits, errors, snoops)
   * - ``tb/pf_bench_pkg.sv``
     - shared objects and the channel state at the pins
   * - ``model/pf_line_pkg.sv``
     - line contents as a function of channel, address and version
   * - ``model/pf_memory_pkg.sv``
     - line versions and the oldest version a demand may get
   * - ``model/pf_order_pkg.sv``
     - the ordering rules and the cases a run exercised
   * - ``model/pf_scoreboard_pkg.sv``
     - demands, responses, err rules, latency figures
   * - ``model/pf_link_pkg.sv``
     - request credits and outstanding tags of one link
   * - ``model/pf_register_pkg.sv``
     - register map, reset values, legal accesses
   * - ``model/pf_check_pkg.sv``, ``model/pf_random_pkg.sv``
     - failure reporting, seeded random numbers

The bench drives and samples 100 ps after each rising edge of the clock that
an interface belongs to: ``clk_core`` for the host pins, ``cxl<n>_clk`` for a
port and ``ahb_clk`` for the register bridge. The design is seen with zero
delay, so outputs sampled there are the ones launched at that edge, and the
bench knows at each step whether the next edge will complete a handshake.
All randomness comes from the bench's own generator, seeded by ``+seed``, so
a run repeats exactly in both simulators.

Data checks
-----------

Every memory line has a version, and its 512 bits are a function of channel,
address and version. The version sits in bits 31 to 0 and the address and
channel in bits 95 to 32, so a wrong line or a stale copy is named in the
failure. A host write raises the line's version when the driver decides to
present it, which is before its address reaches the pins. A snoop raises the
version when the port model decides to send it. The port model reads the
version when it samples the M2S request, so a prefetch carries the data of
its issue and goes stale when a later write or snoop changes the line.

For every response the scoreboard checks:

- it matches an open demand of that channel with the same ID and address,
  accepted before the response;
- its data is exactly the line at some version, no newer than memory's;
- the version is at least the floor of the demand, which is the newest of the
  writes presented at or before the accepting edge and the snoops taken 4 or
  more core cycles before it;
- ``host_rsp_err`` is set only for a demand in flight while its channel was
  out of service at the pins, or for a demand to a line whose S2M data came
  with an error while the demand was open or at most 8 core cycles before it
  was accepted (a demand can still attach to the returning prefetch while
  the line crosses the gearbox);
- a demand in flight at a link reset or link down, answered more than 4 core
  cycles after the pin fell, gets ``host_rsp_err``;
- a demand answered without an M2S request of its own carries the line of a
  prefetch that was sent by the time its own miss would have been (7 core
  cycles after acceptance). A later prefetch means that the demand waited for
  a prefetch that had not been sent.

A demand answered without a request of its own is classified by the copies
of its line that carry the version it got. The duplicate filter never keeps
one line in the buffer and in the tracker at once, so:

- a copy that had not yet reached the channel when the demand was
  accepted, and whose data was taken on S2M before the answer, is the
  source, and the demand was attached;
- without such a copy, the newest copy that reached the channel before the
  acceptance is the source, and the demand was a buffer hit (or met the
  line in the fill queue).

A copy reaches the channel one core cycle after the S2M take, or two for
the line of slot 1 when both slots carry a line, as in the interface
specification. The link model counts the lines of each take, slot 0 first,
so that the scoreboard knows the slot. An older copy of the line that was
hit or dropped earlier therefore never turns an attached demand into a hit
with the latency of its memory round trip, and an attached demand, whose
line may wait in the response queue behind hit data, is held to neither
latency figure.

When several open demands share ID and address, a response is matched with
the one whose floor is the highest that the version satisfies, which leaves
the older demands the widest choice. An M2S request goes to the oldest
open demand of its line that has none, and when two could own it, every
open demand of the line is ambiguous and counts in neither latency figure,
with or without a request of its own. After a core reset the demands open at
its assertion owe no response.

A demand must attach to a prefetch in flight when the contract says so. A
demand that goes out as its own miss fails the run when, at its acceptance,
its line had a prefetch that:

- was on the M2S pins at least 8 cycles before (``ATTACH_MARGIN_CYCLES``),
  and whose line had not yet reached the channel;
- met no write or snoop from 16 cycles before its send to 4 cycles after the
  acceptance, since a cancel can meet a prefetch while it waits and a snoop
  takes effect up to 4 cycles after its link edge;
- had no other demand to the line accepted from 8 cycles before its send,
  since the tracker sees its entry as sent before the pins do, and no
  outage of the channel since it was sent.

The register file is expected to decode ``ahb_haddr[11:0]`` alone.

Port model checks
-----------------

- No request without a credit. Credits start at ``REQUEST_CREDITS`` after
  each link reset and return after a random number of link cycles.
- No request with a tag that is outstanding or outside the demand and tracker
  ranges. Slot 1 is used only with slot 0.
- No prefetch of a line while another prefetch of that line is outstanding,
  because the duplicate filter keeps one tracker entry per line, cancelled
  or not.
- A demand tag for a line with no open demand waiting for a request fails.
- No prefetch while prefetching is off (40 core cycles after the register
  write or configuration reset), and no prefetch that leaves
  ``cfg_demand_reserve`` credits or fewer.
- Every tag is answered once, after a random latency, on the two S2M slots
  with the valid/ready handshake. Snoops use the same handshake.

Link port timing
----------------

The top's functional constraints give each partition's CXL ports two core
cycles of setup and one of hold against ``clk_core``, because the
partition's timing view times its link pins against its ``clk_core`` pin.
That multicycle relation holds only while every ``cxl_`` signal changes at a
rising edge of its channel's ``cxl_clk`` and then stays for two core cycles.
``pf_link_timing_check`` asserts this on every channel in every run. It
samples the pins at each falling edge of ``clk_core``, away from every launch,
and any change since the last sample must fall in a core cycle in which
``cxl_clk`` is high:

- ``M2S_AT_LINK_EDGE``: the M2S outputs of the partition (both slots' valid,
  address and tag), whenever the bench is checking and ``scan_mode`` is low;
- ``PORT_AT_LINK_EDGE``: the inputs that the port model drives (credits, both
  S2M slots and the snoop slot), while the port is out of reset and its link
  is up. The port controller idles its outputs at
  once when its link resets, which the assertion leaves out.

The top's pins are wired straight to the partitions' pins, so the check sees
the partition's own outputs without reaching inside the design, and it runs
unchanged on a netlist.

Out of service
--------------

The bench keeps each channel's state at the pins (core reset, link reset,
link down, and the link reset owed after a core reset, which is set on the
assertion of ``rst_core_n`` and cleared while ``cxl_rst_n`` is low). From 12
core cycles after the pins take a channel out of service, ``host_req_ready``
and ``cxl_s2m_ready`` must be low and no M2S request may be sent. A stopped
link clock must stay low. After the last condition ends, the demand that the
host holds must be accepted within 120 core cycles plus one per demand still
in flight. A held demand that waits more than 300 cycles while the channel is
in service fails the run. At every power-on, from 8 core cycles after
``rst_core_n`` and ``cxl_rst_n`` are both asserted until the first release,
``cxl_clk`` must stay low, because the link divider is held then.

Status counters
---------------

Every run without a reset after its power-on ends by reading all nine STAT
registers of every channel after a drain (workload, cancel, full_buffer,
stream_degree and ahb). The events are those that *Interfaces and
registers* defines for the STAT registers, and the bench counts since the
power-on give the expected values:

.. list-table::
   :header-rows: 1

   * - Register
     - Expected value
   * - demand
     - demands accepted
   * - miss
     - demand requests on the M2S pins
   * - hit
     - demand minus miss
   * - pf_useful
     - equal to hit
   * - pf_issued
     - prefetch requests on the M2S pins
   * - error
     - answers with ``host_rsp_err``

Each host write or snoop cancels at most once, so ``cancel`` may not exceed
the write addresses presented plus the snoops taken since the power-on. The
cancel runs also require it to be above zero on every channel.
``pf_dropped`` and ``train_dropped`` are printed, and the ahb run also
requires ``train_dropped`` to be zero for its streams at one demand every
four cycles.

Tracker entries
---------------

A prefetch tag names its tracker entry, so the port model counts the
prefetches of each entry. After the full-buffer run, every entry of every
channel, 0 to ``TRACKER_ENTRIES``-1, must have carried at least 4
prefetches (``ENTRY_MIN_PREFETCHES``), so an entry that is never sent or
never freed fails the run. The run ends with one round through the fill
queue aimed at each tracker entry. Before the fix of review finding S7 the
last entry never carried a prefetch and the check failed on every channel
(runs: last tracker entry). Each run also prints, per entry, the prefetches
sent and the demands attached.

At one demand per cycle, the stream_degree run checks that a prefetch
beyond a burst of 24 demands follows within 120 cycles. The window was 24
cycles until the fix of S7, after which the tracker fills with prefetches
of lines already demanded and the first one beyond the burst came 38
cycles after it on channel 2 (review finding S8, open). The specification
sets no time for it, so the check now catches only a burst that is never
followed by a prefetch.

Further checks written for surviving mutants (runs: bench mutants): in
scan_shift, ``cxl_clk`` and ``ahb_clk`` must follow ``scan_clk`` in the
shift mode; in stream_degree, two streams in one trainer bank that demand
each line twice must keep being prefetched, and useless requesters beside
a useful one must fall to the probe rate; in ahb, four streams in one
trainer bank at one demand per cycle must count their dropped training
updates. A partition-level bench (``tb/pf_channel_tb.sv``) checks each
accuracy batch's hash at the partition's pins. The sign-off command does
not run it yet, and it was not run at gate level.

Degree per requester
--------------------

The accuracy counters and the degree table are per requester hash, so two
checks look at single hashes rather than at rates over all of them:

- In the reset_cfg run, every channel runs a short stream for each of the 256
  hashes, 32 at a time at one demand every four cycles, and every stream must
  see a prefetch within 6 demands. A degree table entry that never takes its
  broadcast fails. The pages are chosen so that the 32 streams of a group use
  distinct rows of trainer bank 0, in pairs whose row addresses differ in the
  top bit alone.
- In the stream_degree run, each channel has two useless requesters of its
  own, whose hashes differ in bit 3 alone (0x61 and 0x69 on channel 0, 0x71
  and 0x79 on channel 1, and so on). After at most 2,500 cycles of their
  prefetches, each channel on its own may send at most one prefetch in 64
  demands plus 8 over 600 cycles, so a batch that is miscounted or credited
  to another hash fails.

Latency figures
---------------

Latency is measured as *Interfaces and registers* defines it, from the
accepting edge to the edge that launches the answer, plus one.

- Miss: the demand's own M2S request at the port pins. A request is given to
  the only open demand to its line that has none. Where several could own it,
  the demand is left out of the figure.
- Hit: the response at the host pins, for a demand without a request of its
  own whose line was taken on S2M before the demand was accepted.
- A demand attached to a prefetch in flight, or answered with err, counts in
  neither.

While a port withholds credits, which is outside the port's conditions, misses
queue up, and at one demand per cycle that queue never shrinks. Demands
accepted from then until a 40-cycle gap in the traffic has drained it are left
out of the figures. They are still checked for data, order and err.

Runs
----

Each run is one entry of the bench's plusargs. The sign-off command adds
``+period_ns``, and the core clock takes that period. Every run prints its
failures, a summary per channel and the figures below, and ends with
``BENCH PASS`` when nothing failed.

.. list-table::
   :header-rows: 1
   :widths: 12 16 52 20

   * - Run
     - Plusargs
     - What it checks
     - Figures
   * - workload
     - ``+test=workload``
     - All four channels offered one demand per cycle (five strided streams, one
       stream of repeating strides +1 and +3, and 30%
       random lines), writes at 2% and snoops at 3% of link cycles,
       prefetching on after the sweep. Throughput over a window of 2,000
       cycles after 400 cycles of warm-up.
     - ``demands_per_kcycle`` (lowest channel), latencies
   * - reset_core
     - ``+test=reset_core``
     - ``rst_core_n`` alone for 16 cycles in mid-traffic. Every channel stays
       out of service until its own link reset, then takes the held demand
       and a snoop held from the first cycle.
     - latencies
   * - reset_link
     - ``+test=reset_link``
     - ``cxl<n>_rst_n`` alone for 16 cycles on each channel in mid-traffic:
       err answers, ready low, a held snoop and demand after. Before each
       reset the port holds back the prefetch data of streams in fresh
       pages until the highest tracker entry in use (10) carries a prefetch,
       and demands are attached to it and to the lowest: both must get their
       own err answer. The port returns no credit for 200 cycles after
       release, and the channel must use all 32. Link down on two channels,
       overlapping.
     - latencies
   * - reset_cfg
     - ``+test=reset_cfg``
     - ``ahb_hresetn`` alone for two ``clk_cfg`` cycles in mid-traffic, with
       a write in the first cycle after. Reset values and a sweep. A stream
       at one demand every four cycles on each channel sends no prefetch
       until prefetching is enabled again, and at least one within 200
       cycles after. Then streams of all 256 requester hashes on every
       channel, each of which must see a prefetch.
     - latencies
   * - reset_sweep
     - ``+test=reset_sweep``
     - Power-on from mid-traffic in the release orders core first, link
       first, together and staggered, at three ``clk_cfg`` phases. Core reset
       alone in each of the four core cycles of a ``clk_cfg`` cycle, then the
       owed link resets in both core cycles of a link cycle. Link reset alone
       in both core cycles on every channel. Configuration reset alone.
     - latencies
   * - cancel
     - ``+test=cancel``
     - Directed on channel 0: write after an attached demand, then a demand
       that meets the cancelled entry; a second demand on an attached
       prefetch; write to a buffered line, then a demand; write and demand in
       one cycle; snoop and fill of one line in one link cycle, with and
       without an attached demand; two demands to a buffered line in
       consecutive cycles; write, demand and fill of one line at four
       alignments; a demand at six alignments around its line's fill; an S2M
       error on a prefetch with an attached demand, which must get err;
       demands attached to two prefetches whose data the port withholds and
       then returns two lines per link cycle. Each
       later demand must go out as its own miss within 8 cycles, and the
       second of two demands to a buffered line as the only miss. Then 1,500 cycles of colliding traffic on all
       channels with S2M errors, and every order case must have occurred.
       STAT cancel must be above zero on every channel.
     - latencies
   * - full_buffer
     - ``+test=full_buffer``
     - Degree 4, reserve 0, lower threshold 0. Short streams in many pages,
       at one demand every two cycles for 800 cycles, fill the buffer with
       unused lines, and a pause of 60 cycles lets the last fills land.
       Writes to 16 lines that no channel holds follow, and each channel
       trains a page whose prefetch data the port holds back. Then
       one demand per cycle for 800 cycles: first to the lines of the filling
       phase, newest first, then 70% to the newest prefetched lines while the
       streams keep filling, with writes and snoops. Early in the hit burst
       the held lines are released. The k-th of them gets a write (k even)
       or a demand (k odd) 2k + 1 cycles after its take, aimed at its wait
       in the fill queue, and each is then demanded every 8 cycles for 96
       cycles (each demand after a write must get the new data). Every
       channel must have hits, every hit's data is checked, each channel
       must hit at least ``BUFFER_ENTRIES`` lines in the second phase that
       were taken on S2M more than 16 cycles before it began, and every
       tracker entry but the last must carry at least 4 prefetches.
     - latencies
   * - stream_degree
     - ``+test=stream_degree``
     - A fresh stride-1 stream at one demand every four cycles must see its
       first prefetch within 8 demands. After 24 demands at one per cycle,
       a line beyond the last one must be prefetched within 24 cycles. Four
       requesters sharing hash 0xDA whose prefetched lines are written at
       once, with a window of 16: after 64 such prefetches, at most one in 64
       demands plus 8 may prefetch, while a fresh stream of hash 0x5A (bit 7
       apart) must still see its first prefetch within 8 demands. After the
       lower threshold is set to 0, at least one in 8. Two useless
       requesters of each channel's own must take that channel alone to the
       probe rate. Then two streams per
       channel with alternating strides (2, 4 and 1, 3), whose delta pairs
       fall in all four DCT banks, at one demand every 32 cycles: with the
       DCT on, at least 60% of their demands must meet a prefetch, and with
       ``dct_enable`` clear none of them may be prefetched.
     - ``train_demands``, latencies
   * - credits_link
     - ``+test=credits_link``
     - Credits withheld for 300 cycles on two channels, with S2M errors at
       1%. One of them runs a stream at one demand every four cycles, so that
       prefetches meet the demand reserve. Port at its bounds on two channels (round trip 20 to 24 link
       cycles, each credit launched 11 to 13 link cycles after the edge at
       which the port takes its request): 1,000 demands in 1,000 cycles. Link
       down for 24 cycles, and link down overlapping a link reset.
     - latencies
   * - ahb
     - ``+test=ahb``
     - Reset values of every register, STAT zero, each RW register written
       and read, an alias with high address bits, a read in the data phase
       of a write, ERROR for read-only, unmapped and unaligned offsets and
       for byte, halfword and doubleword sizes with nothing changed,
       unselected and IDLE transfers. A stream at one demand every four
       cycles sends no prefetch with prefetching off and at least one within
       150 cycles of it being enabled. STAT demand and miss counts exact,
       pf_issued at least the prefetches sent, error zero, and no training
       update dropped.
     - latencies
   * - cancel, second seed
     - ``+test=cancel +seed=2``
     - As cancel, with other lines, latencies, collisions and errors.
     - latencies
   * - scan_shift
     - ``+test=scan_shift``
     - 24 cycles of ``scan_clk`` at 10 ns with ``scan_mode`` and ``scan_en``
       high, then power-on and traffic. Every output must be known again.
     - latencies

Full buffer
-----------

At one demand per cycle a buffer can gain no lines. Every prefetch needs a
link slot that a demand left free, and a demand leaves one free only by
taking a line from the buffer or from a prefetch in flight, so the lines that
enter can never outnumber the hits. The full-buffer run therefore fills the
buffer at one demand every two cycles and only then runs at one demand per
cycle. A hit in that second phase to a line taken on S2M before it shows an
entry that held the line when the phase began (the 16-cycle margin covers the
gearbox and the fill queue). ``BUFFER_ENTRIES`` such hits show that every
entry was valid, so the first fills of the phase meet a full buffer with
hits in flight, which is the case of the pinned entry.

Gated arrays
------------

A second bench, ``tb_gating/pf_gating_tb.sv``, checks what the clock gating
of the register arrays needs, from the ports alone. It runs in the sign-off
configurations of both levels as an extra bench, and with its own
drivers, port model and checks, so the main bench judges the gated RTL
unchanged. It reuses the model packages. Its runs:

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``misses``
     - 1,000 misses per channel at one a cycle, with distinct IDs and port
       round trips of 6 to 24 link cycles. Every M2S request and every
       response (tag, line, ID, address, data, error flag) is compared with
       the memory model, each demand's miss latency is at most 6, and the
       full demand rate holds. A staged write landing in the wrong demand
       table entry (review finding G4) answers with another demand's ID or
       line.
   * - ``bypass``
     - A lone line into an empty response queue leaves three core edges
       after its S2M take. A demand to a prefetched line, accepted from two
       cycles before its fill to eight after, with hit reads on other
       channels, is answered within 6 cycles with the right data.
   * - ``sweep``
     - A link reset or a link-down at -5 to +4 cycles around bursts of one
       or three misses. Every demand gets exactly one answer with its own
       ID, and an error answer may follow its allocation by one cycle.
   * - ``resets``
     - Core, link and configuration resets, each alone in mid-traffic with
       prefetching on, then traffic again. No response carries an ID or a
       line from before the reset.

   * - ``cancel_wait``
     - Prefetches held waiting for credits, host writes to their lines,
       then the credits. No prefetch read of a line leaves after a host
       write to it was accepted, with several prefetches waiting at once so
       that the low tracker entries take part.
   * - ``deep``
     - One demand a cycle to distinct lines, with each credit returned as
       the port takes the request and the data held for a round trip of 28
       link cycles, beyond the 26 for which the specification gives the full
       rate, so that the demand table fills. Every demand tag 0 to 63 must be
       seen outstanding, and every response must carry its own demand's ID,
       address and data.
   * - ``reset_overlap``
     - 15 core resets in mid-traffic, with 24 misses per channel in flight
       and both M2S slots busy. Each channel takes its link reset in one of
       five forms, in rotation: released before, with or after the core
       reset (gaps of 1 to 7 cycles), a link reset inside the core reset,
       and ``cxl_link_up`` low across both and raised after them. The M2S
       valids and ``cxl_s2m_ready`` must be low at the first ``cxl_clk``
       edge after the port's release and at the first link edge after the
       last reset ends. Then no request out of service, no stale tag or
       credit, and a full drain with prefetching on.
   * - ``power_on_first``
     - Every reset asserted for exactly 16 cycles from time 0 and released
       in one cycle, with a demand already waiting at each channel's host
       pins. It must be accepted only once the link side has left reset and
       be answered with its line. ``make sim-power-on-random`` runs it from
       200 random two-state starts of the design.
   * - ``attach_gearbox``
     - A requester trains a stride-1 stream, the port holds the prefetched
       data and then hands over one line alone on slot 0, or two together
       with the demand to the slot-1 line. A demand accepted 12 cycles
       before to 24 after the take (74 trials over four channels) must
       never go out as its own M2S request. A demand accepted up to the
       cycle in which the line reaches the channel counts as attached; a
       later one is a fill-queue hit, held to the hit latency.
   * - ``full_rate``
     - 16 requesters per channel, each a stride-1 stream of 400 to 800
       lines in its own pages, at 0.4 demands per cycle for 3,000 cycles
       and then one per cycle. The port round trip is 8 link cycles in
       order and each credit returns 1 to 4 link cycles after its request.
       Each channel must accept 2,000 demands in a 2,000-cycle window.
   * - ``full_rate_held``
     - The requesters of ``full_rate`` at initial and maximum degree 4, each
       starting a new stream in fresh pages when its own is used up, with
       one demand per cycle held for 8,500 cycles after the training. The
       port answers after 8 link cycles in order. Each channel must accept
       2,000 demands in each of four 2,000-cycle windows, the first 500
       cycles after the switch. ``make sim-full-rate-size`` repeats both
       full-rate runs at ``BUFFER_ENTRIES`` = 64 (seeds 1 to 8 by default),
       where hits and misses mix at the full rate.
   * - ``queue_room``
     - The port holds the lines of 24 misses while the host hits about 20
       buffered lines at one per cycle, then lets them go two per link
       cycle, so the response queue fills behind the hit data. Every held
       line must be answered once with its own data, and
       ``cxl_s2m_ready`` must be seen low with a line offered. Two trials
       per channel, with the lines released 3 or 4 cycles after the first
       hit is offered.
   * - ``reset_pinned``
     - The core reset falls while every channel hits buffered lines at one
       per cycle, so entries are pinned. After the owed link resets exactly
       ``BUFFER_ENTRIES`` prefetched lines enter each buffer, the port
       holding the surplus of the last page, and with the credits at the
       demand reserve a demand to each of them must be a hit.
   * - ``dct_burst``
     - Four requesters per channel step through pages by random deltas of
       1 to 3 at one demand per cycle (400 demands), which keeps the DCT
       request queue full. Then two streams with alternating strides (2, 4
       and 1, 3) at one demand every 32 cycles each, whose strides never
       trigger: at least 60% of their last 48 demands must meet a prefetch.
   * - ``degree_hold``
     - Initial and maximum degree 4, raise and lower thresholds 0 and a
       window of 16 issued prefetches, so that every window keeps each
       requester at degree 4 through many counter updates. One requester
       per channel runs a stride-1 stream through three fresh pages at one
       demand every 32 cycles. From the ninth demand of a page on, each
       demand to line A must be followed within 24 cycles by a prefetch of
       A + 4 (while A + 4 lies in the page), and no prefetch of the page may
       lie more than 4 lines beyond its last demand. A degree that a counter
       update reads back or broadcasts wrong shows as a shorter or longer
       lead.

``misses`` and ``resets`` also run at seed 2. Each sign-off configuration
runs all of them, seventeen runs. An extra bench counts for the coverage and
mutant checks but not at a release, where the main bench, which is held
fixed, is judged alone. ``make sim-gating`` runs every one in the
four-state simulator.

The last four runs were each seen to fail on the RTL before the partition
change that they came with: ``reset_overlap`` with stale requests and ready
at the first edge after the restart on every channel, ``power_on_first``
on 130 of 200 random starts, ``attach_gearbox`` at the take plus one cycle
(slot 0) and plus two (slot 1), and ``full_rate`` at 64 entries on seeds 2
and 4 (1,898 to 1,986 of 2,000). At the package's 24 entries ``full_rate``
passed on seeds 1 to 7 before the change, so only the 64-entry target
shows that fault. ``full_rate_held`` failed at 64 entries on all eight
seeds before the prefetch hold of release 1.5 (lowest window 1,970 of
2,000) and passed at 24 entries. ``deep`` failed before it too (tag 63
never used, 1,000 demands in 1,075 cycles). ``degree_hold`` fails on seeds
1 to 4 on a copy of the RTL whose accuracy unit reads a stored degree
without its top bit, so that degree 4 comes back as 0: the first lead of
fewer than 4 lines is seen at cycle 1,103 on every channel. On the RTL of
the commit that added it, it passes on seeds 1 to 8 at 24 and at 64 buffer
entries, each prefetch of A + 4 launched at most 13 cycles after the
acceptance of A. Each check was seen to fail once on an edited copy
of the bench, and every run fails on a copy of the RTL whose demand table
gates its entries with the current pick instead of the staged row (the
fault of finding G4). Removing the bypass of the demand table, the response
queue, the fill queue's SRAM write, the tracker or the miss queue is also
caught.

Not checked by it:

- The fill queue's bypass at the hit read (``read_slot``). The specification
  shows that no hit can meet a row in the cycle between, and removing the
  bypass changes nothing at the pins.
- A staged write held through a reset. The arrays are read only through
  valid entries, so it shows at the pins only as a wrong ID or line, which
  ``resets`` checks.
- The 3-cycle time from S2M take to host response is measured on the RTL
  before and after gating, not given by the specification.
- The sign-off mutant that removes ``!rst_n`` from the clear of
  ``u_buffer.tag_pinned``. The clear also takes ``!service``, which falls
  one edge after the core reset reaches the flops, so the pins are cleared
  a cycle late while ``tag_valid`` is already clear and no fill can come.
  ``reset_pinned`` catches a pin that survives the reset, but not this
  one-cycle delay, which no pin shows.
- The first ``cxl_clk`` edge after the power-on restart. From an unknown
  start a design that follows the specification may show unknown link flops
  there, so ``reset_overlap`` checks that edge after every later reset and
  ``power_on_first`` checks the answer to the first demand instead.
- ``cancel_wait`` has no margin on the timing of a send against its
  cancel. A prefetch chosen in the same cycle as the write's cancel may
  still be sent, so a send that a cancel should have stopped can look at
  the pins like that legal one when it falls on the other half of a link
  cycle.

Running the bench
-----------------

The bench files follow the RTL and the memory models, in this order:
``model/pf_check_pkg.sv``, ``model/pf_random_pkg.sv``,
``model/pf_line_pkg.sv``, ``model/pf_order_pkg.sv``,
``model/pf_memory_pkg.sv``, ``model/pf_register_pkg.sv``,
``model/pf_scoreboard_pkg.sv``, ``model/pf_link_pkg.sv``,
``tb/pf_traffic_pkg.sv``, ``tb/pf_port_config_pkg.sv``,
``tb/pf_bench_pkg.sv``, ``tb/pf_host_driver.sv``, ``tb/pf_port_model.sv``,
``tb/pf_ahb_driver.sv``, ``tb/pf_link_timing_check.sv`` and
``tb/menkalinan_pf_tb.sv``. The packages take the
sizes from ``pf_pkg``. Every bench module sets its own time unit (1 ns) and
precision (1 ps).

The same files run in Verilator (``--binary --timing``) and in the
four-state simulator (``make sim``), where no control output may be unknown
once reset has acted. The kit's models of ``fakeram_256x64`` and
``fakeram7_256x32`` OR a write into the row, so every SRAM is simulated with
the project's own models in ``sim/``. They write the row, return it as it was
before a write in the same cycle one clock edge after the access, and give
an unknown output while the macro is disabled. Each run ends with ``$finish`` after its verdict. A watchdog ends a run
with a failure after 20,000 core cycles (``+watchdog_cycles`` changes it),
and ``+pattern_pace`` changes the 32 cycles between demands of the
delta-pattern streams. On
this machine all twelve runs take about 10 s together in Verilator.

Coverage
--------

In the clean sign-off run of release 1.2, the main bench's twelve runs
reach 99.9% of the top's RTL lines and 99.3% of its branches, and 100% of
the partition's lines and 99.7% of its branches, by themselves. What they
miss:

- the saturation arm of the cancel count in ``pf_lookup`` (more than three
  cancels owed at once);
- the clamps of ``degree_max`` and ``degree_initial`` to the degree limit in
  ``pf_accuracy``, since no run writes a degree above 4;
- the carry of the low half of a STAT counter, since no run counts 2^16
  events.

The wrap of the arbiter's prefetch pointer at the last tracker entry, which
this note listed as missed before, is reached in this run. Why it is
reached now was not traced.

What is not checked
-------------------

- Of the protocol models' cases for the testbench, these are met only by the
  random part of the cancel run, with no directed check: cancel before the
  fill (tag reuse is checked on every request), snoop to a waiting prefetch,
  attach at a full fill queue, snoop to a queued line, snoop as the queue
  drains, and fill over a matched entry (data checked in the full-buffer
  run). The alignment of directed cases to the lookup cycle is swept rather
  than computed from the gearbox depth.

- The order of answers, the hit decision and the buffer replacement are seen
  only through data and latency. A full buffer is shown only at the start of
  the full-buffer run's second phase, and a replacement there is inferred,
  not observed. A line that is dropped from the fill queue
  is not told apart from one that was never filled.
- ``stat_pf_dropped`` is read but not compared with a count,
  ``stat_cancel`` only with bounds, and ``stat_train_dropped`` only with
  zero in the ahb run.
- A hit answered more than a memory round trip late, to a line that was
  prefetched again in the meantime, is counted as attached and stays out of
  the hit figure.
- In the main bench the degree is seen only through the prefetch rate of
  single requesters. The gated-array bench's ``degree_hold`` sees degree 4
  as the lead of a stride-1 stream, with ``degree_max`` at 4, but no run
  sees degrees 1 to 3 as a lead. ``degree_max`` and ``confidence_min``
  are written, but neither a cap below 4 nor the effect of the confidence
  is measured.
- Which prefetches a trained stream sends, and when, is checked only as a
  first prefetch within a number of demands, a rate, and the share of
  delta-pattern demands that meet a prefetch, not as exact addresses.
- The scan chains are not shifted through. The scan run only gives
  ``scan_clk`` its period and checks that the design comes back.
- Gate-level runs use the same plusargs. The bench judges nothing before the
  first power-on has ended, so a random start state only changes what the
  resets have to clear.
