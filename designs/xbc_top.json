{
  "top": "xbc_top",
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
    "rtl/xbc_lane.sv",
    "rtl/xbc_sync.sv",
    "rtl/xbc_reset_sync.sv",
    "rtl/xbc_clock_or.sv",
    "rtl/xbc_clock_mux2.sv",
    "rtl/xbc_sram_1p.sv",
    "rtl/xbc_top_clock_mux.sv",
    "rtl/xbc_top_resets.sv",
    "rtl/xbc_top_slot_counter.sv",
    "rtl/xbc_top_input_capture.sv",
    "rtl/xbc_top_beam_align.sv",
    "rtl/xbc_top_beam_mux.sv",
    "rtl/xbc_top_crossbar_slice.sv",
    "rtl/xbc_top_context_table.sv",
    "rtl/xbc_top_counter.sv",
    "rtl/xbc_top_registers.sv",
    "rtl/xbc_top_crossing_core.sv",
    "rtl/xbc_top_register_port.sv",
    "rtl/xbc_top_output_bank.sv",
    "rtl/xbc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_wb",
      "period_ns": 6.667,
      "target_ns": 6.667
    },
    {
      "port": "clk_nb",
      "period_ns": 10.416,
      "target_ns": 10.416
    },
    {
      "port": "clk_reg",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "clk_scan",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xbc_tb",
    "files": [
      "tb/xbc_model_pkg.sv",
      "tb/xbc_tb_stimulus_pkg.sv",
      "tb/xbc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=func_n +seed=2",
      "+test=convergence +seed=3",
      "+test=registers +seed=4",
      "+test=clear +seed=5",
      "+test=errors +seed=6",
      "+test=resets +seed=7",
      "+test=contexts +seed=21",
      "+test=counters +seed=22",
      "+test=modes +seed=23",
      "+test=loaded_resets +seed=24",
      "+test=pin_timing +seed=31"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/xbc_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "xbc_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/xbc_top.tcl",
    "sdc": [
      "constraints/xbc_top.sdc"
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
