// Registers and scheduling for the partition's ports to the shared band.
module pf_shared_if
  import pf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // DELTA-CORRELATION TABLE PINS
  input  logic [1:0]                dct_slot,
  output logic                      dct_req_valid,
  output logic                      dct_req_write,
  output logic [DCT_ROW_BITS-1:0]   dct_req_row,
  output logic [DCT_DATA_BITS-1:0]  dct_req_wdata,
  input  logic                      dct_rsp_valid,
  input  logic [DCT_DATA_BITS-1:0]  dct_rsp_data,

  // ACCURACY AND DEGREE PINS
  output logic                      acc_upd_valid,
  input  logic                      acc_upd_ready,
  output logic [HASH_BITS-1:0]      acc_upd_hash,
  output logic [ACC_COUNT_BITS-1:0] acc_upd_issued,
  output logic [ACC_COUNT_BITS-1:0] acc_upd_useful,
  input  logic                      deg_upd_valid,
  input  logic [HASH_BITS-1:0]      deg_upd_hash,
  input  logic [DEGREE_BITS-1:0]    deg_upd_degree,

  // CONFIGURATION PINS
  input  logic                      cfg_enable,
  input  logic                      cfg_dct_enable,
  input  logic [DEGREE_BITS-1:0]    cfg_degree_max,
  input  logic [RESERVE_BITS-1:0]   cfg_demand_reserve,
  input  logic [1:0]                cfg_confidence_min,

  // STATUS PINS
  output logic                      stat_demand,
  output logic                      stat_hit,
  output logic                      stat_miss,
  output logic                      stat_pf_issued,
  output logic                      stat_pf_useful,
  output logic                      stat_pf_dropped,
  output logic                      stat_cancel,
  output logic                      stat_train_dropped,
  output logic                      stat_error,

  // DATAPATH EVENTS
  input  logic                      evt_demand,
  input  logic                      evt_hit,
  input  logic                      evt_miss,
  input  logic                      evt_pf_dropped,
  input  logic                      evt_cancel,
  input  logic                      evt_error,
  input  logic                      evt_pf_issued,
  input  logic [HASH_BITS-1:0]      evt_pf_issued_hash,
  input  logic                      evt_pf_useful,
  input  logic [HASH_BITS-1:0]      evt_pf_useful_hash,
  input  logic                      trainer_dropped,

  // REGISTERED CONFIGURATION
  output logic                      cfg_enable_q,
  output logic                      cfg_dct_enable_q,
  output logic [DEGREE_BITS-1:0]    cfg_degree_max_q,
  output logic [RESERVE_BITS-1:0]   cfg_demand_reserve_q,
  output logic [1:0]                cfg_confidence_min_q,

  // DEGREE UPDATES
  output logic                      deg_write_valid,
  output logic [HASH_BITS-1:0]      deg_write_hash,
  output logic [DEGREE_BITS-1:0]    deg_write_degree,

  // TRAINER DCT REQUESTS AND RESPONSES
  input  logic                      dct_lookup_valid,
  input  logic [1:0]                dct_lookup_bank,
  input  logic [DCT_ROW_BITS-1:0]   dct_lookup_row,
  input  logic [58:0]               dct_lookup_context,
  input  logic                      dct_learn_valid,
  input  logic [1:0]                dct_learn_bank,
  input  logic [DCT_ROW_BITS-1:0]   dct_learn_row,
  input  logic [58:0]               dct_learn_context,
  input  logic                      dct_write_valid,
  input  logic [1:0]                dct_write_bank,
  input  logic [DCT_ROW_BITS-1:0]   dct_write_row,
  input  logic [DCT_DATA_BITS-1:0]  dct_write_data,
  output logic                      dct_done_valid,
  output logic [DCT_DATA_BITS-1:0]  dct_done_data,
  output logic [58:0]               dct_done_context
);

  localparam int QUEUE_DEPTH = 4;
  localparam int CONTEXT_BITS = 59;

  // A response is in the pin register DCT_LATENCY + 1 cycles after its request
  // was in the request pin register.
  localparam int PENDING_STAGES = DCT_LATENCY + 2;

  // CONFIGURATION AND DEGREE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable_q <= 1'b0;
      cfg_dct_enable_q <= 1'b0;
      cfg_degree_max_q <= '0;
      cfg_demand_reserve_q <= '0;
      cfg_confidence_min_q <= '0;
      deg_write_valid <= 1'b0;
    end else begin
      cfg_enable_q <= cfg_enable;
      cfg_dct_enable_q <= cfg_dct_enable;
      cfg_degree_max_q <= cfg_degree_max;
      cfg_demand_reserve_q <= cfg_demand_reserve;
      cfg_confidence_min_q <= cfg_confidence_min;
      deg_write_valid <= deg_upd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (deg_upd_valid) begin
      deg_write_hash <= deg_upd_hash;
      deg_write_degree <= deg_upd_degree;
    end
  end

  // STATUS REGISTERS
  logic [HASH_BITS-1:0] issued_hash;
  logic [HASH_BITS-1:0] useful_hash;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_demand <= 1'b0;
      stat_hit <= 1'b0;
      stat_miss <= 1'b0;
      stat_pf_issued <= 1'b0;
      stat_pf_useful <= 1'b0;
      stat_pf_dropped <= 1'b0;
      stat_cancel <= 1'b0;
      stat_train_dropped <= 1'b0;
      stat_error <= 1'b0;
    end else begin
      stat_demand <= evt_demand;
      stat_hit <= evt_hit;
      stat_miss <= evt_miss;
      stat_pf_issued <= evt_pf_issued;
      stat_pf_useful <= evt_pf_useful;
      stat_pf_dropped <= evt_pf_dropped;
      stat_cancel <= evt_cancel;
      stat_train_dropped <= trainer_dropped;
      stat_error <= evt_error;
    end
  end

  always_ff @(posedge clk) begin
    if (evt_pf_issued) begin
      issued_hash <= evt_pf_issued_hash;
    end
    if (evt_pf_useful) begin
      useful_hash <= evt_pf_useful_hash;
    end
  end

  // ACCURACY BATCHING
  logic                 batch_valid;
  logic [HASH_BITS-1:0] batch_hash;
  logic [3:0]           batch_issued;
  logic [3:0]           batch_useful;
  logic                 output_free;
  logic                 match_issued;
  logic                 match_useful;
  logic                 other_issued;
  logic                 other_useful;
  logic [3:0]           sum_issued;
  logic [3:0]           sum_useful;
  logic                 send;
  logic                 next_batch_valid;
  logic [HASH_BITS-1:0] next_batch_hash;
  logic [3:0]           next_batch_issued;
  logic [3:0]           next_batch_useful;

  // The top's ready is a register output, so it drives only the load enable
  // of the batch pin registers.
  assign output_free = !acc_upd_valid || acc_upd_ready;

  assign match_issued = stat_pf_issued && batch_valid && issued_hash == batch_hash;
  assign match_useful = stat_pf_useful && batch_valid && useful_hash == batch_hash;
  assign other_issued = stat_pf_issued && !match_issued;
  assign other_useful = stat_pf_useful && !match_useful;
  assign sum_issued = batch_issued + 4'(match_issued && batch_issued != 4'd8);
  assign sum_useful = batch_useful + 4'(match_useful && batch_useful != 4'd8);

  // Events that cannot be recorded are dropped: a useful event for a third
  // hash in the cycle that opens a batch, events for another hash while the
  // pins still hold an untaken batch, and events beyond a count of 8 until
  // the full batch is taken.
  always_comb begin
    send = 1'b0;
    next_batch_valid = batch_valid;
    next_batch_hash = batch_hash;
    next_batch_issued = sum_issued;
    next_batch_useful = sum_useful;

    if (other_issued || other_useful) begin
      if (!batch_valid || output_free) begin
        send = batch_valid;
        next_batch_valid = 1'b1;
        next_batch_hash = other_issued ? issued_hash : useful_hash;
        next_batch_issued = other_issued ? 4'd1 : 4'd0;
        next_batch_useful = other_useful && (!other_issued || useful_hash == issued_hash) ? 4'd1 : 4'd0;
      end
    end else if (batch_valid && (sum_issued == 4'd8 || sum_useful == 4'd8)) begin
      if (output_free) begin
        send = 1'b1;
        next_batch_valid = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_valid <= 1'b0;
    end else begin
      batch_valid <= next_batch_valid;
    end
  end

  always_ff @(posedge clk) begin
    batch_hash <= next_batch_hash;
    batch_issued <= next_batch_issued;
    batch_useful <= next_batch_useful;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_upd_valid <= 1'b0;
    end else if (send) begin
      acc_upd_valid <= 1'b1;
    end else if (acc_upd_ready) begin
      acc_upd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      acc_upd_hash <= batch_hash;
      acc_upd_issued <= ACC_COUNT_BITS'(sum_issued);
      acc_upd_useful <= ACC_COUNT_BITS'(sum_useful);
    end
  end

  // DCT PIN REGISTERS
  logic [1:0]               slot;
  logic                     response_valid;
  logic [DCT_DATA_BITS-1:0] response_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= '0;
      response_valid <= 1'b0;
    end else begin
      slot <= dct_slot;
      response_valid <= dct_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_data <= dct_rsp_data;
  end

  // DCT WRITE-BACKS
  // A learned entry waits for its bank's next slot in a register of its own
  // bank and takes that slot ahead of any queued read.
  logic [3:0]                    write_pending;
  logic [3:0][DCT_ROW_BITS-1:0]  write_row;
  logic [3:0][DCT_DATA_BITS-1:0] write_data;
  logic                          send_write;

  assign send_write = write_pending[slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (dct_write_valid && dct_write_bank == 2'(b)) begin
          write_pending[b] <= 1'b1;
        end else if (send_write && slot == 2'(b)) begin
          write_pending[b] <= 1'b0;
        end
      end
    end
  end

  // Each bank's register is gated directly, in three groups of 24 flops,
  // because its enable comes from the trainer's registers.
  for (genvar b = 0; b < 4; b++) begin : g_write
    logic bank_write;
    logic low_clk;
    logic middle_clk;
    logic high_clk;

    assign bank_write = dct_write_valid && dct_write_bank == 2'(b);

    pf_clock_gate #(
      .DRIVE (4)
    ) u_low_gate (
      .clk         (clk),
      .enable      (bank_write),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    pf_clock_gate #(
      .DRIVE (4)
    ) u_middle_gate (
      .clk         (clk),
      .enable      (bank_write),
      .test_enable (scan_en),
      .gated_clk   (middle_clk)
    );

    pf_clock_gate #(
      .DRIVE (4)
    ) u_high_gate (
      .clk         (clk),
      .enable      (bank_write),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
      write_row[b] <= dct_write_row;
      write_data[b][15:0] <= dct_write_data[15:0];
    end

    always_ff @(posedge middle_clk) begin
      write_data[b][39:16] <= dct_write_data[39:16];
    end

    always_ff @(posedge high_clk) begin
      write_data[b][DCT_DATA_BITS-1:40] <= dct_write_data[DCT_DATA_BITS-1:40];
    end
  end

  // DCT READ QUEUE
  logic [QUEUE_DEPTH-1:0]                   queue_valid;
  logic [QUEUE_DEPTH-1:0][1:0]              queue_bank;
  logic [QUEUE_DEPTH-1:0][DCT_ROW_BITS-1:0] queue_row;
  logic [QUEUE_DEPTH-1:0][CONTEXT_BITS-1:0] queue_context;
  logic [QUEUE_DEPTH-1:0]                   queue_older [QUEUE_DEPTH]; // [i][j]: entry i is older than entry j
  logic [QUEUE_DEPTH-1:0]  candidate;
  logic [QUEUE_DEPTH-1:0]  chosen;
  logic                    send_read;
  logic [1:0]              chosen_index;
  logic [QUEUE_DEPTH-1:0]  push_lookup;
  logic [QUEUE_DEPTH-1:0]  push_learn;

  // Oldest read for the bank of this slot
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      candidate[i] = queue_valid[i] && queue_bank[i] == slot && !send_write;
    end
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      chosen[i] = candidate[i];
      for (int j = 0; j < QUEUE_DEPTH; j++) begin
        if (candidate[j] && queue_older[j][i]) begin
          chosen[i] = 1'b0;
        end
      end
    end
    send_read = candidate != '0;
    chosen_index = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (chosen[i]) begin
        chosen_index = 2'(i);
      end
    end
  end

  // Free entries in index order; an entry sent this cycle is free only in the next.
  always_comb begin
    logic lookup_placed;
    logic learn_placed;
    push_lookup = '0;
    push_learn = '0;
    lookup_placed = !dct_lookup_valid;
    learn_placed = !dct_learn_valid;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (!queue_valid[i]) begin
        if (!lookup_placed) begin
          push_lookup[i] = 1'b1;
          lookup_placed = 1'b1;
        end else if (!learn_placed) begin
          push_learn[i] = 1'b1;
          learn_placed = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (push_lookup[i] || push_learn[i]) begin
          queue_valid[i] <= 1'b1;
        end else if (send_read && chosen_index == 2'(i)) begin
          queue_valid[i] <= 1'b0;
        end
      end
    end
  end

  // A pushed entry is younger than every entry already queued, and a lookup
  // is older than the learn read pushed with it.
  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      for (int j = 0; j < QUEUE_DEPTH; j++) begin
        if (push_lookup[i]) begin
          queue_older[i][j] <= push_learn[j];
        end else if (push_learn[i]) begin
          queue_older[i][j] <= 1'b0;
        end else if (push_lookup[j] || push_learn[j]) begin
          queue_older[i][j] <= 1'b1;
        end
      end
    end
  end

  // Each entry is gated directly, in three groups of 23 flops, because the
  // push is decoded from the trainer's registers and the queue's valid bits.
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic                    entry_push;
    logic [1:0]              push_bank;
    logic [DCT_ROW_BITS-1:0] push_row;
    logic [CONTEXT_BITS-1:0] push_context;
    logic                    low_clk;
    logic                    middle_clk;
    logic                    high_clk;

    assign entry_push = push_lookup[i] || push_learn[i];
    assign push_bank = push_lookup[i] ? dct_lookup_bank : dct_learn_bank;
    assign push_row = push_lookup[i] ? dct_lookup_row : dct_learn_row;
    assign push_context = push_lookup[i] ? dct_lookup_context : dct_learn_context;

    pf_clock_gate #(
      .DRIVE (4)
    ) u_low_gate (
      .clk         (clk),
      .enable      (entry_push),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    pf_clock_gate #(
      .DRIVE (4)
    ) u_middle_gate (
      .clk         (clk),
      .enable      (entry_push),
      .test_enable (scan_en),
      .gated_clk   (middle_clk)
    );

    pf_clock_gate #(
      .DRIVE (4)
    ) u_high_gate (
      .clk         (clk),
      .enable      (entry_push),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
      queue_context[i][22:0] <= push_context[22:0];
    end

    always_ff @(posedge middle_clk) begin
      queue_context[i][45:23] <= push_context[45:23];
    end

    always_ff @(posedge high_clk) begin
      queue_bank[i] <= push_bank;
      queue_row[i] <= push_row;
      queue_context[i][CONTEXT_BITS-1:46] <= push_context[CONTEXT_BITS-1:46];
    end
  end

  // DCT REQUEST PINS
  // The slot register holds the bank that dct_slot named one cycle ago, so a
  // request chosen for it is on the pins two cycles after that naming.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dct_req_valid <= 1'b0;
    end else begin
      dct_req_valid <= send_write || send_read;
    end
  end

  always_ff @(posedge clk) begin
    if (send_write) begin
      dct_req_write <= 1'b1;
      dct_req_row <= write_row[slot];
      dct_req_wdata <= write_data[slot];
    end else if (send_read) begin
      dct_req_write <= 1'b0;
      dct_req_row <= queue_row[chosen_index];
    end
  end

  // RESPONSE ALIGNMENT
  logic [PENDING_STAGES-1:0] pending_valid;
  logic [CONTEXT_BITS-1:0]   pending_context [PENDING_STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= '0;
    end else begin
      pending_valid <= {pending_valid[PENDING_STAGES-2:0], send_read};
    end
  end

  always_ff @(posedge clk) begin
    pending_context[0] <= queue_context[chosen_index];
    for (int s = 1; s < PENDING_STAGES; s++) begin
      pending_context[s] <= pending_context[s-1];
    end
  end

  assign dct_done_valid = pending_valid[PENDING_STAGES-1] && response_valid;
  assign dct_done_data = response_data;
  assign dct_done_context = pending_context[PENDING_STAGES-1];

endmodule
