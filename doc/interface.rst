Interfaces and registers
========================

Menkalinan-PF is seen from four sides: the host fabric (west, ``host_``), the
four CXL port controllers (east, ``cxl_``), the AHB-Lite register bridge
(north, ``ahb_``) and the test controller (``scan_``). At the top the channel
number follows the prefix (``host2_req_addr``, ``cxl2_s2m0_data``,
``scan2_in``). Inside, each ``pf_channel`` partition talks to the top over the
shared ports (``dct_``, ``acc_``, ``deg_``, ``cfg_``, ``stat_``).

Every partition port is registered next to its pin, in both directions. All
addresses are 46-bit line addresses (one line is 64 bytes, so bit 0 of a line
address is bit 6 of the byte address). A page is 64 lines: the page number is
``addr[45:6]`` and the offset in the page is ``addr[5:0]``.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``BUFFER_ENTRIES``
     - 64 (24 to 64)
     - prefetch buffer lines per channel
   * - ``TRACKER_ENTRIES``
     - ``BUFFER_ENTRIES/2``
     - prefetches in flight per channel
   * - ``DEMAND_ENTRIES``
     - 64
     - demand misses in flight per channel, one M2S tag each
   * - ``REQUEST_CREDITS``
     - 32
     - M2S request credits that the port grants after each link reset
   * - ``DCT_LATENCY``
     - 4
     - core cycles from a DCT read request at the partition pins to its response there

The sizes are in ``pf_pkg``. ``BUFFER_ENTRIES`` is ``CHANNEL_BUFFER_ENTRIES`` there, so a build at another size changes the package alone. Throughput does not depend on ``BUFFER_ENTRIES``.


Host fabric
-----------

West edge, ``clk_core``. All host signals of a partition are sampled and
driven at rising edges of ``clk_core``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``host_req_valid``
     - in
     - 1
     - demand read request
   * - ``host_req_ready``
     - out
     - 1
     - the channel accepts a demand at this edge
   * - ``host_req_addr``
     - in
     - 46
     - line address
   * - ``host_req_id``
     - in
     - 10
     - requester ID
   * - ``host_wr_valid``
     - in
     - 1
     - host write address, always accepted
   * - ``host_wr_addr``
     - in
     - 46
     - line address of the write
   * - ``host_rsp_valid``
     - out
     - 1
     - one response in this cycle
   * - ``host_rsp_id``
     - out
     - 10
     - requester ID of the demand answered
   * - ``host_rsp_addr``
     - out
     - 46
     - line address of the demand answered
   * - ``host_rsp_err``
     - out
     - 1
     - the demand is answered without data
   * - ``host_rsp_data``
     - out
     - 512
     - the line, valid when ``host_rsp_err`` is low

Demands
~~~~~~~

A demand is accepted at a rising edge where ``host_req_valid`` and
``host_req_ready`` are both high. The host keeps ``host_req_valid``, address
and ID stable until then. ``host_req_ready`` is a register output and is low
whenever the channel is out of service (see `Resets and link state`_).
At most one demand is accepted per cycle, and the channel accepts one in every
cycle of a sustained workload while the port meets the conditions of
`Port controller`_.

Every accepted demand gets exactly one response, with its own ID and address.
Responses may come in any order. There is no response back-pressure: the host
takes one response in every cycle that ``host_rsp_valid`` is high.

The response data is never older than the last write to that line whose
address was presented before or in the same cycle as the demand was accepted.
``host_rsp_err`` is set only for a demand that was in flight when its channel
went out of service, or whose S2M data came with ``cxl_s2m*_err`` set.

Host writes
~~~~~~~~~~~

The partition sees only the address of a host write. The host presents it on
``host_wr_valid`` and ``host_wr_addr`` only once the port controller orders the
write ahead of every later M2S read of that line, and before any later demand
to that line. The write data reaches the port by another path. A write address
frees a buffer entry of that line and cancels a tracker entry of that line.

