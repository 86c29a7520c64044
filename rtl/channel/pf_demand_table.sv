// Outstanding demand misses by M2S tag, with requester ID and line address.
module pf_demand_table
  import pf_pkg::*;
#(
  localparam int INDEX_BITS = $clog2(DEMAND_ENTRIES)
) (
  input  logic                      clk,
  input  logic                      rst_n,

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

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEMAND_ENTRIES; i++) begin
      if (allocate && pick[i]) begin
        entry_id[i] <= allocate_id;
        entry_addr[i] <= allocate_addr;
      end
    end
  end

  assign read_valid = entry_valid[read_index];
  assign read_id = entry_id[read_index];
  assign read_addr = entry_addr[read_index];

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
