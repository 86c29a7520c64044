// Prefetch buffer: tag flops, replacement, fill queue and the two data SRAMs.
module pf_buffer
  import pf_pkg::*;
#(
  parameter int BUFFER_ENTRIES = CHANNEL_BUFFER_ENTRIES,
  parameter int FILL_ENTRIES = 4,
  localparam int TRACKER_ENTRIES = BUFFER_ENTRIES / 2,
  localparam int BUFFER_INDEX_BITS = $clog2(BUFFER_ENTRIES),
  localparam int TRACKER_INDEX_BITS = $clog2(TRACKER_ENTRIES),
  localparam int FILL_INDEX_BITS = $clog2(FILL_ENTRIES)
) (
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,
  input  logic                                     service,

  // TAGS
  output logic [BUFFER_ENTRIES-1:0]                tag_valid,
  output logic [BUFFER_ENTRIES-1:0]                tag_pinned,
  output logic [BUFFER_ENTRIES-1:0][ADDR_BITS-1:0] tag_addr,
  output logic [BUFFER_ENTRIES-1:0][HASH_BITS-1:0] tag_hash,
  output logic [BUFFER_ENTRIES-1:0]                alloc_onehot,
  output logic [BUFFER_INDEX_BITS-1:0]             alloc_index,

  // LOOKUP EVENTS
  input  logic [BUFFER_ENTRIES-1:0]                cancel,
  input  logic [BUFFER_ENTRIES-1:0]                pin,
  input  logic [TRACKER_ENTRIES-1:0]               tracker_cancel,
  input  logic                                     fill_take,
  input  logic [FILL_INDEX_BITS-1:0]               fill_take_slot,

  // DECISION REGISTER
  input  logic                                     hit_valid,
  input  logic                                     hit_fill,
  input  logic [BUFFER_INDEX_BITS-1:0]             hit_index,
  input  logic [FILL_INDEX_BITS-1:0]               hit_slot,
  input  logic                                     demand_pending,
  input  logic [ID_BITS-1:0]                       decided_id,
  input  logic [ADDR_BITS-1:0]                     decided_addr,

  // TRACKER FIELDS
  input  logic [TRACKER_ENTRIES-1:0]               entry_cancelled,
  input  logic [TRACKER_ENTRIES-1:0][ADDR_BITS-1:0] entry_addr,
  input  logic [TRACKER_ENTRIES-1:0][HASH_BITS-1:0] entry_hash,

  // FILL QUEUE
  input  logic                                     fill_push,
  input  logic [TRACKER_INDEX_BITS-1:0]            fill_push_tracker,
  input  logic [LINE_BITS-1:0]                     fill_push_data,
  output logic                                     fill_room,
  output logic [FILL_INDEX_BITS-1:0]               fill_push_slot,
  output logic                                     fill_writing,
  output logic [TRACKER_ENTRIES-1:0]               fill_tracker,

  // HIT RESPONSE
  output logic                                     hit_busy,
  output logic                                     hit_next,     // hit data for the host port in the next cycle
  output logic                                     hit_rsp_valid,
  output logic [ID_BITS-1:0]                       hit_rsp_id,
  output logic [ADDR_BITS-1:0]                     hit_rsp_addr,
  output logic [LINE_BITS-1:0]                     hit_rsp_data
);

  // FILL QUEUE STATE
  logic [FILL_ENTRIES-1:0]                         slot_full;
  logic [FILL_ENTRIES-1:0]                         slot_reading;
  logic [FILL_ENTRIES-1:0][TRACKER_INDEX_BITS-1:0] slot_tracker;
  logic [FILL_ENTRIES-1:0][LINE_BITS-1:0]          slot_data;
  logic [FILL_ENTRIES-1:0]                         slot_dead;
  logic [FILL_ENTRIES-1:0]                         slot_ready;
  logic [FILL_ENTRIES-1:0]                         slot_free;
  logic [FILL_ENTRIES-1:0]                         push_onehot;
  logic [FILL_ENTRIES-1:0]                         write_onehot;
  logic [FILL_INDEX_BITS-1:0]                      write_slot;
  logic [TRACKER_INDEX_BITS-1:0]                   write_tracker;

  always_comb begin
    for (int s = 0; s < FILL_ENTRIES; s++) begin
      slot_dead[s] = slot_full[s] && entry_cancelled[slot_tracker[s]];
      slot_ready[s] = slot_full[s] && !entry_cancelled[slot_tracker[s]];
      slot_free[s] = !slot_full[s] && !slot_reading[s];
    end
  end

  always_comb begin
    logic found_push;
    logic found_write;
    found_push = 1'b0;
    found_write = 1'b0;
    push_onehot = '0;
    write_onehot = '0;
    fill_push_slot = '0;
    write_slot = '0;
    for (int s = 0; s < FILL_ENTRIES; s++) begin
      if (slot_free[s] && !found_push) begin
        push_onehot[s] = 1'b1;
        fill_push_slot = FILL_INDEX_BITS'(s);
      end
      found_push = found_push || slot_free[s];
      if (slot_ready[s] && !found_write) begin
        write_onehot[s] = 1'b1;
        write_slot = FILL_INDEX_BITS'(s);
      end
      found_write = found_write || slot_ready[s];
    end
  end

  assign fill_room = |slot_free;

  // SRAM PORT
  // A hit read owns the port, and a fill is written only in a cycle without one.
  logic                       hit_read;
  logic                       fill_cancel_now;
  logic [5:0]                 sram_address;
  logic [LINE_BITS-1:0]       sram_read_data;
  logic [LINE_BITS-1:0]       write_line;

  assign hit_read = hit_valid && !hit_fill;
  assign fill_writing = service && !hit_read && |slot_ready;
  assign write_tracker = slot_tracker[write_slot];

  always_comb begin
    for (int k = 0; k < TRACKER_ENTRIES; k++) begin
      fill_tracker[k] = fill_writing && write_tracker == TRACKER_INDEX_BITS'(k);
    end
  end

  assign fill_cancel_now = |(tracker_cancel & fill_tracker);
  assign sram_address = hit_read ? 6'(hit_index) : 6'(alloc_index);

  pf_sram_64x256 u_data_low (
    .clk        (clk),
    .enable     (hit_read || fill_writing),
    .write      (fill_writing),
    .address    (sram_address),
    .write_data (write_line[LINE_BITS/2-1:0]),
    .read_data  (sram_read_data[LINE_BITS/2-1:0])
  );

  pf_sram_64x256 u_data_high (
    .clk        (clk),
    .enable     (hit_read || fill_writing),
    .write      (fill_writing),
    .address    (sram_address),
    .write_data (write_line[LINE_BITS-1:LINE_BITS/2]),
    .read_data  (sram_read_data[LINE_BITS-1:LINE_BITS/2])
  );

  // FILL QUEUE UPDATE
  logic                       read_valid;
  logic                       read_fill;
  logic [FILL_INDEX_BITS-1:0] read_slot;
  logic [ID_BITS-1:0]         read_id;
  logic [ADDR_BITS-1:0]       read_addr;

  always_ff @(posedge clk) begin
    for (int s = 0; s < FILL_ENTRIES; s++) begin
      if (!rst_n || !service) begin
        slot_full[s] <= 1'b0;
        slot_reading[s] <= 1'b0;
      end else begin
        if (fill_push && push_onehot[s]) begin
          slot_full[s] <= 1'b1;
        end else if ((fill_writing && write_onehot[s]) || slot_dead[s]) begin
          slot_full[s] <= 1'b0;
        end else if (fill_take && fill_take_slot == FILL_INDEX_BITS'(s)) begin
          slot_full[s] <= 1'b0;
          slot_reading[s] <= 1'b1;
        end

        if (read_valid && read_fill && read_slot == FILL_INDEX_BITS'(s)) begin
          slot_reading[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < FILL_ENTRIES; s++) begin
      if (fill_push && push_onehot[s]) begin
        slot_tracker[s] <= fill_push_tracker;
      end
    end
  end

  // REGISTERED FILL PUSH
  // A pushed line is written one edge later, through the slot's clock gates,
  // at the slot that the push took. The SRAM write takes the staged line
  // while its slot is still being written. A hit from the fill queue needs
  // no such bypass: it reads its slot two edges after the take at the
  // earliest, and the slot is written by then.
  localparam int GROUP_BITS = 32;
  localparam int DATA_GROUPS = LINE_BITS / GROUP_BITS;

  logic                       push_q;
  logic [FILL_INDEX_BITS-1:0] push_slot_q;
  logic [LINE_BITS-1:0]       push_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_q <= 1'b0;
    end else begin
      push_q <= fill_push && fill_room;
    end
  end

  always_ff @(posedge clk) begin
    push_slot_q <= fill_push_slot;
    push_data_q <= fill_push_data;
  end

  for (genvar s = 0; s < FILL_ENTRIES; s++) begin : g_slot
    logic [DATA_GROUPS-1:0] group_clk;

    for (genvar g = 0; g < DATA_GROUPS; g++) begin : g_group
      pf_clock_gate #(
        .DRIVE (4)
      ) u_gate (
        .clk         (clk),
        .enable      (push_q && push_slot_q == FILL_INDEX_BITS'(s)),
        .test_enable (scan_en),
        .gated_clk   (group_clk[g])
      );

      always_ff @(posedge group_clk[g]) begin
        slot_data[s][g * GROUP_BITS +: GROUP_BITS] <= push_data_q[g * GROUP_BITS +: GROUP_BITS];
      end
    end
  end

  assign write_line = push_q && push_slot_q == write_slot ? push_data_q : slot_data[write_slot];

  // TAGS
  always_ff @(posedge clk) begin
    for (int i = 0; i < BUFFER_ENTRIES; i++) begin
      if (!rst_n || !service) begin
        tag_valid[i] <= 1'b0;
        tag_pinned[i] <= 1'b0;
      end else if (fill_writing && alloc_onehot[i]) begin
        tag_valid[i] <= !fill_cancel_now;
        tag_pinned[i] <= pin[i];
      end else if (hit_read && hit_index == BUFFER_INDEX_BITS'(i)) begin
        tag_valid[i] <= 1'b0;
        tag_pinned[i] <= 1'b0;
      end else begin
        if (cancel[i]) begin
          tag_valid[i] <= 1'b0;
        end
        if (pin[i]) begin
          tag_pinned[i] <= 1'b1;
        end
      end
    end
  end

  // The tag write's enable comes from registers (the decision register, the
  // fill queue and the allocation pick), so each tag is gated directly.
  for (genvar i = 0; i < BUFFER_ENTRIES; i++) begin : g_tag
    logic tag_write;
    logic low_clk;
    logic high_clk;

    assign tag_write = fill_writing && alloc_onehot[i];

    pf_clock_gate #(
      .DRIVE (4)
    ) u_low_gate (
      .clk         (clk),
      .enable      (tag_write),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    pf_clock_gate #(
      .DRIVE (4)
    ) u_high_gate (
      .clk         (clk),
      .enable      (tag_write),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
      tag_addr[i][26:0] <= entry_addr[write_tracker][26:0];
    end

    always_ff @(posedge high_clk) begin
      tag_addr[i][ADDR_BITS-1:27] <= entry_addr[write_tracker][ADDR_BITS-1:27];
      tag_hash[i] <= entry_hash[write_tracker];
    end
  end

  // REPLACEMENT
  // Free entries go first. Otherwise a round-robin pointer picks an unpinned entry to evict.
  logic [BUFFER_ENTRIES-1:0]    exclude;
  logic [BUFFER_ENTRIES-1:0]    free_vector;
  logic [BUFFER_ENTRIES-1:0]    evict_vector;
  logic [BUFFER_ENTRIES-1:0]    evict_upper;
  logic [BUFFER_ENTRIES-1:0]    next_pick;
  logic [BUFFER_INDEX_BITS-1:0] next_index;
  logic [BUFFER_INDEX_BITS-1:0] evict_pointer;

  function automatic logic [BUFFER_ENTRIES-1:0] first_one(input logic [BUFFER_ENTRIES-1:0] vector);
    logic below;
    below = 1'b0;
    for (int i = 0; i < BUFFER_ENTRIES; i++) begin
      first_one[i] = vector[i] && !below;
      below = below || vector[i];
    end
  endfunction

  always_comb begin
    exclude = fill_writing ? alloc_onehot : '0;
    free_vector = ~tag_valid & ~tag_pinned & ~exclude;
    evict_vector = tag_valid & ~tag_pinned & ~exclude;
    for (int i = 0; i < BUFFER_ENTRIES; i++) begin
      evict_upper[i] = evict_vector[i] && BUFFER_INDEX_BITS'(i) >= evict_pointer;
    end

    if (|free_vector) begin
      next_pick = first_one(free_vector);
    end else if (|evict_upper) begin
      next_pick = first_one(evict_upper);
    end else begin
      next_pick = first_one(evict_vector);
    end

    next_index = '0;
    for (int i = 0; i < BUFFER_ENTRIES; i++) begin
      next_index |= next_pick[i] ? BUFFER_INDEX_BITS'(i) : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_onehot <= BUFFER_ENTRIES'(1);
      alloc_index <= '0;
      evict_pointer <= '0;
    end else begin
      alloc_onehot <= next_pick;
      alloc_index <= next_index;
      if (fill_writing && tag_valid[alloc_index]) begin
        evict_pointer <= alloc_index == BUFFER_INDEX_BITS'(BUFFER_ENTRIES - 1) ? '0 : alloc_index + 1'b1;
      end
    end
  end

  // HIT PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_fill <= 1'b0;
      hit_rsp_valid <= 1'b0;
    end else begin
      read_valid <= hit_valid;
      read_fill <= hit_fill;
      hit_rsp_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_slot <= hit_slot;
    read_id <= decided_id;
    read_addr <= decided_addr;
    hit_rsp_id <= read_id;
    hit_rsp_addr <= read_addr;
  end

  // The hit data register loads only in the cycle after a read, an enable
  // that comes from a register, so its slices are gated directly.
  for (genvar g = 0; g < DATA_GROUPS; g++) begin : g_hit_data
    logic data_clk;

    pf_clock_gate #(
      .DRIVE (4)
    ) u_gate (
      .clk         (clk),
      .enable      (read_valid),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      hit_rsp_data[g * GROUP_BITS +: GROUP_BITS] <= read_fill ? slot_data[read_slot][g * GROUP_BITS +: GROUP_BITS]
                                                              : sram_read_data[g * GROUP_BITS +: GROUP_BITS];
    end
  end

  assign hit_busy = demand_pending || hit_valid || read_valid || hit_rsp_valid;
  assign hit_next = read_valid;

endmodule
