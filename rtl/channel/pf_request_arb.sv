// M2S request choice: demand misses first, prefetches only above the demand reserve and with no host backlog.
module pf_request_arb
  import pf_pkg::*;
#(
  parameter int BUFFER_ENTRIES = CHANNEL_BUFFER_ENTRIES,
  localparam int TRACKER_ENTRIES = BUFFER_ENTRIES / 2,
  localparam int TRACKER_INDEX_BITS = $clog2(TRACKER_ENTRIES),
  localparam int TABLE_INDEX_BITS = $clog2(DEMAND_ENTRIES),
  localparam int QUEUE_ENTRIES = 8,
  localparam int QUEUE_INDEX_BITS = $clog2(QUEUE_ENTRIES),
  localparam int CREDIT_BITS = $clog2(REQUEST_CREDITS) + 1
) (
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,
  input  logic                                     service,
  input  logic                                     cfg_enable_q,
  input  logic [RESERVE_BITS-1:0]                  cfg_demand_reserve_q,

  // DEMAND MISSES
  input  logic                                     miss_push,
  input  logic [TABLE_INDEX_BITS-1:0]              miss_index,
  input  logic [ADDR_BITS-1:0]                     miss_addr,
  output logic [QUEUE_INDEX_BITS:0]                queue_free,

  // PREFETCHES
  input  logic [TRACKER_ENTRIES-1:0]               prefetch_waiting,
  input  logic [TRACKER_ENTRIES-1:0][ADDR_BITS-1:0] entry_addr,
  input  logic [TRACKER_ENTRIES-1:0][HASH_BITS-1:0] entry_hash,
  output logic [TRACKER_ENTRIES-1:0]               prefetch_send,

  // CREDITS AND HOST PORT
  input  logic [1:0]                               credit_return,
  input  logic                                     response_backlog,

  // CHOSEN REQUEST
  output logic                                     request_valid,
  output logic [ADDR_BITS-1:0]                     request_addr,
  output logic [TAG_BITS-1:0]                      request_tag,
  output logic                                     issued_valid,
  output logic [HASH_BITS-1:0]                     issued_hash
);

  // DEMAND QUEUE
  logic [QUEUE_ENTRIES-1:0][ADDR_BITS-1:0]        queue_addr;
  logic [QUEUE_ENTRIES-1:0][TABLE_INDEX_BITS-1:0] queue_index;
  logic [QUEUE_INDEX_BITS-1:0]                    queue_head;
  logic [QUEUE_INDEX_BITS-1:0]                    queue_tail;
  logic [QUEUE_INDEX_BITS:0]                      queue_count;
  logic                                           queue_push;
  logic                                           queue_pop;

  assign queue_push = miss_push && service;
  assign queue_free = (QUEUE_INDEX_BITS + 1)'(QUEUE_ENTRIES) - queue_count;

  always_ff @(posedge clk) begin
    if (!rst_n || !service) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 1'b1;
      end
      queue_count <= queue_count + (QUEUE_INDEX_BITS + 1)'(queue_push) - (QUEUE_INDEX_BITS + 1)'(queue_pop);
    end
  end

  // REGISTERED PUSH
  // A pushed miss is written one edge later, through the entry's clock gate,
  // at the tail that the push took. The head read takes the staged miss while
  // its entry is still being written.
  logic                        write_q;
  logic [QUEUE_INDEX_BITS-1:0] write_index_q;
  logic [ADDR_BITS-1:0]        write_addr_q;
  logic [TABLE_INDEX_BITS-1:0] write_table_index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= queue_push;
    end
  end

  always_ff @(posedge clk) begin
    write_index_q <= queue_tail;
    write_addr_q <= miss_addr;
    write_table_index_q <= miss_index;
  end

  for (genvar e = 0; e < QUEUE_ENTRIES; e++) begin : g_entry
    logic entry_write;
    logic low_clk;
    logic high_clk;

    assign entry_write = write_q && write_index_q == QUEUE_INDEX_BITS'(e);

    pf_clock_gate #(
      .DRIVE (4)
    ) u_low_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    pf_clock_gate #(
      .DRIVE (4)
    ) u_high_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
      queue_addr[e][25:0] <= write_addr_q[25:0];
    end

    always_ff @(posedge high_clk) begin
      queue_addr[e][ADDR_BITS-1:26] <= write_addr_q[ADDR_BITS-1:26];
      queue_index[e] <= write_table_index_q;
    end
  end

  // HEAD ENTRY
  logic                        head_staged;
  logic [ADDR_BITS-1:0]        head_addr;
  logic [TABLE_INDEX_BITS-1:0] head_index;

  assign head_staged = write_q && write_index_q == queue_head;
  assign head_addr = head_staged ? write_addr_q : queue_addr[queue_head];
  assign head_index = head_staged ? write_table_index_q : queue_index[queue_head];

  // CREDITS
  logic [CREDIT_BITS-1:0] credits;
  logic                   send_prefetch;
  logic                   prefetch_allowed;

  // Prefetches also wait while lines queue for the host port. At the full
  // demand rate every hit then takes a host port cycle that a queued line
  // needs, and a full response queue refuses S2M slots that are never made up.
  assign queue_pop = queue_count != 0 && credits != 0;
  assign prefetch_allowed = {1'b0, credits} > (CREDIT_BITS + 1)'(cfg_demand_reserve_q) + 1'b1 && !response_backlog;
  assign send_prefetch = service && cfg_enable_q && !queue_pop && queue_count == 0
                         && |prefetch_waiting && prefetch_allowed;

  always_ff @(posedge clk) begin
    if (!rst_n || !service) begin
      credits <= CREDIT_BITS'(REQUEST_CREDITS);
    end else begin
      credits <= credits - CREDIT_BITS'(queue_pop || send_prefetch)
                 + CREDIT_BITS'(credit_return[0]) + CREDIT_BITS'(credit_return[1]);
    end
  end

  // PREFETCH PICK
  // Round robin over the waiting entries, starting after the last one sent.
  logic [TRACKER_INDEX_BITS-1:0] prefetch_pointer;
  logic [TRACKER_ENTRIES-1:0]    waiting_upper;
  logic [TRACKER_ENTRIES-1:0]    prefetch_pick;
  logic [TRACKER_INDEX_BITS-1:0] prefetch_index;
  logic [ADDR_BITS-1:0]          prefetch_addr;
  logic [HASH_BITS-1:0]          prefetch_hash;

  function automatic logic [TRACKER_ENTRIES-1:0] first_one(input logic [TRACKER_ENTRIES-1:0] vector);
    logic below;
    below = 1'b0;
    for (int k = 0; k < TRACKER_ENTRIES; k++) begin
      first_one[k] = vector[k] && !below;
      below = below || vector[k];
    end
  endfunction

  always_comb begin
    for (int k = 0; k < TRACKER_ENTRIES; k++) begin
      waiting_upper[k] = prefetch_waiting[k] && TRACKER_INDEX_BITS'(k) >= prefetch_pointer;
    end
    prefetch_pick = |waiting_upper ? first_one(waiting_upper) : first_one(prefetch_waiting);

    prefetch_index = '0;
    prefetch_addr = '0;
    prefetch_hash = '0;
    for (int k = 0; k < TRACKER_ENTRIES; k++) begin
      prefetch_index |= prefetch_pick[k] ? TRACKER_INDEX_BITS'(k) : '0;
      prefetch_addr |= prefetch_pick[k] ? entry_addr[k] : '0;
      prefetch_hash |= prefetch_pick[k] ? entry_hash[k] : '0;
    end
  end

  assign prefetch_send = {TRACKER_ENTRIES{send_prefetch}} & prefetch_pick;

  // CHOICE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      issued_valid <= 1'b0;
      prefetch_pointer <= '0;
    end else begin
      request_valid <= queue_pop || send_prefetch;
      issued_valid <= send_prefetch;
      if (send_prefetch) begin
        prefetch_pointer <= prefetch_index == TRACKER_INDEX_BITS'(TRACKER_ENTRIES - 1) ? '0 : prefetch_index + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      request_addr <= head_addr;
      request_tag <= TAG_BITS'(head_index);
    end else begin
      request_addr <= prefetch_addr;
      request_tag <= PREFETCH_TAG | TAG_BITS'(prefetch_index);
    end
    issued_hash <= prefetch_hash;
  end

endmodule
