// One channel partition: host demands in on the west, CXL port out on the east.
module pf_channel
  import pf_pkg::*;
#(
  parameter int BUFFER_ENTRIES = CHANNEL_BUFFER_ENTRIES
) (
  // CLOCK, RESET AND TEST
  input  logic                     clk_core,
  input  logic                     rst_core_n,
  input  logic                     scan_en,
  input  logic                     scan_mode,
  input  logic [7:0]               scan_in,
  output logic [7:0]               scan_out,

  // HOST FABRIC
  input  logic                     host_req_valid,
  output logic                     host_req_ready,
  input  logic [ADDR_BITS-1:0]     host_req_addr,
  input  logic [ID_BITS-1:0]       host_req_id,
  input  logic                     host_wr_valid,
  input  logic [ADDR_BITS-1:0]     host_wr_addr,
  output logic                     host_rsp_valid,
  output logic [ID_BITS-1:0]       host_rsp_id,
  output logic [ADDR_BITS-1:0]     host_rsp_addr,
  output logic                     host_rsp_err,
  output logic [LINE_BITS-1:0]     host_rsp_data,

  // CXL PORT
  output logic                     cxl_clk,
  input  logic                     cxl_rst_n,
  input  logic                     cxl_link_up,
  output logic                     cxl_m2s0_valid,
  output logic [ADDR_BITS-1:0]     cxl_m2s0_addr,
  output logic [TAG_BITS-1:0]      cxl_m2s0_tag,
  output logic                     cxl_m2s1_valid,
  output logic [ADDR_BITS-1:0]     cxl_m2s1_addr,
  output logic [TAG_BITS-1:0]      cxl_m2s1_tag,
  input  logic [1:0]               cxl_m2s_credit,
  input  logic                     cxl_s2m0_valid,
  input  logic [TAG_BITS-1:0]      cxl_s2m0_tag,
  input  logic                     cxl_s2m0_err,
  input  logic [LINE_BITS-1:0]     cxl_s2m0_data,
  input  logic                     cxl_s2m1_valid,
  input  logic [TAG_BITS-1:0]      cxl_s2m1_tag,
  input  logic                     cxl_s2m1_err,
  input  logic [LINE_BITS-1:0]     cxl_s2m1_data,
  output logic                     cxl_s2m_ready,
  input  logic                     cxl_snp_valid,
  input  logic [ADDR_BITS-1:0]     cxl_snp_addr,

  // DELTA-CORRELATION TABLE
  input  logic [1:0]               dct_slot,
  output logic                     dct_req_valid,
  output logic                     dct_req_write,
  output logic [DCT_ROW_BITS-1:0]  dct_req_row,
  output logic [DCT_DATA_BITS-1:0] dct_req_wdata,
  input  logic                     dct_rsp_valid,
  input  logic [DCT_DATA_BITS-1:0] dct_rsp_data,

  // ACCURACY AND DEGREE
  output logic                     acc_upd_valid,
  input  logic                     acc_upd_ready,
  output logic [HASH_BITS-1:0]     acc_upd_hash,
  output logic [ACC_COUNT_BITS-1:0] acc_upd_issued,
  output logic [ACC_COUNT_BITS-1:0] acc_upd_useful,
  input  logic                     deg_upd_valid,
  input  logic [HASH_BITS-1:0]     deg_upd_hash,
  input  logic [DEGREE_BITS-1:0]   deg_upd_degree,

  // CONFIGURATION
  input  logic                     cfg_enable,
  input  logic                     cfg_dct_enable,
  input  logic [DEGREE_BITS-1:0]   cfg_degree_max,
  input  logic [RESERVE_BITS-1:0]  cfg_demand_reserve,
  input  logic [1:0]               cfg_confidence_min,

  // STATUS
  output logic                     stat_demand,
  output logic                     stat_hit,
  output logic                     stat_miss,
  output logic                     stat_pf_issued,
  output logic                     stat_pf_useful,
  output logic                     stat_pf_dropped,
  output logic                     stat_cancel,
  output logic                     stat_train_dropped,
  output logic                     stat_error
);

endmodule
