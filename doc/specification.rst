Specification
=============

Menkalinan-PF is the CXL.mem far-memory prefetcher of a server root port, in
ASAP7 at 1.2 GHz. The processor has eight CXL x8 ports and two of these
blocks. Each block serves four ports through four identical channel
partitions (``pf_channel``), which we harden once and place four times under
the top (``menkalinan_pf``). Ports, protocol, ordering, registers and resets
are specified in *Interfaces and registers*, which is authoritative where this
note is less precise.

Normal operation
----------------

A channel watches the host's demand reads and write addresses on its west
edge. A demand that finds its line in the prefetch buffer is answered from
the buffer. A demand that misses goes to the port controller on the east edge
as an M2S read, and the returned S2M line is passed to the host as a 512-bit
response. Each channel accepts one demand read and returns one line per core
cycle.

Behind the demand path, a stream trainer learns stride and delta patterns per
requester. On each trigger the prefetch issuer sends up to four speculative
reads, as long as the spare request credits stay above the demand reserve
and fewer than two lines wait for the host port.
A demand that moves its requester's last offset in the page is a trigger when
the stride after it is not zero and has at least ``cfg_confidence_min``
confidence, or else, with the DCT on, when its last pair of deltas has a
prediction. A stride trigger that meets a DCT prediction of an earlier demand
in the same cycle is dropped, since the stream's next demand triggers again.
A trigger offers the lines addr + k x step, for k from 1 to its degree, that
lie in its page, farthest first, and a new trigger replaces what is left of
the previous one.
Returned prefetched lines wait in the prefetch buffer, and the tracker follows
them while they are in flight. A host write address or a back-invalidate
snoop that matches a buffered or tracked line cancels it.

The top holds what the four channels share: the AHB-Lite register file, the
delta-correlation table (DCT) and the per-requester accuracy counters. The
accuracy unit turns issued and useful counts into a prefetch degree per
requester and broadcasts it to every channel.

Throughput does not depend on the buffer size. A channel keeps accepting one
demand per core cycle as long as the port meets the conditions given in
*Interfaces and registers*, section "Port controller".

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
   * - Top
     - ``menkalinan_pf``
     - one
   * - Partition
     - ``pf_channel``
     - ``u_channel0`` to ``u_channel3``

The modes are ``func`` and ``shift``. In the constraints the clocks are
``clk_core``, ``clk_link`` (partition) or ``clk_link0`` to ``clk_link3``
(top), ``clk_cfg`` and ``scan_clk``. A forwarded copy keeps its clock's
prefix (``clk_link_fwd``, ``clk_cfg_fwd``). Port prefixes are ``host_``,
``cxl_``, ``ahb_`` and ``scan_`` outside, and ``dct_``, ``acc_``, ``deg_``,
``cfg_`` and ``stat_`` between the top and a partition. At the top the
channel number follows the prefix (``host2_req_addr``).

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - Setup
     - SS, 0.63 V, 100 C, 5% OCV
   * - Hold
     - SS and FF
   * - Setup uncertainty
     - 25 ps core, 50 ps link, 100 ps cfg
   * - Hold uncertainty
     - 8 ps
   * - Demand miss, host pin to CXL pin
     - at most 8 core cycles
   * - Buffer hit, request to data at the host pin
     - at most 6 core cycles
   * - Skew within each clock, and between ``clk_core`` and a divided clock
       at the flops that exchange data
     - 120 ps
   * - Insertion from the ``clk_core`` pin
     - 650 ps to core flops, 765 ps through a divider
   * - Partition utilization
     - 64%
   * - Plain channels between partitions
     - at most 12 um
   * - Routing layers
     - M1 to M6 in partitions, M1 to M7 at the top, M8 and M9 for power
   * - SLVT cells
     - at most 35%
   * - Static IR drop
     - 3% per rail
   * - Demand reads accepted
     - 1,000 per 1,000 core cycles, sustained

Partition units
---------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
   * - ``pf_host_if``
     - demand and write-address input registers, ``host_req_ready``,
       response output registers
   * - ``pf_lookup``
     - four search ports over the buffer tags and the tracker, hit and
       cancel decisions
   * - ``pf_buffer``
     - tag flop array, allocation and replacement, the two data SRAMs
   * - ``pf_tracker``
     - prefetches in flight, cancelled flags, one attached demand per entry
   * - ``pf_demand_table``
     - demand misses in flight by M2S tag (requester ID and address)
   * - ``pf_trainer``
     - stride and delta learning per requester in four SRAM banks
   * - ``pf_issuer``
     - prefetch candidates, duplicate filter, credits and demand reserve,
       local degree table
   * - ``pf_request_arb``
     - M2S request choice, demands first, and transport to the east edge
   * - ``pf_gearbox``
     - 2:1 crossing of M2S requests, S2M data and snoops
   * - ``pf_response``
     - host response choice, hit data ahead of S2M data
   * - ``pf_shared_if``
     - DCT requests, accuracy batches, degree updates, configuration, status
   * - ``pf_link_clock``
     - the /2 divider, the link-down clock gate and the shift clock mux

SRAMs, clock gates, clock muxes, synchronizers and reset synchronizers sit
behind wrappers (``pf_sram_*``, ``pf_clock_gate``, ``pf_clock_mux``,
``pf_sync``, ``pf_reset_sync``).

Pipeline and cycle budgets
--------------------------

We count in core cycles from the edge that accepts a demand at the
partition's west pins. Latency is measured as *Interfaces and registers*
defines it, so a path whose answer is launched four edges after acceptance
has a latency of 5.

