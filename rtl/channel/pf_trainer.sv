// Stride and delta-pair training of demand streams, one SRAM row per requester page.
module pf_trainer
  import pf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // DEMANDS
  input  logic                     train_valid,
  input  logic [ADDR_BITS-1:0]     train_addr,
  input  logic [ID_BITS-1:0]       train_id,
  input  logic                     train_hit,

  // CONFIGURATION
  input  logic                     cfg_dct_enable_q,
  input  logic [1:0]               cfg_confidence_min_q,

  // TRIGGERS
  output logic                     trig_valid,
  output logic [HASH_BITS-1:0]     trig_hash,
  output logic [ADDR_BITS-1:0]     trig_addr,
  output logic [6:0]               trig_step,

  // DCT REQUESTS
  output logic                     dct_lookup_valid,
  output logic [1:0]               dct_lookup_bank,
  output logic [DCT_ROW_BITS-1:0]  dct_lookup_row,
  output logic [58:0]              dct_lookup_context,
  output logic                     dct_learn_valid,
  output logic [1:0]               dct_learn_bank,
  output logic [DCT_ROW_BITS-1:0]  dct_learn_row,
  output logic [58:0]              dct_learn_context,
  output logic                     dct_write_valid,
  output logic [1:0]               dct_write_bank,
  output logic [DCT_ROW_BITS-1:0]  dct_write_row,
  output logic [DCT_DATA_BITS-1:0] dct_write_data,

  // DCT RESPONSES
  input  logic                     dct_done_valid,
  input  logic [DCT_DATA_BITS-1:0] dct_done_data,
  input  logic [58:0]              dct_done_context,

  // STATUS
  output logic                     trainer_dropped
);

  // ROW AND ENTRY FORMATS
  typedef struct packed {
    logic [8:0]        spare;
    logic [1:0]        known;       // deltas recorded, saturating
    logic signed [6:0] delta2;
    logic signed [6:0] delta1;
    logic signed [6:0] delta0;      // newest
    logic [1:0]        confidence;
    logic signed [6:0] stride;
    logic [5:0]        last_offset;
    logic [15:0]       tag;
    logic              valid;
  } row_t;

  typedef struct packed {
    logic [49:0]       spare;
    logic [1:0]        confidence;
    logic signed [6:0] delta;
    logic [3:0]        tag;
    logic              valid;
  } dct_entry_t;

  typedef struct packed {
    logic                 lookup;   // set for a prediction, clear for a learn read
    logic [HASH_BITS-1:0] hash;
    logic [ADDR_BITS-1:0] addr;
    logic [3:0]           tag;
  } lookup_context_t;

  typedef struct packed {
    logic                    lookup;
    logic [36:0]             spare;
    logic [DCT_ROW_BITS-1:0] row;
    logic [1:0]              bank;
    logic signed [6:0]       delta;
    logic [3:0]              tag;
  } learn_context_t;

  // The pair is recovered exactly from its index and its 4-bit tag, so a tag
  // match rejects every alias.
  function automatic logic [13:0] pair_key(input logic [6:0] older, input logic [6:0] newer);
    logic [13:0] pair;
    pair = {older, newer};
    pair_key = {pair[13:10], pair[9:0] ^ {2'b0, pair[13:10], pair[13:10]}};
  endfunction

  // CLEAR AFTER RESET
  // The banks power up with any contents, and a row that was never written
  // must read as a miss. Every bank writes zero rows for 128 cycles after
  // the core reset, and demands in that time are not trained.
  logic       clearing;
  logic [6:0] clear_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_row <= '0;
    end else if (clearing) begin
      clearing <= clear_row != '1;
      clear_row <= clear_row + 1'b1;
    end
  end

  // DEMAND REGISTER
  // The row index and tag are formed ahead of the register, so that the bank
  // enables start from flops and meet the SRAM's setup.
  logic [39:0]          train_page;
  logic                 s0_valid;
  logic [ADDR_BITS-1:0] s0_addr;
  logic [HASH_BITS-1:0] s0_hash;
  logic [8:0]           s0_index;
  logic [15:0]          s0_tag;

  assign train_page = train_addr[ADDR_BITS-1:6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= train_valid && !clearing;
    end
  end

  always_ff @(posedge clk) begin
    if (train_valid) begin
      s0_addr <= train_addr;
      s0_hash <= requester_hash(train_id);
      s0_index <= train_page[8:0] ^ train_id[8:0] ^ {train_id[9], 8'b0};
      s0_tag <= train_page[24:9] ^ {train_page[39:25], 1'b0} ^ {train_id, 6'b0};
    end
  end

  // WRITE BUFFERS AND BANK PORTS
  logic [1:0]  s0_bank;
  logic [6:0]  s0_row;
  logic [3:0]  buffer_valid;
  logic [3:0][6:0] buffer_row;
  row_t [3:0]      buffer_data;
  logic [3:0]  buffer_match;
  logic        s0_buffered;
  logic [3:0]  bank_read;
  logic [3:0]  bank_write;
  logic [3:0]  bank_enable;
  logic [6:0]  bank_address [4];
  logic [63:0] bank_write_data [4];
  logic [63:0] bank_read_data [4];

  assign s0_bank = s0_index[1:0];
  assign s0_row = s0_index[8:2];
  assign s0_buffered = buffer_match[s0_bank];

  // A read of the buffered row is served from the buffer, so the port is left
  // to the write and the buffer drains even under one demand per cycle.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      buffer_match[b] = buffer_valid[b] && buffer_row[b] == s0_row;
      bank_read[b] = s0_valid && s0_bank == 2'(b) && !buffer_match[b];
      bank_write[b] = (buffer_valid[b] && !bank_read[b]) || clearing;
      bank_enable[b] = bank_read[b] || bank_write[b];
      bank_address[b] = bank_read[b] ? s0_row : buffer_row[b];
      bank_write_data[b] = buffer_data[b];
      if (clearing) begin
        bank_address[b] = clear_row;
        bank_write_data[b] = '0;
      end
    end
  end

  pf_sram_128x64 u_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  pf_sram_128x64 u_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[1])
  );

  pf_sram_128x64 u_bank2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_data[2]),
    .read_data  (bank_read_data[2])
  );

  pf_sram_128x64 u_bank3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_data[3]),
    .read_data  (bank_read_data[3])
  );

  // READ STAGE
  logic                 s1_valid;
  logic [ADDR_BITS-1:0] s1_addr;
  logic [HASH_BITS-1:0] s1_hash;
  logic [8:0]           s1_index;
  logic [15:0]          s1_tag;
  logic                 s1_buffered;
  row_t                 s1_buffer_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s0_valid) begin
      s1_addr <= s0_addr;
      s1_hash <= s0_hash;
      s1_index <= s0_index;
      s1_tag <= s0_tag;
      s1_buffered <= s0_buffered;
      s1_buffer_data <= buffer_data[s0_bank];
    end
  end

  // ROW SELECTION
  logic                 upd_valid;
  logic [8:0]           upd_index;
  row_t                 upd_row;
  logic                 s2_valid;
  logic [ADDR_BITS-1:0] s2_addr;
  logic [HASH_BITS-1:0] s2_hash;
  logic [8:0]           s2_index;
  logic [15:0]          s2_tag;
  row_t                 s2_row;
  logic                 s2_forward;
  row_t                 s1_row;

  // The last update register always holds the newest update of its row, also
  // one that the write buffer dropped, so it overrides the buffer and SRAM.
  always_comb begin
    if (upd_valid && upd_index == s1_index) begin
      s1_row = upd_row;
    end else if (s1_buffered) begin
      s1_row = s1_buffer_data;
    end else begin
      s1_row = row_t'(bank_read_data[s1_index[1:0]]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_addr <= s1_addr;
      s2_hash <= s1_hash;
      s2_index <= s1_index;
      s2_tag <= s1_tag;
      s2_row <= s1_row;
      s2_forward <= s2_valid && s2_index == s1_index;
    end
  end

  // ROW UPDATE
  row_t              current;
  row_t              next_row;
  logic [5:0]        s2_offset;
  logic signed [6:0] delta;
  logic              row_changed;
  logic              stride_predicted;
  logic              stride_trigger;
  logic              lookup;
  logic              learn;

  assign current = s2_forward ? upd_row : s2_row;
  assign s2_offset = s2_addr[5:0];
  assign delta = signed'({1'b0, s2_offset}) - signed'({1'b0, current.last_offset});

  // Conditions on row fields are written as if statements, so that an
  // unwritten SRAM row reads as a miss in a four-state simulation.
  always_comb begin
    next_row = current;
    row_changed = 1'b0;
    stride_predicted = 1'b0;
    stride_trigger = 1'b0;
    lookup = 1'b0;
    learn = 1'b0;

    if (current.valid && current.tag == s2_tag) begin
      if (delta != 7'sd0) begin
        row_changed = 1'b1;
        next_row.last_offset = s2_offset;
        next_row.delta0 = delta;
        next_row.delta1 = current.delta0;
        next_row.delta2 = current.delta1;
        if (current.known != 2'd3) begin
          next_row.known = current.known + 2'd1;
        end

        if (delta == current.stride) begin
          stride_predicted = current.confidence >= cfg_confidence_min_q;
          if (current.confidence != 2'd3) begin
            next_row.confidence = current.confidence + 2'd1;
          end
        end else if (current.confidence == 2'd0) begin
          next_row.stride = delta;
          next_row.confidence = 2'd1;
        end else begin
          next_row.confidence = current.confidence - 2'd1;
        end

        stride_trigger = next_row.confidence >= cfg_confidence_min_q && next_row.stride != 7'sd0;
        lookup = !stride_trigger && cfg_dct_enable_q && current.known != 2'd0;
        learn = !stride_predicted && current.known[1];
      end
    end else begin
      row_changed = 1'b1;
      next_row = '0;
      next_row.valid = 1'b1;
      next_row.tag = s2_tag;
      next_row.last_offset = s2_offset;
    end
  end

  // WRITE BUFFER INSERTION
  logic [1:0] s2_bank;
  logic [6:0] s2_bank_row;
  logic       insert_allowed;
  logic       insert;
  logic       dropped;

  assign s2_bank = s2_index[1:0];
  assign s2_bank_row = s2_index[8:2];
  assign insert_allowed = !buffer_valid[s2_bank] || buffer_row[s2_bank] == s2_bank_row || bank_write[s2_bank];
  assign insert = s2_valid && row_changed && insert_allowed;
  assign dropped = s2_valid && row_changed && !insert_allowed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (insert && s2_bank == 2'(b)) begin
          buffer_valid[b] <= 1'b1;
        end else if (bank_write[b]) begin
          buffer_valid[b] <= 1'b0;
        end
      end
    end
  end

  // The data registers also load an unchanged row, which is harmless and
  // keeps the row comparison off their enable. The enable comes from the
  // stage registers and the buffer, so each bank is gated directly.
  for (genvar b = 0; b < 4; b++) begin : g_buffer
    logic bank_write;
    logic low_clk;
    logic high_clk;

    assign bank_write = s2_valid && insert_allowed && s2_bank == 2'(b);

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
    ) u_high_gate (
      .clk         (clk),
      .enable      (bank_write),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
      buffer_row[b] <= s2_bank_row;
      buffer_data[b][19:0] <= next_row[19:0];
    end

    always_ff @(posedge high_clk) begin
      buffer_data[b][$bits(row_t)-1:20] <= next_row[$bits(row_t)-1:20];
    end
  end

  // LAST UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
    end else if (s2_valid) begin
      upd_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      upd_index <= s2_index;
      upd_row <= next_row;
    end
  end

  // DCT RESPONSES
  lookup_context_t done_lookup;
  learn_context_t  done_learn;
  dct_entry_t      done_entry;
  dct_entry_t      learned_entry;
  logic            predict;
  logic            write_back;

  assign done_lookup = lookup_context_t'(dct_done_context);
  assign done_learn = learn_context_t'(dct_done_context);
  assign done_entry = dct_entry_t'(dct_done_data);

  // Every demand trains, hit or miss.
  logic [88:0] unused_bits;
  assign unused_bits = {train_hit, done_learn.lookup, done_learn.spare, done_entry.spare};

  always_comb begin
    predict = 1'b0;
    write_back = 1'b0;
    learned_entry = '0;
    learned_entry.valid = 1'b1;
    learned_entry.tag = done_learn.tag;
    learned_entry.delta = done_learn.delta;

    if (dct_done_valid) begin
      if (done_lookup.lookup) begin
        if (done_entry.valid && done_entry.tag == done_lookup.tag && done_entry.confidence != 2'd0 && done_entry.delta != 7'sd0) begin
          predict = 1'b1;
        end
      end else begin
        write_back = 1'b1;
        if (done_entry.valid && done_entry.tag == done_learn.tag) begin
          learned_entry.delta = done_entry.delta;
          learned_entry.confidence = done_entry.confidence;
          if (done_entry.delta == done_learn.delta) begin
            if (done_entry.confidence != 2'd3) begin
              learned_entry.confidence = done_entry.confidence + 2'd1;
            end
          end else if (done_entry.confidence == 2'd0) begin
            learned_entry.delta = done_learn.delta;
          end else begin
            learned_entry.confidence = done_entry.confidence - 2'd1;
          end
        end
      end
    end
  end

  // TRIGGER
  logic stride_fire;

  assign stride_fire = s2_valid && stride_trigger;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trig_valid <= 1'b0;
    end else begin
      trig_valid <= stride_fire || predict;
    end
  end

  // A stride trigger that meets a DCT prediction in the same cycle is dropped,
  // since the next demand of a stride stream triggers again. The prediction
  // then selects the data alone, which keeps the late stride decision off the
  // select of these registers.
  always_ff @(posedge clk) begin
    if (predict) begin
      trig_hash <= done_lookup.hash;
      trig_addr <= done_lookup.addr;
      trig_step <= done_entry.delta;
    end else begin
      trig_hash <= s2_hash;
      trig_addr <= s2_addr;
      trig_step <= next_row.stride;
    end
  end

  // DCT REQUESTS
  logic [13:0]     lookup_key;
  logic [13:0]     learn_key;
  lookup_context_t lookup_context;
  learn_context_t  learn_context;

  assign lookup_key = pair_key(current.delta0, delta);
  assign learn_key = pair_key(current.delta1, current.delta0);

  always_comb begin
    lookup_context.lookup = 1'b1;
    lookup_context.hash = s2_hash;
    lookup_context.addr = s2_addr;
    lookup_context.tag = lookup_key[13:10];

    learn_context = '0;
    learn_context.row = learn_key[9:2];
    learn_context.bank = learn_key[1:0];
    learn_context.delta = delta;
    learn_context.tag = learn_key[13:10];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dct_lookup_valid <= 1'b0;
      dct_learn_valid <= 1'b0;
      dct_write_valid <= 1'b0;
      trainer_dropped <= 1'b0;
    end else begin
      dct_lookup_valid <= s2_valid && lookup;
      dct_learn_valid <= s2_valid && learn;
      dct_write_valid <= write_back;
      trainer_dropped <= dropped;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      dct_lookup_bank <= lookup_key[1:0];
      dct_lookup_row <= lookup_key[9:2];
      dct_lookup_context <= lookup_context;
      dct_learn_bank <= learn_key[1:0];
      dct_learn_row <= learn_key[9:2];
      dct_learn_context <= learn_context;
    end
  end

  always_ff @(posedge clk) begin
    if (write_back) begin
      dct_write_bank <= done_learn.bank;
      dct_write_row <= done_learn.row;
      dct_write_data <= learned_entry;
    end
  end

endmodule
