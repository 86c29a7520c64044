// Prefetches in flight, from candidate acceptance until the line is written or dropped.
module pf_tracker
  import pf_pkg::*;
#(
  parameter int BUFFER_ENTRIES = CHANNEL_BUFFER_ENTRIES,
  parameter int FILL_ENTRIES = 4,
  localparam int TRACKER_ENTRIES = BUFFER_ENTRIES / 2,
  localparam int TRACKER_INDEX_BITS = $clog2(TRACKER_ENTRIES),
  localparam int FILL_INDEX_BITS = $clog2(FILL_ENTRIES)
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,
  input  logic                                    service,
  input  logic                                    cfg_enable_q,

  // EVENTS
  input  logic [TRACKER_ENTRIES-1:0]              allocate,
  input  logic [ADDR_BITS-1:0]                    allocate_addr,
  input  logic [HASH_BITS-1:0]                    allocate_hash,
  input  logic [TRACKER_ENTRIES-1:0]              send,
  input  logic [TRACKER_ENTRIES-1:0]              drop,
  input  logic [TRACKER_ENTRIES-1:0]              attach,
  input  logic [ID_BITS-1:0]                      attach_id,
  input  logic [TRACKER_ENTRIES-1:0]              take,
  input  logic [TRACKER_ENTRIES-1:0]              cancel,
  input  logic [TRACKER_ENTRIES-1:0]              line_return,
  input  logic                                    line_to_fill,
  input  logic [FILL_INDEX_BITS-1:0]              line_slot,
  input  logic [TRACKER_ENTRIES-1:0]              written,
  input  logic [TRACKER_ENTRIES-1:0]              answered,

  // STATE
  output logic [TRACKER_ENTRIES-1:0]              entry_valid,
  output logic [TRACKER_ENTRIES-1:0]              entry_wait,
  output logic [TRACKER_ENTRIES-1:0]              entry_sent,
  output logic [TRACKER_ENTRIES-1:0]              entry_fill,
  output logic [TRACKER_ENTRIES-1:0]              entry_cancelled,
  output logic [TRACKER_ENTRIES-1:0]              entry_attached,
  output logic [TRACKER_ENTRIES-1:0][ADDR_BITS-1:0] entry_addr,
  output logic [TRACKER_ENTRIES-1:0][HASH_BITS-1:0] entry_hash,
  output logic [TRACKER_ENTRIES-1:0][ID_BITS-1:0]   entry_id,
  output logic [TRACKER_ENTRIES-1:0][FILL_INDEX_BITS-1:0] entry_slot,

  // ALLOCATION
  output logic [TRACKER_ENTRIES-1:0]              free_pick,
  output logic                                    free_pick_valid,
  output logic [TRACKER_INDEX_BITS:0]             free_count
);

  typedef enum logic [1:0] {
    WAITING = 2'd0,
    SENT    = 2'd1,
    FILLING = 2'd2
  } entry_state_t;

  entry_state_t [TRACKER_ENTRIES-1:0] state;

  // WAIT LIMIT
  // A prefetch that demand misses keep off the link is dropped unsent after
  // 32 to 64 cycles. At one demand miss per cycle no prefetch is sent, and
  // lines that no demand reaches would otherwise hold the tracker for ever.
  logic [4:0]                 age_timer;
  logic                       age_tick;
  logic [TRACKER_ENTRIES-1:0] entry_old;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_timer <= '0;
    end else begin
      age_timer <= age_timer + 1'b1;
    end
  end

  assign age_tick = age_timer == '1;

  always_ff @(posedge clk) begin
    for (int k = 0; k < TRACKER_ENTRIES; k++) begin
      if (allocate[k]) begin
        entry_old[k] <= 1'b0;
      end else if (age_tick) begin
        entry_old[k] <= 1'b1;
      end
    end
  end

  // ENTRY STATE
  always_ff @(posedge clk) begin
    for (int k = 0; k < TRACKER_ENTRIES; k++) begin
      if (!rst_n) begin
        entry_valid[k] <= 1'b0;
        entry_cancelled[k] <= 1'b0;
        entry_attached[k] <= 1'b0;
        state[k] <= WAITING;
      end else if (!service) begin
        // Entries with an attached demand stay until the error answer is sent.
        if (!entry_attached[k] || answered[k]) begin
          entry_valid[k] <= 1'b0;
          entry_attached[k] <= 1'b0;
        end
      end else if (allocate[k]) begin
        entry_valid[k] <= 1'b1;
        entry_cancelled[k] <= 1'b0;
        entry_attached[k] <= 1'b0;
        state[k] <= WAITING;
      end else if (entry_valid[k]) begin
        case (state[k])
          WAITING: begin
            if (send[k]) begin
              state[k] <= SENT;
            end else if (drop[k] || entry_cancelled[k] || !cfg_enable_q || (age_tick && entry_old[k])) begin
              entry_valid[k] <= 1'b0;
            end
          end
          SENT: begin
            if (line_return[k]) begin
              if (line_to_fill) begin
                state[k] <= FILLING;
              end else begin
                entry_valid[k] <= 1'b0;
                entry_attached[k] <= 1'b0;
              end
            end
          end
          default: begin
            if (take[k] || written[k] || entry_cancelled[k]) begin
              entry_valid[k] <= 1'b0;
            end
          end
        endcase

        if (cancel[k]) begin
          entry_cancelled[k] <= 1'b1;
        end

        // A demand attached as the line returns takes the line at once.
        if (attach[k] && !line_return[k]) begin
          entry_attached[k] <= 1'b1;
        end
      end
    end
  end

  // ENTRY FIELDS
  always_ff @(posedge clk) begin
    for (int k = 0; k < TRACKER_ENTRIES; k++) begin
      if (attach[k]) begin
        entry_id[k] <= attach_id;
      end

      if (line_return[k] && line_to_fill) begin
        entry_slot[k] <= line_slot;
      end
    end
  end

  // REGISTERED ADDRESS WRITE
  // The address and hash are written one edge after the allocation, through
  // the entry's clock gate, at the entry that the allocation took. The entry
  // vectors show the staged values for that entry in the cycle between, since
  // the lookup and the buffer read every entry.
  logic [TRACKER_ENTRIES-1:0][ADDR_BITS-1:0] stored_addr;
  logic [TRACKER_ENTRIES-1:0][HASH_BITS-1:0] stored_hash;
  logic [TRACKER_INDEX_BITS-1:0]             allocate_index;
  logic                                      write_q;
  logic [TRACKER_INDEX_BITS-1:0]             write_index_q;
  logic [ADDR_BITS-1:0]                      write_addr_q;
  logic [HASH_BITS-1:0]                      write_hash_q;

  always_comb begin
    allocate_index = '0;
    for (int k = 0; k < TRACKER_ENTRIES; k++) begin
      allocate_index |= allocate[k] ? TRACKER_INDEX_BITS'(k) : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= |allocate;
    end
  end

  always_ff @(posedge clk) begin
    write_index_q <= allocate_index;
    write_addr_q <= allocate_addr;
    write_hash_q <= allocate_hash;
  end

  for (genvar k = 0; k < TRACKER_ENTRIES; k++) begin : g_entry
    logic entry_write;
    logic low_clk;
    logic high_clk;

    assign entry_write = write_q && write_index_q == TRACKER_INDEX_BITS'(k);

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
      stored_addr[k][26:0] <= write_addr_q[26:0];
    end

    always_ff @(posedge high_clk) begin
      stored_addr[k][ADDR_BITS-1:27] <= write_addr_q[ADDR_BITS-1:27];
      stored_hash[k] <= write_hash_q;
    end

    assign entry_addr[k] = entry_write ? write_addr_q : stored_addr[k];
    assign entry_hash[k] = entry_write ? write_hash_q : stored_hash[k];
  end

  always_comb begin
    for (int k = 0; k < TRACKER_ENTRIES; k++) begin
      entry_wait[k] = entry_valid[k] && state[k] == WAITING;
      entry_sent[k] = entry_valid[k] && state[k] == SENT;
      entry_fill[k] = entry_valid[k] && state[k] == FILLING;
    end
  end

  // FREE ENTRY PICK
  // The pick is registered, and the entry taken at this edge is left out of the next one.
  logic [TRACKER_ENTRIES-1:0] free_vector;
  logic [TRACKER_ENTRIES-1:0] pick_kept;
  logic [TRACKER_ENTRIES-1:0] pick_taken;

  assign free_vector = ~entry_valid;

  function automatic logic [TRACKER_ENTRIES-1:0] first_one(input logic [TRACKER_ENTRIES-1:0] vector);
    logic below;
    below = 1'b0;
    for (int k = 0; k < TRACKER_ENTRIES; k++) begin
      first_one[k] = vector[k] && !below;
      below = below || vector[k];
    end
  endfunction

  assign pick_kept = first_one(free_vector);
  assign pick_taken = first_one(free_vector & ~free_pick);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_pick <= '0;
      free_pick_valid <= 1'b0;
    end else if (|allocate) begin
      free_pick <= pick_taken;
      free_pick_valid <= |pick_taken;
    end else begin
      free_pick <= pick_kept;
      free_pick_valid <= |pick_kept;
    end
  end

  always_comb begin
    free_count = '0;
    for (int k = 0; k < TRACKER_ENTRIES; k++) begin
      free_count += (TRACKER_INDEX_BITS + 1)'(free_vector[k]);
    end
  end

endmodule
