// Configuration copied from the configuration clock into the core clock and registered per partition.
module pf_cfg_cross
  import pf_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               cfg_clock_held,

  // CONFIGURATION CLOCK REGISTERS
  input  logic                               enable,
  input  logic                               dct_enable,
  input  logic [DEGREE_BITS-1:0]             degree_max,
  input  logic [DEGREE_BITS-1:0]             degree_initial,
  input  logic [RESERVE_BITS-1:0]            demand_reserve,
  input  logic [1:0]                         confidence_min,
  input  logic [7:0]                         accuracy_raise,
  input  logic [7:0]                         accuracy_lower,
  input  logic [11:0]                        accuracy_window,
  input  logic                               sweep_request,

  // ACCURACY UNIT
  output logic [DEGREE_BITS-1:0]             core_degree_max,
  output logic [DEGREE_BITS-1:0]             core_degree_initial,
  output logic [7:0]                         core_accuracy_raise,
  output logic [7:0]                         core_accuracy_lower,
  output logic [11:0]                        core_accuracy_window,
  output logic                               sweep_start,

  // PARTITION PORTS
  output logic [3:0]                         cfg_enable,
  output logic [3:0]                         cfg_dct_enable,
  output logic [3:0][DEGREE_BITS-1:0]        cfg_degree_max,
  output logic [3:0][RESERVE_BITS-1:0]       cfg_demand_reserve,
  output logic [3:0][1:0]                    cfg_confidence_min
);

  logic                    core_enable;
  logic                    core_dct_enable;
  logic [RESERVE_BITS-1:0] core_demand_reserve;
  logic [1:0]              core_confidence_min;
  logic                    core_sweep_request;
  logic                    core_sweep_request_last;

  // CORE COPY
  // Every path from the configuration registers is a one-cycle core path.
  // The copy waits while the configuration clock is held, because its
  // registers have not been reset yet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_enable <= 1'b0;
      core_dct_enable <= 1'b1;
      core_degree_max <= 3'd4;
      core_degree_initial <= 3'd2;
      core_demand_reserve <= 6'd8;
      core_confidence_min <= 2'd2;
      core_accuracy_raise <= 8'd192;
      core_accuracy_lower <= 8'd64;
      core_accuracy_window <= 12'd256;
      core_sweep_request <= 1'b0;
      core_sweep_request_last <= 1'b0;
    end else if (!cfg_clock_held) begin
      core_enable <= enable;
      core_dct_enable <= dct_enable;
      core_degree_max <= degree_max;
      core_degree_initial <= degree_initial;
      core_demand_reserve <= demand_reserve;
      core_confidence_min <= confidence_min;
      core_accuracy_raise <= accuracy_raise;
      core_accuracy_lower <= accuracy_lower;
      core_accuracy_window <= accuracy_window;
      core_sweep_request <= sweep_request;
      core_sweep_request_last <= core_sweep_request;
    end
  end

  assign sweep_start = core_sweep_request_last && !core_sweep_request;

  // PARTITION PORT REGISTERS
  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cfg_enable[channel] <= 1'b0;
        cfg_dct_enable[channel] <= 1'b1;
        cfg_degree_max[channel] <= 3'd4;
        cfg_demand_reserve[channel] <= 6'd8;
        cfg_confidence_min[channel] <= 2'd2;
      end else begin
        cfg_enable[channel] <= core_enable;
        cfg_dct_enable[channel] <= core_dct_enable;
        cfg_degree_max[channel] <= core_degree_max;
        cfg_demand_reserve[channel] <= core_demand_reserve;
        cfg_confidence_min[channel] <= core_confidence_min;
      end
    end
  end

endmodule