.. list-table::
   :header-rows: 1

   * - Stage
     - Miss path
     - Hit path
   * - Input register
     - 1
     - 1
   * - Tag match and decision
     - 1
     - 1
   * - Request choice and credit check, or SRAM read
     - 1
     - 1
   * - Transport to the east edge, or SRAM data register
     - 1
     - 1
   * - Gearbox link register (waits for a link edge), or host output register
     - 1 to 2
     - 1
   * - Total
     - 5 to 6
     - 5
   * - Limit
     - 8
     - 6

The miss path takes one more cycle when the request reaches the gearbox in
the second half of a link cycle. The top adds only port buffers and wire
between its pins and the partition pins, so these counts hold pin to pin at
the top too.

The spare cycles (two on a miss, one on a hit) are kept for timing closure.
The RTL does not spend them unless a timing report asks for them.

Two stages set the cycle:

- The tag match compares all 46 address bits of four lookup addresses against
  every valid buffer tag and tracker entry (96 entries at the planned size) in
  one cycle. The lookup address drives every entry, so this is the critical
  logic of the partition and is written and timed first.
- The SRAM read stage is budgeted at 240 ps (see `Memories`_). With 25 ps of
  uncertainty that leaves about 570 ps for the 512 bits to reach the data
  register, which is why the data registers sit in the column between the
  two data SRAMs.

Search ports and ordering
-------------------------

The four search ports are the demand lookup, the host write cancel, the snoop
cancel and the issuer's duplicate filter. Each compares the full line address
with every valid tag.

A prefetch stays in the tracker, searchable and cancellable, from issue until
its line is written into a data SRAM. The buffer tag becomes valid in that
same cycle, so the search ports see a line during its whole life, including
its wait in the fill queue. The main rules are these:

- A demand that hits the buffer is answered from the data SRAM, and the entry
  is freed at its read because the line then lives in the host's caches. The
  entry is pinned from the match until that read, so replacement never takes
  it.
- A sent, uncancelled prefetch takes one attached demand, answered with the
  returning line, or from the fill queue if the line is already there.
- A demand that meets a cancelled entry, a prefetch still waiting in the
  arbiter, or an entry that already has an attached demand goes out at once as
  its own miss. A waiting prefetch that it meets is dropped.
- A host write address or snoop that matches a buffer entry frees it, and one
  that matches a tracker entry cancels it. A cancelled line never enters the
  buffer. A demand attached before the cancel is still answered with the
  returning line, because the host ordered that read ahead of the write.

The outcome of every case where requests meet on one line or one resource is
given in the table of *Interfaces and registers*, section "Order where
requests meet". The messages and the lookup pipeline with the fill queue are
checked in two Murphi models before the RTL of ``pf_lookup``, ``pf_buffer``
and ``pf_tracker``. The protocol models note gives what they cover, what they
leave out, and the decisions they forced.

Host writes
~~~~~~~~~~~

The host presents a write address only once the port controller orders that
write ahead of every later M2S read of the line, and before any later demand
to the line. The write data reaches the port by another path. Two cases
follow:

- A prefetch issued after the write address reaches the port behind the write,
  so it reads the new data.
- A prefetch in flight before the write address is cancelled by the write
  cancel port, so its line never enters the buffer.

A demand and a write to one line in one cycle are ordered write first, so the
demand goes out as its own miss and reads the new data.

Demand table, credits and queues
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The demand table is sized for the port's latency, not for the credits. At one
demand per core cycle, a miss holds its entry from acceptance until its
response leaves, which is about 12 core cycles inside the channel plus the
port's round trip from the M2S pin to the S2M pin. With 64 entries
(``DEMAND_ENTRIES``) the full rate therefore holds for a round trip of up to
26 link cycles (52 core cycles).

The 32 request credits (``REQUEST_CREDITS``) are a separate limit. The port
returns a credit when it forwards a request, usually long before the data, so
32 credits cover 16 link cycles at two requests per link cycle. The
channel's own loop takes four of these. A request passes the choice
register, the gearbox slot register and the M2S port register on its way
out, and its credit passes the credit port register, the capture at the
middle edge and the credit counter on its way back. That leaves the 12 link
cycles for the credit return given in *Interfaces and registers*.

``host_req_ready`` is a register, so it can only reflect room one cycle late.
It is high only while a demand table entry and a place in the miss queue
toward the port are free for each demand that can still be accepted before
the lookup decides. A demand is never refused room after acceptance, and a
miss that finds no credit waits in the miss queue, not at the host port. The
table's free pick is a register too, and misses an entry released at its own
edge. That costs no entry: a demand that ``host_req_ready`` admits allocates
two edges after the decision, when the pick has seen every entry that the
free count held, so all 64 entries can hold misses.

Fills never lower ``cxl_s2m_ready``. A prefetched line that finds the fill
queue full is dropped, its tracker entry is freed and the drop is counted,
while a line with an attached demand goes to the host port. Hit data takes
the host port ahead of S2M data, and S2M demand data waits in the response
queue. The response queue (8 entries) lowers ``cxl_s2m_ready`` while it has
fewer free entries than the lines that can still arrive before the port sees
ready low (two per link cycle across the gearbox and the ready register, up to
seven), so no line that the port hands over is lost. The free entries include
the pops that are already certain. The hit pipeline shows which of the
present cycle and the next two leave the host port to the queue, and each of
them pops an entry while the queue holds one, so up to three entries are
counted as free before they leave. This keeps ready high while a few lines
wait behind hits. At one demand per cycle an idle cycle of the host port is
never made up, so the queue must not run dry while the port holds lines.

At one demand per core cycle from a cold start, every demand misses and the
misses take both link slots of every link cycle, so no prefetch is sent. At
the full rate a prefetch can only use a slot that a hit has left free, so the
buffer gains no lines. This follows the rule that demands always go ahead of
prefetches.

