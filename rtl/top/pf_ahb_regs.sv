// AHB-Lite slave and configuration register file on the configuration clock.
module pf_ahb_regs
  import pf_pkg::*;
(
  input  logic                    clk,
  input  logic                    ahb_hresetn,
  input  logic                    clock_held,

  // AHB-LITE
  input  logic                    ahb_hsel,
  input  logic [31:0]             ahb_haddr,
  input  logic [1:0]              ahb_htrans,
  input  logic                    ahb_hwrite,
  input  logic [2:0]              ahb_hsize,
  input  logic [31:0]             ahb_hwdata,
  input  logic                    ahb_hready,
  output logic                    ahb_hreadyout,
  output logic                    ahb_hresp,
  output logic [31:0]             ahb_hrdata,

  // CONFIGURATION
  output logic                    enable,
  output logic                    dct_enable,
  output logic [DEGREE_BITS-1:0]  degree_max,
  output logic [DEGREE_BITS-1:0]  degree_initial,
  output logic [RESERVE_BITS-1:0] demand_reserve,
  output logic [1:0]              confidence_min,
  output logic [7:0]              accuracy_raise,
  output logic [7:0]              accuracy_lower,
  output logic [11:0]             accuracy_window,
  output logic                    sweep_request,

  // STATUS READ PATH
  input  logic                    sweep_busy,
  output logic [1:0]              stat_channel,
  output logic [3:0]              stat_event,
  input  logic [31:0]             stat_data
);

  localparam logic [31:0] ID_VALUE = 32'h4D504631;

  localparam logic [11:0] OFFSET_ID         = 12'h000;
  localparam logic [11:0] OFFSET_CONTROL    = 12'h004;
  localparam logic [11:0] OFFSET_DEGREE     = 12'h008;
  localparam logic [11:0] OFFSET_RESERVE    = 12'h00C;
  localparam logic [11:0] OFFSET_CONFIDENCE = 12'h010;
  localparam logic [11:0] OFFSET_ACCURACY   = 12'h014;
  localparam logic [11:0] OFFSET_SWEEP      = 12'h018;

  logic        reset;
  logic        transfer;
  logic [11:0] offset;
  logic        select_id;
  logic        select_control;
  logic        select_degree;
  logic        select_reserve;
  logic        select_confidence;
  logic        select_accuracy;
  logic        select_sweep;
  logic        select_stat;
  logic        writable;
  logic        listed;
  logic        legal;
  logic        legal_read;
  logic        legal_write;

  logic        write_control;    // data phase of a write, one bit per register
  logic        write_degree;
  logic        write_reserve;
  logic        write_confidence;
  logic        write_accuracy;
  logic        error_first;

  logic                    enable_next;
  logic                    dct_enable_next;
  logic [DEGREE_BITS-1:0]  degree_max_next;
  logic [DEGREE_BITS-1:0]  degree_initial_next;
  logic [RESERVE_BITS-1:0] demand_reserve_next;
  logic [1:0]              confidence_min_next;
  logic [7:0]              accuracy_raise_next;
  logic [7:0]              accuracy_lower_next;
  logic [11:0]             accuracy_window_next;
  logic                    sweep_busy_now;
  logic [31:0]             read_value;

  assign reset = !ahb_hresetn || clock_held;

  // ADDRESS DECODE
  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign offset = ahb_haddr[11:0];

  // Only the offset is decoded, and HTRANS[0] tells SEQ from NONSEQ alone.
  logic [24:0] unused_bus_bits;
  assign unused_bus_bits = {ahb_haddr[31:12], ahb_htrans[0], ahb_hwdata[31:28]};

  assign select_id = offset == OFFSET_ID;
  assign select_control = offset == OFFSET_CONTROL;
  assign select_degree = offset == OFFSET_DEGREE;
  assign select_reserve = offset == OFFSET_RESERVE;
  assign select_confidence = offset == OFFSET_CONFIDENCE;
  assign select_accuracy = offset == OFFSET_ACCURACY;
  assign select_sweep = offset == OFFSET_SWEEP;
  assign select_stat = offset[11:8] == 4'h1 && offset[5:2] <= 4'd8 && offset[1:0] == 2'b00;

  assign stat_channel = offset[7:6];
  assign stat_event = offset[5:2];

  assign writable = select_control || select_degree || select_reserve || select_confidence
                  || select_accuracy;
  assign listed = writable || select_id || select_sweep || select_stat;
  assign legal = ahb_hsize == 3'b010 && listed && (!ahb_hwrite || writable);
  assign legal_read = transfer && legal && !ahb_hwrite;
  assign legal_write = transfer && legal && ahb_hwrite;

  // DATA PHASE STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      write_control <= 1'b0;
      write_degree <= 1'b0;
      write_reserve <= 1'b0;
      write_confidence <= 1'b0;
      write_accuracy <= 1'b0;
      error_first <= 1'b0;
    end else begin
      write_control <= legal_write && select_control;
      write_degree <= legal_write && select_degree;
      write_reserve <= legal_write && select_reserve;
      write_confidence <= legal_write && select_confidence;
      write_accuracy <= legal_write && select_accuracy;
      error_first <= transfer && !legal;
    end
  end

  // ERROR RESPONSE
  // The first cycle of an ERROR holds hreadyout low, the second raises it.
  always_ff @(posedge clk) begin
    if (reset) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else if (transfer && !legal) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b1;
    end else if (error_first) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b1;
    end else begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end
  end

  // REGISTER WRITES
  // A read in the address phase that follows a write returns the written
  // value, because both take effect at the same edge.
  assign enable_next = write_control ? ahb_hwdata[0] : enable;
  assign dct_enable_next = write_control ? ahb_hwdata[1] : dct_enable;
  assign degree_max_next = write_degree ? ahb_hwdata[2:0] : degree_max;
  assign degree_initial_next = write_degree ? ahb_hwdata[6:4] : degree_initial;
  assign demand_reserve_next = write_reserve ? ahb_hwdata[5:0] : demand_reserve;
  assign confidence_min_next = write_confidence ? ahb_hwdata[1:0] : confidence_min;
  assign accuracy_raise_next = write_accuracy ? ahb_hwdata[7:0] : accuracy_raise;
  assign accuracy_lower_next = write_accuracy ? ahb_hwdata[15:8] : accuracy_lower;
  assign accuracy_window_next = write_accuracy ? ahb_hwdata[27:16] : accuracy_window;

  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 1'b0;
      dct_enable <= 1'b1;
      degree_max <= 3'd4;
      degree_initial <= 3'd2;
      demand_reserve <= 6'd8;
      confidence_min <= 2'd2;
      accuracy_raise <= 8'd192;
      accuracy_lower <= 8'd64;
      accuracy_window <= 12'd256;
    end else begin
      enable <= enable_next;
      dct_enable <= dct_enable_next;
      degree_max <= degree_max_next;
      degree_initial <= degree_initial_next;
      demand_reserve <= demand_reserve_next;
      confidence_min <= confidence_min_next;
      accuracy_raise <= accuracy_raise_next;
      accuracy_lower <= accuracy_lower_next;
      accuracy_window <= accuracy_window_next;
    end
  end

  // SWEEP REQUEST
  // High through a reset and for one cycle after a threshold write. The core
  // side starts its sweep when it falls, after the new values have crossed.
  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_request <= 1'b1;
    end else begin
      sweep_request <= write_degree || write_accuracy;
    end
  end

  // READ DATA
  assign sweep_busy_now = sweep_busy || sweep_request || write_degree || write_accuracy;

  always_comb begin
    read_value = '0;
    if (select_id) begin
      read_value = ID_VALUE;
    end
    if (select_control) begin
      read_value[1:0] = {dct_enable_next, enable_next};
    end
    if (select_degree) begin
      read_value[6:0] = {degree_initial_next, 1'b0, degree_max_next};
    end
    if (select_reserve) begin
      read_value[5:0] = demand_reserve_next;
    end
    if (select_confidence) begin
      read_value[1:0] = confidence_min_next;
    end
    if (select_accuracy) begin
      read_value[27:0] = {accuracy_window_next, accuracy_lower_next, accuracy_raise_next};
    end
    if (select_sweep) begin
      read_value[0] = sweep_busy_now;
    end
    if (select_stat) begin
      read_value = stat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ahb_hrdata <= '0;
    end else if (legal_read) begin
      ahb_hrdata <= read_value;
    end else begin
      ahb_hrdata <= '0;
    end
  end

endmodule
