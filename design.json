{
  "top": "hhd_top",
  "files": [
    "rtl/hhd_clock_gate.v",
    "rtl/hhd_reset_sync.v",
    "rtl/hhd_sram_1r1w_128x64.v",
    "rtl/hhd_way.v",
    "rtl/hhd_part.v",
    "rtl/hhd_channel_stage.v",
    "rtl/hhd_bank_queue.v",
    "rtl/hhd_light_bank.v",
    "rtl/hhd_light_row.v",
    "rtl/hhd_report_queue.v",
    "rtl/hhd_report_merge.v",
    "rtl/hhd_reg_hub.v",
    "rtl/hhd_axi_bridge.v",
    "rtl/hhd_link_stage.v",
    "rtl/hhd_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "axi_clk",
      "period_ns": 1.428,
      "target_ns": 1.428
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hhd_tb",
    "files": [
      "model/hhd_model_pkg.sv",
      "tb/hhd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=light_bypass",
      "+test=deep_half",
      "+test=reports",
      "+test=overflow",
      "+test=registers",
      "+test=way_paths",
      "+test=deferred_report",
      "+test=report_walk",
      "+test=busy_half"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/hhd_model_pkg.sv",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": "macros/fakeregfile_128x64.v"
    },
    {
      "name": "hhd_part"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hhd_top/config.mk",
    "sdc": [
      "constraints/hhd_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_cycle",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
