// Per-channel scoreboard: one response per accepted demand, with its ID, address and allowed data.
package pf_scoreboard_pkg;
  import pf_line_pkg::*;
  import pf_order_pkg::*;
  import pf_memory_pkg::*;
  import pf_check_pkg::*;

  class pf_demand;
    line_address_t address;
    logic [9:0] id;
    longint accept_cycle;
    int unsigned floor_version;         // oldest version the answer may carry
    bit error_allowed;
    bit dropped;                        // open at a core reset, so no answer is owed
    bit has_request;
    longint request_cycle;
    bit ambiguous;                      // another open demand could own the request
    longint error_due = 64'h7FFF_FFFF_FFFF_FFFF; // data answers after this cycle break the link reset rule
    bit measured;                       // counts in the latency figures
    longint outages;                    // outages of the channel seen before acceptance
  endclass

  typedef enum int { PREFETCH_FLYING, PREFETCH_TAKEN, PREFETCH_LOST } prefetch_state_t;

  class pf_prefetch;
    longint sent_cycle;
    longint taken_cycle;
    longint arrival_cycle;              // last cycle in which a demand still attaches to the line
    prefetch_state_t state;
    bit cancelled;
    int unsigned version;               // version the port read for it
    longint outages;
    int entry;                          // tracker entry, from the request tag
  endclass

  typedef pf_prefetch pf_prefetch_queue_t[$];

  localparam int PREFETCH_HISTORY = 8;  // prefetches remembered per line
  localparam int ATTACH_MARGIN_CYCLES = 8; // prefetch at the M2S pins to its tracker entry seen as sent
  localparam int CANCEL_MARGIN_CYCLES = 16; // cancel ahead of the send that may still have met the waiting prefetch

  // S2M LINES PER TAKE
  // The link model counts the lines of each take as it clears the slots, slot 0
  // first, so a prefetch that is second in its take stood in slot 1 beside
  // another line.
  realtime take_time[int];
  int take_lines[int];

  function automatic void note_s2m_line(int channel);
    if (!take_time.exists(channel) || take_time[channel] != $realtime) begin
      take_time[channel] = $realtime;
      take_lines[channel] = 0;
    end
    take_lines[channel]++;
  endfunction

  function automatic int lines_taken_now(int channel);
    if (!take_time.exists(channel) || take_time[channel] != $realtime) return 0;
    return take_lines[channel];
  endfunction

  class pf_scoreboard;
    int channel;
    pf_memory memory;
    pf_demand open[$];

    local pf_prefetch prefetches[line_address_t][$];
    local longint error_cycle[line_address_t];
    longint request_log[line_address_t][$];
    longint accept_log[line_address_t][$];
    longint cancel_log[line_address_t][$];
    longint outages;                    // calls that took the channel out of service
    longint unmeasured_until;           // the port is outside its contract until then

    // FIGURES
    longint accepted;
    longint answered;
    longint error_answers;
    int hits;
    int misses;
    int attached;
    int attached_by_entry[int];         // attached demands per tracker entry
    int unclassified;
    longint phase_start = 64'h7FFF_FFFF_FFFF_FFFF;
    int older_hits;                     // hits from phase_start on, to lines taken 16 cycles before it
    int ambiguous;
    int worst_hit;
    int worst_miss;
    string worst_hit_case;
    string worst_miss_case;
    int hit_histogram[int];
    int miss_histogram[int];

    function new(int channel, pf_memory memory);
      this.channel = channel;
      this.memory = memory;
    endfunction

    local function string name(pf_demand demand);
      return $sformatf("channel %0d demand id 0x%03h line 0x%012h accepted at %0d", channel, demand.id, demand.address, demand.accept_cycle);
    endfunction

    // DEMANDS
    function pf_demand accept(line_address_t address, logic [9:0] id, longint cycle);
      pf_demand demand = new;
      demand.address = address;
      demand.id = id;
      demand.accept_cycle = cycle;
      demand.outages = outages;
      accept_log[address].push_back(cycle);
      if (accept_log[address].size() > 8) void'(accept_log[address].pop_front());
      demand.floor_version = memory.floor_for(address, cycle);
      demand.error_allowed = error_cycle.exists(address) && cycle <= error_cycle[address] + ERROR_WINDOW_CYCLES;
      demand.measured = cycle >= unmeasured_until;
      foreach (open[index]) begin
        if (open[index].address == address) count_case(TWO_DEMANDS_ONE_LINE);
      end
      if (flying(address, cycle)) begin
        foreach (open[index]) begin
          if (open[index].address == address && !open[index].has_request) count_case(SECOND_DEMAND_ON_PREFETCH);
        end
      end
      open.push_back(demand);
      accepted++;
      return demand;
    endfunction

    function void out_of_service();
      outages++;
      foreach (open[index]) open[index].error_allowed = 1;
    endfunction

    // A link reset or link down that fell at fall_cycle: every demand still
    // in flight may get err, and must get it when answered more than 4 core
    // cycles after the fall.
    function void link_out(longint fall_cycle);
      outages++;
      foreach (open[index]) begin
        open[index].error_allowed = 1;
        if (fall_cycle + 4 < open[index].error_due) open[index].error_due = fall_cycle + 4;
      end
    endfunction

    function void core_reset();
      outages++;
      foreach (open[index]) begin
        open[index].dropped = 1;
        open[index].error_allowed = 1;
      end
    endfunction

    function void purge_dropped();
      for (int index = open.size() - 1; index >= 0; index--) begin
        if (open[index].dropped) open.delete(index);
      end
    endfunction

    function int owed();
      int count = 0;
      foreach (open[index]) if (!open[index].dropped) count++;
      return count;
    endfunction

    function bit line_open(line_address_t address);
      foreach (open[index]) if (open[index].address == address) return 1;
      return 0;
    endfunction

    // M2S REQUESTS
    function void demand_request(line_address_t address, longint cycle);
      int first = -1;
      int candidates = 0;
      request_log[address].push_back(cycle);
      if (request_log[address].size() > 8) void'(request_log[address].pop_front());
      foreach (open[index]) begin
        if (open[index].address == address && !open[index].has_request && open[index].accept_cycle < cycle) begin
          candidates++;
          if (first < 0) first = index;
        end
      end
      if (first < 0) begin
        if (checking) fail($sformatf("channel %0d demand request for line 0x%012h at %0d, but no open demand to that line is waiting for one", channel, address, cycle));
        return;
      end
      open[first].has_request = 1;
      open[first].request_cycle = cycle;
      if (checking && candidates == 1 && attach_expected(open[first]))
        fail($sformatf("channel %0d demand id 0x%03h to line 0x%012h accepted at %0d went out as its own miss at %0d, though a sent, uncancelled prefetch of the line had no attached demand; line history:%s",
                       channel, open[first].id, address, open[first].accept_cycle, cycle, describe(address)));
      if (candidates > 1) begin
        foreach (open[index]) begin
          if (open[index].address == address && open[index].accept_cycle < cycle) open[index].ambiguous = 1;
        end
      end
    endfunction

    function int requests_between(line_address_t address, longint first_cycle, longint last_cycle);
      longint cycles[$];
      int count = 0;
      if (!request_log.exists(address)) return 0;
      cycles = request_log[address];
      foreach (cycles[index]) begin
        if (cycles[index] >= first_cycle && cycles[index] <= last_cycle) count++;
      end
      return count;
    endfunction

    function bit requested_between(line_address_t address, longint first_cycle, longint last_cycle);
      return requests_between(address, first_cycle, last_cycle) > 0;
    endfunction

    local function pf_prefetch_queue_t history(line_address_t address);
      pf_prefetch_queue_t none;
      return prefetches.exists(address) ? prefetches[address] : none;
    endfunction

    function void prefetch_sent(line_address_t address, longint cycle, int unsigned version, int entry);
      pf_prefetch prefetch = new;
      prefetch.entry = entry;
      prefetch.sent_cycle = cycle;
      prefetch.version = version;
      prefetch.state = PREFETCH_FLYING;
      prefetch.outages = outages;
      prefetches[address].push_back(prefetch);
      if (prefetches[address].size() > PREFETCH_HISTORY) void'(prefetches[address].pop_front());
    endfunction

    function void prefetch_done(line_address_t address, longint sent_cycle, longint taken_cycle, bit lost);
      pf_prefetch_queue_t list = history(address);
      foreach (list[index]) begin
        if (list[index].sent_cycle == sent_cycle && list[index].state == PREFETCH_FLYING) begin
          list[index].state = lost ? PREFETCH_LOST : PREFETCH_TAKEN;
          list[index].taken_cycle = taken_cycle;
          list[index].arrival_cycle = taken_cycle + (lines_taken_now(channel) > 1 ? 2 : 1);
          if (!lost && lines_taken_now(channel) == 0)
            fail($sformatf("bench: channel %0d prefetch of line 0x%012h taken at %0d with no S2M line counted in its take", channel, address, taken_cycle));
          return;
        end
      end
    endfunction

    function bit flying(line_address_t address, longint cycle);
      pf_prefetch_queue_t list = history(address);
      foreach (list[index]) begin
        pf_prefetch prefetch = list[index];
        if (prefetch.sent_cycle <= cycle && (prefetch.state == PREFETCH_FLYING ||
            (prefetch.state == PREFETCH_TAKEN && prefetch.taken_cycle >= cycle))) return 1;
      end
      return 0;
    endfunction

    // A write or snoop to a line whose prefetch is still in flight.
    function void note_cancel(line_address_t address, longint cycle);
      pf_prefetch_queue_t list = history(address);
      cancel_log[address].push_back(cycle);
      if (cancel_log[address].size() > 8) void'(cancel_log[address].pop_front());
      foreach (list[index]) begin
        if (list[index].sent_cycle <= cycle && list[index].state == PREFETCH_FLYING)
          list[index].cancelled = 1;
      end
    endfunction

    function bit cancelled_flying(line_address_t address, longint cycle);
      pf_prefetch_queue_t list = history(address);
      foreach (list[index]) begin
        if (list[index].cancelled && list[index].state == PREFETCH_FLYING) return 1;
      end
      return 0;
    endfunction

    function bit taken_before(line_address_t address, longint cycle);
      pf_prefetch_queue_t list = history(address);
      foreach (list[index]) begin
        if (list[index].state == PREFETCH_TAKEN && list[index].taken_cycle < cycle) return 1;
      end
      return 0;
    endfunction

    function string describe(line_address_t address);
      pf_prefetch_queue_t list = history(address);
      string text = "";
      foreach (list[index])
        text = {text, $sformatf(" prefetch sent %0d %s %0d version %0d%s;", list[index].sent_cycle, list[index].state.name(),
                                list[index].taken_cycle, list[index].version, list[index].cancelled ? " cancelled" : "")};
      if (request_log.exists(address)) begin
        longint cycles[$] = request_log[address];
        foreach (cycles[index]) text = {text, $sformatf(" demand request %0d;", cycles[index])};
      end
      return text;
    endfunction

    // A demand that meets a sent, uncancelled prefetch with no attached
    // demand is attached to it, up to the cycle in which the line reaches the
    // channel. The prefetch must have been on the pins for a few cycles, and
    // no other demand to the line, write, snoop or outage may come between.
    // The tracker sees its entry as sent a few cycles before the pins do, so
    // an earlier demand may already hold it. A write or snoop shortly before
    // the send may have cancelled the prefetch while it waited, and a snoop
    // takes effect up to 4 cycles after its link edge.
    function bit attach_expected(pf_demand demand);
      pf_prefetch_queue_t list = history(demand.address);
      foreach (list[index]) begin
        pf_prefetch prefetch = list[index];
        bit flying_then = prefetch.state == PREFETCH_FLYING || (prefetch.state == PREFETCH_TAKEN && prefetch.arrival_cycle >= demand.accept_cycle);
        bit alone = 1;
        if (!flying_then || prefetch.cancelled || prefetch.outages != demand.outages) continue;
        if (prefetch.sent_cycle + ATTACH_MARGIN_CYCLES > demand.accept_cycle) continue;
        foreach (accept_log[demand.address][other])
          if (accept_log[demand.address][other] + ATTACH_MARGIN_CYCLES >= prefetch.sent_cycle && accept_log[demand.address][other] < demand.accept_cycle) alone = 0;
        if (cancel_log.exists(demand.address))
          foreach (cancel_log[demand.address][other])
            if (cancel_log[demand.address][other] + CANCEL_MARGIN_CYCLES >= prefetch.sent_cycle && cancel_log[demand.address][other] <= demand.accept_cycle + 4) alone = 0;
        if (alone) return 1;
      end
      return 0;
    endfunction

    function bit prefetched(line_address_t address);
      return prefetches.exists(address);
    endfunction

    function void s2m_error(line_address_t address, longint cycle);
      error_cycle[address] = cycle;
      foreach (open[index]) begin
        if (open[index].address == address) open[index].error_allowed = 1;
      end
    endfunction

    // RESPONSES
    function void response(logic [9:0] id, line_address_t address, logic error, line_t data, longint cycle);
      int chosen = -1;
      int oldest = -1;
      int unsigned version;
      foreach (open[index]) begin
        if (open[index].address == address && open[index].id == id && open[index].accept_cycle < cycle) begin
          if (oldest < 0) oldest = index;
        end
      end
      if (oldest < 0) begin
        fail($sformatf("channel %0d response id 0x%03h line 0x%012h err %0b matches no open demand", channel, id, address, error));
        return;
      end
      answered++;

      if (error !== 1'b0) begin
        if (error !== 1'b1) fail($sformatf("channel %0d response err is unknown for %s", channel, name(open[oldest])));
        foreach (open[index]) begin
          if (chosen < 0 && open[index].address == address && open[index].id == id && open[index].accept_cycle < cycle && open[index].error_allowed) chosen = index;
        end
        error_answers++;
        if (chosen < 0) begin
          fail($sformatf("err answer for %s, which was in flight at no reset or link-down and met no S2M error", name(open[oldest])));
          chosen = oldest;
        end
        open.delete(chosen);
        return;
      end

      version = line_version(data);
      if (data !== memory.data(address, version)) begin
        if (line_owner(data) !== address || line_channel(data) != channel)
          fail($sformatf("data of line 0x%012h (channel %0d, version %0d) for %s", line_owner(data), line_channel(data), version, name(open[oldest])));
        else
          fail($sformatf("corrupted data (version field %0d) for %s", version, name(open[oldest])));
        open.delete(oldest);
        return;
      end
      if (version > memory.current(address)) begin
        fail($sformatf("version %0d is newer than memory's %0d for %s", version, memory.current(address), name(open[oldest])));
        open.delete(oldest);
        return;
      end

      // The newest-floored demand that the version satisfies, so that older
      // demands keep the widest choice for answers still to come.
      foreach (open[index]) begin
        if (open[index].address == address && open[index].id == id && open[index].accept_cycle < cycle &&
            open[index].floor_version <= version && cycle <= open[index].error_due) begin
          if (chosen < 0 || open[index].floor_version > open[chosen].floor_version) chosen = index;
        end
      end
      if (chosen < 0) begin
        if (cycle > open[oldest].error_due)
          fail($sformatf("data answer at %0d for %s, in flight at a link reset or link down and due an err answer after %0d",
                         cycle, name(open[oldest]), open[oldest].error_due));
        else
          fail($sformatf("stale data version %0d, older than version %0d that %s must see (memory now at %0d)",
                         version, open[oldest].floor_version, name(open[oldest]), memory.current(address)));
        open.delete(oldest);
        return;
      end
      classify(open[chosen], version, cycle);
      open.delete(chosen);
    endfunction

    // A demand without its own request takes its data from a prefetch of the
    // same version, sent by the time its own miss would have been. The
    // duplicate filter never lets two copies of a line live in the buffer and
    // the tracker at once. A demand accepted up to the cycle in which its line
    // reaches the channel, one cycle after the take or two for a line in
    // slot 1 beside another, is attached to it. Only without such a copy is
    // the newest copy that reached the channel before the acceptance the
    // source (a hit).
    local function void classify(pf_demand demand, int unsigned version, longint cycle);
      int cycles;
      pf_prefetch held;
      pf_prefetch flying_copy;
      pf_prefetch late;
      pf_prefetch_queue_t list;
      if (demand.has_request) begin
        if (demand.ambiguous || !demand.measured) begin
          ambiguous++;
          return;
        end
        cycles = latency(demand.request_cycle, demand.accept_cycle);
        misses++;
        miss_histogram[cycles]++;
        if (cycles > worst_miss) begin
          worst_miss = cycles;
          worst_miss_case = $sformatf("%s, request at %0d", name(demand), demand.request_cycle);
        end
        return;
      end

      held = null;
      flying_copy = null;
      late = null;
      list = history(demand.address);
      foreach (list[index]) begin
        if (list[index].version != version) continue;
        if (latency(list[index].sent_cycle, demand.accept_cycle) > MISS_LIMIT_CYCLES) begin
          if (late == null) late = list[index];
        end else if (list[index].state == PREFETCH_TAKEN && list[index].arrival_cycle < demand.accept_cycle) begin
          held = list[index];
        end else if (list[index].state == PREFETCH_TAKEN && list[index].taken_cycle < cycle) begin
          flying_copy = list[index];
        end
      end
      if (held == null && flying_copy == null && late != null && list.size() < PREFETCH_HISTORY) begin
        fail($sformatf("%s was answered with the line of a prefetch sent at %0d, so it waited for a prefetch that was not yet sent instead of going out as its own miss",
                       name(demand), late.sent_cycle));
        return;
      end
      if (flying_copy != null) begin
        attached++;
        attached_by_entry[flying_copy.entry]++;
      end else if (held != null) begin
        if (!demand.measured) return;
        if (demand.ambiguous) begin
          ambiguous++;
          return;
        end
        cycles = latency(cycle, demand.accept_cycle);
        hits++;
        if (demand.accept_cycle >= phase_start && held.taken_cycle + 16 < phase_start) older_hits++;
        hit_histogram[cycles]++;
        if (cycles > worst_hit) begin
          worst_hit = cycles;
          worst_hit_case = $sformatf("%s, answered at %0d", name(demand), cycle);
        end
      end else begin
        unclassified++;
        note($sformatf("%s answered at %0d with version %0d of no prefetch that it could have met:%s", name(demand), cycle, version, describe(demand.address)));
      end
    endfunction

    function void check_drained();
      int reported = 0;
      foreach (open[index]) begin
        if (!open[index].dropped) begin
          if (reported < 4) fail($sformatf("no response for %s", name(open[index])));
          reported++;
        end
      end
    endfunction

    function void summary();
      string line = "";
      $display("channel %0d: %0d accepted, %0d answered (%0d err), %0d hits, %0d misses, %0d attached, %0d ambiguous, %0d other",
               channel, accepted, answered, error_answers, hits, misses, attached, ambiguous, unclassified);
      foreach (hit_histogram[cycles]) line = {line, $sformatf(" %0d:%0d", cycles, hit_histogram[cycles])};
      if (hits > 0) $display("  hit latency histogram%s; worst %0d for %s", line, worst_hit, worst_hit_case);
      line = "";
      foreach (miss_histogram[cycles]) line = {line, $sformatf(" %0d:%0d", cycles, miss_histogram[cycles])};
      if (misses > 0) $display("  miss latency histogram%s; worst %0d for %s", line, worst_miss, worst_miss_case);
    endfunction
  endclass

endpackage