Prefetches also wait while two or more lines are in the response queue. At
the full rate both link directions are then busy, and each hit takes a host
port cycle that a queued line needs. Were prefetches sent into every slot
that a hit leaves, the queue would fill, ready would fall, and each S2M slot
lost that way would delay every later line for good, until the demand table
filled. With the hold the streams settle on plain misses at the full rate,
whose lines reach the host port in the order they arrive.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Group
     - Macro
     - Size (um)
     - Count
     - Power (mW each)
     - Use
   * - Trainer banks
     - ``fakeram7_128x64``
     - 16.72 x 21.6
     - 4 per partition
     - 2.0
     - one row per (requester, page) hash: page tag, last offset, stride,
       confidence, three recent deltas
   * - Buffer data
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 2 per partition
     - 3.5
     - low and high halves of each 512-bit line, one row per entry
   * - DCT
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 4 at the top
     - 2.5
     - next-delta predictions by delta-pair hash, one bank per index slice
   * - Accuracy counters
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 1 at the top
     - 1.5
     - issued and useful counts per requester hash

That is 24 SRAMs in the partitions and 5 at the top, 29 in all. Sizes are the
kit's LEF outlines, and the power figures are the requirements' values for
analysis. A partition holds 4,557 um2 of macros and the top 3,160 um2.

Every macro has a single read-write port. The trainer gets two-port behaviour
from bank interleaving, a one-entry write buffer per bank and a bypass:

- A read of the buffered row is served from the buffer and leaves the port to
  the write.
- A newer update to the buffered row replaces it.
- The newest update is forwarded to the next read of the same row, so one
  requester streaming through a page at one demand per cycle trains on every
  demand.
- Only an update to another row that finds the buffer full is dropped, and it
  is counted (``stat_train_dropped``).

All four macros have Liberty at the typical corner only (0.7 V, 25 C), with
218 ps from clock to read data and 50 ps setup and hold. A typical-only view
is derated by 10%, so an SRAM stage is budgeted at 240 ps. Every figure that
rests on these views (SRAM stage slack, SRAM power, IR drop near a macro) is
an estimate. The kit ships no simulation model for ``fakeram7_128x64`` and
``fakeram7_64x256``, so the project provides behavioural models for the
testbench.

Clock gating of the register arrays
-----------------------------------

In release 1.1 every flop array ran on a free clock and kept its value
through a hold mux on each bit, an AO32 with an inverter on QN, because ASAP7
has no enable flop. From release 1.2 the arrays that are written one entry at
a time are clocked through ``pf_clock_gate``, and a row keeps its value
because its clock stops. A gate drives one group of 23 to 32 flops with one
enable, at drive 4 (ICGx4). With 32 clock pins (about 14 fF) and the wire of
a placed group, an ICGx4 stays under the 60 ps clock-pin slew limit at TT,
where an ICGx2 on 64 pins gave about 130 ps before any wire. No gate has a
tree below it, and each is placed beside its flops.

.. list-table::
   :header-rows: 1

   * - Array
     - Flops
     - Entries x bits
     - Gates per entry
     - Flops per gate
     - Enable, from
     - Write
   * - ``u_demand_table.entry_id``, ``entry_addr``
     - 3,584
     - 64 x 56
     - 2
     - 28
     - ``allocate`` with a free entry, from the tag match
     - registered
   * - ``u_response.queue_*``
     - 4,608
     - 8 x 576
     - 18
     - 32
     - ``queue_push``, from the route of a returning line
     - registered
   * - ``u_buffer.slot_data``
     - 2,048
     - 4 x 512
     - 16
     - 32
     - ``fill_push``, from the route of a returning line
     - registered
   * - ``u_buffer.hit_rsp_data``
     - 512
     - 1 x 512
     - 16
     - 32
     - ``read_valid``, a register
     - direct
   * - ``u_buffer.tag_addr``, ``tag_hash``
     - 1,296
     - 24 x 54
     - 2
     - 27
     - ``fill_writing && alloc_onehot[i]``, from registers
     - direct
   * - ``u_tracker.entry_addr``, ``entry_hash``
     - 648
     - 12 x 54
     - 2
     - 27
     - ``allocate``, from the duplicate filter
     - registered
   * - ``u_request_arb.queue_addr``, ``queue_index``
     - 416
     - 8 x 52
     - 2
     - 26
     - ``miss_push``, from the tag match
     - registered
   * - ``u_trainer.buffer_row``, ``buffer_data``
     - 216
     - 4 x 54
     - 2
     - 27
     - the write buffer's insert, from the training stage registers
     - direct
   * - ``u_shared_if.queue_bank``, ``queue_row``, ``queue_context``
     - 276
     - 4 x 69
     - 3
     - 23
     - ``push_lookup[i] || push_learn[i]``, from the trainer's request registers and ``queue_valid``
     - direct
   * - ``u_shared_if.write_row``, ``write_data``
     - 288
     - 4 x 72
     - 3
     - 24
     - ``dct_write_valid`` for that bank, from the trainer's registers
     - direct

The counts are at ``BUFFER_ENTRIES`` = 24, which sets the tag and tracker
rows, and come to 13,892 flops behind 472 gates. A response queue entry has
16 gates for the 32-bit slices of its data and two for the other 64 bits
(ID 10, address 46, error, release and table index 6). Entries of 52 to 56
bits are split into two halves of the address, with the ID or hash on one
side.

These stay on free clocks with their hold muxes:

- The port registers of the partition and the top, the host response
  register among them. A gate stage would delay the host outputs past their
  budget.
