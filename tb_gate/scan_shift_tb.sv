// Shifts a pattern through every scan chain of a netlist and checks it at the chain outputs.
`timescale 1ns/1ps

module scan_shift_tb;

  import scan_shift_chains::*;

  logic shift_clock;
  logic [CHAIN_COUNT-1:0] chain_in;
  wire [CHAIN_COUNT-1:0] chain_out;

  scan_shift_dut dut (
    .shift_clock (shift_clock),
    .chain_in    (chain_in),
    .chain_out   (chain_out)
  );

  localparam real PERIOD_NS = 10.0;   // scan_clk, 100 MHz
  localparam int PATTERN_BITS = 104;
  localparam int CHAIN_OFFSET = 11;   // each chain starts its pattern elsewhere

  // PATTERN
  // A single one in zeros and a single zero in ones, which walk down the
  // chain, then runs of one to eight equal bits, each length twice. No two
  // rotations of the pattern are equal, and none is the complement of
  // another, so a chain that is longer, shorter or joined to another
  // output fails.
  function automatic bit pattern(int position);
    int index;
    int run;
    int start;
    index = position % PATTERN_BITS;
    if (index < 16) begin
      return index == 5;
    end
    if (index < 32) begin
      return index != 21;
    end
    start = 32;
    for (run = 1; run <= 8; run++) begin
      if (index < start + 2 * run) begin
        return ((index - start) / run) % 2 == 0;
      end
      start += 2 * run;
    end
    return 1'b0;
  endfunction

  function automatic bit chain_bit(int chain, int position);
    return pattern(position + CHAIN_OFFSET * chain);
  endfunction

  // SHIFT
  int longest;
  int edges;
  int mismatches [CHAIN_COUNT];
  int first_mismatch [CHAIN_COUNT];
  int failures;
  bit expected;

  initial begin
    shift_clock = 1'b0;
    chain_in = '0;
    longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      if (chain_length(chain) > longest) begin
        longest = chain_length(chain);
      end
    end
    edges = longest + PATTERN_BITS;

    // Bit k enters before rising edge k + 1 and must leave the chain after
    // edge k + length, so it is read at the falling edge that follows.
    for (int edge_count = 1; edge_count <= edges; edge_count++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        chain_in[chain] = edge_count <= PATTERN_BITS ? chain_bit(chain, edge_count - 1) : 1'b0;
      end
      #(PERIOD_NS / 2) shift_clock = 1'b1;
      #(PERIOD_NS / 2) shift_clock = 1'b0;
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (edge_count >= chain_length(chain) && edge_count < chain_length(chain) + PATTERN_BITS) begin
          expected = chain_bit(chain, edge_count - chain_length(chain)) ^ chain_inverted(chain);
          if (chain_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = edge_count;
            end
          end
        end
      end
    end

    // ONE LINE PER CHAIN
    failures = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (chain_length(chain) == 0 || mismatches[chain] != 0) begin
        failures++;
        $display("SHIFT FAIL  %s chain %0d: %0d flops, %0d of %0d bits wrong, first at edge %0d",
                 LEVEL, chain, chain_length(chain), mismatches[chain], PATTERN_BITS, first_mismatch[chain]);
      end else begin
        $display("SHIFT PASS  %s chain %0d: %0d flops, %s, %0d bits out after exactly %0d edges",
                 LEVEL, chain, chain_length(chain), chain_inverted(chain) ? "inverting" : "non-inverting",
                 PATTERN_BITS, chain_length(chain));
      end
    end
    if (failures != 0) begin
      $display("SCAN SHIFT FAIL %s: %0d of %0d chains", LEVEL, failures, CHAIN_COUNT);
      $fatal(1, "scan shift failed");
    end else begin
      $display("SCAN SHIFT PASS %s: %0d chains", LEVEL, CHAIN_COUNT);
    end
    $finish;
  end

endmodule
