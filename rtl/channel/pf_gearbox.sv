// Synchronous 2:1 crossing between clk_core and the link clock, with the CXL port registers.
module pf_gearbox
  import pf_pkg::*;
#(
  parameter int COPIES = 1,
  parameter int RESPONSE_INDEX_BITS = 4
) (
  input  logic                              clk_core,
  input  logic                              clk_link,
  input  logic                              rst_n,
  input  logic                              rst_link_n,
  input  logic                              link_phase,  // high in the core cycle that ends at a falling link edge
  input  logic                              service,

  // REQUESTS FROM THE ARBITER
  input  logic                              request_valid,
  input  logic [ADDR_BITS-1:0]              request_addr,
  input  logic [TAG_BITS-1:0]               request_tag,

  // LINES TO THE CORE SIDE
  output logic                              line_valid,
  output logic [TAG_BITS-1:0]               line_tag,
  output logic                              line_err,
  output logic [LINE_BITS-1:0]              line_data,
  input  logic [RESPONSE_INDEX_BITS:0]      response_free,
  input  logic [1:0]                        response_pops,  // queue entries that surely leave before these lines arrive

  // SNOOPS AND CREDITS
  output logic                              snoop_valid,
  output logic [COPIES-1:0][ADDR_BITS-1:0]  snoop_addr,
  output logic [1:0]                        credit_return,

  // CXL PORT
  output logic                              cxl_m2s0_valid,
  output logic [ADDR_BITS-1:0]              cxl_m2s0_addr,
  output logic [TAG_BITS-1:0]               cxl_m2s0_tag,
  output logic                              cxl_m2s1_valid,
  output logic [ADDR_BITS-1:0]              cxl_m2s1_addr,
  output logic [TAG_BITS-1:0]               cxl_m2s1_tag,
  input  logic [1:0]                        cxl_m2s_credit,
  input  logic                              cxl_s2m0_valid,
  input  logic [TAG_BITS-1:0]               cxl_s2m0_tag,
  input  logic                              cxl_s2m0_err,
  input  logic [LINE_BITS-1:0]              cxl_s2m0_data,
  input  logic                              cxl_s2m1_valid,
  input  logic [TAG_BITS-1:0]               cxl_s2m1_tag,
  input  logic                              cxl_s2m1_err,
  input  logic [LINE_BITS-1:0]              cxl_s2m1_data,
  output logic                              cxl_s2m_ready,
  input  logic                              cxl_snp_valid,
  input  logic [ADDR_BITS-1:0]              cxl_snp_addr,
  output logic                              link_quiet    // link side in reset, no request or ready at the port
);

  // Core registers read by the link side change only at the core edge in the
  // middle of a link cycle, and core registers that read the link side load
  // only there too. Every crossing is then a plain 833 ps path in either
  // direction, and no register changes on the edge where the other side samples it.
  logic middle_edge;

  assign middle_edge = link_phase;

  // M2S TRANSPORT
  logic                 early_valid;
  logic [ADDR_BITS-1:0] early_addr;
  logic [TAG_BITS-1:0]  early_tag;
  logic                 slot0_valid;
  logic [ADDR_BITS-1:0] slot0_addr;
  logic [TAG_BITS-1:0]  slot0_tag;
  logic                 slot1_valid;
  logic [ADDR_BITS-1:0] slot1_addr;
  logic [TAG_BITS-1:0]  slot1_tag;

  always_ff @(posedge clk_core) begin
    if (!rst_n || !service) begin
      early_valid <= 1'b0;
      slot0_valid <= 1'b0;
      slot1_valid <= 1'b0;
    end else if (middle_edge) begin
      slot0_valid <= early_valid || request_valid;
      slot1_valid <= early_valid && request_valid;
    end else begin
      early_valid <= request_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (middle_edge) begin
      slot0_addr <= early_valid ? early_addr : request_addr;
      slot0_tag <= early_valid ? early_tag : request_tag;
      slot1_addr <= request_addr;
      slot1_tag <= request_tag;
    end else begin
      early_addr <= request_addr;
      early_tag <= request_tag;
    end
  end

  // M2S PORT REGISTERS
  always_ff @(posedge clk_link) begin
    if (!rst_link_n) begin
      cxl_m2s0_valid <= 1'b0;
      cxl_m2s1_valid <= 1'b0;
    end else begin
      cxl_m2s0_valid <= slot0_valid;
      cxl_m2s1_valid <= slot1_valid;
    end
  end

  always_ff @(posedge clk_link) begin
    cxl_m2s0_addr <= slot0_addr;
    cxl_m2s0_tag <= slot0_tag;
    cxl_m2s1_addr <= slot1_addr;
    cxl_m2s1_tag <= slot1_tag;
  end

  // S2M, SNOOP AND CREDIT PORT REGISTERS
  logic                 port0_valid;
  logic [TAG_BITS-1:0]  port0_tag;
  logic                 port0_err;
  logic [LINE_BITS-1:0] port0_data;
  logic                 port1_valid;
  logic [TAG_BITS-1:0]  port1_tag;
  logic                 port1_err;
  logic [LINE_BITS-1:0] port1_data;
  logic                 port_snoop_valid;
  logic [ADDR_BITS-1:0] port_snoop_addr;
  logic [1:0]           port_credit;
  logic                 room_ok;

  always_ff @(posedge clk_link) begin
    if (!rst_link_n) begin
      port0_valid <= 1'b0;
      port1_valid <= 1'b0;
      port_snoop_valid <= 1'b0;
      port_credit <= '0;
      cxl_s2m_ready <= 1'b0;
    end else begin
      port0_valid <= cxl_s2m0_valid && cxl_s2m_ready;
      port1_valid <= cxl_s2m1_valid && cxl_s2m_ready;
      port_snoop_valid <= cxl_snp_valid && cxl_s2m_ready;
      port_credit <= cxl_m2s_credit;
      cxl_s2m_ready <= room_ok;
    end
  end

  always_ff @(posedge clk_link) begin
    port0_tag <= cxl_s2m0_tag;
    port0_err <= cxl_s2m0_err;
    port0_data <= cxl_s2m0_data;
    port1_tag <= cxl_s2m1_tag;
    port1_err <= cxl_s2m1_err;
    port1_data <= cxl_s2m1_data;
    port_snoop_addr <= cxl_snp_addr;
  end

  // LINK SIDE QUIET
  // Written as an if so that a four-state simulation from an unknown start
  // takes the link side as quiet. The divider is then held, as it must be for
  // its phase to become known, and the held flag clears the link side after
  // the restart. From any two-state start the decision is exact.
  always_comb begin
    if (rst_link_n || cxl_m2s0_valid || cxl_m2s1_valid || cxl_s2m_ready) begin
      link_quiet = 1'b0;
    end else begin
      link_quiet = 1'b1;
    end
  end

  // CORE CAPTURE
  logic                 held0_valid;
  logic [TAG_BITS-1:0]  held0_tag;
  logic                 held0_err;
  logic [LINE_BITS-1:0] held0_data;
  logic                 held1_valid;
  logic [TAG_BITS-1:0]  held1_tag;
  logic                 held1_err;
  logic [LINE_BITS-1:0] held1_data;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      held0_valid <= 1'b0;
      held1_valid <= 1'b0;
      snoop_valid <= 1'b0;
      credit_return <= '0;
    end else if (middle_edge) begin
      held0_valid <= port0_valid && service;
      held1_valid <= port1_valid && service;
      snoop_valid <= port_snoop_valid && service;
      credit_return <= service ? port_credit : 2'b00;
    end else begin
      snoop_valid <= 1'b0;
      credit_return <= '0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (middle_edge) begin
      held0_tag <= port0_tag;
      held0_err <= port0_err;
      held0_data <= port0_data;
      held1_tag <= port1_tag;
      held1_err <= port1_err;
      held1_data <= port1_data;
      for (int c = 0; c < COPIES; c++) begin
        snoop_addr[c] <= port_snoop_addr;
      end
    end
  end

  // One line per core cycle: the first valid slot in the cycle after the
  // capture, slot 1 in the next cycle when both were valid.
  logic second_cycle;

  assign second_cycle = link_phase;

  always_comb begin
    if (!second_cycle) begin
      line_valid = held0_valid || held1_valid;
      line_tag = held0_valid ? held0_tag : held1_tag;
      line_err = held0_valid ? held0_err : held1_err;
      line_data = held0_valid ? held0_data : held1_data;
    end else begin
      line_valid = held0_valid && held1_valid;
      line_tag = held1_tag;
      line_err = held1_err;
      line_data = held1_data;
    end
  end

  // S2M READY
  // Computed in the middle of a link cycle for the link edge that follows. Lines
  // that are still on their way to the response queue, the transfer that the
  // present ready allows and the transfer now being decided must all fit, in
  // the room that is free now and the entries that surely leave before the
  // decided transfer arrives.
  logic [RESPONSE_INDEX_BITS+1:0] lines_pending;

  assign lines_pending = (RESPONSE_INDEX_BITS + 2)'(held0_valid && held1_valid)
                         + (RESPONSE_INDEX_BITS + 2)'(port0_valid)
                         + (RESPONSE_INDEX_BITS + 2)'(port1_valid)
                         + (cxl_s2m_ready ? (RESPONSE_INDEX_BITS + 2)'(2) : '0)
                         + (RESPONSE_INDEX_BITS + 2)'(2);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      room_ok <= 1'b0;
    end else if (middle_edge) begin
      room_ok <= service && {1'b0, response_free} + (RESPONSE_INDEX_BITS + 2)'(response_pops) >= lines_pending;
    end
  end

endmodule
