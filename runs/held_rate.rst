Held full rate, hit classification and divider slew
===================================================

Release 1.4 left three faults. The full demand rate was still lost when hits
mixed with misses for a long time, the main bench's reference model counted
some demands as hits that were not, and the partition's clock pin net was
too long for its own sign-off. The partition's RTL, the reference model and
the partition's clock stage changed (commits ``0d8f99e``, ``15cc977``,
``27e0038`` and ``d77b7ce``), and both levels were laid out again.

Full rate with hits among misses
--------------------------------

At one demand per cycle the request choice sent a prefetch in every M2S slot
that a hit left, so both link directions ran full. Each hit took a host port
cycle that a queued S2M line needed, the 8-entry response queue filled, and
``cxl_s2m_ready`` fell. Each S2M slot lost that way delayed every later line
for good, and after a few thousand cycles the demand table filled and
``host_req_ready`` fell.

It was reproduced first in a scratch copy of the gated-array bench (not kept):
the requesters of ``full_rate``, streams renewed in fresh pages, one demand
per cycle for 8,500 cycles, windows of 2,000 cycles from 500 cycles after the
switch. At the default degree (initial 2) the streams fall back to plain
misses at the full rate before and after the change, and every window held
2,000. At degree 4 and 64 entries all 16 channel runs (4 seeds) fell short,
with ``cxl_s2m_ready`` low with a line offered in 58 to 86 core cycles per run.
The same runs with a 32-entry response queue held 2,000 in every window with
at most 11 lines queued, so the queue's room is the limit. The 16-entry
queue of the release 1.4 trial does not fit the outline.

The fix holds prefetches while the response queue holds two or more lines.
Trials holding at one, two and three lines all passed. Two was kept, since
from there the ready rule can refuse a slot. With the hold at two lines the
runs also passed at 24, 32 and 48 entries, at degree 3, at a round trip of
12 link cycles, and at random round trips of 6 to 12 link cycles, where the
old RTL failed at 64 entries.

The new gated-array run ``full_rate_held`` is that input at degree 4 with a
round trip of 8 link cycles (``make sim-full-rate-size``, 64 entries):

.. list-table::
   :header-rows: 1

   * - RTL
     - Seeds failing (of 8)
     - Lowest window (of 2,000)
   * - before (``15cc977``)
     - 8
     - 1,970
   * - after (``0d8f99e``)
     - 0
     - 2,000

At the sign-off size of 24 entries the run passes before and after. The hold
costs hits where the queue is often busy. In the main bench's ``cancel`` run,
channel 0 had 29 hits and 8 attached demands against 69 and 50 before, and
every order case still occurred.

With the hold the held state has no hits. A scratch copy of the gated-array
bench that prints the acceptance cycle of each hit (not kept) ran
``full_rate_held`` on seeds 1 to 8 at 24, 40 and 64 entries on the RTL of
``c4020a9``. The 500 cycles after the switch held 172 to 378 hits over the
four channels, the lines buffered at 0.4 demands per cycle. The first
2,000-cycle window held 0 to 15 hits over the four channels (at most 11 on
one channel, seed 2 at 64 entries), and the next three windows none on any
seed or size: the streams run on plain misses.

Hit and attach in the reference model
-------------------------------------

The scoreboard took a demand accepted after the S2M take of its prefetched
line as a buffer hit, while the interface attaches a demand accepted up to
and including the cycle in which the line reaches the channel (one core cycle
after the take, or two for the line of slot 1 beside another). The link model
now counts the lines of each take, and the scoreboard uses the arrival cycle
for the hit/attach choice and for the check that a demand meeting a sent
prefetch is attached (commit ``15cc977``). With the wider window that check
failed once, in run ``cancel`` at seed 2: a demand was attached at the
tracker 2 cycles before the prefetch reached the pins, and a second demand
to the line then went out as a miss, as the interface requires. The check
now counts demands from 8 cycles before the send (``ATTACH_MARGIN_CYCLES``).

That change did not move the sign-off figure: the first partition sign-off
of the release 1.5 layout still gave a worst hit latency of 49 cycles, in
run ``full_buffer`` on channel 0. A probe of the run showed nine demands
with one ID to one line, 12 cycles apart, each a miss of its own. A request
goes to the oldest open demand of the line that has none, so once one
demand of the chain had been answered from an earlier prefetch of the line,
each request moved to an older demand and the last demand was left without
one. Its answer, 48 cycles after acceptance, was classified against the
old prefetch as a hit. The release 1.4 figure (53 cycles, channel 1, demand
ID ``0x2ca``) comes from the same phase of the run. Such a demand is already
marked ambiguous when a request finds two candidates. An ambiguous demand
with a request was left out of the miss figures, and one without a request
is now left out of the hit figures (commit ``27e0038``).

