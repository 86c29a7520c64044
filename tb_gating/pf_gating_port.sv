// Port controller of one channel for the register-array bench, on the forwarded link clock.
module pf_gating_port
  import pf_pkg::*;
  import pf_line_pkg::*;
  import pf_random_pkg::*;
  import pf_gating_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic                 cxl_clk,
  input  logic                 cxl_rst_n,
  input  logic                 cxl_link_up,
  input  logic                 m2s0_valid,
  input  logic [ADDR_BITS-1:0] m2s0_addr,
  input  logic [TAG_BITS-1:0]  m2s0_tag,
  input  logic                 m2s1_valid,
  input  logic [ADDR_BITS-1:0] m2s1_addr,
  input  logic [TAG_BITS-1:0]  m2s1_tag,
  output logic [1:0]           m2s_credit,
  output logic                 s2m0_valid,
  output logic [TAG_BITS-1:0]  s2m0_tag,
  output logic                 s2m0_err,
  output logic [LINE_BITS-1:0] s2m0_data,
  output logic                 s2m1_valid,
  output logic [TAG_BITS-1:0]  s2m1_tag,
  output logic                 s2m1_err,
  output logic [LINE_BITS-1:0] s2m1_data,
  input  logic                 s2m_ready,
  output logic                 snp_valid,
  output logic [ADDR_BITS-1:0] snp_addr
);
  timeunit 1ns;
  timeprecision 1ps;

  class pf_answer;
    logic [TAG_BITS-1:0] tag;
    line_address_t address;
    int unsigned version;
    longint due;
    bit error;
    bit prefetch;
  endclass

  pf_random random;
  pf_answer waiting[$];
  pf_answer slot[2];
  pf_answer outstanding[logic [TAG_BITS-1:0]];
  longint credit_due[$];
  int credits;
  bit taking;
  longint requests;
  bit live;                                // out of reset at the last link edge
  bit restarted;                           // live once since power-on
  logic [2:0] before_edge;                 // m2s1 valid, m2s0 valid and s2m_ready in the low phase

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random = new(longint'(seed) * 977 + CHANNEL);
    clear();
  end

  function automatic void idle_outputs();
    m2s_credit = 2'b00;
    s2m0_valid = 1'b0;
    s2m0_tag = '0;
    s2m0_err = 1'b0;
    s2m0_data = '0;
    s2m1_valid = 1'b0;
    s2m1_tag = '0;
    s2m1_err = 1'b0;
    s2m1_data = '0;
    snp_valid = 1'b0;
    snp_addr = '0;
  endfunction

  // The port controller resets with its link and forgets every request.
  function automatic void clear();
    waiting.delete();
    outstanding.delete();
    credit_due.delete();
    slot[0] = null;
    slot[1] = null;
    credits = REQUEST_CREDITS;
    taking = 0;
    live = 0;
    idle_outputs();
  endfunction

  always @(negedge cxl_rst_n or negedge cxl_link_up) clear();

  function automatic void request(logic [TAG_BITS-1:0] tag, line_address_t address, longint cycle);
    pf_answer answer = new;
    bit prefetch = tag[TAG_BITS-1];
    pf_channel_state state = channels[CHANNEL];
    if (state.surely_out(cycle))
      pf_check_pkg::fail($sformatf("channel %0d M2S request tag 0x%04h line 0x%012h while out of service (since cycle %0d): no M2S request may be sent out of service",
                                   CHANNEL, tag, address, state.out_since));
    if (outstanding.exists(tag))
      pf_check_pkg::fail($sformatf("channel %0d tag 0x%04h reused for line 0x%012h while line 0x%012h is unanswered",
                                   CHANNEL, tag, address, outstanding[tag].address));
    if (credits <= 0)
      pf_check_pkg::fail($sformatf("channel %0d request tag 0x%04h without a credit: more than the %0d credits granted since the last link reset are in use",
                                   CHANNEL, tag, REQUEST_CREDITS));
    credits--;
    requests++;
    if (prefetch) state.prefetch_request(tag, address, cycle);
    else state.demand_request(tag, address, cycle);
    answer.tag = tag;
    answer.address = address;
    answer.version = state.memory.current(address);
    answer.due = cycle + 2 * random.range(ports[CHANNEL].latency_min, ports[CHANNEL].latency_max);
    answer.prefetch = prefetch;
    if (prefetch) state.prefetch_due[address] = answer.due;
    answer.error = !prefetch && random.chance(ports[CHANNEL].error_per_mille);
    waiting.push_back(answer);
    outstanding[tag] = answer;
    credit_due.push_back(cycle + 2 * random.range(ports[CHANNEL].credit_min, ports[CHANNEL].credit_max));
  endfunction

  function automatic void taken(longint cycle);
    pf_channel_state state = channels[CHANNEL];
    for (int index = 0; index < 2; index++) begin
      if (slot[index] != null) begin
        if (slot[index].prefetch) begin
          state.prefetch_taken[slot[index].address] = cycle;
          state.prefetch_slot[slot[index].address] = index;
        end
        else state.demand_taken(slot[index].tag, slot[index].error, cycle);
        outstanding.delete(slot[index].tag);
        slot[index] = null;
      end
    end
  endfunction

  function automatic bit may_go(pf_answer answer, longint next_edge);
    if (answer.due > next_edge) return 0;
    if (!answer.prefetch) return !ports[CHANNEL].hold_demands;
    if (!ports[CHANNEL].held_pages.exists(answer.address[45:6]) || answer.address[5:0] < 6'd6) return 1;
    return ports[CHANNEL].released.exists(answer.address);
  endfunction

  // Oldest due answers first, two per link cycle at most.
  function automatic void fill_slots(longint next_edge);
    for (int index = 0; index < 2; index++) begin
      int best = -1;
      if (slot[index] != null) continue;
      foreach (waiting[candidate]) begin
        if (may_go(waiting[candidate], next_edge) && (best < 0 || waiting[candidate].due < waiting[best].due)) best = candidate;
      end
      if (best >= 0) begin
        slot[index] = waiting[best];
        waiting.delete(best);
      end
    end
    if (slot[0] == null && slot[1] != null) begin
      slot[0] = slot[1];
      slot[1] = null;
    end
  endfunction

  function automatic logic [LINE_BITS-1:0] line_of(pf_answer answer);
    return channels[CHANNEL].memory.data(answer.address, answer.version + (answer.error ? 32'h4000_0000 : 0));
  endfunction

  function automatic void show_slots();
    s2m0_valid = slot[0] != null;
    s2m1_valid = slot[1] != null;
    if (slot[0] != null) begin
      s2m0_tag = slot[0].tag;
      s2m0_err = slot[0].error;
      s2m0_data = line_of(slot[0]);
    end
    if (slot[1] != null) begin
      s2m1_tag = slot[1].tag;
      s2m1_err = slot[1].error;
      s2m1_data = line_of(slot[1]);
    end
  endfunction

  function automatic void return_credits(longint next_edge);
    int count = 0;
    int cap = ports[CHANNEL].credit_cap;
    for (int index = credit_due.size() - 1; index >= 0; index--) begin
      if (count < 2 && credit_due[index] <= next_edge && (cap < 0 || credits + count < cap)) begin
        credit_due.delete(index);
        count++;
      end
    end
    m2s_credit = count == 2 ? 2'b11 : count == 1 ? 2'b01 : 2'b00;
    credits += count;
    if (credits > REQUEST_CREDITS) pf_check_pkg::fail($sformatf("bench: channel %0d port returned more credits than it granted", CHANNEL));
  endfunction

  // The monitor below reads what each edge launches. A port that leaves
  // reset takes at its first edge what stood on the pins before it, so that
  // is kept from the low phase.
  always @(negedge cxl_clk) before_edge = {m2s1_valid, m2s0_valid, s2m_ready};

  // EACH LINK EDGE
  always @(posedge cxl_clk) begin
    longint cycle;
    pf_channel_state state;
    #(DRIVE_NS);
    cycle = pf_check_pkg::core_cycle;
    state = channels[CHANNEL];
    if (!pf_check_pkg::checking) begin
      clear();
      restarted = 0;
    end else if (cxl_rst_n === 1'b1 && cxl_link_up === 1'b1) begin
      // The link flops start unknown at power-on, so only a later restart is held to this.
      if (!live && restarted && before_edge !== 3'b000)
        pf_check_pkg::fail($sformatf("channel %0d m2s valid %b%b s2m_ready %b held over a reset, taken at the first cxl_clk edge after the port's release: no transfer while the link side is in reset",
                                     CHANNEL, before_edge[2], before_edge[1], before_edge[0]));
      live = 1;
      restarted = 1;
      if ($isunknown({m2s0_valid, m2s1_valid, s2m_ready}))
        pf_check_pkg::fail($sformatf("channel %0d link control output unknown: m2s valid %b%b s2m_ready %b", CHANNEL, m2s1_valid, m2s0_valid, s2m_ready));
      if (taking) taken(cycle);
      taking = 0;

      // The link side is still in reset at the first link edge after the
      // last of its resets ends, so nothing may be handed over there.
      if (!state.out && cycle <= state.in_since + 2 && (m2s0_valid === 1'b1 || m2s1_valid === 1'b1 || s2m_ready === 1'b1))
        pf_check_pkg::fail($sformatf("channel %0d m2s valid %b%b s2m_ready %b at the first link edge after the resets ended at cycle %0d: the link side is still in reset there",
                                     CHANNEL, m2s1_valid, m2s0_valid, s2m_ready, state.in_since));
      if (m2s1_valid === 1'b1 && m2s0_valid !== 1'b1) pf_check_pkg::fail($sformatf("channel %0d M2S slot 1 used without slot 0", CHANNEL));
      if (m2s0_valid === 1'b1) request(m2s0_tag, m2s0_addr, cycle);
      if (m2s1_valid === 1'b1) request(m2s1_tag, m2s1_addr, cycle);
      if (s2m_ready === 1'b1 && state.surely_out(cycle + 2))
        pf_check_pkg::fail($sformatf("channel %0d cxl_s2m_ready high while out of service (since cycle %0d)", CHANNEL, state.out_since));
      fill_slots(cycle + 2);
      show_slots();
      taking = s2m_ready === 1'b1 && slot[0] != null;
      return_credits(cycle + 2);
    end
  end

endmodule
