// Per-requester accuracy counters, degree decisions, the degree sweep and its broadcast.
module pf_accuracy
  import pf_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // CONFIGURATION
  input  logic [DEGREE_BITS-1:0]             degree_max,
  input  logic [DEGREE_BITS-1:0]             degree_initial,
  input  logic [7:0]                         accuracy_raise,
  input  logic [7:0]                         accuracy_lower,
  input  logic [11:0]                        accuracy_window,
  input  logic                               sweep_start,
  output logic                               sweep_busy,

  // PARTITION PORTS
  input  logic [3:0]                         acc_upd_valid,
  output logic [3:0]                         acc_upd_ready,
  input  logic [3:0][HASH_BITS-1:0]          acc_upd_hash,
  input  logic [3:0][ACC_COUNT_BITS-1:0]     acc_upd_issued,
  input  logic [3:0][ACC_COUNT_BITS-1:0]     acc_upd_useful,
  output logic                               deg_upd_valid,
  output logic [HASH_BITS-1:0]               deg_upd_hash,
  output logic [DEGREE_BITS-1:0]             deg_upd_degree
);

  // Row layout: issued [12:0], useful [25:13], degree [28:26].
  localparam int COUNT_BITS = 13;
  localparam int PRODUCT_BITS = COUNT_BITS + 8;
  localparam logic [DEGREE_BITS-1:0] DEGREE_LIMIT = 3'd4;

  // Four shifted rows added at once, which maps to a carry-save tree and one
  // adder instead of a chain of row adders.
  function automatic logic [COUNT_BITS+3:0] nibble_product(input logic [3:0] nibble,
                                                          input logic [COUNT_BITS-1:0] count);
    logic [3:0][COUNT_BITS+3:0] row;
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      row[bit_index] = nibble[bit_index] ? (COUNT_BITS+4)'(count) << bit_index : '0;
    end
    nibble_product = row[0] + row[1] + row[2] + row[3];
  endfunction

  // BATCH INPUT REGISTERS
  logic [3:0]                        batch_valid;
  logic [3:0][HASH_BITS-1:0]         batch_hash;
  logic [3:0][ACC_COUNT_BITS-1:0]    batch_issued;
  logic [3:0][ACC_COUNT_BITS-1:0]    batch_useful;

  // CHANNEL QUEUES
  logic [3:0][1:0]                   queue_count;
  logic [3:0][1:0]                   queue_count_next;
  logic [3:0][1:0][HASH_BITS-1:0]    queue_hash;
  logic [3:0][1:0][ACC_COUNT_BITS-1:0] queue_issued;
  logic [3:0][1:0][ACC_COUNT_BITS-1:0] queue_useful;
  logic [3:0]                        queue_push;
  logic [3:0]                        queue_pop;
  logic                              flush;

  // ARBITRATION
  logic [1:0]                        round_robin;
  logic                              request_found;
  logic [1:0]                        grant_channel;
  logic                              read_go;
  logic [HASH_BITS-1:0]              read_hash;

  // SWEEP
  logic [3:0]                        release_delay;
  logic                              release_wait;
  logic                              sweep_begin;
  logic                              sweep_active;
  logic                              sweep_active_next;
  logic [HASH_BITS-1:0]              sweep_row;
  logic [DEGREE_BITS-1:0]            degree_limit;
  logic [DEGREE_BITS-1:0]            sweep_degree;

  // SRAM PORT
  logic                              ram_enable;
  logic                              ram_write;
  logic [HASH_BITS-1:0]              ram_address;
  logic [31:0]                       ram_write_data;
  logic [31:0]                       ram_read_data;

  // READ STAGE
  logic                              read_valid;
  logic [HASH_BITS-1:0]              read_row;
  logic [ACC_COUNT_BITS-1:0]         read_add_issued;
  logic [ACC_COUNT_BITS-1:0]         read_add_useful;
  logic signed [COUNT_BITS:0]        read_window_margin;   // window less the batch's issued count
  logic [3:0][COUNT_BITS:0]          head_window_margin;
  logic                              forward_sum;
  logic                              forward_decide;
  logic                              forward_write;
  logic [COUNT_BITS-1:0]             base_issued;
  logic [COUNT_BITS-1:0]             base_useful;
  logic [DEGREE_BITS-1:0]            base_degree;
  logic [COUNT_BITS-1:0]             issued_sum;
  logic [COUNT_BITS-1:0]             useful_sum;
  logic                              window_reached;

  // SUM STAGE
  logic                              sum_valid;
  logic [HASH_BITS-1:0]              sum_row;
  logic [COUNT_BITS-1:0]             sum_issued;
  logic [COUNT_BITS-1:0]             sum_useful;
  logic                              sum_window;
  logic [DEGREE_BITS-1:0]            sum_degree;
  logic [DEGREE_BITS-1:0]            sum_degree_now;

  // DECIDE STAGE
  logic                              decide_valid;
  logic [HASH_BITS-1:0]              decide_row;
  logic [COUNT_BITS-1:0]             decide_issued;
  logic [COUNT_BITS-1:0]             decide_useful;
  logic                              decide_window;
  logic [DEGREE_BITS-1:0]            decide_degree;
  logic [COUNT_BITS+3:0]             decide_raise_high;    // threshold bits [7:4] times issued
  logic [COUNT_BITS+3:0]             decide_raise_low;     // threshold bits [3:0] times issued
  logic [COUNT_BITS+3:0]             decide_lower_high;
  logic [COUNT_BITS+3:0]             decide_lower_low;
  logic [PRODUCT_BITS-1:0]           raise_product;
  logic [PRODUCT_BITS-1:0]           lower_product;
  logic [DEGREE_BITS-1:0]            decide_degree_now;
  logic [PRODUCT_BITS-1:0]           useful_scaled;
  logic                              raise_hit;
  logic                              lower_hit;
  logic [DEGREE_BITS-1:0]            degree_next;

  // WRITE STAGE
  logic                              write_valid;
  logic [HASH_BITS-1:0]              write_row;
  logic [COUNT_BITS-1:0]             write_issued;
  logic [COUNT_BITS-1:0]             write_useful;
  logic [DEGREE_BITS-1:0]            write_degree;
  logic                              write_broadcast;

  // BATCH INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_valid <= '0;
    end else begin
      batch_valid <= acc_upd_valid & acc_upd_ready;
    end
  end

  always_ff @(posedge clk) begin
    batch_hash <= acc_upd_hash;
    batch_issued <= acc_upd_issued;
    batch_useful <= acc_upd_useful;
  end

  // ARBITRATION
  always_comb begin
    request_found = 1'b0;
    grant_channel = round_robin;
    for (int step = 0; step < 4; step++) begin
      if (!request_found && queue_count[round_robin + 2'(step)] != 2'd0) begin
        request_found = 1'b1;
        grant_channel = round_robin + 2'(step);
      end
    end
  end

  // The single port takes the write of the update read four cycles earlier,
  // so a read waits while the write stage is full.
  assign flush = sweep_begin || sweep_active;
  assign read_go = request_found && !write_valid && !flush;
  assign read_hash = queue_hash[grant_channel][0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_robin <= 2'd0;
    end else if (read_go) begin
      round_robin <= grant_channel + 2'd1;
    end
  end

  // CHANNEL QUEUES
  // Two entries per channel cover the ready register: a batch can already be
  // in the input register when ready falls, and one more at that edge.
  for (genvar channel = 0; channel < 4; channel++) begin : g_queue
    assign queue_push[channel] = batch_valid[channel] && !flush;
    assign queue_pop[channel] = read_go && grant_channel == 2'(channel);
    assign head_window_margin[channel] = {2'b00, accuracy_window} - (COUNT_BITS+1)'(queue_issued[channel][0]);

    always_comb begin
      if (flush) begin
        queue_count_next[channel] = 2'd0;
      end else begin
        queue_count_next[channel] = queue_count[channel] + 2'(queue_push[channel])
                                  - 2'(queue_pop[channel]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_count[channel] <= 2'd0;
        acc_upd_ready[channel] <= 1'b0;
      end else begin
        queue_count[channel] <= queue_count_next[channel];
        acc_upd_ready[channel] <= !sweep_active_next && !release_wait
                                && queue_count_next[channel] + 2'(acc_upd_ready[channel]) <= 2'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (queue_pop[channel]) begin
        queue_hash[channel][0] <= queue_hash[channel][1];
        queue_issued[channel][0] <= queue_issued[channel][1];
        queue_useful[channel][0] <= queue_useful[channel][1];
      end
      if (queue_push[channel]) begin
        queue_hash[channel][queue_count[channel] - 2'(queue_pop[channel])] <= batch_hash[channel];
        queue_issued[channel][queue_count[channel] - 2'(queue_pop[channel])] <= batch_issued[channel];
        queue_useful[channel][queue_count[channel] - 2'(queue_pop[channel])] <= batch_useful[channel];
      end
    end
  end

  // SWEEP
  assign degree_limit = degree_max > DEGREE_LIMIT ? DEGREE_LIMIT : degree_max;
  assign sweep_degree = degree_initial > degree_limit ? degree_limit : degree_initial;

  // Each partition synchronizes the core reset itself and can leave reset a
  // cycle after the top. The power-on sweep therefore waits 4 cycles after
  // the top's release, so that no partition is still in reset when the first
  // broadcast reaches it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_delay <= '0;
    end else begin
      release_delay <= {release_delay[2:0], 1'b1};
    end
  end

  assign release_wait = !release_delay[3];
  assign sweep_begin = sweep_start || (release_delay[2] && !release_delay[3]);
  assign sweep_busy = sweep_active || release_wait;

  always_comb begin
    if (sweep_begin) begin
      sweep_active_next = 1'b1;
    end else if (sweep_active && sweep_row == '1) begin
      sweep_active_next = 1'b0;
    end else begin
      sweep_active_next = sweep_active;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      sweep_row <= '0;
    end else begin
      sweep_active <= sweep_active_next;
      if (sweep_begin) begin
        sweep_row <= '0;
      end else if (sweep_active) begin
        sweep_row <= sweep_row + 1'b1;
      end
    end
  end

  // SRAM PORT
  assign ram_enable = sweep_active || write_valid || read_go;
  assign ram_write = sweep_active || write_valid;

  always_comb begin
    if (sweep_active) begin
      ram_address = sweep_row;
      ram_write_data = {3'd0, sweep_degree, {COUNT_BITS{1'b0}}, {COUNT_BITS{1'b0}}};
    end else if (write_valid) begin
      ram_address = write_row;
      ram_write_data = {3'd0, write_degree, write_useful, write_issued};
    end else begin
      ram_address = read_hash;
      ram_write_data = '0;
    end
  end

  pf_sram_256x32 u_accuracy_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // READ STAGE
  // The row read here misses the writes of up to three older updates still
  // in the pipeline. Their row matches are found a cycle early, and the
  // newest of them supplies the counts. The degree of each is taken from the
  // write stage as it passes.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_go;
    end
  end

  always_ff @(posedge clk) begin
    read_row <= read_hash;
    read_add_issued <= queue_issued[grant_channel][0];
    read_add_useful <= queue_useful[grant_channel][0];
    read_window_margin <= head_window_margin[grant_channel];
    forward_sum <= read_valid && read_row == read_hash;
    forward_decide <= sum_valid && sum_row == read_hash;
    forward_write <= decide_valid && decide_row == read_hash;
  end

  always_comb begin
    if (forward_sum) begin
      base_issued = sum_window ? '0 : sum_issued;
      base_useful = sum_window ? '0 : sum_useful;
    end else if (forward_decide) begin
      base_issued = decide_window ? '0 : decide_issued;
      base_useful = decide_window ? '0 : decide_useful;
    end else if (forward_write) begin
      base_issued = write_issued;
      base_useful = write_useful;
    end else begin
      base_issued = ram_read_data[COUNT_BITS-1:0];
      base_useful = ram_read_data[2*COUNT_BITS-1:COUNT_BITS];
    end
  end

  assign base_degree = forward_write ? write_degree : ram_read_data[2*COUNT_BITS+2:2*COUNT_BITS];

  logic [2:0] unused_ram_bits;
  assign unused_ram_bits = ram_read_data[31:2*COUNT_BITS+3];

  // The counts need no saturation. The issued count is cleared once it
  // reaches the window, so it stays below 4096 + 255. Every useful event
  // belongs to one issued prefetch, so the useful count exceeds it by at
  // most the lines still in the buffers and trackers of the four channels.
  assign issued_sum = base_issued + COUNT_BITS'(read_add_issued);
  assign useful_sum = base_useful + COUNT_BITS'(read_add_useful);

  // Compared against the margin in parallel with the addition.
  assign window_reached = $signed({1'b0, base_issued}) >= read_window_margin;

  // SUM STAGE
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_row <= read_row;
    sum_issued <= issued_sum;
    sum_useful <= useful_sum;
    sum_window <= window_reached;
    sum_degree <= base_degree;
  end

  assign sum_degree_now = write_valid && write_row == sum_row ? write_degree : sum_degree;

  // DECIDE STAGE
  // The threshold products are split by threshold nibble and summed here,
  // because one 8 x 13 multiplier does not fit a core cycle.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    decide_row <= sum_row;
    decide_issued <= sum_issued;
    decide_useful <= sum_useful;
    decide_window <= sum_window;
    decide_degree <= sum_degree_now;
    decide_raise_high <= nibble_product(accuracy_raise[7:4], sum_issued);
    decide_raise_low <= nibble_product(accuracy_raise[3:0], sum_issued);
    decide_lower_high <= nibble_product(accuracy_lower[7:4], sum_issued);
    decide_lower_low <= nibble_product(accuracy_lower[3:0], sum_issued);
  end

  assign decide_degree_now = write_valid && write_row == decide_row ? write_degree : decide_degree;
  assign useful_scaled = {decide_useful, 8'd0};
  assign raise_product = {decide_raise_high, 4'd0} + PRODUCT_BITS'(decide_raise_low);
  assign lower_product = {decide_lower_high, 4'd0} + PRODUCT_BITS'(decide_lower_low);
  assign raise_hit = useful_scaled >= raise_product;
  assign lower_hit = useful_scaled < lower_product;

  always_comb begin
    degree_next = decide_degree_now;
    if (decide_window && raise_hit) begin
      degree_next = decide_degree_now >= degree_limit ? degree_limit : decide_degree_now + 1'b1;
    end else if (decide_window && lower_hit && decide_degree_now != '0) begin
      degree_next = decide_degree_now - 1'b1;
    end
  end

  // WRITE STAGE
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= decide_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_row <= decide_row;
    write_issued <= decide_window ? '0 : decide_issued;
    write_useful <= decide_window ? '0 : decide_useful;
    write_degree <= degree_next;
    write_broadcast <= decide_window;
  end

  // DEGREE BROADCAST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deg_upd_valid <= 1'b0;
    end else begin
      deg_upd_valid <= sweep_active || (write_valid && write_broadcast);
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_active) begin
      deg_upd_hash <= sweep_row;
      deg_upd_degree <= sweep_degree;
    end else begin
      deg_upd_hash <= write_row;
      deg_upd_degree <= write_degree;
    end
  end

endmodule