Latency
~~~~~~~

Latency is counted in core cycles, from the cycle in which the demand is on
the host pins and accepted to the first cycle in which the answer is on the
output pins. With ``t_accept`` the accepting ``clk_core`` edge and
``t_launch`` the edge (of ``clk_core`` or ``cxl_clk``) after which the answer
is first on the pins, the latency is ``(t_launch - t_accept) / 833 ps + 1``.

.. list-table::
   :header-rows: 1

   * - Case
     - Answer
     - Design
     - Limit
   * - Demand miss
     - the M2S request on the ``cxl_`` pins
     - 5 to 6
     - 8
   * - Buffer hit, or line waiting in the fill queue
     - the response on the ``host_rsp_`` pins
     - 5
     - 6

A demand attached to a prefetch in flight is answered when that line returns,
and is counted in neither figure.


Port controller
---------------

East edge, ``clk_link`` (600 MHz, ``clk_core`` divided by two). Port timing is
counted from the forwarded clock ``cxl_clk``. The port controller samples and
drives every ``cxl_`` signal at rising edges of ``cxl_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``cxl_clk``
     - out
     - 1
     - forwarded link clock; stopped low while the link is down
   * - ``cxl_rst_n``
     - in
     - 1
     - link-side reset, asynchronous assertion, asynchronous input
   * - ``cxl_link_up``
     - in
     - 1
     - link state, asynchronous input
   * - ``cxl_m2s0_valid``, ``cxl_m2s1_valid``
     - out
     - 1
     - M2S read request in slot 0 or 1
   * - ``cxl_m2s0_addr``, ``cxl_m2s1_addr``
     - out
     - 46
     - line address
   * - ``cxl_m2s0_tag``, ``cxl_m2s1_tag``
     - out
     - 16
     - request tag
   * - ``cxl_m2s_credit``
     - in
     - 2
     - each set bit returns one request credit
   * - ``cxl_s2m0_valid``, ``cxl_s2m1_valid``
     - in
     - 1
     - S2M data in slot 0 or 1
   * - ``cxl_s2m0_tag``, ``cxl_s2m1_tag``
     - in
     - 16
     - tag of the request answered
   * - ``cxl_s2m0_err``, ``cxl_s2m1_err``
     - in
     - 1
     - the read failed; data is not valid
   * - ``cxl_s2m0_data``, ``cxl_s2m1_data``
     - in
     - 512
     - the line
   * - ``cxl_s2m_ready``
     - out
     - 1
     - S2M slots and the snoop slot are taken at this edge
   * - ``cxl_snp_valid``
     - in
     - 1
     - back-invalidate snoop
   * - ``cxl_snp_addr``
     - in
     - 46
     - line address of the snoop

M2S requests
~~~~~~~~~~~~

The channel sends at most two requests per link cycle, slot 0 first: slot 1
is used only when slot 0 is. Each request spends one credit. After each link
reset the channel holds ``REQUEST_CREDITS`` credits, and each set bit of
``cxl_m2s_credit`` returns one. The port returns a credit when it forwards a
request, usually long before the data. A sustained one demand per core cycle
needs every credit back within 12 link cycles, counted from the ``cxl_clk``
edge that launches the request to the ``cxl_clk`` edge that launches its
credit.

Tags 0 to ``DEMAND_ENTRIES-1`` are demand misses (the demand table entry).
Tags ``0x8000`` plus a tracker index are prefetches. Demands always go ahead of
prefetches. A prefetch is sent only while the credits left after it exceed
``cfg_demand_reserve`` and at most one line returned for a demand waits for
the host port.

S2M data and snoops
~~~~~~~~~~~~~~~~~~~

The port presents S2M data and snoops with a valid/ready handshake: every slot
that is valid at an edge where ``cxl_s2m_ready`` is high is taken, and the port
holds the slots until then. The port returns each tag exactly once.
``cxl_s2m_ready`` is low while the link side is in reset and when the response
queue is full. Fills of prefetched lines never lower it. The demand table
holds ``DEMAND_ENTRIES`` misses, which carries the full demand rate over a
port round trip (M2S pin to S2M pin) of up to 26 link cycles.

