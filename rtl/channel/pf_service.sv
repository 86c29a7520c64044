// Core-side resets, link state and the in-service decision of the partition.
module pf_service (
  input  logic clk,
  input  logic rst_core_n,
  input  logic cxl_rst_n,
  input  logic cxl_link_up,
  input  logic scan_mode,
  input  logic link_phase,
  input  logic rst_link_n,
  input  logic link_quiet,
  input  logic answers_owed,
  output logic rst_n,
  output logic divider_hold,
  output logic link_enable,
  output logic link_ok,
  output logic service
);

  // RESET AND LINK STATE SYNCHRONIZERS
  logic link_reset_n;

  pf_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_n)
  );

  pf_reset_sync u_link_reset (
    .clk       (clk),
    .rst_in_n  (cxl_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (link_reset_n)
  );

  // The divider stops only once the link side is quiet, so that the port sees
  // no stale request or ready at the first edge after the restart. The quiet
  // state is registered in every core cycle, so a power-on value stands for
  // one cycle at most, and the divider flop reads no link flop directly.
  logic quiet_q;

  always_ff @(posedge clk) begin
    quiet_q <= link_quiet;
  end

  assign divider_hold = !rst_n && !link_reset_n && quiet_q;

  // The link clock keeps running through a core reset alone, so this
  // synchronizer is cleared only while the divider is held.
  logic link_up;

  pf_sync #(
    .RESET_VALUE (1'b0)
  ) u_link_up_sync (
    .clk      (clk),
    .rst_n    (!divider_hold),
    .data_in  (cxl_link_up),
    .data_out (link_up)
  );

  // LINK CLOCK ENABLE
  // The gate closes five core cycles after the link is seen down, and never
  // before the link side is quiet. The link-side reset needs three link edges
  // to take effect, and those edges clear the port registers, so no stale
  // request or ready is left on the pins while the clock is stopped.
  logic [4:0] link_down_delay;

  always_ff @(posedge clk) begin
    if (divider_hold) begin
      link_down_delay <= '0;
    end else begin
      link_down_delay <= {link_down_delay[3:0], link_up};
    end
  end

  assign link_enable = link_up || |link_down_delay || !quiet_q;

  // CHANNEL RESET OWED AFTER A CORE RESET
  // Neither flop has a reset. The flag is set on the assertion edge of the core
  // reset and cleared while the link reset is asserted, and the clear wins. Both
  // flops come out known from the power-on reset in either release order.
  logic core_reset_seen_n;
  logic channel_reset_owed;

  always_ff @(posedge clk) begin
    core_reset_seen_n <= rst_n;
    if (!link_reset_n) begin
      channel_reset_owed <= 1'b0;
    end else if (core_reset_seen_n && !rst_n) begin
      channel_reset_owed <= 1'b1;
    end
  end

  // LINK SIDE OUT OF RESET
  // The link-side reset is sampled in the middle of a link cycle. It must be
  // seen asserted after the link went down or was reset, and then released.
  logic link_side_n;
  logic link_side_reset_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_side_n <= 1'b0;
    end else if (link_phase) begin
      link_side_n <= rst_link_n;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !link_reset_n || !link_up) begin
      link_side_reset_seen <= 1'b0;
    end else if (!link_side_n) begin
      link_side_reset_seen <= 1'b1;
    end
  end

  assign link_ok = link_reset_n && link_up && !channel_reset_owed && link_side_reset_seen && link_side_n;

  // SERVICE
  // After the link goes down or is reset, service waits until every error answer is sent.
  logic recovering;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recovering <= 1'b1;
      service <= 1'b0;
    end else begin
      recovering <= !link_ok || (recovering && answers_owed);
      service <= link_ok && !recovering;
    end
  end

endmodule
