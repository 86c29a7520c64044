Protocol models
===============

The channel keeps prefetched lines coherent with host writes and
back-invalidate snoops, orders demands against them, and answers every demand
after a link reset. We check these rules in two Murphi models before the RTL
of ``pf_lookup``, ``pf_buffer`` and ``pf_tracker`` is written. Both run with
rumur under ``make model``, which is not part of CI. The models are
``murphi/pf_messages.m`` and ``murphi/pf_pipeline.m``.

Message model
-------------

``pf_messages.m`` treats each message of one channel as one atomic step:
a host demand with its lookup, a host write ordered at memory, the write
address presented on ``host_wr_*``, a prefetch issue, an M2S request (demand
or prefetch), the port forwarding a request, an S2M fill, a memory change
behind the port with its snoop, a snoop taken, a link reset (link down is the
same step), an error answer and the release of the link reset.

The port returns a request's credit when it forwards it and reads memory at
that point, so a fill carries the memory version of that moment. A fill may
come back with ``cxl_s2m_err`` set. A message that the channel does not
expect in its state (S2M data for a tag that is not in flight, a request on a
tag that the port still holds, a second credit return) stops the run with an
error.

Pipeline model
--------------

``pf_pipeline.m`` fires one rule per core cycle. The inputs of the cycle are
a demand, a write address, a snoop, an S2M fill and a prefetch candidate, each
of which may be absent. The rule holds every table that the lookup reads and
writes: the buffer tags with their pinned bits, the tracker entries with
their cancelled flag and attached demand, the fill queue, and the arbiter's
queue of prefetches not yet sent. Its registers are the demand and write
input registers, the snoop and fill registers after the gearbox, and the hit
read register in front of the data SRAM.

Within one cycle the model applies the stated priorities and nothing else:

- the write and snoop cancel searches act ahead of the demand search,
- a hit read takes the SRAM port, and the fill queue head waits,
- a fill that returns to a full fill queue is dropped unless a demand is attached,
- a matched entry is pinned until its SRAM read,
- the buffer tag becomes valid in the cycle its tracker entry is freed,
- demands go ahead of prefetches at the arbiter.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Size
     - Message model
     - Pipeline model
   * - Lines
     - 2
     - 2
   * - Requesters, one demand in flight each
     - 2
     - 2
   * - Buffer entries
     - 2
     - 1
   * - Tracker entries
     - 2
     - 2
   * - Fill queue
     - none
     - 1
   * - Request credits, demand reserve
     - 2, 0
     - 2, 0
   * - Changes to a line in one run
     - 1, by a write or by the device
     - 1, line 1 by writes, line 2 by the device

With two lines and two buffer entries a full buffer never meets a fill of a
third line, so the pipeline model has one buffer entry, which two lines fill.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - Ownership
     - Every held port tag belongs to exactly one demand or tracker entry in
       the sent state. Credits held plus credits in the channel equal
       ``REQUEST_CREDITS``. An attached demand and its tracker entry name each
       other. A line has at most one buffer or tracker entry. The fill queue
       holds exactly the entries in the fill state.
   * - Data
     - Every answer without error carries a version no older than the last
       write presented, and the last snoop taken, at or before the demand was
       accepted. A valid buffer entry is never older than a cancel that has
       reached the search ports.
   * - Order
     - The outcomes of the order table in the interface specification, seen
       through the two data checks and the ownership checks. In the pipeline
       model a pinned entry keeps the line of its demand until the read.
   * - Answered exactly once
     - An answer for a demand that is not in flight, or with another line, is
       an error. ``host_rsp_err`` is given only by the link reset or by an
       S2M error.
   * - Progress
     - rumur's deadlock check, and a liveness property: from every reachable
       state a state with no demand in flight can be reached.

Results
-------

Both models pass. rumur generates each verifier with four threads, and the C
is built with ``cc -O2 -mcx16 -pthread``.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - ``pf_messages``
     - 167,433
     - 1,120,365
     - 8 s
   * - ``pf_pipeline``
     - 598,816
     - 7,990,841
     - 130 s

Larger sizes ran past the five-minute limit. With two changes to a line, the
message model explored 10.6 million states in 224 s without a safety error,
and the liveness pass did not finish. The pipeline model with two buffer
entries and free changes to both lines had explored 2 million states after
300 s without finishing.