- The gearbox crossing flops on both sides, which set the crossing skew.
- ``u_issuer.degree_table`` (256 x 3). Its write select is already a
  register and its entries are too small to group, so gates would only add
  clock load.
- Every valid bit, pointer, counter and state flop. These still change at
  the decision edge.
- ``u_buffer.slot_tracker`` (4 x 4, 16 flops in all), the tracker's
  ``entry_id`` and ``entry_slot``, and the shared interface's
  ``issued_hash``, ``useful_hash`` and degree write registers. Each has
  fewer than 16 flops an entry.
- The shared interface's ``queue_older`` order bits, and the registers that
  load in every cycle (``pending_context``, the accuracy batch), which a
  gate would never stop.

Registered writes
~~~~~~~~~~~~~~~~~

A gate samples its enable at its own clock pin, one stage ahead of its
flops, so an enable decided late in the cycle (tag match, allocation, route
of a returning line) is not used directly. Instead the decision, the row and
the data are registered together in a stage (``write_q``, ``write_index_q``
and ``write_<field>_q``, or ``push_q``, ``push_slot_q`` and ``push_data_q``
in the fill queue) that loads every cycle with no enable. At the next edge
the row is written through its gates, enabled by ``write_q &&
write_index_q == row``, so the array's D pins see only the staged data. The
row must be staged with the decision. The demand table's free pick moves at
the decision edge, and a write enabled by the staged decision and the
current pick would land in the next entry.

Valid bits, pointers and counters still change at the decision edge. An
entry taken in cycle c is therefore valid in c+1 but written only at the edge
that ends c+1, and every read that can name it in c+1 takes the staged value
instead (``write_q && write_index_q == read_index``):

.. list-table::
   :header-rows: 1

   * - Array
     - Reads that can meet the row in c+1
   * - Demand table
     - The one read port (``read_index``). The M2S request is chosen in c+1
       at the earliest, so no line can have returned for it. Only the error
       sweep or an S2M line with that tag can name the entry in c+1, and it
       takes the staged ID and address.
   * - Response queue
     - The head read (``queue_head``), when the queue was empty. Every field
       is bypassed, so the line leaves for the host in c+1 as before.
   * - Fill queue
     - The SRAM write (``write_slot``), when no hit read holds the port. A
       hit from the fill queue reads its slot two edges after the take at
       the earliest, and the slot is kept out of the free slots from the
       take on, so that read never meets a staged write and has no bypass.
   * - Tracker
     - The four search ports and the prefetch choice in the request arbiter.
       The fill, the response and the error sweep read the entry only after
       the prefetch has been sent.
   * - Request arbiter queue
     - The head read (``queue_head``), when the queue was empty and a credit
       is free, so a miss is still chosen in the cycle after its decision.

With these bypasses a demand miss still takes at most 6 cycles and a hit 5,
against limits of 8 and 6 (see `Pipeline and cycle budgets`_), and the
reference model of the testbench is unchanged.

Test, resets and the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every gate takes ``scan_en`` on its test enable, so all gates are open in
``shift`` and the chains shift as in release 1.1. The stage registers are
ordinary scan flops.

``write_q`` (``push_q`` in the fill queue) is cleared by the unit's reset,
so no staged write lands after a reset. The index and data stage registers
and the data arrays have no reset, as before, and the valid bits clear as
before.

The gate is a stage of the partition's core tree and is counted in its
350 ps budget (see `Clock tree budgets`_). The tree builder takes each gate
with its output net as the insertion delay of the gate's clock pin and hangs
the gate that much earlier than the free-running flops, which balances the
two as long as placement keeps each group around its gate. A staging
register writes its gated row with no logic between, so any lag of the
gated flops behind it comes off that path's hold margin at FF, and such
paths are repaired like every other path. The gated arrays lose their
hold muxes and the inverters on QN. The cell count and the clock-tree power
are measured before and after on the release 1.2 layout.

Shared functions at the top
---------------------------

The DCT is shared by time slots. In each core cycle every bank serves one
partition, in rotation, and ``dct_slot`` tells a partition which bank a
request presented two cycles later reaches. Reads answer a fixed
``DCT_LATENCY`` cycles later, so there is no ready.

Each partition batches accuracy events per requester and sends them over
``acc_upd_*`` with a registered ready. The top reads, updates and writes the
counters, decides the degree from the configured thresholds, and broadcasts
it over ``deg_upd_*`` to all four partitions, which keep a 256 x 3-bit degree
table in flops. A requester at degree 0 still issues one probe prefetch in
every 64 triggers, so that its accuracy can recover. After a core reset, a
configuration reset or a write to the degree or accuracy register, the top
sweeps all 256 counters and broadcasts every degree again.

Each level synchronizes ``rst_core_n`` itself, so the top and a partition can
leave reset one core cycle apart. To avoid losing the first broadcast of a
sweep, neither side starts a shared-port transfer in the first 4 core cycles
after its own reset release.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Made by
     - Period
     - Flops
   * - ``clk_core``
     - top pin on the north edge, through the shift mux at the pin
     - 833 ps
     - all not listed below
   * - ``clk_link`` (``clk_link0-3`` at the top)
     - /2 divider at each partition's clock entry, then the link-down gate
       and the shift mux
     - 1,666 ps
     - gearbox link side, about 1,300 per partition
   * - ``clk_cfg``
     - /4 divider in the top's band, then the shift mux
     - 3,332 ps
     - AHB slave and register file
   * - ``scan_clk``
     - top pin on the north edge
     - 10 ns
     - every flop in ``shift``

