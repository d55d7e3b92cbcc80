{
  "top": "xbc_top",
  "files": [
    "build/eco/src/rtl/xbc_trig_pkg.sv",
    "build/eco/src/rtl/xbc_lane_pkg.sv",
    "build/eco/src/rtl/xbc_clock_gate.sv",
    "build/eco/src/rtl/xbc_sram_2p.sv",
    "build/eco/src/rtl/xbc_lane_input.sv",
    "build/eco/src/rtl/xbc_lane_context_state.sv",
    "build/eco/src/rtl/xbc_lane_sequencer.sv",
    "build/eco/src/rtl/xbc_lane_tap_engine.sv",
    "build/eco/src/rtl/xbc_lane_combiner.sv",
    "build/eco/src/rtl/xbc_lane_carrier.sv",
    "build/eco/src/rtl/xbc_lane_slicer.sv",
    "build/eco/src/rtl/xbc_lane_timing_error.sv",
    "build/eco/src/rtl/xbc_lane_rotator.sv",
    "build/eco/src/rtl/xbc_lane_output.sv",
    "build/eco/src/rtl/xbc_lane.sv",
    "build/eco/src/rtl/xbc_sync.sv",
    "build/eco/src/rtl/xbc_reset_sync.sv",
    "build/eco/src/rtl/xbc_clock_or.sv",
    "build/eco/src/rtl/xbc_clock_mux2.sv",
    "build/eco/src/rtl/xbc_sram_1p.sv",
    "build/eco/src/rtl/xbc_top_clock_mux.sv",
    "build/eco/src/rtl/xbc_top_resets.sv",
    "build/eco/src/rtl/xbc_top_slot_counter.sv",
    "build/eco/src/rtl/xbc_top_input_capture.sv",
    "build/eco/src/rtl/xbc_top_beam_align.sv",
    "build/eco/src/rtl/xbc_top_beam_mux.sv",
    "build/eco/src/rtl/xbc_top_crossbar_slice.sv",
    "build/eco/src/rtl/xbc_top_context_table.sv",
    "build/eco/src/rtl/xbc_top_counter.sv",
    "build/eco/src/rtl/xbc_top_registers.sv",
    "build/eco/src/rtl/xbc_top_crossing_core.sv",
    "build/eco/src/rtl/xbc_top_register_port.sv",
    "build/eco/src/rtl/xbc_top_output_bank.sv",
    "build/eco/src/rtl/xbc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_wb",
      "period_ns": 7.512,
      "target_ns": 7.512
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
      "build/eco/src/tb/xbc_model_pkg.sv",
      "build/eco/src/tb/xbc_tb_stimulus_pkg.sv",
      "build/eco/src/tb/xbc_tb.sv"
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
  "model": "build/eco/src/tb/xbc_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "xbc_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "eco/flow/functional_eco.tcl",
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