.. code-block:: text

   before   hit latency histogram 5:441 49:1; worst 49 for channel 0 demand id 0x2c2
            line 0x0035fb9c40c6 accepted at 1658, answered at 1706
   after    channel 0: 2110 accepted, 2110 answered (0 err), 441 hits, 1656 misses,
            0 attached, 13 ambiguous, 0 other
            FIGURE hit_latency_cycles 5

Clock pin net of the partition
------------------------------

The net of ``clk_core`` carries the core tree's root buffer, the link divider
and the shift mux. The tree builder and the placer left them 40 to 70 um from
the pin, and with the BUFx4 that the partition's constraints assume at the
pin the net's 23 fF gave 63.8 ps at the pin and 68.5 ps at the divider's
clock pin at TT, against 60 ps. Three forms of the clock stage were tried on
the new netlist:

.. list-table::
   :header-rows: 1

   * - Clock stage
     - Result
   * - Divider, inverter, gate, mux and both roots moved next to the pin
     - core flops in two groups 40 ps apart at SS (the root's new wires to
       its branches), ports budgeted at the mean arrival 79 ps short after
       routing, 336 failing endpoints
   * - The same, with the core root left in place behind a BUFx12 at the pin
     - routed: setup +17.3 ps, but 6,468 hold buffers (3,867 in release
       1.4), most of the increase at the S2M crossing, 64.2% utilization
       and 214 gcells of global-route overflow
   * - One BUFx12 at the pin ahead of the core root, the divider and the
       mux, all left in place (kept)
     - routed: setup +13.1 ps, hold +9.0 ps, 5,521 hold buffers, 64.0%
       utilization, 11 gcells of global-route overflow, no router violation

With the mux left in place, the link tree that the tree builder makes on
this netlist's placement takes 243 to 250 ps against 194 to 200 ps in
release 1.4, so the link flops come at 399 ps at SS before the balance step
and the core side takes two delay buffers.

Sign-off
--------

Both levels were signed off on the sign-off inputs of commit ``957914f``
with ``signoff run ... --record``, the partition first and the top beside
it, and the own
checks (``make -k STAGE=final timing-flat skew layout-figures scan-shift``)
on the same layouts.

.. code-block:: text

   pf_channel     SIGNOFF PASS pf_channel: 28 passed; not applicable: frozen, antenna,
                  rebuilt, levels, faults, record
                  setup_slack_ns=0.010988 hold_slack_ns=0.008979 power_mw=74.899
                  die_area_um2=29326
   menkalinan_pf  FAIL  levels  fail pf_channel: no run of its own has judged this GDS
                  SIGNOFF FAIL menkalinan_pf (not signed off): 28 passed; failed: levels
                  setup_slack_ns=0.026116 hold_slack_ns=0.008069 power_mw=339.45
   levels alone   PASS  levels  1 of 1 items passed (after the partition's PASS)

The top's run ended before the partition's, so its ``levels`` check found
no judged partition GDS. A full run of the top after the partition's PASS,
at ``ab27b7d`` (documents only since ``957914f``), passed:

.. code-block:: text

   menkalinan_pf  SIGNOFF PASS menkalinan_pf: 29 passed; not applicable: frozen, antenna,
                  rebuilt, faults, record
                  setup_slack_ns=0.026116 hold_slack_ns=0.008069 power_mw=339.45

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Partition setup, hold (SS, FF)
     - +20.7 ps, +5.7 ps
     - +11.0 ps, +9.0 ps
   * - Top setup, hold
     - +36.5 ps, +8.2 ps
     - +26.1 ps, +8.1 ps
   * - Partition divider clock-pin slew, TT, own sign-off
     - 68.5 ps (failed)
     - passes (clocks 13 of 13)
   * - Worst hit latency, main bench
     - 53 cycles (failed)
     - 5 cycles
   * - Partition power, block power (TT)
     - 76.6 mW, 347.6 mW
     - 74.9 mW, 339.5 mW
   * - IR drop, partition and top, worse rail
     - 0.61%, 1.53%
     - 0.50%, 1.50%
   * - Insertion of the core flops at SS
     - 552.8 ps
     - 614.4 ps (limit 650)

Not checked
-----------

- The full rate with the hold was not tried with writes and snoops mixed
  into the held run, nor at buffer sizes other than 24, 32, 48 and 64.
- The scratch bench copies of the trials are not kept. Their figures come
  from notes printed by those copies.
