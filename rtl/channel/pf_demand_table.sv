// Outstanding demand misses by M2S tag, with requester ID and line address.
module pf_demand_table
  import pf_pkg::*;
#(
  localparam int INDEX_BITS = $clog2(DEMAND_ENTRIES)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // ALLOCATION
  input  logic                      allocate,
  input  logic [ID_BITS-1:0]        allocate_id,
  input  logic [ADDR_BITS-1:0]      allocate_addr,
  output logic [INDEX_BITS-1:0]     allocate_index,
  output logic                      allocate_ready,

  // RELEASE
  input  logic                      release_valid,
  input  logic [INDEX_BITS-1:0]     release_index,

  // READ PORT
  input  logic [INDEX_BITS-1:0]     read_index,
  output logic                      read_valid,
  output logic [ID_BITS-1:0]        read_id,
  output logic [ADDR_BITS-1:0]      read_addr,

  // OCCUPANCY
  output logic [DEMAND_ENTRIES-1:0] entry_valid,
  output logic [INDEX_BITS:0]       free_count
);

  logic [DEMAND_ENTRIES-1:0][ID_BITS-1:0]   entry_id;
  logic [DEMAND_ENTRIES-1:0][ADDR_BITS-1:0] entry_addr;
  logic [DEMAND_ENTRIES-1:0]                pick;

  // ENTRIES
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEMAND_ENTRIES; i++) begin
      if (!rst_n) begin
        entry_valid[i] <= 1'b0;
      end else if (allocate && pick[i]) begin
        entry_valid[i] <= 1'b1;
      end else if (release_valid && release_index == INDEX_BITS'(i)) begin
        entry_valid[i] <= 1'b0;
      end
    end
  end

  // REGISTERED WRITE
  // The ID and address are written one edge after the allocation, through the
  // entry's clock gate, at the entry that the allocation took. A read of that
  // entry in the cycle between takes the staged values.
  logic                  write_q;
  logic [INDEX_BITS-1:0] write_index_q;
  logic [ID_BITS-1:0]    write_id_q;
  logic [ADDR_BITS-1:0]  write_addr_q;
  logic                  read_staged;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= allocate && allocate_ready;
    end
  end

  always_ff @(posedge clk) begin
    write_index_q <= allocate_index;
    write_id_q <= allocate_id;
    write_addr_q <= allocate_addr;
  end

  // Each entry has two gates of 28 flops, the ID with the low address bits
  // and the high address bits.
  for (genvar i = 0; i < DEMAND_ENTRIES; i++) begin : g_entry
    logic entry_write;
    logic low_clk;
    logic high_clk;

    assign entry_write = write_q && write_index_q == INDEX_BITS'(i);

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
      entry_id[i] <= write_id_q;
      entry_addr[i][17:0] <= write_addr_q[17:0];
    end

    always_ff @(posedge high_clk) begin
      entry_addr[i][ADDR_BITS-1:18] <= write_addr_q[ADDR_BITS-1:18];
    end
  end

  assign read_staged = write_q && write_index_q == read_index;
  assign read_valid = entry_valid[read_index];
  assign read_id = read_staged ? write_id_q : entry_id[read_index];
  assign read_addr = read_staged ? write_addr_q : entry_addr[read_index];

  // FREE ENTRY PICK
  // The pick is registered, and the entry taken at this edge is left out of the next one.
  logic [DEMAND_ENTRIES-1:0] pick_kept;
  logic [DEMAND_ENTRIES-1:0] pick_taken;
  logic [INDEX_BITS-1:0]     index_kept;
  logic [INDEX_BITS-1:0]     index_taken;

  function automatic logic [DEMAND_ENTRIES-1:0] first_one(input logic [DEMAND_ENTRIES-1:0] vector);
    logic below;
    below = 1'b0;
    for (int i = 0; i < DEMAND_ENTRIES; i++) begin
      first_one[i] = vector[i] && !below;
      below = below || vector[i];
    end
  endfunction

  function automatic logic [INDEX_BITS-1:0] encode(input logic [DEMAND_ENTRIES-1:0] onehot);
    encode = '0;
    for (int i = 0; i < DEMAND_ENTRIES; i++) begin
      encode |= onehot[i] ? INDEX_BITS'(i) : '0;
    end
  endfunction

  assign pick_kept = first_one(~entry_valid);
  assign pick_taken = first_one(~entry_valid & ~pick);
  assign index_kept = encode(pick_kept);
  assign index_taken = encode(pick_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick <= '0;
      allocate_index <= '0;
      allocate_ready <= 1'b0;
    end else if (allocate) begin
      pick <= pick_taken;
      allocate_index <= index_taken;
      allocate_ready <= |pick_taken;
    end else begin
      pick <= pick_kept;
      allocate_index <= index_kept;
      allocate_ready <= |pick_kept;
    end
  end

  // FREE COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= (INDEX_BITS + 1)'(DEMAND_ENTRIES);
    end else begin
      free_count <= free_count - (INDEX_BITS + 1)'(allocate && allocate_ready) + (INDEX_BITS + 1)'(release_valid);
    end
  end

endmodule
