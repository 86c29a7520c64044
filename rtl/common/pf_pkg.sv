// Sizes, tags and hashes shared by the partition and the top.
package pf_pkg;

  // LINES AND ADDRESSES
  localparam int ADDR_BITS = 46;
  localparam int ID_BITS = 10;
  localparam int LINE_BITS = 512;
  localparam int HASH_BITS = 8;

  // SIZES
  localparam int CHANNEL_BUFFER_ENTRIES = 24;
  localparam int DEMAND_ENTRIES = 64;
  localparam int REQUEST_CREDITS = 32;
  localparam int TAG_BITS = 16;
  localparam logic [TAG_BITS-1:0] PREFETCH_TAG = 16'h8000;

  // SHARED PORTS
  localparam int DCT_LATENCY = 4;
  localparam int DCT_ROW_BITS = 8;
  localparam int DCT_DATA_BITS = 64;
  localparam int DEGREE_BITS = 3;
  localparam int RESERVE_BITS = 6;
  localparam int ACC_COUNT_BITS = 8;

  function automatic logic [HASH_BITS-1:0] requester_hash(input logic [ID_BITS-1:0] id);
    requester_hash = id[7:0] ^ {6'b0, id[9:8]};
  endfunction

endpackage