The divided clocks are synchronous to ``clk_core``. Each generated clock is
defined on the gate after its divider register. The link clock leaves each
partition as ``cxl_clk`` at the middle of its CXL pins, and ``clk_cfg`` leaves
the top as ``ahb_clk`` beside the AHB pins. Port budgets on a divided clock
count from the forwarded clock at the pin.

In ``shift`` the top's root mux puts ``scan_clk`` on each partition's
``clk_core`` pin, and the divider muxes pass their input through. A partition
therefore has one clock pin in both modes.

A divider is held, with its clock low, only while ``rst_core_n`` and the reset
of the domain that it feeds are both asserted (``cxl<n>_rst_n`` for a link
divider, ``ahb_hresetn`` for the cfg divider), as at power-on. It runs through
either reset alone, so the link sides and the AHB bridge see clock edges while
the core is in reset, and the core sees a running link clock through a link
reset. The divider takes both resets through a two-flop sampler in
``clk_core`` and restarts in a fixed phase.

Clock tree budgets
~~~~~~~~~~~~~~~~~~

The plan is set at SS from the insertion limits and the crossing skew, and
each segment is built to it. Arrivals count from the top's ``clk_core`` pin,
late and without derates, as the skew report gives them.

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget at SS
     - Built from
   * - Top trunk, root mux to each partition clock pin, balanced
     - 250 ps
     - trunk buffers, one buffer per partition pin, delay stages on early pins
   * - Partition core tree, pin to core flops, gated or not
     - 350 ps, the clock gate included
     - the tree builder, root not delayed, the gate as one stage and the
       ungated flops balanced to the gated ones
   * - Divider chain, partition pin to the link tree root
     - 150 ps
     - divider flop, gate and shift mux at fast, large cells, clocked from
       the pin's own net
   * - Link tree, root to link flops
     - core-side gearbox flops plus 40 to 60 ps
     - a tree of its own below the shift mux, delayed at its root
   * - Band registers
     - partitions' core flops plus 20 ps
     - delay stages ahead of the band's root
   * - ``clk_cfg`` registers
     - with the band
     - the /4 divider tapped early on the trunk

.. list-table::
   :header-rows: 1

   * - Sinks
     - Target at SS
     - Limit
   * - Core flops, gated or not, band and partitions
     - 600 to 640 ps
     - 650 ps, and 120 ps of skew within ``clk_core`` with the gated flops
       counted
   * - Link flops
     - core-side gearbox flops plus 40 to 60 ps
     - 765 ps, and 120 ps of skew to the core-side gearbox flops
   * - ``clk_cfg`` flops
     - about 650 ps
     - 765 ps, and 120 ps of skew to the band's crossing flops

Port budgets count from the mean arrival of all ``clk_core`` registers, as
the sign-off command measures them, and every register on a port path must
sit within 30 ps of that mean. The port registers are all free-running, and
the gated flops are about two thirds of the partition's core flops. The tree
therefore keeps the mean of the gated flops within 30 ps of the mean of the
free-running ones at SS and FF, which the skew report judges, so that the
reference stays on the port registers. The link tree takes its reference
from the core-side gearbox flops, which are never gated.

The link flops come after the core flops on purpose. The wide direction of
the gearbox (S2M data, link to core) then meets hold by construction, and
the hold buffers fall on the narrow M2S direction. The forwarded
``cxl_clk`` leaves about 35 ps at FF after the link flops, so that the CXL
inputs, which the port controller launches on it, meet hold with no
buffers.

Skew within a clock is measured over the flops that its tree balances
against each other, which for ``clk_core`` includes the gated flops. The
divider registers are kept apart from it. The /2 divider flop and the /4
divider's counter and samplers are clocked ahead of their clock's tree on
purpose, because their outputs are clocks, and the skew report shows them in
a row of their own at SS and FF. The few data paths from them (the /4
counter into ``cfg_clock_held``) are timed with their real latencies and
repaired for hold like every other path.

An earlier plan delayed the partition's core root to the link flops and
held the band about 66 ps after the partitions, which put the core flops at
about 720 ps and the band at 778 ps. Two faults of the layout flow caused
most of that (runs: clock structure and shift-mode hold). The tree builder took the
link flops into the core tree through the shift mux's core input, which
held them 244 ps below the mux. And the shift mode timed every functional
D pin of a scan flop, which the band delay and thousands of hold buffers
were paying for.

A project script reports the inter-clock skew at each partition's crossing
flops, for each pair of ratios (``clk_core`` with ``clk_link<n>``, and
``clk_core`` with ``clk_cfg``) at SS and FF.

The layouts of release 1.4 meet every limit above and miss one of the
plan's targets, as the skew report gives them at SS (late arrivals without
derates; runs: release 1.4):

- Link flops: the mean pair of each gearbox crossing is 42.0 to 43.6 ps and
  the worst 51.0 to 52.6 ps, inside the 40 to 60 ps target (release 1.3:
  24.6 to 25.1 ps and 32.2 to 32.7 ps). At FF the worst pair is 30.5 to
  30.8 ps. The wide direction still meets hold by construction.
- Band registers: their mean (547.4 ps) is 54 to 65 ps after the partitions'
  core flops (482.9 to 493.2 ps), where the plan has 20 ps after (release
  1.3: 4.9 to 12.0 ps after). The band's delay stages come in steps of
  about 25 ps. At the top's clock stage the band estimate stood 81.6 ps
  after the partitions with four stages, against an offset of 65 ps, and
  the routed band came out about 30 ps earlier than that estimate. At FF
  the band's mean (317.8 ps) is 7 to 27 ps after the partitions' (291.1 to
  310.9 ps).