Every model was also run with one rule broken, and rumur reported an error
each time. The broken copies are listed with the counterexamples below.

What the models leave out
-------------------------

- Latency. Neither model counts cycles against the 8 and 6 cycle limits.
- The link clock. The pipeline model takes snoops and fills in any core cycle
  through a single gearbox register, so the snoop window is checked as zero
  cycles rather than the specification's 4. The depth of the RTL's gearbox
  against that window is left to the testbench.
- The host response port. The choice between hit data and S2M data and the
  response queue are not modelled, and ``cxl_s2m_ready`` never falls for
  them.
- Core reset and configuration reset. The link reset is in the message model
  only, and so is ``cxl_s2m_err``.
- Two M2S slots and two S2M slots. Both models send one request and take one
  fill at a time.
- Training, the degree and the issuer's choice. Prefetch candidates are any
  line.
- A write and a snoop to the same line in the pipeline model.
- What becomes of a line that a demand takes from the fill queue. The
  pipeline model keeps the line in the queue and later writes it into the
  buffer, while the design frees the slot after the read and never writes
  the line.

Counterexamples
---------------

Each case below is the trace that rumur gave for the rules as the
interface specification first stated them, or for the model with one rule
removed. A, B are line addresses, and a tracker entry's tag is ``0x8000``
plus its index.

1. **Cancelled entry freed at the cancel** (message model). A prefetch of A
   is sent. A write to A is ordered at memory and its address is presented.
   The tracker entry is freed while the port still holds its tag, so the next
   prefetch can reuse the tag and take the old line's fill.
2. **Demand attached to a cancelled entry** (message model, design review
   R1). A prefetch of A is sent and the port reads A. A write to A is
   ordered and presented. A demand to A is accepted and attaches to the
   prefetch, and is answered with the line from before the write.
3. **Attached demand dropped with the line** (message model, R1). A
   prefetch of A is sent. A demand to A attaches. A write to A cancels the
   entry. The fill returns and is dropped with its attached demand, which is
   never answered.
4. **Second tracker entry for a cancelled line** (message model). Prefetches
   of A and B are issued. A snoop to B cancels B's entry before it is sent.
   A demand to A drops A's waiting prefetch, and a new prefetch of B takes
   that entry, so a demand to B would match two entries.
5. **Demand drops a prefetch in the cycle it is sent** (pipeline). A demand
   to A and a prefetch of A enter in cycle 0. In cycle 1 the demand meets the
   waiting prefetch and drops it, while the arbiter sends it on M2S in the
   same cycle. The tracker entry is freed with its tag held by the port.
6. **Fill and attach in one cycle** (pipeline). A prefetch of B is sent. In
   cycle 4 a demand to B is accepted and B's fill is taken from S2M. In cycle
   5 the demand attaches while the fill, which does not see the attach, goes
   to the fill queue, and the demand is lost.
7. **Attached line dropped at a full fill queue** (pipeline). Prefetches of
   B and A are sent. B's fill fills the queue. A demand to A is accepted in
   the cycle that A's fill is taken. The demand attaches, and the fill, which
   finds the queue full, is dropped with it.
8. **Write and demand in one cycle** (pipeline). The buffer holds A. A write
   to A is ordered, then a demand to A and the write address arrive in the
   same cycle. Without the write going first the demand hits A and reads the
   line from before the write.
9. **Write, demand and fill in one cycle** (pipeline). A prefetch of A is
   sent and the port reads A. A write to A is ordered. The write address, a
   demand to A and A's fill arrive in one cycle. Without the same-cycle
   cancel the demand attaches and is answered with the old line.
10. **Snoop to a line in the fill queue** (pipeline, R2). A prefetch of B is
    sent and its fill waits in the fill queue. Memory changes B and the snoop
    is taken. If the cancel search does not see queued lines, or the SRAM
    write does not see a cancel of its own cycle, B is written into the buffer
    with the old data.
11. **Fill replaces a matched entry** (pipeline, R3). The buffer holds B, and
    A's fill enters the fill queue as a demand to B is accepted. In the next
    cycle the demand matches B and the fill queue head is written over the
    same entry, because the pinned bit is set only at the end of the match
    cycle. The demand then reads A.