A snoop frees a buffer entry of that line and cancels a tracker entry of that
line. A demand accepted 4 or more core cycles after the ``cxl_clk`` edge that
takes a snoop gets data no older than the change that the snoop reports.


Order where requests meet
-------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Host write and demand to one line in one cycle
     - The write goes first. The demand misses the freed entry or meets the
       cancelled tracker entry, and goes out as its own miss.
   * - Snoop and a fill of that line in one link cycle
     - The snoop goes first. The line never enters the buffer. A demand
       attached to the prefetch is still answered with the returning line.
   * - Snoop or write and a demand to one line in one core cycle
     - As for the host write: the cancel goes first.
   * - Demand hit and fill in one cycle
     - The hit read takes the data SRAM. The fill waits in the fill queue.
       A prefetched line that finds the fill queue full is dropped, its tracker
       entry is freed and ``stat_pf_dropped`` pulses.
   * - Demand meets a sent, uncancelled prefetch with no attached demand
     - The demand is attached and answered with the returning line, or from
       the fill queue if the line is already there. A demand accepted from the
       second ``clk_core`` edge after the ``cxl_clk`` edge that takes the line
       meets it in the fill queue (the third edge for the line of slot 1 when
       both slots carry a line). A demand accepted earlier is attached, up to
       and including the cycle in which the line reaches the channel.
   * - Demand meets a cancelled prefetch, a prefetch not yet sent, or a
       prefetch that already has an attached demand
     - The demand goes out at once as its own miss. A prefetch not yet sent
       is dropped.
   * - Write or snoop after a demand attached to a prefetch
     - The entry is cancelled. The attached demand is answered with the
       returning line, since the host ordered that read first.
   * - Two demands to one line in one channel
     - Each gets its own response. The order between them is free.
   * - Hit data and S2M demand data for the host port in one cycle
     - Hit data goes first. S2M data waits in the response queue.
   * - Buffer full and a fill
     - The fill replaces an entry that no demand has matched. An entry matched
       by a demand is pinned until its SRAM read.
   * - Demand hits a buffer entry or takes a line from the fill queue
     - The entry is freed when its data is read, since the line then lives in
       the host's caches. A line taken from the fill queue is never written
       into the buffer.


The search and the tables inside a channel keep these rules as well. The
protocol models ("Protocol models") were written with them, and each one
closes a case that the models found open.

- A cancelled tracker entry keeps its tag until its S2M data returns, and
  the data is then dropped, so a tag is never reused while the port holds it.
- The duplicate filter matches cancelled entries too, so one line never has
  two tracker entries.
- A write or snoop that meets a prefetch not yet sent cancels it, and the
  arbiter drops it unsent.
- A demand that meets a waiting prefetch in the cycle that the prefetch is
  sent goes out as its own miss, and the prefetch is kept.
- A fill sees the attach and the cancel of its own cycle.
- A line with an attached demand goes to the host port only, never to the
  fill queue or the buffer.
- The fill queue is full when it is full at the start of the cycle.
- A fill never replaces a pinned entry, or the entry that a demand matches
  in the same cycle.
- A cancel of a pinned entry clears its valid bit, and the pending read still
  returns the line to the demand that matched it first.
- A fill with ``cxl_s2m*_err`` set is dropped, and its attached demand gets
  ``host_rsp_err``.
- A prefetch that has waited 32 to 64 cycles without being sent, for lack
  of a link slot, of a credit, or of room at the host port, is dropped, so
  tracker entries never wait for ever.
- After a core reset the DCT and the trainer clear their SRAM rows (256 and
  128 cycles). DCT reads in that window return a miss, and demands in the
  trainer's window are not trained.

Shared ports
------------