Skew within ``clk_core`` is 87.4 ps at SS (29.9 ps in release 1.3) and 48.0
ps at FF, with the latest core flop at 552.8 ps in the band, and the gated
flops sit within 1.3 ps of the free-running ones. The band's 4:1 crossing
to ``clk_cfg`` is 29.7 ps at worst, with ``clk_cfg``'s registers 23.2 ps
ahead of their band partners on average.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Effect of that reset alone
     - Minimum length
   * - ``rst_core_n``
     - core flops at both levels and every link side
     - All state is cleared and ``host_req_ready`` is low. Each channel then
       stays out of service until its own ``cxl<n>_rst_n`` has been asserted
       and released.
     - 16 core cycles
   * - ``cxl<n>_rst_n``
     - channel n's link side, buffer, tracker, demand table and credits
     - Demands in flight are answered with ``host_rsp_err``, one per cycle.
       ``host_req_ready`` and ``cxl_s2m_ready`` are low and no M2S request is
       sent. Credits are restored to 32 when the link side leaves reset.
     - 16 core cycles
   * - ``ahb_hresetn``
     - AHB slave and register file
     - Registers return to their reset values, which reach the partitions
       within 8 core cycles, so prefetching is off. The top sweeps the
       degrees again.
     - 2 ``clk_cfg`` cycles

Synchronizers
~~~~~~~~~~~~~

``rst_core_n``, ``cxl_rst_n`` and ``cxl_link_up`` are asynchronous inputs.
Each is synchronized in every domain that it clears, by two flops with
asynchronous assertion. The synchronizer's output is then resampled by two
plain flops of the destination clock before any functional use.

Functional flops use the reset synchronously, because ASAP7 has no scan flop
with an asynchronous reset. Without the resampling, the asynchronous
assertion edge would reach them at any point in the cycle, so a transfer's
valid could clear one cycle before the register that takes it. With it, both
edges of every reset are synchronous and timed like data. The reset
synchronizers' first two stages are the only non-scan flops, and
``scan_mode`` bypasses them.

``ahb_hresetn`` is not among the asynchronous inputs. The bridge drives it on
both edges synchronously to ``ahb_clk``, as AHB-Lite defines it, so it is a
synchronous input of the ``clk_cfg`` domain, timed with the AHB budget, and
goes to the register file with no further stages. A synchronizer here would
release the register file two cycles after the bridge, and the first write
after reset would be lost with an OKAY response.

Core reset and the owed channel reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a core reset the port controller may still hold requests with old tags.
An old line could then answer a new demand with the same tag, and the credit
count could overrun the controller. A channel therefore stays out of service
after a core reset until its link reset has been asserted and released.

The flag that records this owed reset lives outside the core reset, in
``clk_core``. It is set on the assertion edge of ``rst_core_n`` (taken from
the resampled reset, so a short pulse is still seen) and cleared while
``cxl_rst_n`` is asserted. The clear takes priority. At power-on both resets
are asserted together, so the flag ends clear in every release order:

.. list-table::
   :header-rows: 1

   * - Release order at power-on
     - Flag after both releases
   * - ``rst_core_n`` first
     - clear, because ``cxl_rst_n`` holds the clear until its release
   * - ``cxl_rst_n`` first
     - clear, because no new assertion edge of ``rst_core_n`` follows
   * - Both together
     - clear

Link reset and link down
~~~~~~~~~~~~~~~~~~~~~~~~

A link reset answers every demand in flight with ``host_rsp_err``, one per
cycle, and clears the channel's buffer and tracker. The channel stays out of
service until the error answers are all sent, which can take up to about 100
core cycles (64 demand table entries, 32 attached demands and the hit
pipeline). The reset may be released before the answers finish. A demand
whose response leaves in the cycles before the synchronized reset reaches the
core flops is answered normally.

``cxl_link_up`` low is treated as a link reset of that channel:

- ``host_req_ready`` and ``cxl_s2m_ready`` go low and no M2S request is sent.
- Demands in flight are answered with ``host_rsp_err``.
- Credits are cleared, and restored to 32 when the restarted link side leaves
  reset.
- Both directions of the gearbox are qualified. The core side takes nothing
  from a link side in reset, and the link side takes nothing from a core side
  out of service.
- The link side is put in reset first, and its clock stops low once the reset
  has reached the link flops, so the stopped link side holds its reset state.
  Both the divider hold and the link-down gate wait until the link-side reset
  is asserted and the M2S valids and ``cxl_s2m_ready`` are low. A core
  register samples that state in every core cycle, so a value from power-on
  stands for one cycle at most, and a hold that it starts ends at the next
  edge. A state sampled just before a link edge stays quiet after it, since
  the asserted reset clears the port registers at that edge.

Service resumes once ``cxl_link_up`` is high again, ``cxl_rst_n`` is high and
the restarted link side has left reset. A link-down must last at least as long
as ``cxl_rst_n``'s minimum (16 core cycles), since a shorter low pulse may be
missed by the synchronizer.

When the link clock starts again after a divider hold or a closed link-down
gate, the two resample flops of the link-domain reset synchronizer have seen
no edge and can hold a value from before the stop or from power-on. The link
flops are therefore also kept in reset by a held flag for the first two link
edges that pass the gate after the stop, after which the resampled reset is
valid. The flag is a core register that counts those edges at the middle
edge. The core side reads the link-side reset with the flag included, so it
never takes a stale resample value for the link side's release. The cfg
divider keeps the cfg flops in reset in the same way for one edge, which is
enough there because ``ahb_hresetn`` reaches them without resampling.

