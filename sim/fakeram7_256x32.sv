// Simulation model of the kit's fakeram7_256x32 macro with a plain write.
module fakeram7_256x32 (
  output reg [31:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [31:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [31:0] mem [0:255];

  // The kit's own model ORs the write data into the row, so this one takes
  // its place in simulation. A read returns the row as it was before a write
  // in the same cycle, and with the macro disabled the output is unknown.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
