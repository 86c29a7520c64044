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

  localparam int TRACKER_ENTRIES = BUFFER_ENTRIES / 2;
  localparam int FILL_ENTRIES = 4;
  localparam int RESPONSE_ENTRIES = 8;
  localparam int ARB_QUEUE_INDEX_BITS = 3;
  localparam int BUFFER_INDEX_BITS = $clog2(BUFFER_ENTRIES);
  localparam int TRACKER_INDEX_BITS = $clog2(TRACKER_ENTRIES);
  localparam int FILL_INDEX_BITS = $clog2(FILL_ENTRIES);
  localparam int TABLE_INDEX_BITS = $clog2(DEMAND_ENTRIES);
  localparam int RESPONSE_INDEX_BITS = $clog2(RESPONSE_ENTRIES);
  localparam int BUFFER_COPIES = (BUFFER_ENTRIES + 15) / 16;
  localparam int COPIES = BUFFER_COPIES + (TRACKER_ENTRIES + 15) / 16;

  // RESETS, SERVICE AND LINK CLOCK
  logic clk_link;
  logic rst_n;
  logic rst_link_n;
  logic divider_hold;
  logic link_enable;
  logic link_phase;
  logic link_ok;
  logic service;
  logic answers_owed;
  logic link_quiet;

  pf_service u_service (
    .clk          (clk_core),
    .rst_core_n   (rst_core_n),
    .cxl_rst_n    (cxl_rst_n),
    .cxl_link_up  (cxl_link_up),
    .scan_mode    (scan_mode),
    .link_phase   (link_phase),
    .rst_link_n   (rst_link_n),
    .link_quiet   (link_quiet),
    .answers_owed (answers_owed),
    .rst_n        (rst_n),
    .divider_hold (divider_hold),
    .link_enable  (link_enable),
    .link_ok      (link_ok),
    .service      (service)
  );

  pf_link_clock u_link_clock (
    .clk_core     (clk_core),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .divider_hold (divider_hold),
    .link_enable  (link_enable),
    .rst_core_n   (rst_core_n),
    .cxl_rst_n    (cxl_rst_n),
    .cxl_link_up  (cxl_link_up),
    .clk_link     (clk_link),
    .link_phase   (link_phase),
    .rst_link_n   (rst_link_n)
  );

  assign cxl_clk = clk_link;

  // Scan chains are stitched in the layout.
  logic [7:0] unused_scan_in;

  assign scan_out = '0;
  assign unused_scan_in = scan_in;

  // HOST PORT
  logic                                    demand_valid;
  logic [ID_BITS-1:0]                      demand_id;
  logic [COPIES-1:0][ADDR_BITS-1:0]        demand_addr;
  logic                                    write_valid;
  logic [COPIES-1:0][ADDR_BITS-1:0]        write_addr;
  logic [TABLE_INDEX_BITS:0]               table_free;
  logic [ARB_QUEUE_INDEX_BITS:0]           queue_free;
  logic                                    response_valid;
  logic [ID_BITS-1:0]                      response_id;
  logic [ADDR_BITS-1:0]                    response_addr;
  logic                                    response_err;
  logic [LINE_BITS-1:0]                    response_data;

  pf_host_if #(
    .COPIES           (COPIES),
    .QUEUE_INDEX_BITS (ARB_QUEUE_INDEX_BITS)
  ) u_host_if (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .service        (service),
    .host_req_valid (host_req_valid),
    .host_req_ready (host_req_ready),
    .host_req_addr  (host_req_addr),
    .host_req_id    (host_req_id),
    .host_wr_valid  (host_wr_valid),
    .host_wr_addr   (host_wr_addr),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_id    (host_rsp_id),
    .host_rsp_addr  (host_rsp_addr),
    .host_rsp_err   (host_rsp_err),
    .host_rsp_data  (host_rsp_data),
    .demand_valid   (demand_valid),
    .demand_id      (demand_id),
    .demand_addr    (demand_addr),
    .write_valid    (write_valid),
    .write_addr     (write_addr),
    .table_free     (table_free),
    .queue_free     (queue_free),
    .response_valid (response_valid),
    .response_id    (response_id),
    .response_addr  (response_addr),
    .response_err   (response_err),
    .response_data  (response_data)
  );

  // SEARCH AND DECISION
  logic                                     snoop_valid;
  logic [COPIES-1:0][ADDR_BITS-1:0]         snoop_addr;
  logic                                     cfg_enable_q;
  logic [RESERVE_BITS-1:0]                  cfg_demand_reserve_q;
  logic                                     pf_cand_valid;
  logic                                     pf_cand_ready;
  logic [ADDR_BITS-1:0]                     pf_cand_addr;
  logic [HASH_BITS-1:0]                     pf_cand_hash;

  logic [BUFFER_ENTRIES-1:0]                tag_valid;
  logic [BUFFER_ENTRIES-1:0]                tag_pinned;
  logic [BUFFER_ENTRIES-1:0][ADDR_BITS-1:0] tag_addr;
  logic [BUFFER_ENTRIES-1:0][HASH_BITS-1:0] tag_hash;
  logic [BUFFER_ENTRIES-1:0]                alloc_onehot;
  logic [BUFFER_INDEX_BITS-1:0]             alloc_index;
  logic                                     fill_writing;
  logic [TRACKER_ENTRIES-1:0]               fill_tracker;

  logic [TRACKER_ENTRIES-1:0]               entry_valid;
  logic [TRACKER_ENTRIES-1:0]               entry_wait;
  logic [TRACKER_ENTRIES-1:0]               entry_sent;
  logic [TRACKER_ENTRIES-1:0]               entry_fill;
  logic [TRACKER_ENTRIES-1:0]               entry_cancelled;
  logic [TRACKER_ENTRIES-1:0]               entry_attached;
  logic [TRACKER_ENTRIES-1:0][ADDR_BITS-1:0] entry_addr;
  logic [TRACKER_ENTRIES-1:0][HASH_BITS-1:0] entry_hash;
  logic [TRACKER_ENTRIES-1:0][ID_BITS-1:0]  entry_id;
  logic [TRACKER_ENTRIES-1:0][FILL_INDEX_BITS-1:0] entry_slot;
  logic [TRACKER_ENTRIES-1:0]               free_pick;
  logic                                     free_pick_valid;
  logic [TRACKER_INDEX_BITS:0]              tracker_free;

  logic [BUFFER_ENTRIES-1:0]                buffer_cancel;
  logic [BUFFER_ENTRIES-1:0]                buffer_pin;
  logic [TRACKER_ENTRIES-1:0]               tracker_cancel;
  logic [TRACKER_ENTRIES-1:0]               tracker_drop;
  logic [TRACKER_ENTRIES-1:0]               tracker_attach;
  logic [TRACKER_ENTRIES-1:0]               tracker_take;
  logic [TRACKER_ENTRIES-1:0]               tracker_allocate;
  logic [ADDR_BITS-1:0]                     allocate_addr;
  logic [HASH_BITS-1:0]                     allocate_hash;
  logic                                     fill_take;
  logic [FILL_INDEX_BITS-1:0]               fill_take_slot;
  logic                                     miss_valid;
  logic                                     miss_send;

  logic                                     hit_valid_q;
  logic                                     hit_fill_q;
  logic [BUFFER_INDEX_BITS-1:0]             hit_index_q;
  logic [FILL_INDEX_BITS-1:0]               hit_slot_q;
  logic                                     decided_valid_q;
  logic [ID_BITS-1:0]                       decided_id_q;
  logic [ADDR_BITS-1:0]                     decided_addr_q;
  logic                                     decided_prefetched_q;
  logic                                     decided_miss_q;
  logic                                     useful_valid_q;
  logic [HASH_BITS-1:0]                     useful_hash_q;
  logic                                     cancel_event_q;

  pf_lookup #(
    .BUFFER_ENTRIES (BUFFER_ENTRIES),
    .FILL_ENTRIES   (FILL_ENTRIES)
  ) u_lookup (
    .clk                  (clk_core),
    .rst_n                (rst_n),
    .service              (service),
    .demand_valid         (demand_valid),
    .demand_id            (demand_id),
    .demand_addr          (demand_addr),
    .write_valid          (write_valid),
    .write_addr           (write_addr),
    .snoop_valid          (snoop_valid),
    .snoop_addr           (snoop_addr),
    .cfg_enable_q         (cfg_enable_q),
    .pf_cand_valid        (pf_cand_valid),
    .pf_cand_ready        (pf_cand_ready),
    .pf_cand_addr         (pf_cand_addr),
    .pf_cand_hash         (pf_cand_hash),
    .tag_valid            (tag_valid),
    .tag_pinned           (tag_pinned),
    .tag_addr             (tag_addr),
    .tag_hash             (tag_hash),
    .alloc_onehot         (alloc_onehot),
    .alloc_index          (alloc_index),
    .fill_writing         (fill_writing),
    .fill_tracker         (fill_tracker),
    .entry_valid          (entry_valid),
    .entry_wait           (entry_wait),
    .entry_sent           (entry_sent),
    .entry_fill           (entry_fill),
    .entry_cancelled      (entry_cancelled),
    .entry_attached       (entry_attached),
    .entry_addr           (entry_addr),
    .entry_hash           (entry_hash),
    .entry_slot           (entry_slot),
    .free_pick            (free_pick),
    .free_pick_valid      (free_pick_valid),
    .free_count           (tracker_free),
    .buffer_cancel        (buffer_cancel),
    .buffer_pin           (buffer_pin),
    .tracker_cancel       (tracker_cancel),
    .tracker_drop         (tracker_drop),
    .tracker_attach       (tracker_attach),
    .tracker_take         (tracker_take),
    .tracker_allocate     (tracker_allocate),
    .allocate_addr        (allocate_addr),
    .allocate_hash        (allocate_hash),
    .fill_take            (fill_take),
    .fill_take_slot       (fill_take_slot),
    .miss_valid           (miss_valid),
    .miss_send            (miss_send),
    .hit_valid_q          (hit_valid_q),
    .hit_fill_q           (hit_fill_q),
    .hit_index_q          (hit_index_q),
    .hit_slot_q           (hit_slot_q),
    .decided_valid_q      (decided_valid_q),
    .decided_id_q         (decided_id_q),
    .decided_addr_q       (decided_addr_q),
    .decided_prefetched_q (decided_prefetched_q),
    .decided_miss_q       (decided_miss_q),
    .useful_valid_q       (useful_valid_q),
    .useful_hash_q        (useful_hash_q),
    .cancel_event_q       (cancel_event_q)
  );

  // BUFFER
  logic                          fill_push;
  logic [TRACKER_INDEX_BITS-1:0] fill_push_tracker;
  logic [LINE_BITS-1:0]          line_data;
  logic                          fill_room;
  logic [FILL_INDEX_BITS-1:0]    fill_push_slot;
  logic                          hit_busy;
  logic                          hit_next;
  logic                          hit_rsp_valid;
  logic [ID_BITS-1:0]            hit_rsp_id;
  logic [ADDR_BITS-1:0]          hit_rsp_addr;
  logic [LINE_BITS-1:0]          hit_rsp_data;

  pf_buffer #(
    .BUFFER_ENTRIES (BUFFER_ENTRIES),
    .FILL_ENTRIES   (FILL_ENTRIES)
  ) u_buffer (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .service           (service),
    .tag_valid         (tag_valid),
    .tag_pinned        (tag_pinned),
    .tag_addr          (tag_addr),
    .tag_hash          (tag_hash),
    .alloc_onehot      (alloc_onehot),
    .alloc_index       (alloc_index),
    .cancel            (buffer_cancel),
    .pin               (buffer_pin),
    .tracker_cancel    (tracker_cancel),
    .fill_take         (fill_take),
    .fill_take_slot    (fill_take_slot),
    .hit_valid         (hit_valid_q),
    .hit_fill          (hit_fill_q),
    .hit_index         (hit_index_q),
    .hit_slot          (hit_slot_q),
    .demand_pending    (demand_valid),
    .decided_id        (decided_id_q),
    .decided_addr      (decided_addr_q),
    .entry_cancelled   (entry_cancelled),
    .entry_addr        (entry_addr),
    .entry_hash        (entry_hash),
    .fill_push         (fill_push),
    .fill_push_tracker (fill_push_tracker),
    .fill_push_data    (line_data),
    .fill_room         (fill_room),
    .fill_push_slot    (fill_push_slot),
    .fill_writing      (fill_writing),
    .fill_tracker      (fill_tracker),
    .hit_busy          (hit_busy),
    .hit_next          (hit_next),
    .hit_rsp_valid     (hit_rsp_valid),
    .hit_rsp_id        (hit_rsp_id),
    .hit_rsp_addr      (hit_rsp_addr),
    .hit_rsp_data      (hit_rsp_data)
  );

  // TRACKER
  logic [TRACKER_ENTRIES-1:0] prefetch_send;
  logic [TRACKER_ENTRIES-1:0] line_return;
  logic                       line_to_fill;
  logic [TRACKER_ENTRIES-1:0] tracker_answered;

  pf_tracker #(
    .BUFFER_ENTRIES (BUFFER_ENTRIES),
    .FILL_ENTRIES   (FILL_ENTRIES)
  ) u_tracker (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .service         (service),
    .cfg_enable_q    (cfg_enable_q),
    .allocate        (tracker_allocate),
    .allocate_addr   (allocate_addr),
    .allocate_hash   (allocate_hash),
    .send            (prefetch_send),
    .drop            (tracker_drop),
    .attach          (tracker_attach),
    .attach_id       (demand_id),
    .take            (tracker_take),
    .cancel          (tracker_cancel),
    .line_return     (line_return),
    .line_to_fill    (line_to_fill),
    .line_slot       (fill_push_slot),
    .written         (fill_tracker),
    .answered        (tracker_answered),
    .entry_valid     (entry_valid),
    .entry_wait      (entry_wait),
    .entry_sent      (entry_sent),
    .entry_fill      (entry_fill),
    .entry_cancelled (entry_cancelled),
    .entry_attached  (entry_attached),
    .entry_addr      (entry_addr),
    .entry_hash      (entry_hash),
    .entry_id        (entry_id),
    .entry_slot      (entry_slot),
    .free_pick       (free_pick),
    .free_pick_valid (free_pick_valid),
    .free_count      (tracker_free)
  );

  // DEMAND TABLE
  logic [TABLE_INDEX_BITS-1:0] table_index;
  logic                        table_ready;
  logic                        table_release;
  logic [TABLE_INDEX_BITS-1:0] table_release_index;
  logic [TABLE_INDEX_BITS-1:0] table_read_index;
  logic                        table_read_valid;
  logic [ID_BITS-1:0]          table_read_id;
  logic [ADDR_BITS-1:0]        table_read_addr;
  logic [DEMAND_ENTRIES-1:0]   table_valid;

  pf_demand_table u_demand_table (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .allocate       (miss_valid),
    .allocate_id    (demand_id),
    .allocate_addr  (demand_addr[0]),
    .allocate_index (table_index),
    .allocate_ready (table_ready),
    .release_valid  (table_release),
    .release_index  (table_release_index),
    .read_index     (table_read_index),
    .read_valid     (table_read_valid),
    .read_id        (table_read_id),
    .read_addr      (table_read_addr),
    .entry_valid    (table_valid),
    .free_count     (table_free)
  );

  // The demand ready keeps a table entry for every miss in the pipeline.
  // The check waits for the first core reset, since gate-level runs start
  // from random state; the flag feeds nothing else and is removed by
  // synthesis.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset_seen && rst_n && miss_valid) begin
      assert (table_ready);
    end
  end

  // REQUEST CHOICE
  logic                 request_valid;
  logic [ADDR_BITS-1:0] request_addr;
  logic [TAG_BITS-1:0]  request_tag;
  logic [1:0]           credit_return;
  logic                 issued_valid;
  logic [HASH_BITS-1:0] issued_hash;
  logic                 response_backlog;

  pf_request_arb #(
    .BUFFER_ENTRIES (BUFFER_ENTRIES)
  ) u_request_arb (
    .clk                  (clk_core),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .service              (service),
    .cfg_enable_q         (cfg_enable_q),
    .cfg_demand_reserve_q (cfg_demand_reserve_q),
    .miss_push            (miss_valid && miss_send),
    .miss_index           (table_index),
    .miss_addr            (demand_addr[0]),
    .queue_free           (queue_free),
    .prefetch_waiting     (entry_wait & ~entry_cancelled),
    .entry_addr           (entry_addr),
    .entry_hash           (entry_hash),
    .prefetch_send        (prefetch_send),
    .credit_return        (credit_return),
    .response_backlog     (response_backlog),
    .request_valid        (request_valid),
    .request_addr         (request_addr),
    .request_tag          (request_tag),
    .issued_valid         (issued_valid),
    .issued_hash          (issued_hash)
  );

  // GEARBOX
  logic                           line_valid;
  logic [TAG_BITS-1:0]            line_tag;
  logic                           line_err;
  logic [RESPONSE_INDEX_BITS:0]   response_free;
  logic [1:0]                     response_pops;

  pf_gearbox #(
    .COPIES              (COPIES),
    .RESPONSE_INDEX_BITS (RESPONSE_INDEX_BITS)
  ) u_gearbox (
    .clk_core       (clk_core),
    .clk_link       (clk_link),
    .rst_n          (rst_n),
    .rst_link_n     (rst_link_n),
    .link_phase     (link_phase),
    .service        (service),
    .request_valid  (request_valid),
    .request_addr   (request_addr),
    .request_tag    (request_tag),
    .line_valid     (line_valid),
    .line_tag       (line_tag),
    .line_err       (line_err),
    .line_data      (line_data),
    .response_free  (response_free),
    .response_pops  (response_pops),
    .snoop_valid    (snoop_valid),
    .snoop_addr     (snoop_addr),
    .credit_return  (credit_return),
    .cxl_m2s0_valid (cxl_m2s0_valid),
    .cxl_m2s0_addr  (cxl_m2s0_addr),
    .cxl_m2s0_tag   (cxl_m2s0_tag),
    .cxl_m2s1_valid (cxl_m2s1_valid),
    .cxl_m2s1_addr  (cxl_m2s1_addr),
    .cxl_m2s1_tag   (cxl_m2s1_tag),
    .cxl_m2s_credit (cxl_m2s_credit),
    .cxl_s2m0_valid (cxl_s2m0_valid),
    .cxl_s2m0_tag   (cxl_s2m0_tag),
    .cxl_s2m0_err   (cxl_s2m0_err),
    .cxl_s2m0_data  (cxl_s2m0_data),
    .cxl_s2m1_valid (cxl_s2m1_valid),
    .cxl_s2m1_tag   (cxl_s2m1_tag),
    .cxl_s2m1_err   (cxl_s2m1_err),
    .cxl_s2m1_data  (cxl_s2m1_data),
    .cxl_s2m_ready  (cxl_s2m_ready),
    .cxl_snp_valid  (cxl_snp_valid),
    .cxl_snp_addr   (cxl_snp_addr),
    .link_quiet     (link_quiet)
  );

  // RESPONSE
  logic dropped_q;

  pf_response #(
    .BUFFER_ENTRIES   (BUFFER_ENTRIES),
    .RESPONSE_ENTRIES (RESPONSE_ENTRIES)
  ) u_response (
    .clk                 (clk_core),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .service             (service),
    .link_ok             (link_ok),
    .line_valid          (line_valid),
    .line_tag            (line_tag),
    .line_err            (line_err),
    .line_data           (line_data),
    .table_read_index    (table_read_index),
    .table_read_valid    (table_read_valid),
    .table_read_id       (table_read_id),
    .table_read_addr     (table_read_addr),
    .table_valid         (table_valid),
    .table_release       (table_release),
    .table_release_index (table_release_index),
    .entry_sent          (entry_sent),
    .entry_cancelled     (entry_cancelled),
    .entry_attached      (entry_attached),
    .entry_id            (entry_id),
    .entry_addr          (entry_addr),
    .entry_attach        (tracker_attach),
    .attach_id           (demand_id),
    .line_return         (line_return),
    .line_to_fill        (line_to_fill),
    .tracker_answered    (tracker_answered),
    .fill_room           (fill_room),
    .fill_push           (fill_push),
    .fill_push_tracker   (fill_push_tracker),
    .dropped_q           (dropped_q),
    .hit_busy            (hit_busy),
    .hit_later           (hit_valid_q),
    .hit_next            (hit_next),
    .hit_valid           (hit_rsp_valid),
    .hit_id              (hit_rsp_id),
    .hit_addr            (hit_rsp_addr),
    .hit_data            (hit_rsp_data),
    .queue_free          (response_free),
    .queue_pops_ahead    (response_pops),
    .queue_backlog       (response_backlog),
    .answers_owed        (answers_owed),
    .response_valid      (response_valid),
    .response_id         (response_id),
    .response_addr       (response_addr),
    .response_err        (response_err),
    .response_data       (response_data)
  );

  // TRAINER, ISSUER AND SHARED PORTS
  logic                     trig_valid;
  logic [HASH_BITS-1:0]     trig_hash;
  logic [ADDR_BITS-1:0]     trig_addr;
  logic [6:0]               trig_step;
  logic                     cfg_dct_enable_q;
  logic [DEGREE_BITS-1:0]   cfg_degree_max_q;
  logic [1:0]               cfg_confidence_min_q;
  logic                     deg_write_valid;
  logic [HASH_BITS-1:0]     deg_write_hash;
  logic [DEGREE_BITS-1:0]   deg_write_degree;
  logic                     dct_lookup_valid;
  logic [1:0]               dct_lookup_bank;
  logic [DCT_ROW_BITS-1:0]  dct_lookup_row;
  logic [58:0]              dct_lookup_context;
  logic                     dct_learn_valid;
  logic [1:0]               dct_learn_bank;
  logic [DCT_ROW_BITS-1:0]  dct_learn_row;
  logic [58:0]              dct_learn_context;
  logic                     dct_write_valid;
  logic [1:0]               dct_write_bank;
  logic [DCT_ROW_BITS-1:0]  dct_write_row;
  logic [DCT_DATA_BITS-1:0] dct_write_data;
  logic                     dct_done_valid;
  logic [DCT_DATA_BITS-1:0] dct_done_data;
  logic [58:0]              dct_done_context;
  logic                     trainer_dropped;

  pf_trainer u_trainer (
    .clk                  (clk_core),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .train_valid          (decided_valid_q),
    .train_addr           (decided_addr_q),
    .train_id             (decided_id_q),
    .train_hit            (decided_prefetched_q),
    .cfg_dct_enable_q     (cfg_dct_enable_q),
    .cfg_confidence_min_q (cfg_confidence_min_q),
    .trig_valid           (trig_valid),
    .trig_hash            (trig_hash),
    .trig_addr            (trig_addr),
    .trig_step            (trig_step),
    .dct_lookup_valid     (dct_lookup_valid),
    .dct_lookup_bank      (dct_lookup_bank),
    .dct_lookup_row       (dct_lookup_row),
    .dct_lookup_context   (dct_lookup_context),
    .dct_learn_valid      (dct_learn_valid),
    .dct_learn_bank       (dct_learn_bank),
    .dct_learn_row        (dct_learn_row),
    .dct_learn_context    (dct_learn_context),
    .dct_write_valid      (dct_write_valid),
    .dct_write_bank       (dct_write_bank),
    .dct_write_row        (dct_write_row),
    .dct_write_data       (dct_write_data),
    .dct_done_valid       (dct_done_valid),
    .dct_done_data        (dct_done_data),
    .dct_done_context     (dct_done_context),
    .trainer_dropped      (trainer_dropped)
  );

  pf_issuer u_issuer (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .service          (service),
    .cfg_enable_q     (cfg_enable_q),
    .cfg_degree_max_q (cfg_degree_max_q),
    .trig_valid       (trig_valid),
    .trig_hash        (trig_hash),
    .trig_addr        (trig_addr),
    .trig_step        (trig_step),
    .deg_write_valid  (deg_write_valid),
    .deg_write_hash   (deg_write_hash),
    .deg_write_degree (deg_write_degree),
    .pf_cand_valid    (pf_cand_valid),
    .pf_cand_ready    (pf_cand_ready),
    .pf_cand_addr     (pf_cand_addr),
    .pf_cand_hash     (pf_cand_hash)
  );

  pf_shared_if u_shared_if (
    .clk                  (clk_core),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .dct_slot             (dct_slot),
    .dct_req_valid        (dct_req_valid),
    .dct_req_write        (dct_req_write),
    .dct_req_row          (dct_req_row),
    .dct_req_wdata        (dct_req_wdata),
    .dct_rsp_valid        (dct_rsp_valid),
    .dct_rsp_data         (dct_rsp_data),
    .acc_upd_valid        (acc_upd_valid),
    .acc_upd_ready        (acc_upd_ready),
    .acc_upd_hash         (acc_upd_hash),
    .acc_upd_issued       (acc_upd_issued),
    .acc_upd_useful       (acc_upd_useful),
    .deg_upd_valid        (deg_upd_valid),
    .deg_upd_hash         (deg_upd_hash),
    .deg_upd_degree       (deg_upd_degree),
    .cfg_enable           (cfg_enable),
    .cfg_dct_enable       (cfg_dct_enable),
    .cfg_degree_max       (cfg_degree_max),
    .cfg_demand_reserve   (cfg_demand_reserve),
    .cfg_confidence_min   (cfg_confidence_min),
    .stat_demand          (stat_demand),
    .stat_hit             (stat_hit),
    .stat_miss            (stat_miss),
    .stat_pf_issued       (stat_pf_issued),
    .stat_pf_useful       (stat_pf_useful),
    .stat_pf_dropped      (stat_pf_dropped),
    .stat_cancel          (stat_cancel),
    .stat_train_dropped   (stat_train_dropped),
    .stat_error           (stat_error),
    .evt_demand           (decided_valid_q),
    .evt_hit              (decided_prefetched_q),
    .evt_miss             (decided_miss_q),
    .evt_pf_dropped       (dropped_q),
    .evt_cancel           (cancel_event_q),
    .evt_error            (host_rsp_valid && host_rsp_err),
    .evt_pf_issued        (issued_valid),
    .evt_pf_issued_hash   (issued_hash),
    .evt_pf_useful        (useful_valid_q),
    .evt_pf_useful_hash   (useful_hash_q),
    .trainer_dropped      (trainer_dropped),
    .cfg_enable_q         (cfg_enable_q),
    .cfg_dct_enable_q     (cfg_dct_enable_q),
    .cfg_degree_max_q     (cfg_degree_max_q),
    .cfg_demand_reserve_q (cfg_demand_reserve_q),
    .cfg_confidence_min_q (cfg_confidence_min_q),
    .deg_write_valid      (deg_write_valid),
    .deg_write_hash       (deg_write_hash),
    .deg_write_degree     (deg_write_degree),
    .dct_lookup_valid     (dct_lookup_valid),
    .dct_lookup_bank      (dct_lookup_bank),
    .dct_lookup_row       (dct_lookup_row),
    .dct_lookup_context   (dct_lookup_context),
    .dct_learn_valid      (dct_learn_valid),
    .dct_learn_bank       (dct_learn_bank),
    .dct_learn_row        (dct_learn_row),
    .dct_learn_context    (dct_learn_context),
    .dct_write_valid      (dct_write_valid),
    .dct_write_bank       (dct_write_bank),
    .dct_write_row        (dct_write_row),
    .dct_write_data       (dct_write_data),
    .dct_done_valid       (dct_done_valid),
    .dct_done_data        (dct_done_data),
    .dct_done_context     (dct_done_context)
  );

endmodule