In a four-state simulation from an unknown start the port registers are
unknown until the link clock runs, so the quiet decision is written to take
them as quiet. The divider is then held at once, its phase becomes known, and
the held flag clears the link flops at the first link edge after the restart.
From any two-state start the decision is exact.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A reset must last long enough to reach and clear every flop in the domains
that it clears. The synchronizer stretches a short pulse, so the length is
set by the slowest clock that the reset must clear and by the cases where a
clock is held.

.. list-table::
   :header-rows: 1

   * - Step
     - Edges
     - Core cycles
   * - ``rst_core_n`` into the core domain: resampled output asserted, then
       functional flops cleared
     - 3 core edges
     - 3
   * - ``rst_core_n`` into each link domain, link clock running
     - 3 link edges
     - 6
   * - ``clk_cfg`` divider hold: two-flop sampler, then the counter and the
       held flag
     - 3 core edges
     - 3
   * - Link divider hold: link side quiet, then the core-side resampled
       resets low
     - 3 link edges, then 2 core edges
     - 8
   * - Owed-reset flag: resampled reset, edge register, clear from the
       resampled ``cxl_rst_n``
     - 4 core edges
     - 4
   * - ``cxl_rst_n`` into the link domain, link clock running
     - 3 link edges
     - 6
   * - ``cxl_rst_n`` into the core domain, start of the error answers
     - 3 core edges
     - 3
   * - ``ahb_hresetn`` into the cfg domain
     - 1 cfg edge
     - 4

For ``rst_core_n`` and ``cxl_rst_n`` the longest step is the link domain, 6
core cycles. When both resets overlap, the link divider is held only once the
link side has taken the reset, which is within those 6 core cycles of the
later assertion, and the core-side resampled resets are low after 2 more
edges, so the hold begins within 8 core cycles. At power-on the synchronizer
and resample flops start unknown and need two edges before they carry the
reset, which the same 8 cycles include. The 16 core cycles of the minimum
cover them with a margin of 8 cycles. The error answers after a link reset
are not part of the length, because the channel stays out of service until
they are sent.

For ``ahb_hresetn`` one ``clk_cfg`` edge with the input low clears the slave
and the register file, because the input is timed as synchronous data. The
band's registered copy, which starts the degree sweep, is then low for at
least one ``clk_cfg`` cycle, and the cfg-to-core crossing samples it at four
core edges. The second cycle of the minimum is margin. While the cfg clock is
held, the held flag stands in for the cycles that cannot be counted.

At power-on, ``rst_core_n`` and every ``cxl<n>_rst_n`` are asserted together
for at least 16 core cycles with ``clk_core`` running, and may then be released
in any order. ``ahb_hresetn`` is asserted with them, and the bridge may
release it before or after ``rst_core_n``.

Interfaces and port budgets
---------------------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Pins per channel
     - Budget at the top
     - Budget at the partition
   * - Host fabric
     - west
     - ``clk_core``
     - 675
     - 375 ps
     - 450 ps
   * - Port controller
     - east
     - ``clk_link<n>`` (from ``cxl_clk``)
     - 1,239
     - 667 ps
     - 742 ps
   * - AHB-Lite
     - north (top only)
     - ``clk_cfg`` (from ``ahb_clk``)
     - 115 at the top
     - 1,667 ps
     - none
   * - Shared
     - partition south edge
     - ``clk_core``
     - 201
     - register to register
     - 550 ps
   * - Test
     - north (top), partition south
     - ``scan_clk`` in ``shift``
     - 18
     - set in the constraints
     - set in the constraints

Budgets are input and output delays against the port's clock. Every partition
port is registered next to its pin. The partition budgets are the project's
own. Each is the top budget plus 75 ps, which the top keeps for its strip
buffer and the wire between its pin and the partition pin. The shared ports
give 550 ps to the side that drives across the boundary, which at the top
includes up to about 250 um of M7 between the band and the far partitions.
A flat timing run across the hierarchy confirms these splits.

The partition's timing view expresses link-side port timing against its
``clk_core`` pin. The top therefore states the 2:1 relation, and flat timing
confirms it.

Floorplan
---------

The partition is long from west to east, because data enters on the west and
leaves on the east. Host pins are on the west edge and CXL pins on the east
edge, both on M4 and M6. The shared, clock, reset and test pins are on the
south edge, on M5, around its middle. ``cxl_clk``, ``cxl_rst_n`` and
``cxl_link_up`` are with the CXL pins.

- The CAM, the demand table and the host registers take the western third.
- The gearbox, request transport and link clock trunk take the eastern fifth.
- The two data SRAMs sit in the northern half, west of the middle, face to
  face with pins inward around the data column. The column holds the fill
  queue, the response queue and choice, and the SRAM data registers.
- The four trainer SRAMs sit in the southern half, east of the data SRAMs, in
  two stacks of two that face each other around the trainer, near the shared
  pins.
- Macros sit flush with the core edge, because rows under 14 um beside a macro
  get no tap.

Only M6 runs east to west over a macro, since the macros block M1 to M4 and
M5 is vertical. A data SRAM is 46.8 um tall, which leaves about 600 free M6
tracks over it after the power straps. That is room for one 512-bit bus, so
at most one crosses each data SRAM: S2M data over the eastern one to the data
column, and the host response over the western one. A band of rows at least
12 um tall, free of macros, runs the whole length of the partition for the
rest of the east-west wiring.

Partition size
~~~~~~~~~~~~~~

Utilization counts cells, taps and macros over the core. The plan's core of
250 x 100 um at 64% holds 16,000 um2, of which 4,557 um2 are macros. That
leaves 11,443 um2 for about 71,000 placed cells, an average of 0.16 um2 per
cell. This is what a quarter of scan flops (``SDFHx1``, 0.36 um2) and three
quarters of small gates, buffers and taps (about 0.09 um2) give, so we take
it as the planning figure.

