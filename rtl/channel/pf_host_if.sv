// Host fabric port registers and the demand ready.
module pf_host_if
  import pf_pkg::*;
#(
  parameter int COPIES = 1,
  parameter int QUEUE_INDEX_BITS = 3,
  localparam int TABLE_INDEX_BITS = $clog2(DEMAND_ENTRIES)
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             service,

  // HOST FABRIC
  input  logic                             host_req_valid,
  output logic                             host_req_ready,
  input  logic [ADDR_BITS-1:0]             host_req_addr,
  input  logic [ID_BITS-1:0]               host_req_id,
  input  logic                             host_wr_valid,
  input  logic [ADDR_BITS-1:0]             host_wr_addr,
  output logic                             host_rsp_valid,
  output logic [ID_BITS-1:0]               host_rsp_id,
  output logic [ADDR_BITS-1:0]             host_rsp_addr,
  output logic                             host_rsp_err,
  output logic [LINE_BITS-1:0]             host_rsp_data,

  // SEARCH PORTS
  output logic                             demand_valid,
  output logic [ID_BITS-1:0]               demand_id,
  output logic [COPIES-1:0][ADDR_BITS-1:0] demand_addr,
  output logic                             write_valid,
  output logic [COPIES-1:0][ADDR_BITS-1:0] write_addr,

  // ROOM FOR DEMANDS
  input  logic [TABLE_INDEX_BITS:0]        table_free,
  input  logic [QUEUE_INDEX_BITS:0]        queue_free,

  // NEXT RESPONSE
  input  logic                             response_valid,
  input  logic [ID_BITS-1:0]               response_id,
  input  logic [ADDR_BITS-1:0]             response_addr,
  input  logic                             response_err,
  input  logic [LINE_BITS-1:0]             response_data
);

  // INPUT REGISTERS
  // Each address copy drives one group of comparators in the search.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      demand_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      demand_valid <= host_req_valid && host_req_ready;
      write_valid <= host_wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    demand_id <= host_req_id;
    for (int c = 0; c < COPIES; c++) begin
      demand_addr[c] <= host_req_addr;
      write_addr[c] <= host_wr_addr;
    end
  end

  // DEMAND READY
  // The demand in the input register, the one that may be accepted at this
  // edge and the next one must each find a demand table entry and room in the
  // miss queue. The table's free pick is a register and misses an entry
  // released at its own edge, but that needs no entry in reserve: a demand
  // admitted by this ready allocates two edges later, when the pick has seen
  // every entry that the free count holds now.
  logic [TABLE_INDEX_BITS:0] table_need;
  logic [QUEUE_INDEX_BITS:0] queue_need;

  assign table_need = (TABLE_INDEX_BITS + 1)'(demand_valid) + (TABLE_INDEX_BITS + 1)'(host_req_ready) + 1;
  assign queue_need = (QUEUE_INDEX_BITS + 1)'(demand_valid) + (QUEUE_INDEX_BITS + 1)'(host_req_ready) + 1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_req_ready <= 1'b0;
    end else begin
      host_req_ready <= service && table_free >= table_need && queue_free >= queue_need;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_rsp_valid <= 1'b0;
      host_rsp_err <= 1'b0;
    end else begin
      host_rsp_valid <= response_valid;
      host_rsp_err <= response_valid && response_err;
    end
  end

  always_ff @(posedge clk) begin
    if (response_valid) begin
      host_rsp_id <= response_id;
      host_rsp_addr <= response_addr;
      host_rsp_data <= response_data;
    end
  end

endmodule
