# ======================================================================
# xbc_top.tcl
# Top level settings by flow stage
# ======================================================================

# Inputs
set design_name           xbc_top
set netlist               [file join $level_dir synth xbc_top.v]
set sdc_file              [file join $project_dir constraints xbc_top.sdc]
set modes                 {func_w func_n scan_shift}
set main_mode             func_w
set macro_masters         {RM_IHPSG13_1P_256x32_c2_bm_bist}
set lane_view_dir         [file join $build_dir xbc_lane abstract]
set extra_lefs            [list [file join $lane_view_dir xbc_lane.lef]]
set extra_libs            [list \
    slow [list [file join $lane_view_dir xbc_lane_@MODE@_slow.lib]] \
    typ  [list [file join $lane_view_dir xbc_lane_@MODE@_typ.lib]] \
    fast [list [file join $lane_view_dir xbc_lane_@MODE@_fast.lib]]]

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Outline
set core_utilization      0.54
set core_margin           {15.12 15.12 15.36 15.36}
set lane_master           xbc_lane
set lane_count            4
set lane_channel          20.16
set lane_pattern          {u_lane\D*([0-3])}
set table_pattern         {table|context}
set table_rows_each_side  2
set table_west_share      0.25
set aspect_target         2.0

# Keep-outs
set macro_halo            10.08
set lane_halo             7.56
set row_min_width         14.0
set row_min_height        14.0

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

set pin_layers_vertical   {Metal2 Metal4}
set pin_layers_horizontal {Metal3 Metal5}
set corner_ports          {clk_wb clk_nb clk_reg clk_scan rst_core_n rst_reg_n}
set corner_span           60.0
set west_ports            {s_beam*}
set east_ports            {m_beam*}
set south_register_ports  {reg_*}
set south_test_ports      {test_mode scan_en scan_in* scan_out*}

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

set rail_width            0.44
set strap_tm1_width       4.00
set strap_tm1_pitch       60.00
set strap_tm1_spacing     2.00
set strap_tm2_width       6.00
set strap_tm2_pitch       40.00
set strap_tm2_offset      10.00
set sram_m5_width         2.20
set sram_m5_pitch         20.00
set sram_m5_offset        4.00

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

set scan_enable_port      scan_en
set scan_in_ports         {scan_in[24] scan_in[25] scan_in[26] scan_in[27]}
set scan_out_ports        {scan_out[24] scan_out[25] scan_out[26] scan_out[27]}
set lane_scan_ports       6
set scan_chain_limit      1500
set scan_exclude          {^u_clock_mux\.}
set scan_first_stage      {first_stage}

# ----------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------

set min_routing_layer     Metal2
set max_routing_layer     TopMetal1
set layer_adjustments     {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set place_density         0.64
set max_fanout            8
