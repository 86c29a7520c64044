// Seeded random numbers that give the same sequence in every simulator.
package pf_random_pkg;

  class pf_random;
    local logic [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (seed * 64'hBF58_476D_1CE4_E5B9);
      if (state == 0) state = 64'h1;
      void'(next());
    endfunction

    // xorshift64*
    function logic [31:0] next();
      logic [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function logic [63:0] wide();
      return {next(), next()};
    endfunction

    function int unsigned range(int unsigned low, int unsigned high);
      if (high <= low) return low;
      return low + next() % (high - low + 1);
    endfunction

    function bit chance(int unsigned per_mille);
      return (next() % 1000) < per_mille;
    endfunction
  endclass

endpackage
