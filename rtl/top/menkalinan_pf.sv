// Menkalinan-PF: four channel partitions around the register, DCT and accuracy band.
module menkalinan_pf
  import pf_pkg::*;
(
  // CLOCK, RESET AND TEST
  input  logic                     clk_core,
  input  logic                     rst_core_n,
  input  logic                     scan_clk,
  input  logic                     scan_en,
  input  logic                     scan_mode,
  input  logic [1:0]               scan_in,
  output logic [1:0]               scan_out,
  input  logic [7:0]               scan0_in,
  output logic [7:0]               scan0_out,
  input  logic [7:0]               scan1_in,
  output logic [7:0]               scan1_out,
  input  logic [7:0]               scan2_in,
  output logic [7:0]               scan2_out,
  input  logic [7:0]               scan3_in,
  output logic [7:0]               scan3_out,

  // AHB-LITE
  output logic                     ahb_clk,
  input  logic                     ahb_hresetn,
  input  logic                     ahb_hsel,
  input  logic [31:0]              ahb_haddr,
  input  logic [1:0]               ahb_htrans,
  input  logic                     ahb_hwrite,
  input  logic [2:0]               ahb_hsize,
  input  logic [2:0]               ahb_hburst,
  input  logic [3:0]               ahb_hprot,
  input  logic [31:0]              ahb_hwdata,
  input  logic                     ahb_hready,
  output logic                     ahb_hreadyout,
  output logic                     ahb_hresp,
  output logic [31:0]              ahb_hrdata,

  // CHANNEL 0 HOST FABRIC
  input  logic                     host0_req_valid,
  output logic                     host0_req_ready,
  input  logic [ADDR_BITS-1:0]     host0_req_addr,
  input  logic [ID_BITS-1:0]       host0_req_id,
  input  logic                     host0_wr_valid,
  input  logic [ADDR_BITS-1:0]     host0_wr_addr,
  output logic                     host0_rsp_valid,
  output logic [ID_BITS-1:0]       host0_rsp_id,
  output logic [ADDR_BITS-1:0]     host0_rsp_addr,
  output logic                     host0_rsp_err,
  output logic [LINE_BITS-1:0]     host0_rsp_data,

  // CHANNEL 0 CXL PORT
  output logic                     cxl0_clk,
  input  logic                     cxl0_rst_n,
  input  logic                     cxl0_link_up,
  output logic                     cxl0_m2s0_valid,
  output logic [ADDR_BITS-1:0]     cxl0_m2s0_addr,
  output logic [TAG_BITS-1:0]      cxl0_m2s0_tag,
  output logic                     cxl0_m2s1_valid,
  output logic [ADDR_BITS-1:0]     cxl0_m2s1_addr,
  output logic [TAG_BITS-1:0]      cxl0_m2s1_tag,
  input  logic [1:0]               cxl0_m2s_credit,
  input  logic                     cxl0_s2m0_valid,
  input  logic [TAG_BITS-1:0]      cxl0_s2m0_tag,
  input  logic                     cxl0_s2m0_err,
  input  logic [LINE_BITS-1:0]     cxl0_s2m0_data,
  input  logic                     cxl0_s2m1_valid,
  input  logic [TAG_BITS-1:0]      cxl0_s2m1_tag,
  input  logic                     cxl0_s2m1_err,
  input  logic [LINE_BITS-1:0]     cxl0_s2m1_data,
  output logic                     cxl0_s2m_ready,
  input  logic                     cxl0_snp_valid,
  input  logic [ADDR_BITS-1:0]     cxl0_snp_addr,

  // CHANNEL 1 HOST FABRIC
  input  logic                     host1_req_valid,
  output logic                     host1_req_ready,
  input  logic [ADDR_BITS-1:0]     host1_req_addr,
  input  logic [ID_BITS-1:0]       host1_req_id,
  input  logic                     host1_wr_valid,
  input  logic [ADDR_BITS-1:0]     host1_wr_addr,
  output logic                     host1_rsp_valid,
  output logic [ID_BITS-1:0]       host1_rsp_id,
  output logic [ADDR_BITS-1:0]     host1_rsp_addr,
  output logic                     host1_rsp_err,
  output logic [LINE_BITS-1:0]     host1_rsp_data,

  // CHANNEL 1 CXL PORT
  output logic                     cxl1_clk,
  input  logic                     cxl1_rst_n,
  input  logic                     cxl1_link_up,
  output logic                     cxl1_m2s0_valid,
  output logic [ADDR_BITS-1:0]     cxl1_m2s0_addr,
  output logic [TAG_BITS-1:0]      cxl1_m2s0_tag,
  output logic                     cxl1_m2s1_valid,
  output logic [ADDR_BITS-1:0]     cxl1_m2s1_addr,
  output logic [TAG_BITS-1:0]      cxl1_m2s1_tag,
  input  logic [1:0]               cxl1_m2s_credit,
  input  logic                     cxl1_s2m0_valid,
  input  logic [TAG_BITS-1:0]      cxl1_s2m0_tag,
  input  logic                     cxl1_s2m0_err,
  input  logic [LINE_BITS-1:0]     cxl1_s2m0_data,
  input  logic                     cxl1_s2m1_valid,
  input  logic [TAG_BITS-1:0]      cxl1_s2m1_tag,
  input  logic                     cxl1_s2m1_err,
  input  logic [LINE_BITS-1:0]     cxl1_s2m1_data,
  output logic                     cxl1_s2m_ready,
  input  logic                     cxl1_snp_valid,
  input  logic [ADDR_BITS-1:0]     cxl1_snp_addr,

  // CHANNEL 2 HOST FABRIC
  input  logic                     host2_req_valid,
  output logic                     host2_req_ready,
  input  logic [ADDR_BITS-1:0]     host2_req_addr,
  input  logic [ID_BITS-1:0]       host2_req_id,
  input  logic                     host2_wr_valid,
  input  logic [ADDR_BITS-1:0]     host2_wr_addr,
  output logic                     host2_rsp_valid,
  output logic [ID_BITS-1:0]       host2_rsp_id,
  output logic [ADDR_BITS-1:0]     host2_rsp_addr,
  output logic                     host2_rsp_err,
  output logic [LINE_BITS-1:0]     host2_rsp_data,

  // CHANNEL 2 CXL PORT
  output logic                     cxl2_clk,
  input  logic                     cxl2_rst_n,
  input  logic                     cxl2_link_up,
  output logic                     cxl2_m2s0_valid,
  output logic [ADDR_BITS-1:0]     cxl2_m2s0_addr,
  output logic [TAG_BITS-1:0]      cxl2_m2s0_tag,
  output logic                     cxl2_m2s1_valid,
  output logic [ADDR_BITS-1:0]     cxl2_m2s1_addr,
  output logic [TAG_BITS-1:0]      cxl2_m2s1_tag,
  input  logic [1:0]               cxl2_m2s_credit,
  input  logic                     cxl2_s2m0_valid,
  input  logic [TAG_BITS-1:0]      cxl2_s2m0_tag,
  input  logic                     cxl2_s2m0_err,
  input  logic [LINE_BITS-1:0]     cxl2_s2m0_data,
  input  logic                     cxl2_s2m1_valid,
  input  logic [TAG_BITS-1:0]      cxl2_s2m1_tag,
  input  logic                     cxl2_s2m1_err,
  input  logic [LINE_BITS-1:0]     cxl2_s2m1_data,
  output logic                     cxl2_s2m_ready,
  input  logic                     cxl2_snp_valid,
  input  logic [ADDR_BITS-1:0]     cxl2_snp_addr,

  // CHANNEL 3 HOST FABRIC
  input  logic                     host3_req_valid,
  output logic                     host3_req_ready,
  input  logic [ADDR_BITS-1:0]     host3_req_addr,
  input  logic [ID_BITS-1:0]       host3_req_id,
  input  logic                     host3_wr_valid,
  input  logic [ADDR_BITS-1:0]     host3_wr_addr,
  output logic                     host3_rsp_valid,
  output logic [ID_BITS-1:0]       host3_rsp_id,
  output logic [ADDR_BITS-1:0]     host3_rsp_addr,
  output logic                     host3_rsp_err,
  output logic [LINE_BITS-1:0]     host3_rsp_data,

  // CHANNEL 3 CXL PORT
  output logic                     cxl3_clk,
  input  logic                     cxl3_rst_n,
  input  logic                     cxl3_link_up,
  output logic                     cxl3_m2s0_valid,
  output logic [ADDR_BITS-1:0]     cxl3_m2s0_addr,
  output logic [TAG_BITS-1:0]      cxl3_m2s0_tag,
  output logic                     cxl3_m2s1_valid,
  output logic [ADDR_BITS-1:0]     cxl3_m2s1_addr,
  output logic [TAG_BITS-1:0]      cxl3_m2s1_tag,
  input  logic [1:0]               cxl3_m2s_credit,
  input  logic                     cxl3_s2m0_valid,
  input  logic [TAG_BITS-1:0]      cxl3_s2m0_tag,
  input  logic                     cxl3_s2m0_err,
  input  logic [LINE_BITS-1:0]     cxl3_s2m0_data,
  input  logic                     cxl3_s2m1_valid,
  input  logic [TAG_BITS-1:0]      cxl3_s2m1_tag,
  input  logic                     cxl3_s2m1_err,
  input  logic [LINE_BITS-1:0]     cxl3_s2m1_data,
  output logic                     cxl3_s2m_ready,
  input  logic                     cxl3_snp_valid,
  input  logic [ADDR_BITS-1:0]     cxl3_snp_addr
);

  // CLOCKS
  logic clk_root;
  logic cfg_clock_divided;
  logic cfg_clock_held;
  logic clk_cfg;

  pf_clock_mux u_core_clock_mux (
    .clk_0   (clk_core),
    .clk_1   (scan_clk),
    .select  (scan_mode),
    .clk_out (clk_root)
  );

  pf_cfg_divider u_cfg_divider (
    .clk            (clk_root),
    .rst_core_n     (rst_core_n),
    .ahb_hresetn    (ahb_hresetn),
    .cfg_clock      (cfg_clock_divided),
    .cfg_clock_held (cfg_clock_held)
  );

  pf_clock_mux u_cfg_clock_mux (
    .clk_0   (cfg_clock_divided),
    .clk_1   (clk_root),
    .select  (scan_mode),
    .clk_out (clk_cfg)
  );

  assign ahb_clk = clk_cfg;

  // RESET AND TEST
  logic core_reset_n;

  pf_reset_sync u_core_reset_sync (
    .clk       (clk_root),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_reset_n)
  );

  assign scan_out = 2'b00;

  // Scan chains are stitched in the layout. The slave takes every burst as
  // single transfers and ignores the protection bits.
  logic [8:0] unused_inputs;
  assign unused_inputs = {scan_in, ahb_hburst, ahb_hprot};

  // SHARED PORTS
  logic [3:0][1:0]                  dct_slot;
  logic [3:0]                       dct_req_valid;
  logic [3:0]                       dct_req_write;
  logic [3:0][DCT_ROW_BITS-1:0]     dct_req_row;
  logic [3:0][DCT_DATA_BITS-1:0]    dct_req_wdata;
  logic [3:0]                       dct_rsp_valid;
  logic [3:0][DCT_DATA_BITS-1:0]    dct_rsp_data;

  logic [3:0]                       acc_upd_valid;
  logic [3:0]                       acc_upd_ready;
  logic [3:0][HASH_BITS-1:0]        acc_upd_hash;
  logic [3:0][ACC_COUNT_BITS-1:0]   acc_upd_issued;
  logic [3:0][ACC_COUNT_BITS-1:0]   acc_upd_useful;
  logic                             deg_upd_valid;
  logic [HASH_BITS-1:0]             deg_upd_hash;
  logic [DEGREE_BITS-1:0]           deg_upd_degree;

  logic [3:0]                       cfg_enable;
  logic [3:0]                       cfg_dct_enable;
  logic [3:0][DEGREE_BITS-1:0]      cfg_degree_max;
  logic [3:0][RESERVE_BITS-1:0]     cfg_demand_reserve;
  logic [3:0][1:0]                  cfg_confidence_min;

  logic [3:0][8:0]                  stat_event;

  // REGISTER FILE
  logic                    reg_enable;
  logic                    reg_dct_enable;
  logic [DEGREE_BITS-1:0]  reg_degree_max;
  logic [DEGREE_BITS-1:0]  reg_degree_initial;
  logic [RESERVE_BITS-1:0] reg_demand_reserve;
  logic [1:0]              reg_confidence_min;
  logic [7:0]              reg_accuracy_raise;
  logic [7:0]              reg_accuracy_lower;
  logic [11:0]             reg_accuracy_window;
  logic                    reg_sweep_request;
  logic                    sweep_busy;
  logic [1:0]              stat_read_channel;
  logic [3:0]              stat_read_event;
  logic [31:0]             stat_read_data;

  pf_ahb_regs u_ahb_regs (
    .clk             (clk_cfg),
    .ahb_hresetn     (ahb_hresetn),
    .clock_held      (cfg_clock_held),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .enable          (reg_enable),
    .dct_enable      (reg_dct_enable),
    .degree_max      (reg_degree_max),
    .degree_initial  (reg_degree_initial),
    .demand_reserve  (reg_demand_reserve),
    .confidence_min  (reg_confidence_min),
    .accuracy_raise  (reg_accuracy_raise),
    .accuracy_lower  (reg_accuracy_lower),
    .accuracy_window (reg_accuracy_window),
    .sweep_request   (reg_sweep_request),
    .sweep_busy      (sweep_busy),
    .stat_channel    (stat_read_channel),
    .stat_event      (stat_read_event),
    .stat_data       (stat_read_data)
  );

  // CONFIGURATION CROSSING
  logic [DEGREE_BITS-1:0] core_degree_max;
  logic [DEGREE_BITS-1:0] core_degree_initial;
  logic [7:0]             core_accuracy_raise;
  logic [7:0]             core_accuracy_lower;
  logic [11:0]            core_accuracy_window;
  logic                   sweep_start;

  pf_cfg_cross u_cfg_cross (
    .clk                  (clk_root),
    .rst_n                (core_reset_n),
    .cfg_clock_held       (cfg_clock_held),
    .enable               (reg_enable),
    .dct_enable           (reg_dct_enable),
    .degree_max           (reg_degree_max),
    .degree_initial       (reg_degree_initial),
    .demand_reserve       (reg_demand_reserve),
    .confidence_min       (reg_confidence_min),
    .accuracy_raise       (reg_accuracy_raise),
    .accuracy_lower       (reg_accuracy_lower),
    .accuracy_window      (reg_accuracy_window),
    .sweep_request        (reg_sweep_request),
    .core_degree_max      (core_degree_max),
    .core_degree_initial  (core_degree_initial),
    .core_accuracy_raise  (core_accuracy_raise),
    .core_accuracy_lower  (core_accuracy_lower),
    .core_accuracy_window (core_accuracy_window),
    .sweep_start          (sweep_start),
    .cfg_enable           (cfg_enable),
    .cfg_dct_enable       (cfg_dct_enable),
    .cfg_degree_max       (cfg_degree_max),
    .cfg_demand_reserve   (cfg_demand_reserve),
    .cfg_confidence_min   (cfg_confidence_min)
  );

  // DELTA-CORRELATION TABLE
  pf_dct u_dct (
    .clk           (clk_root),
    .rst_n         (core_reset_n),
    .dct_slot      (dct_slot),
    .dct_req_valid (dct_req_valid),
    .dct_req_write (dct_req_write),
    .dct_req_row   (dct_req_row),
    .dct_req_wdata (dct_req_wdata),
    .dct_rsp_valid (dct_rsp_valid),
    .dct_rsp_data  (dct_rsp_data)
  );

  // ACCURACY AND DEGREE
  pf_accuracy u_accuracy (
    .clk             (clk_root),
    .rst_n           (core_reset_n),
    .degree_max      (core_degree_max),
    .degree_initial  (core_degree_initial),
    .accuracy_raise  (core_accuracy_raise),
    .accuracy_lower  (core_accuracy_lower),
    .accuracy_window (core_accuracy_window),
    .sweep_start     (sweep_start),
    .sweep_busy      (sweep_busy),
    .acc_upd_valid   (acc_upd_valid),
    .acc_upd_ready   (acc_upd_ready),
    .acc_upd_hash    (acc_upd_hash),
    .acc_upd_issued  (acc_upd_issued),
    .acc_upd_useful  (acc_upd_useful),
    .deg_upd_valid   (deg_upd_valid),
    .deg_upd_hash    (deg_upd_hash),
    .deg_upd_degree  (deg_upd_degree)
  );

  // STATUS COUNTERS
  pf_stat_counters u_stat_counters (
    .clk              (clk_root),
    .rst_n            (core_reset_n),
    .stat_event_pulse (stat_event),
    .read_channel     (stat_read_channel),
    .read_event       (stat_read_event),
    .read_data        (stat_read_data)
  );

  // CHANNEL 0
  pf_channel u_channel0 (
    .clk_core           (clk_root),
    .rst_core_n         (rst_core_n),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan0_in),
    .scan_out           (scan0_out),
    .host_req_valid     (host0_req_valid),
    .host_req_ready     (host0_req_ready),
    .host_req_addr      (host0_req_addr),
    .host_req_id        (host0_req_id),
    .host_wr_valid      (host0_wr_valid),
    .host_wr_addr       (host0_wr_addr),
    .host_rsp_valid     (host0_rsp_valid),
    .host_rsp_id        (host0_rsp_id),
    .host_rsp_addr      (host0_rsp_addr),
    .host_rsp_err       (host0_rsp_err),
    .host_rsp_data      (host0_rsp_data),
    .cxl_clk            (cxl0_clk),
    .cxl_rst_n          (cxl0_rst_n),
    .cxl_link_up        (cxl0_link_up),
    .cxl_m2s0_valid     (cxl0_m2s0_valid),
    .cxl_m2s0_addr      (cxl0_m2s0_addr),
    .cxl_m2s0_tag       (cxl0_m2s0_tag),
    .cxl_m2s1_valid     (cxl0_m2s1_valid),
    .cxl_m2s1_addr      (cxl0_m2s1_addr),
    .cxl_m2s1_tag       (cxl0_m2s1_tag),
    .cxl_m2s_credit     (cxl0_m2s_credit),
    .cxl_s2m0_valid     (cxl0_s2m0_valid),
    .cxl_s2m0_tag       (cxl0_s2m0_tag),
    .cxl_s2m0_err       (cxl0_s2m0_err),
    .cxl_s2m0_data      (cxl0_s2m0_data),
    .cxl_s2m1_valid     (cxl0_s2m1_valid),
    .cxl_s2m1_tag       (cxl0_s2m1_tag),
    .cxl_s2m1_err       (cxl0_s2m1_err),
    .cxl_s2m1_data      (cxl0_s2m1_data),
    .cxl_s2m_ready      (cxl0_s2m_ready),
    .cxl_snp_valid      (cxl0_snp_valid),
    .cxl_snp_addr       (cxl0_snp_addr),
    .dct_slot           (dct_slot[0]),
    .dct_req_valid      (dct_req_valid[0]),
    .dct_req_write      (dct_req_write[0]),
    .dct_req_row        (dct_req_row[0]),
    .dct_req_wdata      (dct_req_wdata[0]),
    .dct_rsp_valid      (dct_rsp_valid[0]),
    .dct_rsp_data       (dct_rsp_data[0]),
    .acc_upd_valid      (acc_upd_valid[0]),
    .acc_upd_ready      (acc_upd_ready[0]),
    .acc_upd_hash       (acc_upd_hash[0]),
    .acc_upd_issued     (acc_upd_issued[0]),
    .acc_upd_useful     (acc_upd_useful[0]),
    .deg_upd_valid      (deg_upd_valid),
    .deg_upd_hash       (deg_upd_hash),
    .deg_upd_degree     (deg_upd_degree),
    .cfg_enable         (cfg_enable[0]),
    .cfg_dct_enable     (cfg_dct_enable[0]),
    .cfg_degree_max     (cfg_degree_max[0]),
    .cfg_demand_reserve (cfg_demand_reserve[0]),
    .cfg_confidence_min (cfg_confidence_min[0]),
    .stat_demand        (stat_event[0][0]),
    .stat_hit           (stat_event[0][1]),
    .stat_miss          (stat_event[0][2]),
    .stat_pf_issued     (stat_event[0][3]),
    .stat_pf_useful     (stat_event[0][4]),
    .stat_pf_dropped    (stat_event[0][5]),
    .stat_cancel        (stat_event[0][6]),
    .stat_train_dropped (stat_event[0][7]),
    .stat_error         (stat_event[0][8])
  );

  // CHANNEL 1
  pf_channel u_channel1 (
    .clk_core           (clk_root),
    .rst_core_n         (rst_core_n),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan1_in),
    .scan_out           (scan1_out),
    .host_req_valid     (host1_req_valid),
    .host_req_ready     (host1_req_ready),
    .host_req_addr      (host1_req_addr),
    .host_req_id        (host1_req_id),
    .host_wr_valid      (host1_wr_valid),
    .host_wr_addr       (host1_wr_addr),
    .host_rsp_valid     (host1_rsp_valid),
    .host_rsp_id        (host1_rsp_id),
    .host_rsp_addr      (host1_rsp_addr),
    .host_rsp_err       (host1_rsp_err),
    .host_rsp_data      (host1_rsp_data),
    .cxl_clk            (cxl1_clk),
    .cxl_rst_n          (cxl1_rst_n),
    .cxl_link_up        (cxl1_link_up),
    .cxl_m2s0_valid     (cxl1_m2s0_valid),
    .cxl_m2s0_addr      (cxl1_m2s0_addr),
    .cxl_m2s0_tag       (cxl1_m2s0_tag),
    .cxl_m2s1_valid     (cxl1_m2s1_valid),
    .cxl_m2s1_addr      (cxl1_m2s1_addr),
    .cxl_m2s1_tag       (cxl1_m2s1_tag),
    .cxl_m2s_credit     (cxl1_m2s_credit),
    .cxl_s2m0_valid     (cxl1_s2m0_valid),
    .cxl_s2m0_tag       (cxl1_s2m0_tag),
    .cxl_s2m0_err       (cxl1_s2m0_err),
    .cxl_s2m0_data      (cxl1_s2m0_data),
    .cxl_s2m1_valid     (cxl1_s2m1_valid),
    .cxl_s2m1_tag       (cxl1_s2m1_tag),
    .cxl_s2m1_err       (cxl1_s2m1_err),
    .cxl_s2m1_data      (cxl1_s2m1_data),
    .cxl_s2m_ready      (cxl1_s2m_ready),
    .cxl_snp_valid      (cxl1_snp_valid),
    .cxl_snp_addr       (cxl1_snp_addr),
    .dct_slot           (dct_slot[1]),
    .dct_req_valid      (dct_req_valid[1]),
    .dct_req_write      (dct_req_write[1]),
    .dct_req_row        (dct_req_row[1]),
    .dct_req_wdata      (dct_req_wdata[1]),
    .dct_rsp_valid      (dct_rsp_valid[1]),
    .dct_rsp_data       (dct_rsp_data[1]),
    .acc_upd_valid      (acc_upd_valid[1]),
    .acc_upd_ready      (acc_upd_ready[1]),
    .acc_upd_hash       (acc_upd_hash[1]),
    .acc_upd_issued     (acc_upd_issued[1]),
    .acc_upd_useful     (acc_upd_useful[1]),
    .deg_upd_valid      (deg_upd_valid),
    .deg_upd_hash       (deg_upd_hash),
    .deg_upd_degree     (deg_upd_degree),
    .cfg_enable         (cfg_enable[1]),
    .cfg_dct_enable     (cfg_dct_enable[1]),
    .cfg_degree_max     (cfg_degree_max[1]),
    .cfg_demand_reserve (cfg_demand_reserve[1]),
    .cfg_confidence_min (cfg_confidence_min[1]),
    .stat_demand        (stat_event[1][0]),
    .stat_hit           (stat_event[1][1]),
    .stat_miss          (stat_event[1][2]),
    .stat_pf_issued     (stat_event[1][3]),
    .stat_pf_useful     (stat_event[1][4]),
    .stat_pf_dropped    (stat_event[1][5]),
    .stat_cancel        (stat_event[1][6]),
    .stat_train_dropped (stat_event[1][7]),
    .stat_error         (stat_event[1][8])
  );

  // CHANNEL 2
  pf_channel u_channel2 (
    .clk_core           (clk_root),
    .rst_core_n         (rst_core_n),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan2_in),
    .scan_out           (scan2_out),
    .host_req_valid     (host2_req_valid),
    .host_req_ready     (host2_req_ready),
    .host_req_addr      (host2_req_addr),
    .host_req_id        (host2_req_id),
    .host_wr_valid      (host2_wr_valid),
    .host_wr_addr       (host2_wr_addr),
    .host_rsp_valid     (host2_rsp_valid),
    .host_rsp_id        (host2_rsp_id),
    .host_rsp_addr      (host2_rsp_addr),
    .host_rsp_err       (host2_rsp_err),
    .host_rsp_data      (host2_rsp_data),
    .cxl_clk            (cxl2_clk),
    .cxl_rst_n          (cxl2_rst_n),
    .cxl_link_up        (cxl2_link_up),
    .cxl_m2s0_valid     (cxl2_m2s0_valid),
    .cxl_m2s0_addr      (cxl2_m2s0_addr),
    .cxl_m2s0_tag       (cxl2_m2s0_tag),
    .cxl_m2s1_valid     (cxl2_m2s1_valid),
    .cxl_m2s1_addr      (cxl2_m2s1_addr),
    .cxl_m2s1_tag       (cxl2_m2s1_tag),
    .cxl_m2s_credit     (cxl2_m2s_credit),
    .cxl_s2m0_valid     (cxl2_s2m0_valid),
    .cxl_s2m0_tag       (cxl2_s2m0_tag),
    .cxl_s2m0_err       (cxl2_s2m0_err),
    .cxl_s2m0_data      (cxl2_s2m0_data),
    .cxl_s2m1_valid     (cxl2_s2m1_valid),
    .cxl_s2m1_tag       (cxl2_s2m1_tag),
    .cxl_s2m1_err       (cxl2_s2m1_err),
    .cxl_s2m1_data      (cxl2_s2m1_data),
    .cxl_s2m_ready      (cxl2_s2m_ready),
    .cxl_snp_valid      (cxl2_snp_valid),
    .cxl_snp_addr       (cxl2_snp_addr),
    .dct_slot           (dct_slot[2]),
    .dct_req_valid      (dct_req_valid[2]),
    .dct_req_write      (dct_req_write[2]),
    .dct_req_row        (dct_req_row[2]),
    .dct_req_wdata      (dct_req_wdata[2]),
    .dct_rsp_valid      (dct_rsp_valid[2]),
    .dct_rsp_data       (dct_rsp_data[2]),
    .acc_upd_valid      (acc_upd_valid[2]),
    .acc_upd_ready      (acc_upd_ready[2]),
    .acc_upd_hash       (acc_upd_hash[2]),
    .acc_upd_issued     (acc_upd_issued[2]),
    .acc_upd_useful     (acc_upd_useful[2]),
    .deg_upd_valid      (deg_upd_valid),
    .deg_upd_hash       (deg_upd_hash),
    .deg_upd_degree     (deg_upd_degree),
    .cfg_enable         (cfg_enable[2]),
    .cfg_dct_enable     (cfg_dct_enable[2]),
    .cfg_degree_max     (cfg_degree_max[2]),
    .cfg_demand_reserve (cfg_demand_reserve[2]),
    .cfg_confidence_min (cfg_confidence_min[2]),
    .stat_demand        (stat_event[2][0]),
    .stat_hit           (stat_event[2][1]),
    .stat_miss          (stat_event[2][2]),
    .stat_pf_issued     (stat_event[2][3]),
    .stat_pf_useful     (stat_event[2][4]),
    .stat_pf_dropped    (stat_event[2][5]),
    .stat_cancel        (stat_event[2][6]),
    .stat_train_dropped (stat_event[2][7]),
    .stat_error         (stat_event[2][8])
  );

  // CHANNEL 3
  pf_channel u_channel3 (
    .clk_core           (clk_root),
    .rst_core_n         (rst_core_n),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan3_in),
    .scan_out           (scan3_out),
    .host_req_valid     (host3_req_valid),
    .host_req_ready     (host3_req_ready),
    .host_req_addr      (host3_req_addr),
    .host_req_id        (host3_req_id),
    .host_wr_valid      (host3_wr_valid),
    .host_wr_addr       (host3_wr_addr),
    .host_rsp_valid     (host3_rsp_valid),
    .host_rsp_id        (host3_rsp_id),
    .host_rsp_addr      (host3_rsp_addr),
    .host_rsp_err       (host3_rsp_err),
    .host_rsp_data      (host3_rsp_data),
    .cxl_clk            (cxl3_clk),
    .cxl_rst_n          (cxl3_rst_n),
    .cxl_link_up        (cxl3_link_up),
    .cxl_m2s0_valid     (cxl3_m2s0_valid),
    .cxl_m2s0_addr      (cxl3_m2s0_addr),
    .cxl_m2s0_tag       (cxl3_m2s0_tag),
    .cxl_m2s1_valid     (cxl3_m2s1_valid),
    .cxl_m2s1_addr      (cxl3_m2s1_addr),
    .cxl_m2s1_tag       (cxl3_m2s1_tag),
    .cxl_m2s_credit     (cxl3_m2s_credit),
    .cxl_s2m0_valid     (cxl3_s2m0_valid),
    .cxl_s2m0_tag       (cxl3_s2m0_tag),
    .cxl_s2m0_err       (cxl3_s2m0_err),
    .cxl_s2m0_data      (cxl3_s2m0_data),
    .cxl_s2m1_valid     (cxl3_s2m1_valid),
    .cxl_s2m1_tag       (cxl3_s2m1_tag),
    .cxl_s2m1_err       (cxl3_s2m1_err),
    .cxl_s2m1_data      (cxl3_s2m1_data),
    .cxl_s2m_ready      (cxl3_s2m_ready),
    .cxl_snp_valid      (cxl3_snp_valid),
    .cxl_snp_addr       (cxl3_snp_addr),
    .dct_slot           (dct_slot[3]),
    .dct_req_valid      (dct_req_valid[3]),
    .dct_req_write      (dct_req_write[3]),
    .dct_req_row        (dct_req_row[3]),
    .dct_req_wdata      (dct_req_wdata[3]),
    .dct_rsp_valid      (dct_rsp_valid[3]),
    .dct_rsp_data       (dct_rsp_data[3]),
    .acc_upd_valid      (acc_upd_valid[3]),
    .acc_upd_ready      (acc_upd_ready[3]),
    .acc_upd_hash       (acc_upd_hash[3]),
    .acc_upd_issued     (acc_upd_issued[3]),
    .acc_upd_useful     (acc_upd_useful[3]),
    .deg_upd_valid      (deg_upd_valid),
    .deg_upd_hash       (deg_upd_hash),
    .deg_upd_degree     (deg_upd_degree),
    .cfg_enable         (cfg_enable[3]),
    .cfg_dct_enable     (cfg_dct_enable[3]),
    .cfg_degree_max     (cfg_degree_max[3]),
    .cfg_demand_reserve (cfg_demand_reserve[3]),
    .cfg_confidence_min (cfg_confidence_min[3]),
    .stat_demand        (stat_event[3][0]),
    .stat_hit           (stat_event[3][1]),
    .stat_miss          (stat_event[3][2]),
    .stat_pf_issued     (stat_event[3][3]),
    .stat_pf_useful     (stat_event[3][4]),
    .stat_pf_dropped    (stat_event[3][5]),
    .stat_cancel        (stat_event[3][6]),
    .stat_train_dropped (stat_event[3][7]),
    .stat_error         (stat_event[3][8])
  );

endmodule
