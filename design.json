{
  "top": "kazbek_ed",
  "files": [
    "rtl/kazbek_pkg.sv",
    "rtl/kazbek_async_fifo.sv",
    "rtl/kazbek_bin_accumulator.sv",
    "rtl/kazbek_clock_gate.sv",
    "rtl/kazbek_ed.sv",
    "rtl/kazbek_error_detector.sv",
    "rtl/kazbek_fabric_port.sv",
    "rtl/kazbek_fit_divider.sv",
    "rtl/kazbek_fit_engine.sv",
    "rtl/kazbek_fit_log.sv",
    "rtl/kazbek_fit_multiplier.sv",
    "rtl/kazbek_front_popcount.sv",
    "rtl/kazbek_input_stage.sv",
    "rtl/kazbek_lane.sv",
    "rtl/kazbek_lane_bus_arbiter.sv",
    "rtl/kazbek_lane_counters.sv",
    "rtl/kazbek_lane_front.sv",
    "rtl/kazbek_lane_stop.sv",
    "rtl/kazbek_packet_parser.sv",
    "rtl/kazbek_prbs_generator.sv",
    "rtl/kazbek_ram_128x64.sv",
    "rtl/kazbek_ram_256x32.sv",
    "rtl/kazbek_ram_256x64.sv",
    "rtl/kazbek_read_engine.sv",
    "rtl/kazbek_reset_control.sv",
    "rtl/kazbek_sweep_sequencer.sv",
    "rtl/kazbek_sync_monitor.sv",
    "rtl/kazbek_synchronizer.sv",
    "rtl/macros/fakeram_256x64.sv",
    "rtl/macros/fakeram7_128x64.sv",
    "rtl/macros/fakeram7_256x32.sv"
  ],
  "inc": [],
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "clocks": [
    {
      "port": "clk_main",
      "period_ns": 0.6776,
      "target_ns": 0.6776
    },
    {
      "port": "clk_fabric",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_main_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kazbek_ed_tb",
    "files": [
      "model/kazbek_model_pkg.sv",
      "tb/kazbek_ed_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=reset_main",
      "+test=reset_fabric",
      "+test=reset_min",
      "+test=memory_start",
      "+test=sync_loss",
      "+test=bad_requests",
      "+test=bank_share",
      "+test=fit_bus",
      "+test=hunt",
      "+test=long_count",
      "+test=dead_lane"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/kazbek_model_pkg.sv",
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bin_update_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
