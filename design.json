{
  "top": "gfr_chip",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/reset_synchronizer_three_stage.sv",
    "rtl/clock_gate.sv",
    "rtl/delay_line.sv",
    "rtl/sram_512x64.sv",
    "rtl/async_fifo.sv",
    "rtl/clk_rst.sv",
    "rtl/rx_link.sv",
    "rtl/rx_parser.sv",
    "rtl/cfg_regs.sv",
    "rtl/sensor_if.sv",
    "rtl/tx_link.sv",
    "rtl/line_slice.sv",
    "rtl/corner_turn.sv",
    "rtl/gap_pattern.sv",
    "rtl/weight_store.sv",
    "rtl/tap_array.sv",
    "rtl/window_control.sv",
    "rtl/framer.sv",
    "rtl/gfr_core.sv",
    "rtl/ts_monitor.sv",
    "rtl/gfr_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "rx_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tx_ref_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "gfr_chip_tb",
    "files": [
      "tb/ts_monitor_feed.sv",
      "tb/gfr_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=midstream",
      "+test=midstream_bp",
      "+test=gapmiss+taps_newest",
      "+test=malformed",
      "+test=blocks+issue_rate",
      "+test=monitor",
      "+test=monitor_pairs+reading_age",
      "+test=reset_pulses",
      "+test=reset_domains+tx_restart",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gfr_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "ts_monitor"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/gfr_chip_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
