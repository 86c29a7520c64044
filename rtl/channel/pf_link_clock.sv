// Link clock of the partition: the /2 divider, the link-down gate and the shift mux.
module pf_link_clock (
  input  logic clk_core,
  input  logic scan_en,
  input  logic scan_mode,
  input  logic divider_hold,
  input  logic link_enable,
  input  logic rst_core_n,
  input  logic cxl_rst_n,
  input  logic cxl_link_up,
  output logic clk_link,
  output logic link_phase,
  output logic rst_link_n
);

  // DIVIDER
  // A second flop with the same next state gives the core side the link phase,
  // so that the divider flop drives only the clock gate.
  logic divider_q;
  logic gated_clk;
  logic link_reset_in_n;

  always_ff @(posedge clk_core) begin
    if (divider_hold) begin
      divider_q <= 1'b0;
      link_phase <= 1'b0;
    end else begin
      divider_q <= !divider_q;
      link_phase <= !link_phase;
    end
  end

  // LINK-DOWN GATE
  pf_clock_gate u_link_gate (
    .clk         (divider_q),
    .enable      (link_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // SHIFT MUX
  pf_clock_mux u_shift_mux (
    .clk_0   (gated_clk),
    .clk_1   (clk_core),
    .select  (scan_mode),
    .clk_out (clk_link)
  );

  // LINK-SIDE RESET
  logic link_reset_sync_n;

  assign link_reset_in_n = cxl_rst_n && cxl_link_up && rst_core_n;

  pf_reset_sync u_link_reset (
    .clk       (clk_link),
    .rst_in_n  (link_reset_in_n),
    .scan_mode (scan_mode),
    .rst_out_n (link_reset_sync_n)
  );

  // HELD FLAG
  // The synchronizer's resample flops see no edge while the link clock is
  // stopped, so after a stop they can still hold a value from before it or
  // from power-on. The flag keeps the link flops in reset for the first two
  // link edges that pass the gate after a stop. It counts at the middle edge.
  logic       edge_passed;
  logic [1:0] restart_edges;
  logic       link_held;

  always_ff @(posedge clk_core) begin
    edge_passed <= !divider_hold && !divider_q && link_enable;
  end

  always_ff @(posedge clk_core) begin
    if (divider_hold || !link_enable) begin
      restart_edges <= 2'd0;
    end else if (edge_passed && restart_edges != 2'd2) begin
      restart_edges <= restart_edges + 2'd1;
    end
  end

  assign link_held = restart_edges != 2'd2;
  assign rst_link_n = link_reset_sync_n && (scan_mode || !link_held);

endmodule
