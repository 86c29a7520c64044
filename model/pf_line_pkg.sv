// Line contents as a function of channel, address and version.
package pf_line_pkg;
  import pf_pkg::ADDR_BITS;
  import pf_pkg::LINE_BITS;

  typedef logic [ADDR_BITS-1:0] line_address_t;
  typedef logic [LINE_BITS-1:0] line_t;

  localparam logic [15:0] LINE_MARK = 16'hC3A5;

  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Word 0 holds the version and words 1 and 2 the channel and address, so a
  // wrong line or a stale copy can be named when it is seen.
  function automatic line_t line_data(int channel, line_address_t address, int unsigned version);
    line_t data;
    logic [31:0] seed;
    data[31:0] = version;
    data[63:32] = address[31:0];
    data[95:64] = {channel[1:0], LINE_MARK, address[45:32]};
    seed = address[31:0] ^ {address[45:32], 18'h0} ^ (version * 32'h85EB_CA6B) ^ {channel[3:0], 28'h0};
    for (int word = 3; word < LINE_BITS / 32; word++) begin
      data[word*32 +: 32] = mix(seed ^ (word * 32'hC2B2_AE35));
    end
    return data;
  endfunction

  function automatic int unsigned line_version(line_t data);
    return data[31:0];
  endfunction

  function automatic line_address_t line_owner(line_t data);
    return {data[77:64], data[63:32]};
  endfunction

  function automatic int line_channel(line_t data);
    return int'(data[95:94]);
  endfunction

endpackage
