// Host demands and response monitor of one channel for the register-array bench.
module pf_gating_host
  import pf_pkg::*;
  import pf_line_pkg::*;
  import pf_gating_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic                 clk,
  output logic                 req_valid,
  input  logic                 req_ready,
  output logic [ADDR_BITS-1:0] req_addr,
  output logic [ID_BITS-1:0]   req_id,
  output logic                 wr_valid,
  output logic [ADDR_BITS-1:0] wr_addr,
  input  logic                 rsp_valid,
  input  logic [ID_BITS-1:0]   rsp_id,
  input  logic [ADDR_BITS-1:0] rsp_addr,
  input  logic                 rsp_err,
  input  logic [LINE_BITS-1:0] rsp_data
);
  timeunit 1ns;
  timeprecision 1ps;

  line_address_t held_address;
  logic [ID_BITS-1:0] held_id;
  longint held_since;

  initial begin
    req_valid = 1'b0;
    req_addr = '0;
    req_id = '0;
    wr_valid = 1'b0;
    wr_addr = '0;
  end

  always @(posedge clk) begin
    longint cycle;
    bit ready;
    pf_channel_state state;
    #(DRIVE_NS);
    cycle = pf_check_pkg::core_cycle;
    state = channels[CHANNEL];
    if (!pf_check_pkg::checking) begin
      req_valid = 1'b0;
      wr_valid = 1'b0;
      state.holding = 0;
    end else begin
      // RESPONSE LAUNCHED AT THIS EDGE
      if ($isunknown(rsp_valid)) pf_check_pkg::fail($sformatf("channel %0d host_rsp_valid unknown", CHANNEL));
      else if (rsp_valid) state.response(rsp_id, rsp_addr, rsp_err, rsp_data, cycle);

      // WRITE ADDRESS AT THE NEXT EDGE
      // A demand accepted at the same edge must see the write.
      wr_valid = state.write_queue.size() > 0;
      if (wr_valid) begin
        wr_addr = state.write_queue.pop_front();
        state.host_write(wr_addr, cycle + 1);
      end

      // READY FOR THE NEXT EDGE
      if ($isunknown(req_ready)) pf_check_pkg::fail($sformatf("channel %0d host_req_ready unknown", CHANNEL));
      ready = req_ready === 1'b1;
      if (ready && state.surely_out(cycle + 1))
        pf_check_pkg::fail($sformatf("channel %0d host_req_ready high %0d cycles into an outage", CHANNEL, cycle - state.out_since));

      // DEMAND AT THE NEXT EDGE
      if (!state.holding && state.queue_address.size() > 0) begin
        held_address = state.queue_address.pop_front();
        held_id = state.queue_id.pop_front();
        held_since = cycle;
        state.holding = 1;
      end
      req_valid = state.holding;
      if (state.holding) begin
        req_addr = held_address;
        req_id = held_id;
        if (ready) begin
          state.accept(held_id, held_address, cycle + 1);
          state.holding = 0;
        end else if (!state.out && cycle - state.in_since > 300 && cycle - held_since > 300) begin
          pf_check_pkg::fail($sformatf("channel %0d held a demand for %0d cycles in service", CHANNEL, cycle - held_since));
          held_since = cycle;
        end
      end
    end
  end

endmodule
