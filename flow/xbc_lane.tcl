# ======================================================================
# xbc_lane.tcl
# Lane partition settings by flow stage
# ======================================================================

# Inputs
set design_name           xbc_lane
set netlist               [file join $level_dir synth xbc_lane.v]
set sdc_file              [file join $project_dir constraints xbc_lane.sdc]
set modes                 {func_w func_n scan_shift}
set main_mode             func_w
set macro_masters         {RM_IHPSG13_2P_256x32_c2_bm_bist}
set extra_lefs            {}
set extra_libs            {slow {} typ {} fast {}}

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Outline. Synthesized at 6.667 ns, the lane's cells fill 1.9228 mm2 at
# 52.0%, over the 1.92 mm2 die-area goal, so it starts at 52.2%.
set core_utilization      0.522
set core_margin           {7.56 7.56 7.68 7.68}
set strip_height_plan     136.08

# Macro roles, matched against instance names
set macro_roles {
    tap0                  {engine\D*0\D.*u_taps}
    delay0                {engine\D*0\D.*u_history}
    tap1                  {engine\D*1\D.*u_taps}
    delay1                {engine\D*1\D.*u_history}
}

# Bands from south to north, sized by the area of their cells
set band_patterns {
    ports                 {^u_input|^u_output}
    engine0               {engine\D*0\D}
    carrier               {^u_carrier|^u_derotator|^u_slicer|^u_timing_error|^u_context_state|^u_combiner|^u_back_rotation}
    engine1               {engine\D*1\D}
}
set band_minimum          30.24
set band_share_default    {ports 0.12 engine0 0.30 carrier 0.28 engine1 0.30}

# Keep-outs
set macro_halo            10.08
set row_min_width         14.0
set row_min_height        14.0

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

set pin_layers_vertical   {Metal2 Metal4}
set pin_layers_horizontal {Metal3}
set clock_port            clk
set clock_pin_layer       Metal4

# Shares of the south edge from the west end, inputs then outputs. Every
# pin but clk stays within the limit, because the top's context table
# and the output bank sit under the east 62% of lane 3.
set pin_edge_limit        0.38
set input_edge_share      0.30
set output_edge_share     0.08

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

set pin_layer_supply      TopMetal1
set rail_width            0.44
set strap_tm1_width       4.00
set strap_tm1_pitch       60.00
set strap_tm1_offset      20.00
set sram_m5_width         2.20
set sram_m5_pitch         20.00
set sram_m5_offset        4.00

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

set scan_enable_port      scan_en
set scan_in_ports         {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}
set scan_out_ports        {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}
set scan_chain_limit      1500
set scan_exclude          {}
set scan_first_stage      {first_stage}

# ----------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------

set min_routing_layer     Metal2
set max_routing_layer     Metal5
set layer_adjustments     {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set place_density         0.62
set max_fanout            8

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# Cells of the tree. Relays and heads are inverters, in pairs.
set clock_gate_cell       sg13g2_slgcp_1
set clock_leaf_cell       sg13g2_buf_8
set clock_tree_cell       sg13g2_buf_16
set clock_relay_cell      sg13g2_inv_16
set clock_head_cell       sg13g2_inv_16

# Widest span of a group in um, from the leaves up to the heads. Groups
# up to the heads never cross a macro row. A gate drives at most two
# leaves, and a free branch has one level between its leaves and head.
set clock_level_spans     {60 200 400}
set clock_gate_leaves     2

# Branches farther than this from the clock pin, in um along the trunk's
# path, share all roots but one. Relays stand this share of the way
# along that path.
set clock_far_distance    1200
set clock_branch_span     600
set clock_relay_share     0.7
set clock_root_count      4

# Balance of the built tree, in ns as the global route foretells the
# routed lane. Branches whose sinks start more than the skew target
# before the latest sink get smaller cells, then delay buffers, which
# end the margin before it, since the estimate misses the routed lane by
# up to 0.1 ns. With 0.05 a held-back branch in the north-east became
# the routed latest sink. The slew limit at the slow corner leaves room
# under the 150 ps of sign-off's typical corner.
set clock_skew_target     0.20
set clock_resize_margin   0.10
set clock_slew_limit      0.15
set clock_delay_cell      sg13g2_buf_4
set corners               {slow fast}

# Slew and load kept this far, in percent, under the limits
set design_margin         20

# Setup margin of the repairs. The top's view of the lane counts the clock
# uncertainty of 0.25 ns into the lane's minimum period, so the lane keeps
# more than that in hand.
set setup_margin          0.35
set eco_setup_margin      0.05

# Hold margins. Sign-off reads the fast corner with a smaller RC, where
# 0.03 ns here left 8 ps; the SRAMs' input pins ask 0.1 ns.
set hold_margin           0.05
set sram_hold_margin      0.10
set sram_clock_pins       {A_CLK B_CLK}
set sram_read_pins        {A_DOUT*}

# ----------------------------------------------------------------------
# Routing and finish
# ----------------------------------------------------------------------

set antenna_cell          sg13g2_antennanp
set antenna_margin        10
set fill_cells            {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set global_route_overflow_limit 0
