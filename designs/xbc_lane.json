{
  "top": "xbc_lane",
  "files": [
    "rtl/xbc_trig_pkg.sv",
    "rtl/xbc_lane_pkg.sv",
    "rtl/xbc_clock_gate.sv",
    "rtl/xbc_sram_2p.sv",
    "rtl/xbc_lane_input.sv",
    "rtl/xbc_lane_context_state.sv",
    "rtl/xbc_lane_sequencer.sv",
    "rtl/xbc_lane_delay_line.sv",
    "rtl/xbc_lane_tap_engine.sv",
    "rtl/xbc_lane_combiner.sv",
    "rtl/xbc_lane_carrier.sv",
    "rtl/xbc_lane_slicer.sv",
    "rtl/xbc_lane_timing_error.sv",
    "rtl/xbc_lane_rotator.sv",
    "rtl/xbc_lane_output.sv",
    "rtl/xbc_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.667,
      "target_ns": 6.667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "xbc_lane_tb",
    "files": [
      "tb/xbc_model_pkg.sv",
      "tb/xbc_tb_stimulus_pkg.sv",
      "tests/lane/xbc_lane_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=contexts +seed=2",
      "+test=clear +seed=3",
      "+test=saturation +seed=4",
      "+test=resets +seed=5",
      "+test=contexts +seed=12",
      "+test=clear +seed=13",
      "+test=resets +seed=15"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/xbc_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/xbc_lane.tcl",
    "sdc": [
      "constraints/xbc_lane.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles_per_sample",
    "claimed": 8
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
