{
  "top": "menkalinan_pf",
  "files": [
    "rtl/common/pf_pkg.sv",
    "rtl/common/pf_clock_gate.sv",
    "rtl/common/pf_clock_mux.sv",
    "rtl/common/pf_sync.sv",
    "rtl/common/pf_reset_sync.sv",
    "rtl/common/pf_sram_128x64.sv",
    "rtl/common/pf_sram_64x256.sv",
    "rtl/common/pf_sram_256x64.sv",
    "rtl/common/pf_sram_256x32.sv",
    "rtl/channel/pf_buffer.sv",
    "rtl/channel/pf_demand_table.sv",
    "rtl/channel/pf_gearbox.sv",
    "rtl/channel/pf_host_if.sv",
    "rtl/channel/pf_issuer.sv",
    "rtl/channel/pf_link_clock.sv",
    "rtl/channel/pf_lookup.sv",
    "rtl/channel/pf_request_arb.sv",
    "rtl/channel/pf_response.sv",
    "rtl/channel/pf_service.sv",
    "rtl/channel/pf_shared_if.sv",
    "rtl/channel/pf_tracker.sv",
    "rtl/channel/pf_trainer.sv",
    "rtl/channel/pf_channel.sv",
    "rtl/top/pf_accuracy.sv",
    "rtl/top/pf_ahb_regs.sv",
    "rtl/top/pf_cfg_cross.sv",
    "rtl/top/pf_cfg_divider.sv",
    "rtl/top/pf_dct.sv",
    "rtl/top/pf_stat_counters.sv",
    "rtl/top/menkalinan_pf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    },
    {
      "port": "cxl0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cxl1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cxl2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cxl3_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "menkalinan_pf_tb",
    "files": [
      "model/pf_check_pkg.sv",
      "model/pf_random_pkg.sv",
      "model/pf_line_pkg.sv",
      "model/pf_order_pkg.sv",
      "model/pf_memory_pkg.sv",
      "model/pf_register_pkg.sv",
      "model/pf_scoreboard_pkg.sv",
      "model/pf_link_pkg.sv",
      "tb/pf_traffic_pkg.sv",
      "tb/pf_port_config_pkg.sv",
      "tb/pf_bench_pkg.sv",
      "tb/pf_host_driver.sv",
      "tb/pf_port_model.sv",
      "tb/pf_ahb_driver.sv",
      "tb/pf_link_timing_check.sv",
      "tb/menkalinan_pf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_link",
      "+test=reset_cfg",
      "+test=reset_sweep",
      "+test=cancel",
      "+test=full_buffer",
      "+test=stream_degree",
      "+test=credits_link",
      "+test=ahb",
      "+test=cancel +seed=2",
      "+test=scan_shift"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model",
  "macros": [
    "pf_channel",
    "fakeram7_128x64",
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/menkalinan_pf/setup.tcl",
    "sdc": [
      "constraints/menkalinan_pf/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