Between the top and each partition, on ``clk_core``. Every shared port is
registered on both sides, so a signal driven in cycle ``t`` at one side's
register is seen at the other side's register at the end of cycle ``t+1``.
Cycles below are counted at the partition's pins.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir (partition)
     - Width
     - Meaning
   * - ``dct_slot``
     - in
     - 2
     - the DCT bank that a request presented two cycles later reaches
   * - ``dct_req_valid``
     - out
     - 1
     - DCT request
   * - ``dct_req_write``
     - out
     - 1
     - write (no response) or read
   * - ``dct_req_row``
     - out
     - 8
     - row in the bank
   * - ``dct_req_wdata``
     - out
     - 64
     - entry to write
   * - ``dct_rsp_valid``
     - in
     - 1
     - read response, ``DCT_LATENCY`` cycles after the request
   * - ``dct_rsp_data``
     - in
     - 64
     - entry read
   * - ``acc_upd_valid``
     - out
     - 1
     - accuracy batch for one requester hash
   * - ``acc_upd_ready``
     - in
     - 1
     - the top takes the batch at this edge (a register output)
   * - ``acc_upd_hash``
     - out
     - 8
     - requester hash
   * - ``acc_upd_issued``
     - out
     - 8
     - prefetches issued since the last batch
   * - ``acc_upd_useful``
     - out
     - 8
     - prefetched lines hit or attached since the last batch
   * - ``deg_upd_valid``
     - in
     - 1
     - degree update broadcast
   * - ``deg_upd_hash``
     - in
     - 8
     - requester hash
   * - ``deg_upd_degree``
     - in
     - 3
     - new degree, 0 to 4
   * - ``cfg_enable``
     - in
     - 1
     - prefetching on
   * - ``cfg_dct_enable``
     - in
     - 1
     - delta-correlation predictions on (the DCT is trained either way)
   * - ``cfg_degree_max``
     - in
     - 3
     - prefetches per trigger at most, 1 to 4
   * - ``cfg_demand_reserve``
     - in
     - 6
     - credits kept for demands
   * - ``cfg_confidence_min``
     - in
     - 2
     - stride confidence needed to issue
   * - ``stat_demand``, ``stat_hit``, ``stat_miss``, ``stat_pf_issued``,
       ``stat_pf_useful``, ``stat_pf_dropped``, ``stat_cancel``,
       ``stat_train_dropped``, ``stat_error``
     - out
     - 1 each
     - one pulse per event, counted by the top

