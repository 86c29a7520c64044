// Testbench of the gated register arrays at the pins of Menkalinan-PF.
module pf_gating_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import pf_pkg::*;
  import pf_line_pkg::*;
  import pf_random_pkg::*;
  import pf_register_pkg::*;
  import pf_gating_pkg::*;
  import pf_check_pkg::fail;
  import pf_check_pkg::note;
  import pf_check_pkg::core_cycle;

  localparam int MINIMUM_RESET_CYCLES = 16;
  localparam int SERVICE_LIMIT_CYCLES = 120;   // reset release to the first accepted demand
  localparam real FEED_NS = 0.3;              // traffic is added after the test steps

  // CLOCKS, RESETS AND TEST
  logic clk_core;
  logic rst_core_n;
  logic scan_clk;
  logic scan_en;
  logic scan_mode;
  logic [1:0] scan_in;
  logic [1:0] scan_out;
  logic [7:0] scan_channel_in [4];
  logic [7:0] scan_channel_out [4];

  // AHB-LITE
  logic ahb_clk;
  logic ahb_hresetn;
  logic ahb_hsel;
  logic [31:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  // HOST FABRIC
  logic host_req_valid [4];
  logic host_req_ready [4];
  logic [ADDR_BITS-1:0] host_req_addr [4];
  logic [ID_BITS-1:0] host_req_id [4];
  logic host_wr_valid [4];
  logic [ADDR_BITS-1:0] host_wr_addr [4];
  logic host_rsp_valid [4];
  logic [ID_BITS-1:0] host_rsp_id [4];
  logic [ADDR_BITS-1:0] host_rsp_addr [4];
  logic host_rsp_err [4];
  logic [LINE_BITS-1:0] host_rsp_data [4];

  // CXL PORTS
  logic cxl_clk [4];
  logic cxl_rst_n [4];
  logic cxl_link_up [4];
  logic cxl_m2s0_valid [4];
  logic [ADDR_BITS-1:0] cxl_m2s0_addr [4];
  logic [TAG_BITS-1:0] cxl_m2s0_tag [4];
  logic cxl_m2s1_valid [4];
  logic [ADDR_BITS-1:0] cxl_m2s1_addr [4];
  logic [TAG_BITS-1:0] cxl_m2s1_tag [4];
  logic [1:0] cxl_m2s_credit [4];
  logic cxl_s2m0_valid [4];
  logic [TAG_BITS-1:0] cxl_s2m0_tag [4];
  logic cxl_s2m0_err [4];
  logic [LINE_BITS-1:0] cxl_s2m0_data [4];
  logic cxl_s2m1_valid [4];
  logic [TAG_BITS-1:0] cxl_s2m1_tag [4];
  logic cxl_s2m1_err [4];
  logic [LINE_BITS-1:0] cxl_s2m1_data [4];
  logic cxl_s2m_ready [4];
  logic cxl_snp_valid [4];
  logic [ADDR_BITS-1:0] cxl_snp_addr [4];

  string test;
  int seed;
  pf_random random;

  // A single slave on the bus, so its own hreadyout is the bus hready.
  assign ahb_hready = ahb_hreadyout;

  menkalinan_pf dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .scan_clk        (scan_clk),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .scan0_in       (scan_channel_in[0]),
    .scan0_out      (scan_channel_out[0]),
    .scan1_in       (scan_channel_in[1]),
    .scan1_out      (scan_channel_out[1]),
    .scan2_in       (scan_channel_in[2]),
    .scan2_out      (scan_channel_out[2]),
    .scan3_in       (scan_channel_in[3]),
    .scan3_out      (scan_channel_out[3]),
    .ahb_clk         (ahb_clk),
    .ahb_hresetn     (ahb_hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .host0_req_valid (host_req_valid[0]),
    .host0_req_ready (host_req_ready[0]),
    .host0_req_addr  (host_req_addr[0]),
    .host0_req_id    (host_req_id[0]),
    .host0_wr_valid  (host_wr_valid[0]),
    .host0_wr_addr   (host_wr_addr[0]),
    .host0_rsp_valid (host_rsp_valid[0]),
    .host0_rsp_id    (host_rsp_id[0]),
    .host0_rsp_addr  (host_rsp_addr[0]),
    .host0_rsp_err   (host_rsp_err[0]),
    .host0_rsp_data  (host_rsp_data[0]),
    .cxl0_clk        (cxl_clk[0]),
    .cxl0_rst_n      (cxl_rst_n[0]),
    .cxl0_link_up    (cxl_link_up[0]),
    .cxl0_m2s0_valid (cxl_m2s0_valid[0]),
    .cxl0_m2s0_addr  (cxl_m2s0_addr[0]),
    .cxl0_m2s0_tag   (cxl_m2s0_tag[0]),
    .cxl0_m2s1_valid (cxl_m2s1_valid[0]),
    .cxl0_m2s1_addr  (cxl_m2s1_addr[0]),
    .cxl0_m2s1_tag   (cxl_m2s1_tag[0]),
    .cxl0_m2s_credit (cxl_m2s_credit[0]),
    .cxl0_s2m0_valid (cxl_s2m0_valid[0]),
    .cxl0_s2m0_tag   (cxl_s2m0_tag[0]),
    .cxl0_s2m0_err   (cxl_s2m0_err[0]),
    .cxl0_s2m0_data  (cxl_s2m0_data[0]),
    .cxl0_s2m1_valid (cxl_s2m1_valid[0]),
    .cxl0_s2m1_tag   (cxl_s2m1_tag[0]),
    .cxl0_s2m1_err   (cxl_s2m1_err[0]),
    .cxl0_s2m1_data  (cxl_s2m1_data[0]),
    .cxl0_s2m_ready  (cxl_s2m_ready[0]),
    .cxl0_snp_valid  (cxl_snp_valid[0]),
    .cxl0_snp_addr   (cxl_snp_addr[0]),
    .host1_req_valid (host_req_valid[1]),
    .host1_req_ready (host_req_ready[1]),
    .host1_req_addr  (host_req_addr[1]),
    .host1_req_id    (host_req_id[1]),
    .host1_wr_valid  (host_wr_valid[1]),
    .host1_wr_addr   (host_wr_addr[1]),
    .host1_rsp_valid (host_rsp_valid[1]),
    .host1_rsp_id    (host_rsp_id[1]),
    .host1_rsp_addr  (host_rsp_addr[1]),
    .host1_rsp_err   (host_rsp_err[1]),
    .host1_rsp_data  (host_rsp_data[1]),
    .cxl1_clk        (cxl_clk[1]),
    .cxl1_rst_n      (cxl_rst_n[1]),
    .cxl1_link_up    (cxl_link_up[1]),
    .cxl1_m2s0_valid (cxl_m2s0_valid[1]),
    .cxl1_m2s0_addr  (cxl_m2s0_addr[1]),
    .cxl1_m2s0_tag   (cxl_m2s0_tag[1]),
    .cxl1_m2s1_valid (cxl_m2s1_valid[1]),
    .cxl1_m2s1_addr  (cxl_m2s1_addr[1]),
    .cxl1_m2s1_tag   (cxl_m2s1_tag[1]),
    .cxl1_m2s_credit (cxl_m2s_credit[1]),
    .cxl1_s2m0_valid (cxl_s2m0_valid[1]),
    .cxl1_s2m0_tag   (cxl_s2m0_tag[1]),
    .cxl1_s2m0_err   (cxl_s2m0_err[1]),
    .cxl1_s2m0_data  (cxl_s2m0_data[1]),
    .cxl1_s2m1_valid (cxl_s2m1_valid[1]),
    .cxl1_s2m1_tag   (cxl_s2m1_tag[1]),
    .cxl1_s2m1_err   (cxl_s2m1_err[1]),
    .cxl1_s2m1_data  (cxl_s2m1_data[1]),
    .cxl1_s2m_ready  (cxl_s2m_ready[1]),
    .cxl1_snp_valid  (cxl_snp_valid[1]),
    .cxl1_snp_addr   (cxl_snp_addr[1]),
    .host2_req_valid (host_req_valid[2]),
    .host2_req_ready (host_req_ready[2]),
    .host2_req_addr  (host_req_addr[2]),
    .host2_req_id    (host_req_id[2]),
    .host2_wr_valid  (host_wr_valid[2]),
    .host2_wr_addr   (host_wr_addr[2]),
    .host2_rsp_valid (host_rsp_valid[2]),
    .host2_rsp_id    (host_rsp_id[2]),
    .host2_rsp_addr  (host_rsp_addr[2]),
    .host2_rsp_err   (host_rsp_err[2]),
    .host2_rsp_data  (host_rsp_data[2]),
    .cxl2_clk        (cxl_clk[2]),
    .cxl2_rst_n      (cxl_rst_n[2]),
    .cxl2_link_up    (cxl_link_up[2]),
    .cxl2_m2s0_valid (cxl_m2s0_valid[2]),
    .cxl2_m2s0_addr  (cxl_m2s0_addr[2]),
    .cxl2_m2s0_tag   (cxl_m2s0_tag[2]),
    .cxl2_m2s1_valid (cxl_m2s1_valid[2]),
    .cxl2_m2s1_addr  (cxl_m2s1_addr[2]),
    .cxl2_m2s1_tag   (cxl_m2s1_tag[2]),
    .cxl2_m2s_credit (cxl_m2s_credit[2]),
    .cxl2_s2m0_valid (cxl_s2m0_valid[2]),
    .cxl2_s2m0_tag   (cxl_s2m0_tag[2]),
    .cxl2_s2m0_err   (cxl_s2m0_err[2]),
    .cxl2_s2m0_data  (cxl_s2m0_data[2]),
    .cxl2_s2m1_valid (cxl_s2m1_valid[2]),
    .cxl2_s2m1_tag   (cxl_s2m1_tag[2]),
    .cxl2_s2m1_err   (cxl_s2m1_err[2]),
    .cxl2_s2m1_data  (cxl_s2m1_data[2]),
    .cxl2_s2m_ready  (cxl_s2m_ready[2]),
    .cxl2_snp_valid  (cxl_snp_valid[2]),
    .cxl2_snp_addr   (cxl_snp_addr[2]),
    .host3_req_valid (host_req_valid[3]),
    .host3_req_ready (host_req_ready[3]),
    .host3_req_addr  (host_req_addr[3]),
    .host3_req_id    (host_req_id[3]),
    .host3_wr_valid  (host_wr_valid[3]),
    .host3_wr_addr   (host_wr_addr[3]),
    .host3_rsp_valid (host_rsp_valid[3]),
    .host3_rsp_id    (host_rsp_id[3]),
    .host3_rsp_addr  (host_rsp_addr[3]),
    .host3_rsp_err   (host_rsp_err[3]),
    .host3_rsp_data  (host_rsp_data[3]),
    .cxl3_clk        (cxl_clk[3]),
    .cxl3_rst_n      (cxl_rst_n[3]),
    .cxl3_link_up    (cxl_link_up[3]),
    .cxl3_m2s0_valid (cxl_m2s0_valid[3]),
    .cxl3_m2s0_addr  (cxl_m2s0_addr[3]),
    .cxl3_m2s0_tag   (cxl_m2s0_tag[3]),
    .cxl3_m2s1_valid (cxl_m2s1_valid[3]),
    .cxl3_m2s1_addr  (cxl_m2s1_addr[3]),
    .cxl3_m2s1_tag   (cxl_m2s1_tag[3]),
    .cxl3_m2s_credit (cxl_m2s_credit[3]),
    .cxl3_s2m0_valid (cxl_s2m0_valid[3]),
    .cxl3_s2m0_tag   (cxl_s2m0_tag[3]),
    .cxl3_s2m0_err   (cxl_s2m0_err[3]),
    .cxl3_s2m0_data  (cxl_s2m0_data[3]),
    .cxl3_s2m1_valid (cxl_s2m1_valid[3]),
    .cxl3_s2m1_tag   (cxl_s2m1_tag[3]),
    .cxl3_s2m1_err   (cxl_s2m1_err[3]),
    .cxl3_s2m1_data  (cxl_s2m1_data[3]),
    .cxl3_s2m_ready  (cxl_s2m_ready[3]),
    .cxl3_snp_valid  (cxl_snp_valid[3]),
    .cxl3_snp_addr   (cxl_snp_addr[3])
  );


  for (genvar n = 0; n < 4; n++) begin : g_channel
    pf_gating_host #(.CHANNEL(n)) u_host (
      .clk       (clk_core),
      .req_valid (host_req_valid[n]),
      .req_ready (host_req_ready[n]),
      .req_addr  (host_req_addr[n]),
      .req_id    (host_req_id[n]),
      .wr_valid  (host_wr_valid[n]),
      .wr_addr   (host_wr_addr[n]),
      .rsp_valid (host_rsp_valid[n]),
      .rsp_id    (host_rsp_id[n]),
      .rsp_addr  (host_rsp_addr[n]),
      .rsp_err   (host_rsp_err[n]),
      .rsp_data  (host_rsp_data[n])
    );

    pf_gating_port #(.CHANNEL(n)) u_port (
      .cxl_clk     (cxl_clk[n]),
      .cxl_rst_n   (cxl_rst_n[n]),
      .cxl_link_up (cxl_link_up[n]),
      .m2s0_valid  (cxl_m2s0_valid[n]),
      .m2s0_addr   (cxl_m2s0_addr[n]),
      .m2s0_tag    (cxl_m2s0_tag[n]),
      .m2s1_valid  (cxl_m2s1_valid[n]),
      .m2s1_addr   (cxl_m2s1_addr[n]),
      .m2s1_tag    (cxl_m2s1_tag[n]),
      .m2s_credit  (cxl_m2s_credit[n]),
      .s2m0_valid  (cxl_s2m0_valid[n]),
      .s2m0_tag    (cxl_s2m0_tag[n]),
      .s2m0_err    (cxl_s2m0_err[n]),
      .s2m0_data   (cxl_s2m0_data[n]),
      .s2m1_valid  (cxl_s2m1_valid[n]),
      .s2m1_tag    (cxl_s2m1_tag[n]),
      .s2m1_err    (cxl_s2m1_err[n]),
      .s2m1_data   (cxl_s2m1_data[n]),
      .s2m_ready   (cxl_s2m_ready[n]),
      .snp_valid   (cxl_snp_valid[n]),
      .snp_addr    (cxl_snp_addr[n])
    );
  end

  // CORE CLOCK AND CYCLE COUNT
  initial begin
    real period_ns;
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.833;
    period_ps = int'(period_ns * 1000.0);
    clk_core = 1'b0;
    forever begin
      #((period_ps - period_ps / 2) / 1000.0) clk_core = 1'b1;
      #((period_ps / 2) / 1000.0) clk_core = 1'b0;
    end
  end

  always @(posedge clk_core) core_cycle++;

  // STEPS
  task automatic step();
    @(posedge clk_core);
    #(TEST_NS);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) step();
  endtask

  // The test step of the next rising edge of the channel's link clock.
  task automatic wait_link_edge(int n);
    logic previous = cxl_clk[n];
    for (int guard = 0; guard < 64; guard++) begin
      step();
      if (cxl_clk[n] === 1'b1 && previous === 1'b0) return;
      previous = cxl_clk[n];
    end
    fail($sformatf("cxl%0d_clk is not running", n));
  endtask

  function automatic bit idle(int n);
    return channels[n].queue_address.size() == 0 && !channels[n].holding;
  endfunction

  task automatic wait_drained(int n, int limit);
    for (int count = 0; count < limit; count++) begin
      if (idle(n) && channels[n].owed() == 0) return;
      step();
    end
    fail($sformatf("channel %0d still owes %0d answers after %0d cycles", n, channels[n].owed(), limit));
  endtask

  // The channel must take the demand that the host holds within the limit.
  task automatic wait_service(int n, longint released);
    longint accepted_before = channels[n].accepted;
    if (idle(n)) channels[n].push(next_scattered(n), 10'h3FF);
    while (channels[n].accepted == accepted_before) begin
      if (core_cycle - released > SERVICE_LIMIT_CYCLES + channels[n].owed()) begin
        fail($sformatf("channel %0d accepted no demand in %0d cycles after its reset ended", n, core_cycle - released));
        return;
      end
      step();
    end
  endtask

  // AHB-LITE TRANSFERS
  task automatic ahb_step();
    @(posedge ahb_clk);
    #(TEST_NS);
  endtask

  // A transfer starts at the current step, which must follow an ahb_clk edge.
  task automatic ahb_transfer(logic [11:0] offset, bit write, logic [31:0] wdata, output logic [31:0] rdata);
    ahb_hsel = 1'b1;
    ahb_haddr = {20'h0, offset};
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'b010;
    ahb_step();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? wdata : 32'h0;
    rdata = ahb_hrdata;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail($sformatf("AHB %s of 0x%03h: hreadyout %b hresp %b", write ? "write" : "read", offset, ahb_hreadyout, ahb_hresp));
    ahb_step();
  endtask

  task automatic ahb_write(logic [11:0] offset, logic [31:0] value);
    logic [31:0] unused;
    ahb_step();
    ahb_transfer(offset, 1'b1, value, unused);
  endtask

  task automatic ahb_check(logic [11:0] offset, logic [31:0] expected);
    logic [31:0] value;
    ahb_transfer(offset, 1'b0, 32'h0, value);
    if (value !== expected) fail($sformatf("AHB read of 0x%03h gave 0x%08h, expected 0x%08h", offset, value, expected));
  endtask

  task automatic enable_prefetching();
    logic [31:0] value;
    int guard = 0;
    ahb_write(CONTROL_OFFSET, 32'h3);
    for (int n = 0; n < 4; n++) channels[n].prefetch_banned_from = -1;
    do begin
      ahb_transfer(SWEEP_OFFSET, 1'b0, 32'h0, value);
      guard++;
    end while (value[0] !== 1'b0 && guard < 200);
    if (value[0] !== 1'b0) fail("degree sweep still busy");
    ahb_check(CONTROL_OFFSET, 32'h3);
  endtask

  // POWER-ON
  // Every reset asserted together for the minimum length, then the core and
  // link resets released together and the configuration reset two clk_cfg
  // edges later.
  task automatic power_on();
    longint released;
    pf_check_pkg::checking = 0;
    rst_core_n = 1'b0;
    ahb_hresetn = 1'b0;
    for (int n = 0; n < 4; n++) begin
      cxl_rst_n[n] = 1'b0;
      cxl_link_up[n] = 1'b1;
    end
    wait_cycles(MINIMUM_RESET_CYCLES + 4);
    rst_core_n = 1'b1;
    for (int n = 0; n < 4; n++) begin
      cxl_rst_n[n] = 1'b1;
      channels[n].core_reset = 0;
      channels[n].link_reset = 0;
      channels[n].link_down = 0;
      channels[n].reset_owed = 0;
      channels[n].update_status();
      channels[n].prefetch_banned_from = 0;
    end
    released = core_cycle;
    pf_check_pkg::checking = 1;
    ahb_step();
    ahb_step();
    ahb_hresetn = 1'b1;
    for (int n = 0; n < 4; n++) begin
      while (host_req_ready[n] !== 1'b1) begin
        if (core_cycle - released > SERVICE_LIMIT_CYCLES) begin
          fail($sformatf("channel %0d not in service %0d cycles after power-on", n, core_cycle - released));
          break;
        end
        step();
      end
    end
  endtask

  // RESET PINS
  task automatic assert_core_reset();
    rst_core_n = 1'b0;
    for (int n = 0; n < 4; n++) channels[n].set_core_reset(1);
  endtask

  task automatic release_core_reset();
    rst_core_n = 1'b1;
    for (int n = 0; n < 4; n++) channels[n].set_core_reset(0);
  endtask

  task automatic set_link_reset(int n, bit asserted);
    cxl_rst_n[n] = !asserted;
    channels[n].set_link_reset(asserted);
  endtask

  task automatic set_link_down(int n, bit down);
    cxl_link_up[n] = !down;
    channels[n].set_link_down(down);
  endtask

  // TRAFFIC
  // Demands in 60% of cycles while on, so that prefetches find link slots:
  // a quarter of them scattered lines, the rest from four stride-1 streams
  // with a requester ID each.
  bit traffic_on [4];
  int offer_per_mille = 600;
  int scattered_per_mille = 250;
  int unsigned scattered_count [4];
  int unsigned page_count [4];
  line_address_t stream_line [4][4];
  logic [1:0] epoch;

  function automatic line_address_t next_scattered(int n);
    scattered_count[n]++;
    return scattered_line(n, 100000 * seed + scattered_count[n]);
  endfunction

  always @(posedge clk_core) begin
    #(FEED_NS);
    for (int n = 0; n < 4; n++) begin
      if (traffic_on[n] && channels[n].queue_address.size() == 0 && random.chance(offer_per_mille)) begin
        if (random.chance(scattered_per_mille)) begin
          channels[n].push(next_scattered(n), {epoch, 8'(scattered_count[n])});
        end else begin
          int stream;
          stream = random.range(0, 3);
          if (stream_line[n][stream][5:0] == 6'd63 || stream_line[n][stream] == '0) begin
            page_count[n]++;
            stream_line[n][stream] = stream_page(n, 1000 * seed + page_count[n]);
          end else begin
            stream_line[n][stream]++;
          end
          channels[n].push(stream_line[n][stream], {epoch, 4'hE, 2'(n), 2'(stream)});
        end
      end
    end
  end

  task automatic drain(int limit);
    int waited = 0;
    for (int n = 0; n < 4; n++) traffic_on[n] = 0;
    forever begin
      int busy = 0;
      for (int n = 0; n < 4; n++) busy += channels[n].owed() + (idle(n) ? 0 : 1);
      if (busy == 0) break;
      if (waited++ > limit) begin
        for (int n = 0; n < 4; n++) channels[n].report_open();
        break;
      end
      step();
    end
    wait_cycles(8);
  endtask

  task automatic finish_run();
    int worst_miss = 0;
    int worst_hit = 0;
    drain(1500);
    for (int n = 0; n < 4; n++) begin
      channels[n].summary();
      if (channels[n].worst_miss > worst_miss) worst_miss = channels[n].worst_miss;
      if (channels[n].worst_hit > worst_hit) worst_hit = channels[n].worst_hit;
    end
    if (worst_miss > 0) $display("FIGURE miss_latency_cycles %0d", worst_miss);
    if (worst_hit > 0) $display("FIGURE hit_latency_cycles %0d", worst_hit);
    $display("run %s seed %0d: %0d core cycles, %0d failures", test, seed, core_cycle, pf_check_pkg::failures);
    if (pf_check_pkg::failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", pf_check_pkg::failures);
    $finish;
  endtask

  // BACK-TO-BACK MISSES
  // Prefetching is off after power-on, so every demand is a miss. Each
  // channel gets 1,000 lines with distinct IDs at one per cycle, with round
  // trips that keep between 10 and 60 demand table entries busy.
  task automatic run_misses();
    longint first [4];
    power_on();
    ports[0].latency_min = 6;
    ports[0].latency_max = 14;
    ports[1].latency_min = 16;
    ports[1].latency_max = 24;
    ports[2].latency_min = 8;
    ports[2].latency_max = 8;
    ports[3].latency_min = 6;
    ports[3].latency_max = 20;
    ports[3].error_per_mille = 30;
    for (int n = 0; n < 4; n++) begin
      for (int index = 0; index < 1000; index++) channels[n].push(next_scattered(n), 10'(index));
      first[n] = core_cycle + 2;
    end
    for (int n = 0; n < 4; n++) wait_drained(n, 1500);

    // The port answers within 28 link cycles, so the full rate must hold.
    for (int n = 0; n < 4; n++) begin
      longint last = 0;
      foreach (channels[n].demands[address]) if (channels[n].demands[address].accepted > last) last = channels[n].demands[address].accepted;
      note($sformatf("channel %0d accepted 1000 demands in %0d cycles", n, last - first[n] + 1));
      if (last - first[n] + 1 > 1010) fail($sformatf("channel %0d took %0d cycles for 1000 demands", n, last - first[n] + 1));
    end
  endtask

  // DEEP DEMAND TABLE
  // Prefetching is off, so every demand is a miss. The port returns each
  // credit at the link edge that takes the request and answers after a round
  // trip of 28 link cycles or more, so one demand per cycle fills the demand
  // table. Every demand tag must be used, and every response is checked
  // against its own demand.
  task automatic run_deep();
    longint first [4];
    power_on();
    ports[0].latency_min = 29;
    ports[0].latency_max = 29;
    ports[1].latency_min = 29;
    ports[1].latency_max = 34;
    ports[2].latency_min = 32;
    ports[2].latency_max = 40;
    ports[3].latency_min = 36;
    ports[3].latency_max = 48;
    for (int n = 0; n < 4; n++) begin
      ports[n].credit_min = 0;
      ports[n].credit_max = 0;
      for (int index = 0; index < 1000; index++) channels[n].push(next_scattered(n), 10'(index));
      first[n] = core_cycle + 2;
    end
    for (int n = 0; n < 4; n++) wait_drained(n, 3000);

    for (int n = 0; n < 4; n++) begin
      longint last = 0;
      string unused = channels[n].unused_tags();
      foreach (channels[n].demands[address]) if (channels[n].demands[address].accepted > last) last = channels[n].demands[address].accepted;
      note($sformatf("channel %0d accepted 1000 demands in %0d cycles with round trips of %0d to %0d link cycles", n, last - first[n] + 1,
                     ports[n].latency_min - 1, ports[n].latency_max - 1));
      if (unused != "") fail($sformatf("channel %0d never used demand tags%s", n, unused));
    end
  endtask

  // CANCEL OF WAITING PREFETCHES
  // The port holds back credits so that the channel keeps 8 or 9, which
  // leaves no more than the demand reserve after a prefetch, and the
  // prefetches of two trained streams wait in the tracker. The host then
  // writes lines 2 to 9 of one stream's page, one per cycle, starting from
  // 12 cycles before the port returns the credits to 6 cycles after. No
  // prefetch of a written line may leave once the write has met it, and the
  // other stream's prefetches must leave, but only after the return.
  localparam int HELD_CREDITS = 8;            // reset value of the demand reserve

  // A prefetch issued after the write is a new one and may go out. The
  // writes therefore start well after the last candidate of the stream
  // demands has been issued, which takes about 6 cycles.
  localparam int ISSUE_QUIET_CYCLES = 12;

  int cancel_trials [4];

  task automatic cancel_trial(int n, int write_lead, bit written_second, int held);
    line_address_t pages [2];                 // the written stream, then the kept one
    logic [ID_BITS-1:0] ids [2];
    longint released;
    line_address_t kept [$];
    cancel_trials[n]++;

    // Credits down to the reserve
    ports[n].credit_cap = held;
    for (int index = 0; index < REQUEST_CREDITS - held; index++) channels[n].push(next_scattered(n), 10'(10'h300 + index));
    wait_drained(n, 300);

    // Two streams, one demand per cycle
    for (int stream = 0; stream < 2; stream++) begin
      page_count[n]++;
      pages[stream] = stream_page(n, 1000 * seed + page_count[n]);
      ids[stream] = 10'(10'h100 + 2 * cancel_trials[n] + stream);
    end
    for (int offset = 0; offset < 6; offset++) begin
      channels[n].push(pages[written_second] + 46'(offset), ids[written_second]);
      step();
      channels[n].push(pages[!written_second] + 46'(offset), ids[!written_second]);
      step();
    end
    wait_cycles(ISSUE_QUIET_CYCLES);

    // Writes and credit return
    if (write_lead > 0) begin
      for (int offset = 2; offset < 10; offset++) channels[n].write_queue.push_back(pages[0] + 46'(offset));
      wait_cycles(write_lead);
    end
    released = core_cycle;
    ports[n].credit_cap = -1;
    if (write_lead <= 0) begin
      wait_cycles(-write_lead);
      for (int offset = 2; offset < 10; offset++) channels[n].write_queue.push_back(pages[0] + 46'(offset));
    end
    wait_cycles(60);
    wait_drained(n, 300);

    if (channels[n].page_prefetches.exists(pages[1][45:6])) kept = channels[n].page_prefetches[pages[1][45:6]];
    if (kept.size() == 0)
      fail($sformatf("channel %0d trial %0d: no prefetch of the unwritten stream left after the credits returned", n, cancel_trials[n]));
    foreach (kept[index]) begin
      if (channels[n].prefetch_sent[kept[index]] < released)
        fail($sformatf("channel %0d prefetch of line 0x%012h left at %0d with the credits held at the demand reserve until %0d",
                       n, kept[index], channels[n].prefetch_sent[kept[index]], released));
    end
  endtask

  task automatic cancel_trials_of(int n);
    cancel_trial(n, 12, 0, HELD_CREDITS);
    for (int index = 0; index < 9; index++) begin
      for (int held = HELD_CREDITS; held <= HELD_CREDITS + 1; held++) cancel_trial(n, (index + 2 * n) % 9 - 6, 1, held);
    end
    cancel_trial(n, 6, 1, HELD_CREDITS + 1);
  endtask

  task automatic run_cancel_wait();
    power_on();
    enable_prefetching();
    for (int n = 0; n < 4; n++) begin
      ports[n].latency_min = 6;
      ports[n].latency_max = 8;
    end
    fork
      cancel_trials_of(0);
      cancel_trials_of(1);
      cancel_trials_of(2);
      cancel_trials_of(3);
    join

    // Every trial's writes must have cancelled a waiting, sent or buffered prefetch.
    for (int n = 0; n < 4; n++) begin
      logic [31:0] value;
      ahb_step();
      ahb_transfer(stat_offset(n, STAT_CANCEL), 1'b0, 32'h0, value);
      note($sformatf("channel %0d: %0d cancels in %0d trials, %0d prefetches launched just after the write of their line", n, value, cancel_trials[n], channels[n].late_prefetches));
      if (value < 32'(cancel_trials[n])) fail($sformatf("channel %0d counted %0d cancels in %0d trials", n, value, cancel_trials[n]));
    end
  endtask

  // RESPONSE QUEUE BYPASS
  // A lone demand line finds the response queue empty and must leave at
  // once. Pairs of lines follow, which may meet in one link cycle.
  task automatic lone_lines(int n);
    for (int index = 0; index < 12; index++) begin
      ports[n].latency_min = 6 + (index + n) % 5;
      ports[n].latency_max = ports[n].latency_min;
      channels[n].mark_isolated = 1;
      channels[n].push(next_scattered(n), 10'(10'h300 + index));
      wait_cycles(3);
      channels[n].mark_isolated = 0;
      wait_cycles(40 + index % 3);
    end
    for (int index = 0; index < 8; index++) begin
      ports[n].latency_min = 7 + index % 3;
      ports[n].latency_max = ports[n].latency_min;
      channels[n].push(next_scattered(n), 10'(10'h320 + 2 * index));
      channels[n].push(next_scattered(n), 10'(10'h321 + 2 * index));
      wait_cycles(40 + index % 2);
    end
    ports[n].latency_min = 6;
    ports[n].latency_max = 8;
  endtask

  // FILL QUEUE BYPASS
  // Six demands at one every two cycles train a stride-1 stream in a fresh
  // page. The port holds the prefetch data of that page beyond the trained
  // lines, then lets one line go at a known link edge, and a demand for it
  // is accepted from 2 cycles before its take to 8 cycles after. On channels
  // 2 and 3 hits on lines left in the buffer by earlier pages come at one per
  // cycle until that demand, so that the fill waits behind hit reads.
  task automatic train(int n, line_address_t first, logic [ID_BITS-1:0] id, output line_address_t line, output bit found);
    longint started;
    for (int offset = 0; offset < 6; offset++) begin
      channels[n].push(first + 46'(offset), id);
      wait_cycles(2);
    end
    started = core_cycle;
    found = 0;
    while (!found && core_cycle - started < 120) begin
      step();
      if (channels[n].page_prefetches.exists(first[45:6])) begin
        line_address_t lines [$] = channels[n].page_prefetches[first[45:6]];
        foreach (lines[index]) begin
          if (!found && lines[index][5:0] > 6'd5) begin
            line = lines[index];
            found = 1;
          end
        end
      end
    end
    if (!found) fail($sformatf("channel %0d sent no prefetch beyond a stream of 6 demands in page 0x%012h", n, first));
  endtask

  task automatic fill_rounds(int n, bit hit_load);
    logic [39:0] pages [$];
    int page_index = 200 * seed + 10;
    int round = 0;
    if (hit_load) begin
      for (int warm = 0; warm < 3; warm++) begin
        line_address_t first;
        line_address_t line;
        bit found;
        page_index++;
        first = stream_page(n, page_index);
        pages.push_back(first[45:6]);
        train(n, first, 10'(10'h180 + n * 8 + warm), line, found);
        wait_cycles(40);
      end
    end
    for (int lead = -2; lead <= 8; lead++) begin
      line_address_t first;
      line_address_t line;
      line_address_t spare [$];
      longint release_cycle;
      bit found;
      page_index++;
      round++;
      first = stream_page(n, page_index);
      ports[n].held_pages[first[45:6]] = 1;
      train(n, first, 10'(10'h100 + n * 16 + round), line, found);
      wait_drained(n, 200);
      if (found) begin
        foreach (pages[page]) begin
          line_address_t lines [$];
          if (channels[n].page_prefetches.exists(pages[page])) lines = channels[n].page_prefetches[pages[page]];
          foreach (lines[index]) begin
            if (channels[n].prefetch_taken.exists(lines[index]) && channels[n].prefetch_taken[lines[index]] < core_cycle - 20 &&
                !channels[n].demands.exists(lines[index])) spare.push_back(lines[index]);
          end
        end
        wait_link_edge(n);
        release_cycle = core_cycle;
        ports[n].released[line] = 1;
        for (int offset = 0; offset <= lead + 6; offset++) begin
          if (offset == lead + 2) channels[n].push(line, 10'(10'h200 + n * 16 + lead + 2));
          else if (hit_load && spare.size() > 0) channels[n].push(spare.pop_front(), 10'(10'h240 + n));
          step();
        end
        wait_cycles(30);
        if (!channels[n].prefetch_taken.exists(line) || channels[n].prefetch_taken[line] != release_cycle + 4) begin
          note($sformatf("channel %0d line 0x%012h was not taken 4 cycles after its release", n, line));
        end else if (channels[n].demands.exists(line)) begin
          pf_demand demand = channels[n].demands[line];
          string outcome = "open";
          if (demand.requested >= 0) outcome = "own miss";
          else if (demand.answered) outcome = "answered from the prefetch";
          note($sformatf("channel %0d %s, %0d cycles after the take of its prefetch: %s", n, demand.name(), demand.accepted - channels[n].prefetch_taken[line], outcome));
        end
      end
      ports[n].held_pages.delete(first[45:6]);
      pages.push_back(first[45:6]);
      wait_cycles(30);
    end
  endtask

  task automatic run_bypass();
    power_on();
    fork
      lone_lines(0);
      lone_lines(1);
      lone_lines(2);
      lone_lines(3);
    join
    for (int n = 0; n < 4; n++) begin
      if (channels[n].isolated_seen < 12) fail($sformatf("channel %0d answered only %0d of 12 lone lines", n, channels[n].isolated_seen));
    end
    enable_prefetching();
    fork
      fill_rounds(0, 0);
      fill_rounds(1, 0);
      fill_rounds(2, 1);
      fill_rounds(3, 1);
    join
  endtask

  // ERROR SWEEP RIGHT AFTER AN ALLOCATION
  // The port keeps every demand line while a burst of misses is accepted
  // and the link is reset (channels 0 and 2) or goes down (1 and 3) from 5
  // cycles before the first acceptance to 4 cycles after it. Every demand
  // then gets one answer with its own ID and address.
  task automatic sweep_trials(int n);
    bit down = n % 2;
    int burst = n < 2 ? 1 : 3;
    for (int offset = -5; offset <= 4; offset++) begin
      int push_step = offset < -2 ? -2 - offset : 0;
      int pin_step = push_step + 2 + offset;
      longint released;
      wait_cycles(6);
      ports[n].hold_demands = 1;
      for (int count = 0; count <= pin_step || count <= push_step; count++) begin
        if (count == push_step)
          for (int index = 0; index < burst; index++) channels[n].push(next_scattered(n), 10'(10'h080 + (offset + 5) * 4 + index));
        if (count == pin_step) begin
          if (down) set_link_down(n, 1);
          else set_link_reset(n, 1);
        end
        step();
      end
      wait_cycles(MINIMUM_RESET_CYCLES);
      if (down) set_link_down(n, 0);
      else set_link_reset(n, 0);
      ports[n].hold_demands = 0;
      released = core_cycle;
      wait_service(n, released);
      wait_drained(n, 200);
    end
    if (channels[n].sweep_earliest == 0)
      fail($sformatf("channel %0d: no error answer came in the cycle after its demand table allocation", n));
    for (int index = 0; index < 200; index++) channels[n].push(next_scattered(n), 10'(index));
    wait_drained(n, 600);
  endtask

  task automatic run_sweep();
    power_on();
    fork
      sweep_trials(0);
      sweep_trials(1);
      sweep_trials(2);
      sweep_trials(3);
    join
  endtask

  // EACH RESET ALONE IN MID-TRAFFIC
  task automatic run_resets();
    longint released;
    power_on();
    enable_prefetching();
    for (int n = 0; n < 4; n++) begin
      ports[n].latency_min = 6;
      ports[n].latency_max = 16;
      ports[n].error_per_mille = 10;
      traffic_on[n] = 1;
    end
    wait_cycles(300);

    // Core reset alone, then the link resets that it leaves owed.
    note("core reset alone");
    wait_cycles(random.range(0, 3));
    assert_core_reset();
    epoch++;
    wait_cycles(MINIMUM_RESET_CYCLES);
    release_core_reset();
    wait_cycles(40);
    for (int n = 0; n < 4; n++) begin
      wait_cycles(random.range(0, 1));
      set_link_reset(n, 1);
      wait_cycles(MINIMUM_RESET_CYCLES);
      set_link_reset(n, 0);
      released = core_cycle;
      wait_service(n, released);
      wait_cycles(20);
    end
    wait_cycles(200);

    // Link reset alone on each channel.
    epoch++;
    for (int n = 0; n < 4; n++) begin
      note($sformatf("link reset of channel %0d with %0d demands in flight", n, channels[n].owed()));
      wait_cycles(random.range(20, 40));
      set_link_reset(n, 1);
      wait_cycles(MINIMUM_RESET_CYCLES);
      set_link_reset(n, 0);
      released = core_cycle;
      wait_service(n, released);
    end
    wait_cycles(200);

    // Configuration reset alone, with a write in the first cycle after.
    note("configuration reset alone");
    ahb_step();
    ahb_hresetn = 1'b0;
    for (int n = 0; n < 4; n++) channels[n].prefetch_banned_from = core_cycle + 40;
    ahb_step();
    ahb_step();
    ahb_hresetn = 1'b1;
    begin
      logic [31:0] unused;
      ahb_transfer(RESERVE_OFFSET, 1'b1, 32'h6, unused);
    end
    ahb_check(RESERVE_OFFSET, 32'h6);
    ahb_check(CONTROL_OFFSET, 32'h2);
    wait_cycles(200);
    enable_prefetching();
    wait_cycles(300);
  endtask

  // OVERLAPPING CORE AND LINK RESETS
  // A burst of misses keeps both M2S slots busy when rst_core_n falls. Each
  // channel takes its link reset in one of five forms against the core
  // reset, and the forms rotate over the channels from one event to the
  // next: both asserted together and the link released first, in the same
  // cycle or last, a link reset inside the core reset, and the link down
  // with both resets and raised after them.
  localparam int OVERLAP_EVENTS = 15;
  localparam int LINK_FIRST = 0;
  localparam int SAME_CYCLE = 1;
  localparam int CORE_FIRST = 2;
  localparam int LINK_INSIDE = 3;
  localparam int DOWN_ACROSS = 4;

  task automatic overlap_event(int event_index);
    int core_length = MINIMUM_RESET_CYCLES + 7 + event_index % 3;
    int gap = 1 + (event_index * 3) % 7;
    int form [4];
    int link_assert [4];
    int link_release [4];
    int up_again [4];
    int last = core_length;
    longint released [4];

    for (int n = 0; n < 4; n++) begin
      for (int index = 0; index < 24; index++) channels[n].push(next_scattered(n), 10'(10'h200 + index));
    end
    wait_cycles(10 + random.range(0, 3));

    // Schedule in cycles from the core reset assertion
    for (int n = 0; n < 4; n++) begin
      form[n] = (n + event_index) % 5;
      link_assert[n] = 0;
      up_again[n] = -1;
      case (form[n])
        LINK_FIRST: link_release[n] = core_length - gap;
        SAME_CYCLE: link_release[n] = core_length;
        CORE_FIRST: link_release[n] = core_length + gap;
        LINK_INSIDE: begin
          link_assert[n] = 1 + gap % 3;
          link_release[n] = link_assert[n] + MINIMUM_RESET_CYCLES;
        end
        default: begin
          link_release[n] = core_length - gap;
          up_again[n] = core_length + gap;
        end
      endcase
      if (link_release[n] > last) last = link_release[n];
      if (up_again[n] > last) last = up_again[n];
      released[n] = 0;
    end
    note($sformatf("overlap event %0d: core reset %0d cycles, forms %0d %0d %0d %0d, gap %0d", event_index, core_length,
                   form[0], form[1], form[2], form[3], gap));

    for (int cycle = 0; cycle <= last; cycle++) begin
      if (cycle == 0) assert_core_reset();
      if (cycle == core_length) release_core_reset();
      for (int n = 0; n < 4; n++) begin
        if (cycle == 0 && form[n] == DOWN_ACROSS) set_link_down(n, 1);
        if (cycle == link_assert[n]) set_link_reset(n, 1);
        if (cycle == link_release[n]) set_link_reset(n, 0);
        if (cycle == up_again[n]) set_link_down(n, 0);
      end
      step();
    end
    epoch++;

    for (int n = 0; n < 4; n++) begin
      released[n] = core_cycle;
      wait_service(n, released[n]);
    end
    for (int n = 0; n < 4; n++) wait_drained(n, 400);
    wait_cycles(random.range(4, 12));
  endtask

  task automatic run_reset_overlap();
    power_on();
    for (int n = 0; n < 4; n++) begin
      ports[n].latency_min = 6;
      ports[n].latency_max = 12;
    end
    for (int event_index = 0; event_index < OVERLAP_EVENTS; event_index++) overlap_event(event_index);

    // Traffic after the last event, with prefetching on
    enable_prefetching();
    for (int n = 0; n < 4; n++) traffic_on[n] = 1;
    wait_cycles(400);
  endtask

  // FIRST DEMAND AFTER POWER-ON
  // Every reset is asserted from time zero for the minimum length, and the
  // core and link resets are released in the same cycle with a demand
  // already waiting on each channel's host pins. It must be accepted only
  // once the link side has left reset, and answered with its line. The run
  // means most from a random start state of the design.
  task automatic run_power_on_first();
    line_address_t first_line [4];
    longint released;
    pf_check_pkg::checking = 0;
    wait_cycles(MINIMUM_RESET_CYCLES);

    rst_core_n = 1'b1;
    for (int n = 0; n < 4; n++) begin
      cxl_rst_n[n] = 1'b1;
      channels[n].core_reset = 0;
      channels[n].link_reset = 0;
      channels[n].reset_owed = 0;
      channels[n].update_status();
      channels[n].in_since = core_cycle;
      channels[n].prefetch_banned_from = 0;
      first_line[n] = next_scattered(n);
      channels[n].push(first_line[n], 10'h3A0);
      channels[n].power_on_line.push_back(first_line[n]);
    end
    released = core_cycle;
    pf_check_pkg::checking = 1;
    ahb_step();
    ahb_step();
    ahb_hresetn = 1'b1;

    for (int n = 0; n < 4; n++) wait_service(n, released);
    for (int n = 0; n < 4; n++) wait_drained(n, 100);
    for (int n = 0; n < 4; n++) begin
      if (channels[n].demands.exists(first_line[n])) begin
        pf_demand demand = channels[n].demands[first_line[n]];
        note($sformatf("channel %0d first demand accepted %0d cycles after the release, M2S request %0d cycles after it", n,
                       demand.accepted - released, demand.requested < 0 ? -1 : demand.requested - demand.accepted));
      end
    end

    for (int n = 0; n < 4; n++) begin
      for (int index = 0; index < 60; index++) channels[n].push(next_scattered(n), 10'(index));
    end
  endtask

  // DEMAND MEETS ITS PREFETCHED LINE AT THE GEARBOX
  // A stride-1 stream of six demands, 20 cycles apart, trains one requester.
  // The port holds the data of the page's prefetches, then lets the first
  // one go alone, or the first two together, at a known link edge. A demand
  // from the same requester for the line taken on slot 0 (alone) or slot 1
  // (pair) is accepted from 12 cycles before that take to 24 after. Its line
  // is sent and uncancelled, so it must never go out as its own miss.
  localparam int ATTACH_EARLIEST = -12;
  localparam int ATTACH_LATEST = 24;
  localparam int ATTACH_LEADS = ATTACH_LATEST - ATTACH_EARLIEST + 1;
  localparam int ATTACH_TRAIN_GAP = 20;

  int attach_checked [4];

  task automatic train_stream(int n, line_address_t first, logic [ID_BITS-1:0] id, int wanted, output line_address_t lines [$]);
    longint started;
    for (int offset = 0; offset < 6; offset++) begin
      channels[n].push(first + 46'(offset), id);
      wait_cycles(ATTACH_TRAIN_GAP);
    end
    started = core_cycle;
    lines.delete();
    while (lines.size() < wanted && core_cycle - started < 150) begin
      step();
      lines.delete();
      if (channels[n].page_prefetches.exists(first[45:6])) begin
        line_address_t sent [$] = channels[n].page_prefetches[first[45:6]];
        foreach (sent[index]) if (sent[index][5:0] > 6'd5 && lines.size() < wanted) lines.push_back(sent[index]);
      end
    end
  endtask

  task automatic attach_trial(int n, int trial, int lead, bit pair);
    line_address_t first = stream_page(n, 1000 * seed + 600 + trial);
    logic [ID_BITS-1:0] id = 10'(10'h140 + trial);
    line_address_t lines [$];
    line_address_t target;
    int target_slot = 0;
    longint start;
    longint release_cycle;
    longint take_cycle;
    longint push_cycle;

    ports[n].held_pages[first[45:6]] = 1;
    train_stream(n, first, id, pair ? 2 : 1, lines);
    if (lines.size() < (pair ? 2 : 1)) begin
      fail($sformatf("bench: channel %0d sent %0d prefetches beyond a trained stride-1 stream in page 0x%010h", n, lines.size(), first[45:6]));
      ports[n].held_pages.delete(first[45:6]);
      return;
    end
    wait_drained(n, 200);

    // The port fills slot 0 with the answer that was due first, the older
    // request when both were due together.
    target = lines[0];
    if (pair) begin
      target_slot = 1;
      target = channels[n].prefetch_due[lines[1]] < channels[n].prefetch_due[lines[0]] ? lines[0] : lines[1];
    end

    // A line released at the test step of a link edge is taken two link edges later.
    wait_link_edge(n);
    start = core_cycle;
    release_cycle = start + 16;
    take_cycle = release_cycle + 4;
    push_cycle = take_cycle + lead - 2;
    while (core_cycle <= release_cycle || core_cycle <= push_cycle) begin
      if (core_cycle == release_cycle) begin
        ports[n].released[lines[0]] = 1;
        if (pair) ports[n].released[lines[1]] = 1;
      end
      if (core_cycle == push_cycle) channels[n].push(target, id);
      step();
    end
    wait_cycles(60);

    if (!channels[n].prefetch_taken.exists(target) || channels[n].prefetch_taken[target] != take_cycle ||
        channels[n].prefetch_slot[target] != target_slot) begin
      fail($sformatf("bench: channel %0d prefetched line 0x%012h was not taken on slot %0d at cycle %0d", n, target, target_slot, take_cycle));
    end else if (!channels[n].demands.exists(target)) begin
      fail($sformatf("bench: channel %0d demand for line 0x%012h was not accepted", n, target));
    end else begin
      pf_demand demand = channels[n].demands[target];
      attach_checked[n]++;
      if (demand.requested >= 0)
        fail($sformatf("channel %0d %s, %0d cycles after its sent prefetch was taken on S2M slot %0d, went out as its own M2S request at %0d: a demand that meets a sent, uncancelled prefetch is attached to it",
                       n, demand.name(), demand.accepted - take_cycle, target_slot, demand.requested));
    end

    ports[n].held_pages.delete(first[45:6]);
    wait_cycles(30);
    wait_drained(n, 200);
  endtask

  task automatic attach_trials(int n);
    for (int trial = n; trial < 2 * ATTACH_LEADS; trial += 4) attach_trial(n, trial, ATTACH_EARLIEST + trial % ATTACH_LEADS, trial >= ATTACH_LEADS);
  endtask

  task automatic run_attach_gearbox();
    int checked = 0;
    power_on();
    enable_prefetching();
    for (int n = 0; n < 4; n++) begin
      ports[n].latency_min = 6;
      ports[n].latency_max = 8;
    end
    fork
      attach_trials(0);
      attach_trials(1);
      attach_trials(2);
      attach_trials(3);
    join
    for (int n = 0; n < 4; n++) checked += attach_checked[n];
    note($sformatf("%0d of %0d demands met their prefetched line as planned", checked, 2 * ATTACH_LEADS));
  endtask

  // FULL DEMAND RATE WITH HITS AND MISSES
  // Sixteen requesters per channel, each a stride-1 stream in pages of its
  // own. The streams are trained at 0.4 demands per cycle, then the host
  // offers one demand in every cycle. The port answers in order after 8 link
  // cycles and returns each credit 1 to 4 link cycles after its request.
  // Every channel must accept 2,000 demands in a window of 2,000 cycles.
  localparam int RATE_STREAMS = 16;
  localparam int RATE_TRAIN_CYCLES = 3000;
  localparam int RATE_SETTLE_CYCLES = 100;
  localparam int RATE_WINDOW_CYCLES = 2000;

  line_address_t rate_line [4][RATE_STREAMS];
  int rate_left [4][RATE_STREAMS];
  int rate_begun [4];                         // streams started on the channel
  bit rate_renewed;                           // a used-up stream starts again in fresh pages

  function automatic void rate_stream(int n, int stream);
    rate_line[n][stream] = stream_page(n, 1000 * seed + 800 + 16 * rate_begun[n]);
    rate_left[n][stream] = random.range(400, 800);
    rate_begun[n]++;
  endfunction

  function automatic void rate_demand(int n);
    int stream = random.range(0, RATE_STREAMS - 1);
    if (rate_renewed && rate_left[n][stream] == 0) rate_stream(n, stream);
    for (int tries = 0; tries < RATE_STREAMS && rate_left[n][stream] == 0; tries++) stream = (stream + 1) % RATE_STREAMS;
    if (rate_left[n][stream] == 0) begin
      fail($sformatf("bench: channel %0d streams are used up", n));
      return;
    end
    channels[n].push(rate_line[n][stream], 10'(10'h040 + stream));
    rate_line[n][stream]++;
    rate_left[n][stream]--;
  endfunction

  task automatic rate_training();
    for (int cycle = 0; cycle < RATE_TRAIN_CYCLES; cycle++) begin
      for (int n = 0; n < 4; n++) if (idle(n) && random.chance(400)) rate_demand(n);
      step();
    end
  endtask

  task automatic run_full_rate();
    longint window_start;
    power_on();
    enable_prefetching();
    for (int n = 0; n < 4; n++) begin
      ports[n].latency_min = 9;
      ports[n].latency_max = 9;
      ports[n].credit_min = 1;
      ports[n].credit_max = 4;
      for (int stream = 0; stream < RATE_STREAMS; stream++) rate_stream(n, stream);
    end
    rate_training();

    window_start = core_cycle + RATE_SETTLE_CYCLES;
    for (int cycle = 0; cycle < RATE_SETTLE_CYCLES + RATE_WINDOW_CYCLES + 4; cycle++) begin
      for (int n = 0; n < 4; n++) while (channels[n].queue_address.size() < 2) rate_demand(n);
      step();
    end

    for (int n = 0; n < 4; n++) begin
      int count = 0;
      foreach (channels[n].demands[address]) begin
        longint accepted = channels[n].demands[address].accepted;
        if (accepted >= window_start && accepted < window_start + RATE_WINDOW_CYCLES) count++;
      end
      note($sformatf("channel %0d accepted %0d demands in the %0d-cycle window at the full rate", n, count, RATE_WINDOW_CYCLES));
      if (count < RATE_WINDOW_CYCLES)
        fail($sformatf("channel %0d accepted %0d demands in %0d cycles at the full rate: each channel accepts one demand per core cycle, sustained",
                       n, count, RATE_WINDOW_CYCLES));
    end
  endtask

  // FULL DEMAND RATE HELD
  // The requesters of the full-rate run, with initial and maximum degree 4
  // so that prefetched lines keep meeting demands. A requester whose stream
  // is used up starts a new one in fresh pages. After the training the host
  // offers one demand in every cycle for 8,500 cycles. The port answers in
  // order after 8 link cycles and returns each credit 1 to 4 link cycles
  // after its request. Every channel must accept 2,000 demands in each of
  // four windows of 2,000 cycles, the first one 500 cycles after the switch
  // to the full rate.
  localparam int HELD_SETTLE_CYCLES = 500;
  localparam int HELD_WINDOWS = 4;

  task automatic run_full_rate_held();
    longint switched;
    int count [4][HELD_WINDOWS];
    power_on();
    ahb_write(DEGREE_OFFSET, 32'h44);
    enable_prefetching();
    rate_renewed = 1;
    for (int n = 0; n < 4; n++) begin
      ports[n].latency_min = 8;
      ports[n].latency_max = 8;
      ports[n].credit_min = 1;
      ports[n].credit_max = 4;
      for (int stream = 0; stream < RATE_STREAMS; stream++) rate_stream(n, stream);
    end
    rate_training();

    switched = core_cycle;
    for (int cycle = 0; cycle < HELD_SETTLE_CYCLES + HELD_WINDOWS * RATE_WINDOW_CYCLES; cycle++) begin
      for (int n = 0; n < 4; n++) while (channels[n].queue_address.size() < 2) rate_demand(n);
      step();
    end

    // Demands per window
    foreach (count[n]) begin
      note($sformatf("channel %0d: %0d streams from %0d requesters", n, rate_begun[n], RATE_STREAMS));
      foreach (channels[n].demands[address]) begin
        longint offset = channels[n].demands[address].accepted - switched - HELD_SETTLE_CYCLES;
        if (offset >= 0 && offset < HELD_WINDOWS * RATE_WINDOW_CYCLES) count[n][int'(offset / RATE_WINDOW_CYCLES)]++;
      end
      for (int window = 0; window < HELD_WINDOWS; window++) begin
        longint first = switched + HELD_SETTLE_CYCLES + window * RATE_WINDOW_CYCLES;
        note($sformatf("channel %0d accepted %0d demands in window %0d (cycles %0d to %0d) at the full rate", n, count[n][window], window,
                       first, first + RATE_WINDOW_CYCLES - 1));
      end
    end

    // Every count is shown before the first failure, since the bench stops after a few.
    foreach (count[n, window]) begin
      if (count[n][window] < RATE_WINDOW_CYCLES)
        fail($sformatf("channel %0d accepted %0d demands in %0d-cycle window %0d of the held full rate: each channel accepts one demand per core cycle, sustained",
                       n, count[n][window], RATE_WINDOW_CYCLES, window));
    end
  endtask

  // BUFFERED LINES FOR HIT LOADS
  // Trains a stride-1 stream in each of a number of fresh pages and returns
  // the prefetched lines that no demand has taken, all of them in the buffer.
  task automatic load_pages(int n, int count, int page_base, logic [ID_BITS-1:0] id_base, output line_address_t spare [$]);
    logic [39:0] pages [$];
    spare.delete();
    for (int index = 0; index < count; index++) begin
      line_address_t first = stream_page(n, page_base + index);
      line_address_t line;
      bit found;
      pages.push_back(first[45:6]);
      train(n, first, 10'(id_base + index), line, found);
    end
    wait_cycles(60);
    wait_drained(n, 200);
    foreach (pages[page]) begin
      line_address_t lines [$];
      if (channels[n].page_prefetches.exists(pages[page])) lines = channels[n].page_prefetches[pages[page]];
      foreach (lines[index]) begin
        if (channels[n].prefetch_taken.exists(lines[index]) && !channels[n].demands.exists(lines[index])) spare.push_back(lines[index]);
      end
    end
  endtask

  // RESPONSE QUEUE FILLED BEHIND HIT DATA
  // The port holds the lines of 24 demand misses. Then the host hits about
  // 20 buffered lines at one per cycle, and the port lets the held lines go
  // two per link cycle while the hit data keeps the host port busy, so the
  // response queue fills at one line per cycle. Every held line must be
  // answered once with its own data.
  localparam int ROOM_MISSES = 24;
  localparam int ROOM_PAGES = 5;

  int room_stalls [4];                        // core cycles with a line offered and cxl_s2m_ready low
  int room_hits [4];

  task automatic room_trial(int n, int trial, int release_delay);
    line_address_t spare [$];
    line_address_t held [$];
    longint released;
    longint hits_before;

    load_pages(n, ROOM_PAGES, 1000 * seed + 300 + 10 * trial, 10'(10'h180 + n * 16 + trial * ROOM_PAGES), spare);
    if (spare.size() < 12) begin
      fail($sformatf("bench: channel %0d has only %0d buffered lines for the hit load", n, spare.size()));
      return;
    end

    ports[n].hold_demands = 1;
    for (int index = 0; index < ROOM_MISSES; index++) begin
      line_address_t line = next_scattered(n);
      held.push_back(line);
      channels[n].push(line, 10'(10'h300 + 32 * trial + index));
    end
    wait_cycles(ROOM_MISSES + 40);

    // Hits at one per cycle, then the held lines
    hits_before = channels[n].hits;
    foreach (spare[index]) channels[n].push(spare[index], 10'(10'h380 + 32 * trial + index));
    wait_cycles(release_delay);
    released = core_cycle;
    ports[n].hold_demands = 0;
    channels[n].during = ", with S2M lines released behind hit data: cxl_s2m_ready must fall while the response queue has fewer free entries than the lines that can still arrive";
    for (int count = 0; count < spare.size() + 40; count++) begin
      if (cxl_s2m0_valid[n] === 1'b1 && cxl_s2m_ready[n] === 1'b0) room_stalls[n]++;
      step();
    end
    for (int count = 0; count < 300 && !(idle(n) && channels[n].owed() == 0); count++) step();
    channels[n].during = "";
    room_hits[n] += int'(channels[n].hits - hits_before);

    foreach (held[index]) begin
      pf_demand demand = channels[n].demands[held[index]];
      if (!demand.answered)
        fail($sformatf("channel %0d %s was never answered, its line taken from the port at %0d while hit data held the host port: cxl_s2m_ready must fall while the response queue has fewer free entries than the lines that can still arrive, so that no line the port hands over is lost",
                       n, demand.name(), demand.taken));
    end
    wait_drained(n, 100);
    note($sformatf("channel %0d trial %0d: %0d held lines released at %0d behind %0d hits", n, trial, ROOM_MISSES, released, spare.size()));
  endtask

  task automatic room_trials(int n);
    for (int trial = 0; trial < 2; trial++) room_trial(n, trial, 3 + (trial + n) % 2);
  endtask

  task automatic run_queue_room();
    power_on();
    ahb_write(DEGREE_OFFSET, 32'h44);
    enable_prefetching();
    for (int n = 0; n < 4; n++) begin
      ports[n].latency_min = 6;
      ports[n].latency_max = 8;
    end
    fork
      room_trials(0);
      room_trials(1);
      room_trials(2);
      room_trials(3);
    join
    for (int n = 0; n < 4; n++) begin
      note($sformatf("channel %0d: %0d hits in the loads, %0d cycles with an S2M line offered and ready low", n, room_hits[n], room_stalls[n]));
      if (room_stalls[n] == 0) fail($sformatf("bench: channel %0d never lowered cxl_s2m_ready behind the hit load, so the response queue never filled", n));
    end
  endtask

  // CORE RESET WITH PINNED BUFFER ENTRIES
  // The core reset falls while every channel hits buffered lines at one per
  // cycle, so entries are matched and waiting for their read. After the
  // owed link resets, exactly BUFFER_ENTRIES prefetched lines are let into
  // the buffer, with the port holding any surplus of the last page. With the
  // credits then held at the demand reserve no further prefetch is sent, and
  // a demand to each of those lines must be a hit.
  localparam int PINNED_PAGES = 4;

  longint pinned_since;
  int pinned_checked [4];

  // Prefetched lines taken since a cycle that sit in the buffer: those with
  // no demand, and those whose demand went out as its own miss while the
  // prefetch was kept.
  function automatic void buffered_lines(int n, longint since, ref line_address_t lines [$]);
    lines.delete();
    foreach (channels[n].prefetch_taken[address]) begin
      if (channels[n].prefetch_taken[address] < since) continue;
      if (!channels[n].demands.exists(address) || channels[n].demands[address].requested >= 0) lines.push_back(address);
    end
  endfunction

  task automatic pinned_load(int n, output line_address_t spare [$]);
    load_pages(n, PINNED_PAGES, 1000 * seed + 300, 10'(10'h180 + n * 16), spare);
    if (spare.size() < 8) fail($sformatf("bench: channel %0d has only %0d buffered lines for the hit load", n, spare.size()));
  endtask

  task automatic pinned_fill(int n, output line_address_t lines [$]);
    int page = 0;
    lines.delete();
    while (lines.size() < CHANNEL_BUFFER_ENTRIES && page < 16) begin
      line_address_t first = stream_page(n, 1000 * seed + 500 + page);
      line_address_t sent [$];
      int allowed;
      page++;
      ports[n].held_pages[first[45:6]] = 1;
      train_stream(n, first, 10'(10'h1C0 + n * 16 + page), 4, sent);
      wait_cycles(20);
      buffered_lines(n, pinned_since, lines);
      allowed = CHANNEL_BUFFER_ENTRIES - lines.size();
      foreach (sent[index]) begin
        if (!channels[n].prefetch_taken.exists(sent[index]) && allowed > 0) begin
          ports[n].released[sent[index]] = 1;
          allowed--;
        end
      end
      wait_cycles(40);
      wait_drained(n, 200);
      buffered_lines(n, pinned_since, lines);
    end
    if (lines.size() != CHANNEL_BUFFER_ENTRIES)
      fail($sformatf("bench: channel %0d has %0d prefetched lines in the buffer, not %0d", n, lines.size(), CHANNEL_BUFFER_ENTRIES));
  endtask

  task automatic pinned_check(int n, line_address_t lines [$]);
    longint checked_from;
    ports[n].credit_cap = HELD_CREDITS;
    for (int index = 0; index < REQUEST_CREDITS - HELD_CREDITS; index++) channels[n].push(next_scattered(n), 10'(10'h300 + index));
    wait_drained(n, 300);
    wait_cycles(70);
    checked_from = core_cycle;

    // A line whose demand went out as its own miss while its prefetch was
    // kept fills an entry too, but cannot be demanded again.
    foreach (lines[index]) begin
      if (channels[n].demands.exists(lines[index])) continue;
      channels[n].push(lines[index], 10'(10'h340 + index));
      wait_cycles(2);
    end
    wait_cycles(40);
    wait_drained(n, 300);

    foreach (lines[index]) begin
      pf_demand demand;
      if (!channels[n].demands.exists(lines[index])) continue;
      demand = channels[n].demands[lines[index]];
      if (demand.accepted < checked_from) continue;
      pinned_checked[n]++;
      if (demand.requested >= 0)
        fail($sformatf("channel %0d %s went out as its own M2S request at %0d, though its prefetched line was taken at %0d and only %0d lines entered the buffer after the core reset: the core reset clears every buffer entry, pinned ones too, and the buffer keeps %0d unmatched lines",
                       n, demand.name(), demand.requested, channels[n].prefetch_taken[lines[index]], lines.size(), CHANNEL_BUFFER_ENTRIES));
    end
    ports[n].credit_cap = -1;
    ports[n].held_pages.delete();
  endtask

  task automatic run_reset_pinned();
    line_address_t spare [4][$];
    line_address_t lines [4][$];
    longint hits_before [4];
    power_on();
    ahb_write(DEGREE_OFFSET, 32'h44);
    enable_prefetching();
    for (int n = 0; n < 4; n++) begin
      ports[n].latency_min = 6;
      ports[n].latency_max = 8;
    end
    fork
      pinned_load(0, spare[0]);
      pinned_load(1, spare[1]);
      pinned_load(2, spare[2]);
      pinned_load(3, spare[3]);
    join

    // Core reset in the middle of the hits
    for (int n = 0; n < 4; n++) begin
      hits_before[n] = channels[n].hits;
      foreach (spare[n][index]) channels[n].push(spare[n][index], 10'(10'h200 + index));
    end
    wait_cycles(6);
    assert_core_reset();
    for (int n = 0; n < 4; n++) begin
      channels[n].queue_address.delete();
      channels[n].queue_id.delete();
    end
    wait_cycles(MINIMUM_RESET_CYCLES);
    release_core_reset();
    for (int n = 0; n < 4; n++) note($sformatf("channel %0d: %0d hits answered around the core reset", n, channels[n].hits - hits_before[n]));

    wait_cycles(10);
    for (int n = 0; n < 4; n++) set_link_reset(n, 1);
    wait_cycles(MINIMUM_RESET_CYCLES);
    for (int n = 0; n < 4; n++) set_link_reset(n, 0);
    for (int n = 0; n < 4; n++) wait_service(n, core_cycle);
    for (int n = 0; n < 4; n++) wait_drained(n, 200);
    pinned_since = core_cycle;
    enable_prefetching();
    wait_cycles(300);

    fork
      pinned_fill(0, lines[0]);
      pinned_fill(1, lines[1]);
      pinned_fill(2, lines[2]);
      pinned_fill(3, lines[3]);
    join
    fork
      pinned_check(0, lines[0]);
      pinned_check(1, lines[1]);
      pinned_check(2, lines[2]);
      pinned_check(3, lines[3]);
    join
    for (int n = 0; n < 4; n++) begin
      note($sformatf("channel %0d: %0d demands to buffered lines after the reset", n, pinned_checked[n]));
      if (pinned_checked[n] < CHANNEL_BUFFER_ENTRIES - 4) fail($sformatf("bench: channel %0d checked only %0d buffered lines", n, pinned_checked[n]));
    end
  endtask

  // DCT REQUESTS AT THE FULL RATE
  // Four requesters per channel step through pages by random deltas of 1
  // to 3 at one demand per cycle, so the trainer asks for a lookup and a
  // learn read in almost every cycle and the DCT request queue stays full.
  // Then two streams with alternating strides (2, 4 and 1, 3), whose delta
  // pairs fall in all four banks, run at one demand every 32 cycles each.
  // Their strides never reach a stride trigger, so only DCT predictions can
  // prefetch for them, and at least 60% of their demands must meet a
  // prefetch.
  localparam int BURST_DEMANDS = 400;
  localparam int PATTERN_PACE = 32;
  localparam int PATTERN_WARM = 8;
  localparam int PATTERN_MEASURED = 24;
  localparam int PATTERN_COVERED_PERCENT = 60;

  task automatic dct_burst(int n);
    line_address_t line [4];
    int page = 0;
    for (int index = 0; index < BURST_DEMANDS; index++) begin
      int requester = index % 4;
      int delta = random.range(1, 3);
      if (index < 4 || int'(line[requester][5:0]) + delta > 63) begin
        page++;
        line[requester] = stream_page(n, 1000 * seed + 400 + page);
      end else begin
        line[requester] += 46'(delta);
      end
      channels[n].push(line[requester], 10'(10'h1C0 + n * 4 + requester));
    end
    wait_drained(n, BURST_DEMANDS + 600);
  endtask

  task automatic pattern_streams(int n);
    int deltas [2][2] = '{'{2, 4}, '{1, 3}};
    line_address_t line [2];
    int phase [2];
    int page = 0;
    int covered = 0;
    line_address_t measured [$];

    for (int index = 0; index < PATTERN_WARM + PATTERN_MEASURED; index++) begin
      for (int stream = 0; stream < 2; stream++) begin
        int delta = deltas[stream][phase[stream]];
        if (index == 0 || int'(line[stream][5:0]) + delta > 63) begin
          page++;
          line[stream] = stream_page(n, 1000 * seed + 700 + page);
          phase[stream] = 0;
        end else begin
          line[stream] += 46'(delta);
          phase[stream] = 1 - phase[stream];
        end
        channels[n].push(line[stream], 10'(10'h240 + n * 8 + stream));
        if (index >= PATTERN_WARM) measured.push_back(line[stream]);
        wait_cycles(PATTERN_PACE / 2);
      end
    end
    wait_cycles(40);
    wait_drained(n, 400);

    foreach (measured[index]) begin
      if (channels[n].demands.exists(measured[index]) && channels[n].demands[measured[index]].requested < 0) covered++;
    end
    note($sformatf("channel %0d delta patterns after the burst: %0d of %0d demands met a prefetch", n, covered, measured.size()));
    if (covered * 100 < measured.size() * PATTERN_COVERED_PERCENT)
      fail($sformatf("channel %0d: only %0d of %0d demands of two delta-pattern streams met a prefetch after a burst of DCT requests, below %0d%%: with the DCT on, a demand whose last pair of deltas has a prediction is a trigger, so a repeating delta pattern must be predicted after a burst as before it",
                     n, covered, measured.size(), PATTERN_COVERED_PERCENT));
  endtask

  task automatic run_dct_burst();
    power_on();
    enable_prefetching();
    for (int n = 0; n < 4; n++) begin
      ports[n].latency_min = 6;
      ports[n].latency_max = 8;
    end
    wait_cycles(300);
    fork
      dct_burst(0);
      dct_burst(1);
      dct_burst(2);
      dct_burst(3);
    join

    // Prefetches of the patterns are in flight when their demands come.
    for (int n = 0; n < 4; n++) begin
      ports[n].latency_min = 30;
      ports[n].latency_max = 40;
    end
    fork
      pattern_streams(0);
      pattern_streams(1);
      pattern_streams(2);
      pattern_streams(3);
    join
  endtask

  // DEGREE HELD AT ITS LIMIT
  // Initial and maximum degree 4, raise threshold 0 and lower threshold 0,
  // with a window of 16 issued prefetches: every window keeps the degree at
  // 4, so every requester stays at degree 4 from the sweep on, through many
  // counter updates. One requester per channel runs a stride-1 stream through
  // three fresh pages at one demand every 32 cycles, so every offered line
  // finds a credit and a link slot. A trigger offers addr + k for k from 1 to
  // 4 that lie in the page, farthest first, and the nearer three were offered
  // by the demands before it, so after the training each demand to line A
  // must be followed by a prefetch of A + 4 within 24 cycles, and no prefetch
  // of the page may lie more than 4 lines beyond the last demand. A degree
  // read back or broadcast wrong after a counter update shows as a shorter or
  // longer lead.
  localparam int HOLD_PAGES = 3;
  localparam int HOLD_PACE = 32;
  localparam int HOLD_DEGREE = 4;
  localparam int HOLD_CHECK_FROM = 8;          // offsets before this train the stream
  localparam int HOLD_LEAD_CYCLES = 24;        // acceptance of A to the prefetch of A + 4
  localparam logic [31:0] HOLD_ACCURACY = 32'h0010_0000;   // window 16, lower 0, raise 0

  int hold_checked [4];
  int hold_lead_max [4];

  task automatic degree_stream(int n);
    logic [ID_BITS-1:0] id = 10'(10'h2C0 + n);
    for (int page = 0; page < HOLD_PAGES; page++) begin
      line_address_t first = stream_page(n, 1000 * seed + 950 + page);
      for (int offset = 0; offset < 64; offset++) begin
        line_address_t line = first + 46'(offset);
        longint accepted;
        int guard = 0;
        channels[n].push(line, id);
        while (!channels[n].demands.exists(line) && guard < HOLD_PACE) begin
          step();
          guard++;
        end
        if (!channels[n].demands.exists(line)) begin
          fail($sformatf("channel %0d did not accept the demand to line 0x%012h within %0d cycles", n, line, HOLD_PACE));
          return;
        end
        accepted = channels[n].demands[line].accepted;
        wait_cycles(HOLD_LEAD_CYCLES);
        if (offset >= HOLD_CHECK_FROM && offset + HOLD_DEGREE <= 63) begin
          line_address_t target = line + 46'(HOLD_DEGREE);
          hold_checked[n]++;
          if (!channels[n].prefetch_sent.exists(target))
            fail($sformatf("channel %0d: no prefetch of line 0x%012h within %0d cycles of the demand to line 0x%012h accepted at %0d, with requester 0x%03h held at degree %0d (initial and maximum 4, raise and lower thresholds 0): a trigger offers addr + k x step for k from 1 to its degree",
                           n, target, HOLD_LEAD_CYCLES, line, accepted, id, HOLD_DEGREE));
          else if (int'(channels[n].prefetch_sent[target] - accepted) > hold_lead_max[n])
            hold_lead_max[n] = int'(channels[n].prefetch_sent[target] - accepted);
        end
        if (channels[n].page_prefetches.exists(first[45:6])) begin
          line_address_t sent [$] = channels[n].page_prefetches[first[45:6]];
          foreach (sent[index]) begin
            if (int'(sent[index][5:0]) > offset + HOLD_DEGREE)
              fail($sformatf("channel %0d: prefetch of line 0x%012h while the last demand of its page was line 0x%012h, more than %0d lines ahead at degree %0d",
                             n, sent[index], line, HOLD_DEGREE, HOLD_DEGREE));
          end
        end
        wait_cycles(HOLD_PACE - HOLD_LEAD_CYCLES);
      end
    end
  endtask

  task automatic run_degree_hold();
    power_on();
    ahb_write(DEGREE_OFFSET, 32'h44);
    ahb_write(ACCURACY_OFFSET, HOLD_ACCURACY);
    enable_prefetching();
    ahb_check(DEGREE_OFFSET, 32'h44);
    ahb_check(ACCURACY_OFFSET, HOLD_ACCURACY);
    for (int n = 0; n < 4; n++) begin
      ports[n].latency_min = 6;
      ports[n].latency_max = 12;
    end
    fork
      degree_stream(0);
      degree_stream(1);
      degree_stream(2);
      degree_stream(3);
    join
    for (int n = 0; n < 4; n++) begin
      note($sformatf("channel %0d: %0d demands checked for a prefetch 4 lines ahead, at most %0d cycles after the demand's acceptance, %0d prefetches in all",
                     n, hold_checked[n], hold_lead_max[n], channels[n].prefetches));
      if (hold_checked[n] != HOLD_PAGES * (64 - HOLD_DEGREE - HOLD_CHECK_FROM))
        fail($sformatf("bench: channel %0d checked %0d demands, not %0d", n, hold_checked[n], HOLD_PAGES * (64 - HOLD_DEGREE - HOLD_CHECK_FROM)));
    end
  endtask

  // WATCHDOG
  initial begin
    longint limit_cycles;
    if (!$value$plusargs("watchdog_cycles=%d", limit_cycles)) limit_cycles = 20000;
    #1;
    repeat (limit_cycles) @(posedge clk_core);
    $display("BENCH FAIL watchdog: run %s did not finish in %0d core cycles", test, limit_cycles);
    $finish;
  end

  // RUN
  initial begin
    if (!$value$plusargs("test=%s", test)) test = "misses";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random = new(seed);
    build();
    scan_clk = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hburst = 3'b000;
    ahb_hprot = 4'b0011;
    ahb_hwdata = '0;
    epoch = 2'(seed);
    for (int n = 0; n < 4; n++) begin
      scan_channel_in[n] = '0;
      cxl_rst_n[n] = 1'b0;
      cxl_link_up[n] = 1'b1;
      traffic_on[n] = 0;
      for (int stream = 0; stream < 4; stream++) stream_line[n][stream] = '0;
    end
    rst_core_n = 1'b0;
    ahb_hresetn = 1'b0;

    case (test)
      "misses": run_misses();
      "deep": run_deep();
      "cancel_wait": run_cancel_wait();
      "bypass": run_bypass();
      "sweep": run_sweep();
      "resets": run_resets();
      "reset_overlap": run_reset_overlap();
      "power_on_first": run_power_on_first();
      "attach_gearbox": run_attach_gearbox();
      "full_rate": run_full_rate();
      "full_rate_held": run_full_rate_held();
      "queue_room": run_queue_room();
      "reset_pinned": run_reset_pinned();
      "dct_burst": run_dct_burst();
      "degree_hold": run_degree_hold();
      default: fail($sformatf("unknown run %s", test));
    endcase
    finish_run();
  end

endmodule
