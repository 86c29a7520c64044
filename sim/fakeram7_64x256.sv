// Simulation model of the kit's fakeram7_64x256 macro, which ships without one.
module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input      [5:0]  addr_in,
  input             we_in,
  input      [255:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [255:0] mem [0:63];

  // A read returns the row as it was before a write in the same cycle. With
  // the macro disabled the output is unknown, as for the kit's other models.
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