The requester hash is ``id[7:0] ^ {6'b0, id[9:8]}``.

Delta-correlation table
~~~~~~~~~~~~~~~~~~~~~~~

The DCT has four banks of 256 rows of 64 bits at the top. In each cycle every
bank serves exactly one partition, in rotation: channel ``n`` owns bank
``(k + n) mod 4`` in top cycle ``k``. A partition may present one request per
cycle, only to the bank that ``dct_slot`` named two cycles earlier. A read's
response arrives exactly ``DCT_LATENCY`` cycles after the request, so there is
no ready. A read of a row written in an earlier cycle returns the written
entry.

Accuracy and degree
~~~~~~~~~~~~~~~~~~~

Each partition counts issued and useful prefetches per requester hash and
sends a batch when either count of a requester reaches 8 or a different
requester's count must start. The top adds each batch to the requester's
counters in the 256x32 accuracy SRAM. Once the issued count reaches the
configured window, the degree rises by one when useful x 256 is at least
raise x issued, and otherwise falls by one when useful x 256 is below
lower x issued, always within 0 and ``cfg_degree_max``. The top then clears
the counts and broadcasts the degree on ``deg_upd_*`` to all four
partitions. The delay before a partition applies a broadcast degree is free.
A requester at degree 0 still issues one probe prefetch in every 64
triggers. After a core reset, an ``ahb_hresetn`` release or a write to the
degree or accuracy register, the top sweeps all 256 rows, clears them and
broadcasts the initial degree for each. A sweep takes
about 260 cycles, and prefetching waits for the first broadcast of a
requester. The sweep after a core reset starts 4 cycles after the top leaves
reset, and ``SWEEP`` reads busy from then on.


AHB-Lite registers
------------------

North edge of the top, ``clk_cfg`` (300 MHz, ``clk_core`` divided by four).
The register bridge is clocked by ``ahb_clk``, the forwarded ``clk_cfg``.
``ahb_hresetn`` is driven synchronously to ``ahb_clk`` on both edges, as
AHB-Lite defines it, and is timed with the AHB budget. The slave has no wait
states: ``ahb_hreadyout`` is high except in the first cycle of an ERROR
response.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
   * - ``ahb_clk``
     - out
     - 1
   * - ``ahb_hresetn``
     - in
     - 1
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``
     - in
     - 1
   * - ``ahb_haddr``
     - in
     - 32
   * - ``ahb_htrans``
     - in
     - 2
   * - ``ahb_hsize``, ``ahb_hburst``
     - in
     - 3
   * - ``ahb_hprot``
     - in
     - 4
   * - ``ahb_hwdata``
     - in
     - 32
   * - ``ahb_hrdata``
     - out
     - 32
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1

Only 32-bit accesses to the addresses below are legal. Any other access gets
the two-cycle ERROR response and changes nothing. Offsets are from the block's
base, ``ahb_haddr[11:0]``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields (reset value)
   * - 0x000
     - ``ID``
     - RO
     - 0x4D504631
   * - 0x004
     - ``CONTROL``
     - RW
     - [0] enable (0), [1] dct_enable (1). dct_enable turns DCT predictions
       on, and the DCT is trained either way.
   * - 0x008
     - ``DEGREE``
     - RW
     - [2:0] degree_max (4), [6:4] degree_initial (2)
   * - 0x00C
     - ``RESERVE``
     - RW
     - [5:0] demand_reserve (8)
   * - 0x010
     - ``CONFIDENCE``
     - RW
     - [1:0] confidence_min (2)
   * - 0x014
     - ``ACCURACY``
     - RW
     - [7:0] raise (192), [15:8] lower (64), [27:16] window (256);
       thresholds are useful prefetches per 256 issued
   * - 0x018
     - ``SWEEP``
     - RO
     - [0] sweep busy
   * - 0x100 + 0x40 n + 4 k
     - ``STAT`` of channel n
     - RO
     - 32-bit wrapping count of event k (table below), cleared by
       ``rst_core_n`` and kept through ``ahb_hresetn``

A write to a read-only register also gets the ERROR response and changes
nothing. Reserved bits read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - k
     - STAT event
     - Counts
   * - 0
     - demand
     - demands accepted
   * - 1
     - hit
     - demands answered from the buffer or the fill queue, or attached to a
       prefetch
   * - 2
     - miss
     - the other demands, so hit plus miss equals demand
   * - 3
     - pf_issued
     - prefetches sent
   * - 4
     - pf_useful
     - the same demands as hit
   * - 5
     - pf_dropped
     - prefetched lines dropped at a full fill queue
   * - 6
     - cancel
     - host write addresses and snoops that cancel a buffer or tracker entry
   * - 7
     - train_dropped
     - trainer updates dropped at a full write buffer
   * - 8
     - error
     - responses with ``host_rsp_err``

A configuration value reaches the partitions' ``cfg_*`` ports within 8 core
cycles of the write's data phase. ``cfg_enable`` and ``cfg_demand_reserve``
govern every M2S request that is launched 6 or more core cycles after the
value is on the partitions' ports.


Test
----

.. list-table::
   :header-rows: 1

   * - Port (top)
     - Port (partition)
     - Dir
     - Meaning
   * - ``scan_clk``
     - (none)
     - in
     - shift clock, asynchronous to the functional clocks
   * - ``scan_mode``
     - ``scan_mode``
     - in
     - scan_clk drives every flop; reset synchronizers bypassed
   * - ``scan_en``
     - ``scan_en``
     - in
     - shift
   * - ``scan_in[1:0]``, ``scan<n>_in[7:0]``
     - ``scan_in[7:0]``
     - in
     - chain inputs
   * - ``scan_out[1:0]``, ``scan<n>_out[7:0]``
     - ``scan_out[7:0]``
     - out
     - chain outputs; ASAP7's scan flop has only QN, so chains invert

In the RTL the scan outputs are tied low. Chains are stitched in the layout
and never cross a partition boundary.


Resets and link state
---------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - ``rst_core_n``
     - every core flop at both levels and every link side
     - 16 core cycles
   * - ``cxl<n>_rst_n``
     - channel n's link side, buffer, tracker, demand table and credits
     - 16 core cycles
   * - ``ahb_hresetn``
     - AHB slave and register file
     - 2 ``clk_cfg`` cycles

``rst_core_n``, ``cxl_rst_n`` and ``cxl_link_up`` are asynchronous inputs.
Each is synchronized in every domain that it clears, with asynchronous
assertion into the synchronizer. The synchronizer's output is then resampled
by two plain flops of that domain, so that functional flops see both edges of
the reset synchronously. ``ahb_hresetn`` is a synchronous input of the
``clk_cfg`` domain.

A channel is out of service while any of these holds: the core reset is
active, its link reset is active, its link is down, a channel reset is still
owed after a core reset, or the error answers of its last link reset are not
all sent. Out of service, ``host_req_ready`` and ``cxl_s2m_ready`` are low and
no M2S request is sent.

- **Core reset.** All state is cleared and ``host_req_ready`` is low. The port
  controllers may still hold requests with old tags, so after a core reset a
  channel stays out of service until its own ``cxl_rst_n`` has been asserted
  and released. The flag that records this lives outside the core reset: it
  is set when ``rst_core_n`` is asserted and cleared while ``cxl_rst_n`` is
  asserted, and the clear takes priority. At power-on both resets must be
  asserted together for their minimum length with ``clk_core`` running, in
  any release order.
- **Link reset.** Every demand in flight is answered with ``host_rsp_err``,
  one per cycle, and the buffer and tracker are cleared. Credits are restored
  to ``REQUEST_CREDITS`` when the link side leaves reset.
- **Link down.** ``cxl_link_up`` low acts as a link reset of that channel and
  also stops its link clock, low. It must stay low for at least 16 core
  cycles, as for ``cxl_rst_n``. Service resumes once ``cxl_link_up`` is high
  again, ``cxl_rst_n`` is high and the restarted link side has left reset. The
  port controller must not need ``cxl_clk`` to bring its link up.
- **Configuration reset.** The registers take their reset values, which reach
  the partitions, prefetching is off, and the top sweeps the degrees again.

A link reset or link down reaches the core side through its synchronizer, so
a demand answered within 4 core cycles after ``cxl_rst_n`` falls or
``cxl_link_up`` falls may still carry data. Every demand answered later, and
still in flight, gets ``host_rsp_err``. ``host_req_ready`` is low from the
fifth ``clk_core`` edge after the fall, and the port sees ``cxl_s2m_ready``
and both M2S valids low from the fourth ``cxl_clk`` edge. A demand accepted
before then is answered by the same rule.

The dividers keep running through a core reset, so the link sides and the AHB
bridge see clock edges while the core is in reset. A divider is held, with its
clock low, only while ``rst_core_n`` and the reset of the domain that it feeds
(``cxl<n>_rst_n`` for a link divider, ``ahb_hresetn`` for the ``clk_cfg``
divider) are both asserted, as at power-on. A link divider is held only once
the link side has taken its reset, so that ``cxl_s2m_ready`` and the M2S valids
are low at every ``cxl_clk`` edge after the restart until the link side leaves
reset. The hold begins within 8 core cycles of the later assertion. A divider
starts when either reset is released.
