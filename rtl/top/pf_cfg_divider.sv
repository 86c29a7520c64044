// Divide-by-four counter that makes the configuration clock from the root clock.
module pf_cfg_divider (
  input  logic clk,
  input  logic rst_core_n,
  input  logic ahb_hresetn,
  output logic cfg_clock,
  output logic cfg_clock_held
);

  logic       core_reset_sampled_n;
  logic       ahb_reset_sampled_n;
  logic       hold;
  logic [1:0] count;

  // RESET SAMPLING
  pf_sync #(
    .RESET_VALUE (1'b0)
  ) u_core_reset_sample (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (rst_core_n),
    .data_out (core_reset_sampled_n)
  );

  pf_sync #(
    .RESET_VALUE (1'b0)
  ) u_ahb_reset_sample (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (ahb_hresetn),
    .data_out (ahb_reset_sampled_n)
  );

  assign hold = !core_reset_sampled_n && !ahb_reset_sampled_n;

  // DIVIDER
  always_ff @(posedge clk) begin
    if (hold) begin
      count <= 2'd0;
    end else begin
      count <= count + 2'd1;
    end
  end

  assign cfg_clock = count[1];

  // The configuration clock has no edges while it is held, so its flops miss
  // ahb_hresetn if that is released first. The flag keeps them in reset until
  // the first edge after the hold, and it falls one core cycle after that edge
  // so that it is stable around it.
  always_ff @(posedge clk) begin
    if (hold) begin
      cfg_clock_held <= 1'b1;
    end else if (count == 2'd2) begin
      cfg_clock_held <= 1'b0;
    end
  end

endmodule
