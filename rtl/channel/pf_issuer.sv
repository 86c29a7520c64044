// Prefetch candidates from trainer triggers, as many as the requester's degree allows.
module pf_issuer
  import pf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   service,

  // CONFIGURATION
  input  logic                   cfg_enable_q,
  input  logic [DEGREE_BITS-1:0] cfg_degree_max_q,

  // TRIGGERS
  input  logic                   trig_valid,
  input  logic [HASH_BITS-1:0]   trig_hash,
  input  logic [ADDR_BITS-1:0]   trig_addr,
  input  logic [6:0]             trig_step,

  // DEGREE UPDATES
  input  logic                   deg_write_valid,
  input  logic [HASH_BITS-1:0]   deg_write_hash,
  input  logic [DEGREE_BITS-1:0] deg_write_degree,

  // CANDIDATES
  output logic                   pf_cand_valid,
  input  logic                   pf_cand_ready,
  output logic [ADDR_BITS-1:0]   pf_cand_addr,
  output logic [HASH_BITS-1:0]   pf_cand_hash
);

  // A requester keeps this code until its first broadcast and gets no
  // candidate, not even a probe, before it.
  localparam logic [DEGREE_BITS-1:0] DEGREE_UNKNOWN = 3'd7;

  logic enabled;

  assign enabled = service && cfg_enable_q;

  // DEGREE TABLE
  logic [DEGREE_BITS-1:0] degree_table [256];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 256; i++) begin
        degree_table[i] <= DEGREE_UNKNOWN;
      end
    end else if (deg_write_valid) begin
      degree_table[deg_write_hash] <= deg_write_degree;
    end
  end

  // CANDIDATE OFFSETS
  logic [9:0] step_wide;
  logic [9:0] offset_wide;
  logic [9:0] sum [4];
  logic [3:0] in_page;

  assign step_wide = {{3{trig_step[6]}}, trig_step};
  assign offset_wide = {4'b0, trig_addr[5:0]};

  // Line k + 1 of the trigger sits in its page while the sum stays in 0 to 63.
  always_comb begin
    sum[0] = offset_wide + step_wide;
    sum[1] = offset_wide + (step_wide << 1);
    sum[2] = offset_wide + step_wide + (step_wide << 1);
    sum[3] = offset_wide + (step_wide << 2);
    for (int k = 0; k < 4; k++) begin
      in_page[k] = sum[k][9:6] == 4'b0;
    end
  end

  // TRIGGER STAGE
  logic                   load_valid;
  logic [DEGREE_BITS-1:0] load_degree;
  logic [HASH_BITS-1:0]   load_hash;
  logic [39:0]            load_page;
  logic [5:0]             load_offset [4];
  logic [3:0]             load_in_page;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= trig_valid && enabled;
    end
  end

  always_ff @(posedge clk) begin
    if (trig_valid) begin
      load_degree <= degree_table[trig_hash];
      load_hash <= trig_hash;
      load_page <= trig_addr[ADDR_BITS-1:6];
      for (int k = 0; k < 4; k++) begin
        load_offset[k] <= sum[k][5:0];
      end
      load_in_page <= in_page;
    end
  end

  // DEGREE AND PROBE
  logic [DEGREE_BITS-1:0] effective_degree;
  logic                   degree_known;
  logic                   degree_zero;
  logic [5:0]             probe_count;
  logic                   probe;
  logic [3:0]             load_mask;

  assign degree_known = load_degree != DEGREE_UNKNOWN;
  assign effective_degree = load_degree < cfg_degree_max_q ? load_degree : cfg_degree_max_q;
  assign degree_zero = degree_known && effective_degree == '0;
  assign probe = degree_zero && probe_count == 6'd63;

  always_comb begin
    load_mask = '0;
    if (degree_known) begin
      for (int k = 0; k < 4; k++) begin
        load_mask[k] = load_in_page[k] && effective_degree > DEGREE_BITS'(k);
      end
    end
    if (probe) begin
      load_mask[0] = load_in_page[0];
    end
  end

  // One probe in every 64 triggers of degree-0 requesters keeps their
  // accuracy counters moving.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_count <= '0;
    end else if (load_valid && enabled && degree_zero) begin
      probe_count <= probe_count + 6'd1;
    end
  end

  // CANDIDATE GENERATOR
  logic                 load;
  logic                 advance;
  logic [3:0]           source_mask;
  logic [5:0]           source_offset [4];
  logic [39:0]          source_page;
  logic [HASH_BITS-1:0] source_hash;
  logic [1:0]           pick;
  logic [3:0]           remaining;
  logic [5:0]           remaining_offset [4];
  logic [39:0]          remaining_page;
  logic [HASH_BITS-1:0] remaining_hash;

  assign load = load_valid && enabled;
  assign advance = pf_cand_valid && pf_cand_ready;

  // A new trigger replaces what is left of the previous one. The farthest
  // line goes first, so that triggers arriving every cycle still reach new
  // lines ahead of the stream.
  always_comb begin
    if (load) begin
      source_mask = load_mask;
      source_offset = load_offset;
      source_page = load_page;
      source_hash = load_hash;
    end else begin
      source_mask = remaining;
      source_offset = remaining_offset;
      source_page = remaining_page;
      source_hash = remaining_hash;
    end

    pick = 2'd0;
    for (int k = 0; k < 4; k++) begin
      if (source_mask[k]) begin
        pick = 2'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pf_cand_valid <= 1'b0;
      remaining <= '0;
    end else if (!enabled) begin
      pf_cand_valid <= 1'b0;
      remaining <= '0;
    end else if (load || advance) begin
      pf_cand_valid <= source_mask != '0;
      remaining <= source_mask & ~(4'b1 << pick);
    end
  end

  always_ff @(posedge clk) begin
    if (load || advance) begin
      pf_cand_addr <= {source_page, source_offset[pick]};
      pf_cand_hash <= source_hash;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      remaining_offset <= load_offset;
      remaining_page <= load_page;
      remaining_hash <= load_hash;
    end
  end

endmodule
