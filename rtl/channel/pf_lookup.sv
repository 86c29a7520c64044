// Four search ports over the buffer tags and the tracker, with the hit and cancel decisions.
module pf_lookup
  import pf_pkg::*;
#(
  parameter int BUFFER_ENTRIES = CHANNEL_BUFFER_ENTRIES,
  parameter int FILL_ENTRIES = 4,
  localparam int TRACKER_ENTRIES = BUFFER_ENTRIES / 2,
  localparam int BUFFER_INDEX_BITS = $clog2(BUFFER_ENTRIES),
  localparam int TRACKER_INDEX_BITS = $clog2(TRACKER_ENTRIES),
  localparam int FILL_INDEX_BITS = $clog2(FILL_ENTRIES),
  localparam int BUFFER_COPIES = (BUFFER_ENTRIES + 15) / 16,
  localparam int TRACKER_COPIES = (TRACKER_ENTRIES + 15) / 16,
  localparam int COPIES = BUFFER_COPIES + TRACKER_COPIES
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   service,

  // SEARCH PORTS
  input  logic                                   demand_valid,
  input  logic [ID_BITS-1:0]                     demand_id,
  input  logic [COPIES-1:0][ADDR_BITS-1:0]       demand_addr,
  input  logic                                   write_valid,
  input  logic [COPIES-1:0][ADDR_BITS-1:0]       write_addr,
  input  logic                                   snoop_valid,
  input  logic [COPIES-1:0][ADDR_BITS-1:0]       snoop_addr,

  // PREFETCH CANDIDATES
  input  logic                                   cfg_enable_q,
  input  logic                                   pf_cand_valid,
  output logic                                   pf_cand_ready,
  input  logic [ADDR_BITS-1:0]                   pf_cand_addr,
  input  logic [HASH_BITS-1:0]                   pf_cand_hash,

  // BUFFER STATE
  input  logic [BUFFER_ENTRIES-1:0]              tag_valid,
  input  logic [BUFFER_ENTRIES-1:0]              tag_pinned,
  input  logic [BUFFER_ENTRIES-1:0][ADDR_BITS-1:0] tag_addr,
  input  logic [BUFFER_ENTRIES-1:0][HASH_BITS-1:0] tag_hash,
  input  logic [BUFFER_ENTRIES-1:0]              alloc_onehot,
  input  logic [BUFFER_INDEX_BITS-1:0]           alloc_index,
  input  logic                                   fill_writing,
  input  logic [TRACKER_ENTRIES-1:0]             fill_tracker,

  // TRACKER STATE
  input  logic [TRACKER_ENTRIES-1:0]             entry_valid,
  input  logic [TRACKER_ENTRIES-1:0]             entry_wait,
  input  logic [TRACKER_ENTRIES-1:0]             entry_sent,
  input  logic [TRACKER_ENTRIES-1:0]             entry_fill,
  input  logic [TRACKER_ENTRIES-1:0]             entry_cancelled,
  input  logic [TRACKER_ENTRIES-1:0]             entry_attached,
  input  logic [TRACKER_ENTRIES-1:0][ADDR_BITS-1:0] entry_addr,
  input  logic [TRACKER_ENTRIES-1:0][HASH_BITS-1:0] entry_hash,
  input  logic [TRACKER_ENTRIES-1:0][FILL_INDEX_BITS-1:0] entry_slot,
  input  logic [TRACKER_ENTRIES-1:0]             free_pick,
  input  logic                                   free_pick_valid,
  input  logic [TRACKER_INDEX_BITS:0]            free_count,

  // BUFFER EVENTS
  output logic [BUFFER_ENTRIES-1:0]              buffer_cancel,
  output logic [BUFFER_ENTRIES-1:0]              buffer_pin,

  // TRACKER EVENTS
  output logic [TRACKER_ENTRIES-1:0]             tracker_cancel,
  output logic [TRACKER_ENTRIES-1:0]             tracker_drop,
  output logic [TRACKER_ENTRIES-1:0]             tracker_attach,
  output logic [TRACKER_ENTRIES-1:0]             tracker_take,
  output logic [TRACKER_ENTRIES-1:0]             tracker_allocate,
  output logic [ADDR_BITS-1:0]                   allocate_addr,
  output logic [HASH_BITS-1:0]                   allocate_hash,
  output logic                                   fill_take,
  output logic [FILL_INDEX_BITS-1:0]             fill_take_slot,

  // DEMAND MISSES
  output logic                                   miss_valid,
  output logic                                   miss_send,

  // DECISION REGISTER
  output logic                                   hit_valid_q,
  output logic                                   hit_fill_q,
  output logic [BUFFER_INDEX_BITS-1:0]           hit_index_q,
  output logic [FILL_INDEX_BITS-1:0]             hit_slot_q,
  output logic                                   decided_valid_q,
  output logic [ID_BITS-1:0]                     decided_id_q,
  output logic [ADDR_BITS-1:0]                   decided_addr_q,
  output logic                                   decided_prefetched_q,
  output logic                                   decided_miss_q,
  output logic                                   useful_valid_q,
  output logic [HASH_BITS-1:0]                   useful_hash_q,
  output logic                                   cancel_event_q
);

  // CANDIDATE REGISTER
  logic                              candidate_valid;
  logic [COPIES-1:0][ADDR_BITS-1:0]  candidate_addr;
  logic [HASH_BITS-1:0]              candidate_hash;
  logic [TRACKER_INDEX_BITS+1:0]     candidate_need;

  // An entry is kept for the candidate register, for a candidate taken in this
  // cycle and for the one that the next ready admits. The free pick is
  // registered but leaves out the entry taken at the same edge, so it needs none.
  assign candidate_need = (TRACKER_INDEX_BITS + 2)'(candidate_valid) + (TRACKER_INDEX_BITS + 2)'(pf_cand_ready) + 1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      pf_cand_ready <= 1'b0;
    end else begin
      candidate_valid <= pf_cand_valid && pf_cand_ready;
      pf_cand_ready <= service && cfg_enable_q && {1'b0, free_count} >= candidate_need;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COPIES; c++) begin
      candidate_addr[c] <= pf_cand_addr;
    end
    candidate_hash <= pf_cand_hash;
  end

  // BUFFER COMPARES
  logic [BUFFER_ENTRIES-1:0] demand_buffer_match;
  logic [BUFFER_ENTRIES-1:0] write_buffer_match;
  logic [BUFFER_ENTRIES-1:0] snoop_buffer_match;
  logic [BUFFER_ENTRIES-1:0] candidate_buffer_match;

  always_comb begin
    for (int i = 0; i < BUFFER_ENTRIES; i++) begin
      demand_buffer_match[i] = tag_valid[i] && !tag_pinned[i] && !(fill_writing && alloc_onehot[i])
                               && demand_addr[i / 16] == tag_addr[i];
      write_buffer_match[i] = tag_valid[i] && write_addr[i / 16] == tag_addr[i];
      snoop_buffer_match[i] = tag_valid[i] && snoop_addr[i / 16] == tag_addr[i];
      candidate_buffer_match[i] = tag_valid[i] && candidate_addr[i / 16] == tag_addr[i];
    end
  end

  // TRACKER COMPARES
  logic [TRACKER_ENTRIES-1:0] demand_tracker_match;
  logic [TRACKER_ENTRIES-1:0] write_tracker_match;
  logic [TRACKER_ENTRIES-1:0] snoop_tracker_match;
  logic [TRACKER_ENTRIES-1:0] candidate_tracker_match;

  always_comb begin
    for (int k = 0; k < TRACKER_ENTRIES; k++) begin
      demand_tracker_match[k] = entry_valid[k] && demand_addr[BUFFER_COPIES + k / 16] == entry_addr[k];
      write_tracker_match[k] = entry_valid[k] && write_addr[BUFFER_COPIES + k / 16] == entry_addr[k];
      snoop_tracker_match[k] = entry_valid[k] && snoop_addr[BUFFER_COPIES + k / 16] == entry_addr[k];
      candidate_tracker_match[k] = entry_valid[k] && candidate_addr[BUFFER_COPIES + k / 16] == entry_addr[k];
    end
  end

  // CANCELS
  // A write or snoop to the demand's own line in the same cycle is ordered
  // first. One direct compare turns the demand into a miss.
  logic demand_killed;
  logic write_cancels;
  logic snoop_cancels;

  assign demand_killed = (write_valid && write_addr[COPIES-1] == demand_addr[COPIES-1])
                         || (snoop_valid && snoop_addr[COPIES-1] == demand_addr[COPIES-1]);

  assign buffer_cancel = ({BUFFER_ENTRIES{write_valid}} & write_buffer_match)
                         | ({BUFFER_ENTRIES{snoop_valid}} & snoop_buffer_match);
  assign tracker_cancel = ({TRACKER_ENTRIES{write_valid}} & write_tracker_match)
                          | ({TRACKER_ENTRIES{snoop_valid}} & snoop_tracker_match);

  assign write_cancels = write_valid && (|write_buffer_match || |(write_tracker_match & ~entry_cancelled));
  assign snoop_cancels = snoop_valid && (|snoop_buffer_match || |(snoop_tracker_match & ~entry_cancelled));

  // DEMAND DECISION
  logic                        live;
  logic                        buffer_hit;
  logic                        convert;
  logic                        fill_hit;
  logic                        attach;
  logic [TRACKER_ENTRIES-1:0]  attach_ok;
  logic [TRACKER_ENTRIES-1:0]  fill_ok;
  logic [BUFFER_INDEX_BITS-1:0] buffer_hit_index;
  logic [FILL_INDEX_BITS-1:0]  fill_slot;
  logic [HASH_BITS-1:0]        buffer_hit_hash;
  logic [HASH_BITS-1:0]        tracker_hit_hash;

  assign live = demand_valid && service && !demand_killed;
  assign attach_ok = demand_tracker_match & entry_sent & ~entry_cancelled & ~entry_attached;
  assign fill_ok = demand_tracker_match & entry_fill & ~entry_cancelled;

  // A line leaving the fill queue for the SRAM in this cycle is hit in its new buffer entry.
  assign buffer_hit = live && |demand_buffer_match;
  assign convert = live && !buffer_hit && fill_writing && |(fill_ok & fill_tracker);
  assign fill_hit = live && !buffer_hit && !convert && |fill_ok;
  assign attach = live && !buffer_hit && !convert && !fill_hit && |attach_ok;

  always_comb begin
    buffer_hit_index = '0;
    buffer_hit_hash = '0;
    for (int i = 0; i < BUFFER_ENTRIES; i++) begin
      buffer_hit_index |= demand_buffer_match[i] ? BUFFER_INDEX_BITS'(i) : '0;
      buffer_hit_hash |= demand_buffer_match[i] ? tag_hash[i] : '0;
    end
  end

  always_comb begin
    fill_slot = '0;
    tracker_hit_hash = '0;
    for (int k = 0; k < TRACKER_ENTRIES; k++) begin
      fill_slot |= fill_ok[k] ? entry_slot[k] : '0;
      tracker_hit_hash |= demand_tracker_match[k] ? entry_hash[k] : '0;
    end
  end

  assign buffer_pin = ({BUFFER_ENTRIES{buffer_hit}} & demand_buffer_match)
                      | ({BUFFER_ENTRIES{convert}} & alloc_onehot);
  assign tracker_drop = {TRACKER_ENTRIES{demand_valid && service && !buffer_hit}} & demand_tracker_match & entry_wait;
  assign tracker_attach = {TRACKER_ENTRIES{attach}} & attach_ok;
  assign tracker_take = {TRACKER_ENTRIES{convert || fill_hit}} & fill_ok;
  assign fill_take = fill_hit;
  assign fill_take_slot = fill_slot;

  assign miss_valid = demand_valid && !(buffer_hit || convert || fill_hit || attach);
  assign miss_send = service;

  // DUPLICATE FILTER
  logic candidate_match;
  logic candidate_take;

  assign candidate_match = |candidate_buffer_match || |candidate_tracker_match
                           || (demand_valid && candidate_addr[COPIES-1] == demand_addr[COPIES-1]);
  assign candidate_take = service && candidate_valid && !candidate_match && free_pick_valid;
  assign tracker_allocate = {TRACKER_ENTRIES{candidate_take}} & free_pick;
  assign allocate_addr = candidate_addr[0];
  assign allocate_hash = candidate_hash;

  // DECISION REGISTER
  logic [1:0] cancels_owed;
  logic [2:0] cancel_total;

  assign cancel_total = 3'(cancels_owed) + 3'(write_cancels) + 3'(snoop_cancels);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_valid_q <= 1'b0;
      hit_fill_q <= 1'b0;
      decided_valid_q <= 1'b0;
      decided_prefetched_q <= 1'b0;
      decided_miss_q <= 1'b0;
      useful_valid_q <= 1'b0;
      cancels_owed <= '0;
      cancel_event_q <= 1'b0;
    end else begin
      hit_valid_q <= buffer_hit || convert || fill_hit;
      hit_fill_q <= fill_hit;
      decided_valid_q <= demand_valid;
      decided_prefetched_q <= buffer_hit || convert || fill_hit || attach;
      decided_miss_q <= miss_valid;
      useful_valid_q <= buffer_hit || convert || fill_hit || attach;

      // A write and a snoop can both cancel in one cycle. The second pulse then goes out a cycle later.
      cancel_event_q <= cancel_total != 0;
      cancels_owed <= cancel_total > 3'd3 ? 2'd3 : 2'(cancel_total - 3'(cancel_total != 0));
    end
  end

  always_ff @(posedge clk) begin
    hit_index_q <= convert ? alloc_index : buffer_hit_index;
    hit_slot_q <= fill_slot;
    decided_id_q <= demand_id;
    decided_addr_q <= demand_addr[0];
    useful_hash_q <= buffer_hit ? buffer_hit_hash : tracker_hit_hash;
  end

endmodule
