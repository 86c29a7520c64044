// Reset synchronizer: asynchronous assertion, synchronous release, resampled twice.
module pf_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage_1;
  logic stage_2;
  logic bypassed;
  logic resample_1;
  logic resample_2;

  // ASYNCHRONOUS STAGES
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  assign bypassed = scan_mode ? rst_in_n : stage_2;

  // Functional flops use the reset synchronously, so its assertion edge must
  // also arrive on a clock edge: two plain flops resample the synchronizer.
  always_ff @(posedge clk) begin
    resample_1 <= bypassed;
    resample_2 <= resample_1;
  end

  assign rst_out_n = resample_2;

endmodule