The height is set by the macros. The data SRAMs hang from the north edge and
the trainer stacks stand on the south edge, so the core must hold 46.8 um,
2 x 21.6 um, the 12 um band and a 2 um halo on each side of the band, 106 um
in all. The plan's 100 um would leave a band of only 10 um. The width then
follows from the area at 64%, about 236 um with the planned cell count, which
makes the partition about 2.2:1.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Planned value
   * - Core height
     - 46.8 + 2 x 21.6 + 12 + 2 x 2
     - 106 um
   * - Core area
     - (4,557 + 71,000 x 0.16) / 0.64
     - 25,000 um2
   * - Core width
     - area / height
     - about 236 um
   * - East edge tracks
     - 106 um on M4 (48 nm) and M6 (64 nm)
     - about 3,860 for 1,239 pins

Both outlines are set again from the first synthesis, with the measured cell
area, and the floorplan note records the values in use.

Top
~~~

The top is about twice as tall as wide. From north to south it holds a 6 um
pin margin, ``u_channel0`` and ``u_channel1`` (R0), a band of about 55 um,
``u_channel2`` and ``u_channel3`` (MX), and a 6 um margin. Plain channels
between partitions are at most 12 um. The MX copies turn their shared edge
towards the band, and ``u_channel0`` and ``u_channel3`` reach it on M7 over
their neighbours.

The band holds the AHB slave and register file, the cfg-to-core crossing, the
DCT with its four SRAMs, the accuracy unit with its SRAM, the /4 divider and
the clock root's first split. Its height is the 42 um of the top's SRAMs plus
rows for this logic and the split.

Port buffers for each channel sit in strips about 8 um wide between the die
edges and the partition edges, aligned with that partition's pins. The stock
tap step skips rows under 14 um beside a macro, so the top's floorplan script
puts a tap in every strip row. These taps count in the top's instances.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Planned value
   * - Width
     - partition width + 2 x 8 um strips + margins
     - about 256 um (270 um with the plan's 250 um partition)
   * - Height
     - 2 x 6 + 4 x partition height + 2 x 12 + 55
     - about 515 um (491 um with the plan's 100 um partition)
   * - Strip taps
     - one per strip row, 2 strips x 4 partitions x 393 rows
     - about 3,100

Power
-----

Partitions use M1 and M2 rails with M5 and M6 straps, and their supply pins
are the M6 straps. The top adds M7 straps that join the partitions' M6 and
its own M8 and M9 mesh, and signal routing stays on M1 to M7. Power enters
from a bump array modelled as source points on the M9 straps.

The static IR-drop limit of 3% per rail is shared between the levels, since
their drops add: 1% inside a partition and 2% at the top.

.. list-table::
   :header-rows: 1

   * - Level
     - SRAM power for analysis
   * - Partition
     - 15.0 mW (4 x 2.0 + 2 x 3.5)
   * - Top, own macros
     - 11.5 mW (4 x 2.5 + 1.5)
   * - Block
     - 71.5 mW

The SRAM figures are the requirements' values, so IR results near the macros
are estimates.

Scan
----

We use full scan with synchronous-reset scan flops. ASAP7's scan flop has
only QN, so chains invert. Each partition has eight chains and the top two.
Chains are stitched by location after the first global placement and never
cross a partition boundary. Clock gates take ``scan_en`` on the ICG's test
enable, so gated flops shift. In ``shift`` the link-down gate and the
dividers are bypassed by the shift muxes. A project script simulates shift
through every chain at both levels.

With about 15,000 flops per partition, a partition chain holds about 1,900
flops. These are estimates until the first stitched netlist.

Sizes
-----

The introduction's 285,000 placed instances was an estimate made before
the first synthesis, with ``BUFFER_ENTRIES`` at 64. The first synthesis
came out far larger, and ``BUFFER_ENTRIES`` went to 24, the bottom of its
range, which was still not enough. The planned size is now the one that
the routed layout gives, counted as placed cells and macros, taps apart.

.. list-table::
   :header-rows: 1

   * - Part
     - Partition
     - Top, own logic
     - Block
   * - Synthesized cells, scan flops swapped
     - 61,216
     - 13,004
     - 257,868
   * - Repair and resizing buffers
     - 7,981
     - 6,493
     - 38,417
   * - Hold buffers
     - 5,138
     - 2,447
     - 22,999
   * - Port buffers
     - 1,906
     - 7,787
     - 15,411
   * - Clock tree cells
     - 510
     - 201
     - 2,241
   * - Placed instances, with the synthesized cells as placed
     - 75,343
     - 29,991
     - 331,363
   * - Taps
     - 2,672
     - 5,543
     - 16,231

The block's four partitions count four times. Layout resizes and remaps
some cells, so the cells as placed (59,808 in the partition) differ
slightly from the synthesized count. The figures come from the routed
layouts of release 1.2, with the register arrays behind clock gates (runs:
clock gating of the register arrays). Release 1.1 placed 100,222
instances in a partition and 430,216 in the block, with 81,317
synthesized cells a partition. The gated arrays took out most of the hold
muxes and their inverters. Hold buffers rose from 3,603 to 5,138; which
paths took the extra ones was not traced.

Against the first estimate (60,000 synthesized cells and 71,000 placed per
partition), the partition holds about 22,000 flops, a third of them in the
gearbox's 1,024-bit link buses, and every flop is a scan flop. Hold repair
in both modes, at both corners, added about 16,000 buffers a partition
until the shift mode stopped timing the functional D pins of chained
flops. It now adds 3,600. The tracker has ``BUFFER_ENTRIES/2`` entries, and
the entry count changes the size only, never the throughput.
