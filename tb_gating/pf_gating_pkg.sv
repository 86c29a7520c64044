// Demands, port settings and channel state at the pins for the register-array bench.
package pf_gating_pkg;
  import pf_pkg::*;
  import pf_line_pkg::*;
  import pf_memory_pkg::*;
  import pf_check_pkg::fail;
  import pf_check_pkg::core_cycle;

  localparam int CHANNELS = 4;
  localparam real DRIVE_NS = 0.1;            // drivers and monitors act this long after a rising edge
  localparam real TEST_NS = 0.2;             // test steps come after the drivers
  localparam int MISS_CYCLES = 6;            // own M2S request, pipeline table
  localparam int MISS_LIMIT_CYCLES = 8;
  localparam int HIT_LIMIT_CYCLES = 6;
  localparam int OUT_GRACE_CYCLES = 12;      // pin to ready low and no request
  localparam int LINK_GRACE_CYCLES = 4;      // link pin falls to the last answer with data
  localparam int CORE_GRACE_CYCLES = 4;      // core pin falls to the last answer of an older demand
  localparam int LINK_SIDE_CYCLES = 6;       // core pin falls to the last request of an older demand
  localparam int TRACKER_ENTRIES = CHANNEL_BUFFER_ENTRIES / 2;

  // A line that finds the response queue empty is launched at the host pins
  // three core edges after the link edge that takes it.
  localparam int QUEUE_BYPASS_CYCLES = 3;

  // A prefetched line reaches the channel in the core cycle after the link
  // edge that takes it on slot 0, and one cycle later on slot 1. A demand
  // accepted up to that cycle is attached to the prefetch and is not held to
  // the hit latency. A later one meets the line in the fill queue.
  localparam int CROSSING_CYCLES = 1;

  // Error answer launched one edge after the decision edge: the sweep read
  // the entry in the cycle after its allocation.
  localparam int SWEEP_EARLIEST_CYCLES = 3;

  // A prefetch chosen in the cycle of a write's tag match is sent, and it is
  // launched at the M2S pins one stage earlier than a demand miss accepted
  // with the write. Any later request for the line must be a new prefetch.
  localparam int CANCEL_SENT_CYCLES = MISS_CYCLES - 1;

  class pf_demand;
    logic [ID_BITS-1:0] id;
    line_address_t address;
    longint accepted;
    int unsigned oldest;                   // line version of the last write presented by its acceptance
    longint requested = -1;                // own M2S request at the pins
    longint taken = -1;                    // own S2M line taken
    bit line_err;
    longint outage = -1;                   // first link reset or link down while open
    longint dropped = -1;                  // core reset while open
    bit answered;
    bit isolated;                          // its line must find the response queue empty

    function string name();
      return $sformatf("demand id 0x%03h line 0x%012h accepted at %0d", id, address, accepted);
    endfunction
  endclass

  class pf_port_settings;
    int latency_min = 6;                   // link cycles from request to S2M data
    int latency_max = 12;
    int credit_min = 1;                    // link cycles from request to its credit
    int credit_max = 3;
    int error_per_mille;                   // demand lines returned with an error
    int credit_cap = -1;                   // credits are held back while the channel would have more
    bit hold_demands;                      // demand lines wait until this is cleared
    bit held_pages[logic [39:0]];          // prefetch data of these pages beyond line 5 waits
    bit released[line_address_t];          // lines of held pages that may go
  endclass

  class pf_channel_state;
    int channel;
    pf_memory memory;
    pf_demand demands[line_address_t];     // every demand of the run, by its line
    pf_demand open[line_address_t];
    pf_demand by_tag[logic [TAG_BITS-1:0]];
    longint prefetch_taken[line_address_t]; // last clean take of a prefetched line
    int prefetch_slot[line_address_t];     // S2M slot of that take
    longint prefetch_sent[line_address_t];
    longint prefetch_due[line_address_t];  // earliest take that the port allows
    longint written[line_address_t];       // last accepted host write of the line
    longint page_demand[logic [39:0]];     // last demand accepted in the page
    bit tag_seen[DEMAND_ENTRIES];
    int outstanding_max;
    line_address_t page_prefetches[logic [39:0]][$];

    // Host queue
    line_address_t queue_address[$];
    logic [ID_BITS-1:0] queue_id[$];
    bit holding;                           // the host shows a demand that is not yet accepted
    bit mark_isolated;                     // demands accepted now must find the response queue empty
    string during = "";                    // added to the response failures of a directed case
    line_address_t power_on_line[$];       // first demand after power-on
    line_address_t write_queue[$];

    // State at the pins
    bit core_reset;
    bit link_reset;
    bit link_down;
    bit reset_owed;                        // a link reset is owed after a core reset
    bit out;
    longint out_since;
    longint in_since;
    longint prefetch_banned_from = -1;

    // Counts and figures
    longint accepted;
    longint answered;
    longint errors;
    longint misses;
    longint hits;
    longint attached;
    longint prefetches;
    longint late_prefetches;               // prefetches of written lines launched just after the write
    int worst_miss;
    int worst_hit;
    int response_min = 1000;
    int response_max;
    int isolated_seen;
    int sweep_earliest;
    int fill_hits[int];                    // hits by acceptance minus take

    function new(int channel);
      this.channel = channel;
      memory = new(channel);
    endfunction

    function void push(line_address_t address, logic [ID_BITS-1:0] id);
      queue_address.push_back(address);
      queue_id.push_back(id);
    endfunction

    // STATE AT THE PINS
    function void update_status();
      bit was_out = out;
      out = core_reset || link_reset || link_down || reset_owed;
      if (out && !was_out) out_since = core_cycle;
      if (!out && was_out) in_since = core_cycle;
    endfunction

    function bit surely_out(longint cycle);
      return out && cycle >= out_since + OUT_GRACE_CYCLES;
    endfunction

    function void set_core_reset(bit asserted);
      core_reset = asserted;
      if (asserted) begin
        if (!link_reset) reset_owed = 1;
        foreach (open[address]) begin
          open[address].dropped = core_cycle;
        end
        open.delete();
      end
      update_status();
    endfunction

    function void set_link_reset(bit asserted);
      link_reset = asserted;
      if (asserted) begin
        reset_owed = 0;
        link_out();
      end
      update_status();
    endfunction

    function void set_link_down(bit down);
      link_down = down;
      if (down) link_out();
      update_status();
    endfunction

    function void link_out();
      foreach (open[address]) begin
        if (open[address].outage < 0) open[address].outage = core_cycle;
      end
      by_tag.delete();
    endfunction

    // HOST SIDE
    function void accept(logic [ID_BITS-1:0] id, line_address_t address, longint cycle);
      pf_demand demand = new;
      if (demands.exists(address)) fail($sformatf("bench: channel %0d line 0x%012h demanded twice", channel, address));
      demand.id = id;
      demand.address = address;
      demand.accepted = cycle;
      demand.oldest = memory.floor_for(address, cycle);
      demand.isolated = mark_isolated;
      page_demand[address[45:6]] = cycle;
      if (link_reset || link_down) demand.outage = cycle;
      demands[address] = demand;
      accepted++;

      // Taken before the core reset reached the host port, so it owes no answer.
      if (core_reset) demand.dropped = cycle;
      else open[address] = demand;
    endfunction

    function void response(logic [ID_BITS-1:0] id, line_address_t address, logic err, line_t data, longint cycle);
      pf_demand demand;
      int cycles;
      if (!demands.exists(address)) begin
        fail($sformatf("channel %0d response id 0x%03h line 0x%012h matches no demand%s", channel, id, address, during));
        return;
      end
      demand = demands[address];
      if (demand.id !== id) begin
        fail($sformatf("channel %0d response for line 0x%012h carries id 0x%03h, but %s%s", channel, address, id, demand.name(), during));
        return;
      end
      if (demand.dropped >= 0 && cycle > demand.dropped + CORE_GRACE_CYCLES) begin
        fail($sformatf("channel %0d response at %0d to %s, open at the core reset of cycle %0d", channel, cycle, demand.name(), demand.dropped));
        return;
      end
      if (demand.answered) begin
        fail($sformatf("channel %0d second response to %s%s", channel, demand.name(), during));
        return;
      end
      if (cycle <= demand.accepted) begin
        fail($sformatf("channel %0d response at %0d before the acceptance of %s", channel, cycle, demand.name()));
        return;
      end
      demand.answered = 1;
      open.delete(address);
      answered++;
      cycles = int'(cycle - demand.accepted) + 1;

      if (err) begin
        errors++;
        if (power_on_line.size() > 0 && power_on_line[0] == address && !demand.line_err && demand.outage < 0)
          fail($sformatf("channel %0d host_rsp_err at %0d to the first demand after power-on, %s, %0d cycles after the release: it may be accepted only once the link side has left reset, and is answered with its line",
                         channel, cycle, demand.name(), demand.accepted - in_since));
        else if (!demand.line_err && demand.outage < 0)
          fail($sformatf("channel %0d host_rsp_err at %0d to %s, with no link outage and no S2M error: err is only for a demand in flight at an outage or with an S2M error",
                         channel, cycle, demand.name()));
        if (demand.outage >= 0 && cycles == SWEEP_EARLIEST_CYCLES) sweep_earliest++;
        return;
      end

      // Answers with data
      if (demand.outage >= 0 && cycle > demand.outage + LINK_GRACE_CYCLES)
        fail($sformatf("channel %0d answer with data at %0d to %s, in flight at the link outage of cycle %0d", channel, cycle, demand.name(), demand.outage));
      if (demand.line_err)
        fail($sformatf("channel %0d answer with data at %0d to %s, whose S2M line came with an error", channel, cycle, demand.name()));
      if (!recent_data(address, demand.oldest, data))
        fail($sformatf("channel %0d wrong data at %0d for %s: the line of 0x%012h version %0d channel %0d%s", channel, cycle, demand.name(),
                       line_owner(data), line_version(data), line_channel(data), during));

      if (demand.taken >= 0) begin
        int delay = int'(cycle - demand.taken);
        if (delay < response_min) response_min = delay;
        if (delay > response_max) response_max = delay;
        if (demand.isolated) begin
          isolated_seen++;
          if (delay != QUEUE_BYPASS_CYCLES)
            fail($sformatf("channel %0d line of %s taken at %0d into an empty response queue left %0d cycles later, not %0d",
                           channel, demand.name(), demand.taken, delay, QUEUE_BYPASS_CYCLES));
        end
      end else if (demand.requested < 0) begin
        if (prefetch_taken.exists(address) && prefetch_taken[address] + CROSSING_CYCLES + prefetch_slot[address] < demand.accepted) begin
          int lead = int'(demand.accepted - prefetch_taken[address]);
          hits++;
          fill_hits[lead] = fill_hits.exists(lead) ? fill_hits[lead] + 1 : 1;
          if (cycles > worst_hit) worst_hit = cycles;
          if (cycles > HIT_LIMIT_CYCLES)
            fail($sformatf("channel %0d hit latency %0d cycles for %s, its line taken at %0d", channel, cycles, demand.name(), prefetch_taken[address]));
        end else if (prefetch_sent.exists(address)) begin
          attached++;
        end else begin
          fail($sformatf("channel %0d answer with data at %0d to %s, with no request of its own and no prefetch of its line", channel, cycle, demand.name()));
        end
      end
    endfunction

    function bit recent_data(line_address_t address, int unsigned oldest, line_t data);
      for (int unsigned version = oldest; version <= memory.current(address); version++) begin
        if (data === memory.data(address, version)) return 1;
      end
      return 0;
    endfunction

    // PORT SIDE
    function void demand_request(logic [TAG_BITS-1:0] tag, line_address_t address, longint cycle);
      pf_demand demand;
      int cycles;
      if (tag >= TAG_BITS'(DEMAND_ENTRIES)) begin
        fail($sformatf("channel %0d request tag 0x%04h for line 0x%012h is outside both tag ranges", channel, tag, address));
        return;
      end
      if (by_tag.exists(tag))
        fail($sformatf("channel %0d reused tag 0x%04h for line 0x%012h while it is held for %s", channel, tag, address, by_tag[tag].name()));
      if (!demands.exists(address)) begin
        fail($sformatf("channel %0d demand request tag 0x%04h for line 0x%012h that no demand asked for", channel, tag, address));
        return;
      end
      demand = demands[address];
      if (demand.dropped >= 0) begin
        if (cycle > demand.dropped + LINK_SIDE_CYCLES)
          fail($sformatf("channel %0d request tag 0x%04h at %0d for %s, open at the core reset of cycle %0d", channel, tag, cycle, demand.name(), demand.dropped));
        return;
      end
      if (demand.answered || demand.requested >= 0) begin
        fail($sformatf("channel %0d second request tag 0x%04h at %0d for %s", channel, tag, cycle, demand.name()));
        return;
      end
      demand.requested = cycle;
      by_tag[tag] = demand;
      tag_seen[tag] = 1;
      if (by_tag.size() > outstanding_max) outstanding_max = by_tag.size();
      misses++;
      cycles = int'(cycle - demand.accepted) + 1;
      if (cycles > worst_miss) worst_miss = cycles;
      if (cycles > MISS_CYCLES)
        fail($sformatf("channel %0d miss latency %0d cycles for %s (pipeline %0d, limit %0d)", channel, cycles, demand.name(), MISS_CYCLES, MISS_LIMIT_CYCLES));
    endfunction

    function void prefetch_request(logic [TAG_BITS-1:0] tag, line_address_t address, longint cycle);
      if (tag - PREFETCH_TAG >= TAG_BITS'(TRACKER_ENTRIES))
        fail($sformatf("channel %0d request tag 0x%04h for line 0x%012h is outside both tag ranges", channel, tag, address));
      if (prefetch_banned_from >= 0 && cycle >= prefetch_banned_from)
        fail($sformatf("channel %0d prefetch of line 0x%012h at %0d with prefetching off", channel, address, cycle));
      prefetches++;
      prefetch_sent[address] = cycle;
      if (written.exists(address) && cycle >= written[address]) begin
        int cycles = int'(cycle - written[address]) + 1;
        bit retrained = page_demand.exists(address[45:6]) && page_demand[address[45:6]] > written[address];
        if (cycles > CANCEL_SENT_CYCLES && !retrained)
          fail($sformatf("channel %0d prefetch tag 0x%04h of line 0x%012h launched at %0d, latency %0d from a host write of the line accepted at %0d",
                         channel, tag, address, cycle, cycles, written[address]));
        else if (!retrained) late_prefetches++;
      end
      page_prefetches[address[45:6]].push_back(address);
    endfunction

    function void host_write(line_address_t address, longint cycle);
      written[address] = cycle;
      memory.host_write(address, cycle);
    endfunction

    function string unused_tags();
      string text = "";
      foreach (tag_seen[tag]) if (!tag_seen[tag]) text = {text, $sformatf(" %0d", tag)};
      return text;
    endfunction

    function void demand_taken(logic [TAG_BITS-1:0] tag, bit err, longint cycle);
      if (!by_tag.exists(tag)) return;
      by_tag[tag].taken = cycle;
      by_tag[tag].line_err = err;
      by_tag.delete(tag);
    endfunction

    function int owed();
      return open.size();
    endfunction

    function void report_open();
      int shown = 0;
      foreach (open[address]) begin
        if (shown++ < 4) fail($sformatf("channel %0d %s was never answered", channel, open[address].name()));
      end
    endfunction

    function void summary();
      string text = "";
      foreach (fill_hits[lead]) text = {text, $sformatf(" %0d:%0d", lead, fill_hits[lead])};
      $display("channel %0d: %0d demands, %0d answered, %0d err, %0d misses (worst %0d), %0d hits (worst %0d), %0d attached, %0d prefetches",
               channel, accepted, answered, errors, misses, worst_miss, hits, worst_hit, attached, prefetches);
      $display("channel %0d: at most %0d demand tags outstanding at the port", channel, outstanding_max);
      $display("channel %0d: S2M take to host %0d to %0d cycles, %0d isolated lines, %0d sweep answers right after allocation, hits by cycles after take:%s",
               channel, response_min, response_max, isolated_seen, sweep_earliest, text);
    endfunction
  endclass

  pf_channel_state channels[CHANNELS];
  pf_port_settings ports[CHANNELS];

  function automatic void build();
    for (int n = 0; n < CHANNELS; n++) begin
      channels[n] = new(n);
      ports[n] = new;
    end
  endfunction

  // Distinct lines in pages of their own, so that no stride is trained.
  function automatic line_address_t scattered_line(int channel, int unsigned index);
    logic [35:0] spread = 36'(index) * 36'h9_E377_9B1;
    return {channel[1:0], 8'h5A, spread};
  endfunction

  function automatic line_address_t stream_page(int channel, int unsigned index);
    logic [29:0] spread = 30'(index) * 30'h1F3_5A7B;
    return {channel[1:0], 8'hC3, spread, 6'd0};
  endfunction

endpackage