Decisions
---------

These rules were needed to write the models and are proposed for the
interface specification, section "Order where requests meet".

- A cancelled tracker entry stays allocated, with its tag, until its S2M data
  returns. The data is then dropped and the entry freed (case 1).
- The duplicate filter matches every allocated tracker entry, cancelled or
  not, so a line has at most one tracker entry and the demand match is one-hot
  (case 4).
- A write or snoop that meets a prefetch not yet sent marks it cancelled, and
  the arbiter drops it instead of sending it.
- A demand that meets a waiting prefetch in the cycle that the arbiter sends
  it goes out as its own miss, and the prefetch is kept (case 5).
- A fill sees the attach and the cancel of its own cycle (cases 6 and 9).
- A line with an attached demand goes to the host port and never enters the
  fill queue or the buffer, whether or not the queue is full (case 7).
- A fill finds the fill queue full by its count at the start of the cycle.
- The fill queue head is not written in a cycle in which a cancel search
  matches its tracker entry, and is dropped (case 10).
- A fill never replaces a pinned entry or the entry that the demand search
  matches in the same cycle (case 11). This puts the replacement choice
  behind the tag match. If that path does not meet timing, the fill write
  must instead wait in every cycle with a demand hit.
- A demand does not match a pinned entry. It goes on to the tracker search
  and otherwise out as its own miss.
- A write or snoop that meets a pinned entry clears its valid bit, and the
  pending read still returns the line, because that demand was accepted
  first.
- A demand that meets a line waiting in the fill queue is answered from the
  queue, and the line is never written into the buffer.
- A fill with ``cxl_s2m_err`` set is dropped, and its attached demand is
  answered with ``host_rsp_err``.

Cases for the testbench
-----------------------

Each case is a directed test. Cycle numbers are core cycles at the partition
pins, and "the same cycle" for S2M data or a snoop means the core cycle in
which it reaches the lookup, which the bench must align to the gearbox
latency.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected
   * - Cancel before the fill
     - Prefetch of A sent, write to A presented, then the fill of A and a new
       prefetch trigger
     - The fill is dropped, the entry is freed only then, and no tag is reused
       while the port holds it
   * - Attach after a write
     - Prefetch of A sent, write to A, then a demand to A
     - The demand goes out as its own miss and returns the written data
   * - Write after an attach
     - Prefetch of A sent, demand to A attaches, write to A, then the fill
     - The demand is answered with the fill and A is not in the buffer
   * - Snoop to a waiting prefetch
     - Snoop to B while B's prefetch waits for credits, then a new trigger for B
     - B's prefetch is never sent, and no second tracker entry for B exists
   * - Demand at the send
     - Demand to A in the cycle that the arbiter sends A's prefetch
     - The demand goes out as its own miss, the prefetch fill returns and is kept
   * - Fill at the attach
     - Demand to B in the lookup in the cycle that B's fill is processed
     - The demand is answered with the fill
   * - Attach at a full fill queue
     - Hit burst holding the fill queue full, demand to A attached, A's fill
       returns
     - The demand is answered, ``stat_pf_dropped`` does not pulse for A
   * - Write with a demand
     - A in the buffer, write to A and demand to A in the same cycle
     - The demand misses and returns the written data
   * - Write with a demand and a fill
     - Prefetch of A sent, then in one cycle the write to A, a demand to A and
       A's fill
     - The demand misses, the fill is dropped
   * - Snoop to a queued line
     - Hit burst holding B in the fill queue, snoop to B, burst ends
     - B never enters the buffer, a later demand to B misses
   * - Snoop as the queue drains
     - B at the fill queue head, snoop to B in the cycle that the port frees
     - B is dropped
   * - Fill over a matched entry
     - Buffer full, demand hit in the cycle that the fill queue head is
       written
     - The demand returns its own line, and the fill takes another entry or waits
   * - Two demands to one buffered line
     - A in the buffer, demands to A in consecutive cycles
     - Both answered with A, the second as a miss
   * - S2M error on a prefetch
     - Demand attached to A's prefetch, A's fill with ``cxl_s2m_err``
     - The demand is answered with ``host_rsp_err``, A is not buffered
