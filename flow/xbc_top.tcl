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
# Rows between the table and the core edges: three below, where its read
# registers get rows of their own under the pins, one above
set table_rows_below      3
set table_rows_above      1
set table_pin_rows        2
# The table sits under the east part of lane 3, whose pins all lie in the
# west 38%, and leaves the output bank 180 um beside the east pins
set table_east_gap        190.08
# Pins down to the south band, since the gap above the table carries lane
# 3's output and clock wires
set table_orient          R0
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
# The register block sits mid-strip, so CTX_ENABLE, the largest bundle
# along the strip (128 wires), runs half the strip each way
set register_share        0.5
set register_span         600.0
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
set layer_adjustments     {Metal2 0.50 Metal3 0.30 Metal4 0.15 Metal5 0.10 TopMetal1 0.15}
set place_density         0.56
set max_fanout            8

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# Corner cells: the mux, its synchronizers and the three test muxes
set corner_cells_pattern  {^u_clock_mux\.}
set corner_cells_x        60.0
set corner_cells_y        10.0
set source_clock_ports    {clk_wb clk_nb}
set clock_ports           {clk_wb clk_nb clk_reg clk_scan}
set core_mux_output       u_clock_mux.u_test_core.u_mux/X
set bank_mux_output       u_clock_mux.u_test_bank.u_mux/X
set bank_mux_scan_input   u_clock_mux.u_test_bank.u_mux/A1
set register_mux_output   u_clock_mux.u_test_register.u_mux/X
set register_mux_scan_input u_clock_mux.u_test_register.u_mux/A1
# Test mode port and the selects of the three test muxes
set test_mode_port        test_mode
set test_select_pins      {u_clock_mux.u_test_core.u_mux/S u_clock_mux.u_test_bank.u_mux/S u_clock_mux.u_test_register.u_mux/S}
# Select pins of the muxes that block a source stopped high
set blocking_select_pins  {u_clock_mux.u_block_wb.u_mux/S u_clock_mux.u_block_nb.u_mux/S}
set enable_first_stage_pattern {^u_clock_mux\.u_enable_(wb|nb)_sync\.first_stage}
set claim_pattern         {^u_clock_mux\.claim_(wb|nb)(\$|$)}

# Registers that go beside their data pins, and how far in from the
# core edge. The output banks only: capture registers moved to the west
# pins crowded their hold cells and reset buffers into the edge rows.
set port_register_pattern {^g_lane\[\d\]\.u_output\.}
set port_register_inset   40.0

# Large buffers only: the trunk runs 3.7 mm along the strip
set cts_buffers           {sg13g2_buf_8 sg13g2_buf_16}
set clock_leaf_cell       sg13g2_buf_8
set clock_tree_cell       sg13g2_buf_16

# Early branch to the output bank: trunk buffers this far apart in um
set bank_trunk_step       450.0
# Farthest that a lockup latch on the bank's clock may lie from the bank
set bank_load_reach       100.0
# Hold margin of the beam outputs in shift that the bank's scan padding leaves
set bank_hold_target      0.10
set beam_output_ports     {m_beam*}
set cts_cluster_size      8
set cts_max_skew          0.30
set cts_max_slew          0.20
set corners               {slow fast}

# Lane latency behind its clock pin, from its view; the plan's 1.3 ns
# stands in while the view carries none
set lane_clock_pin        clk
set lane_latency_fallback 1.30
set lane_pad_cell         sg13g2_buf_8
set lane_pin_slew         0.15
set lane_pad_tolerance    0.05

# Register branch padding for scan shift
set scan_pad_cell         sg13g2_dlygate4sd1_1
set scan_pad_tolerance    0.15
set bank_scan_pad_cell    sg13g2_buf_2

# Setup margins. The routed stages read each corner's capacitance as
# sign-off does (12% over the nominal extraction at the slow corner), but
# the routed repair extracts nominally between its rounds, which cost
# the output paths 0.14 ns. The ECO stage repairs on the corner's
# capacitance and keeps only a small margin.
set setup_margin          0.10
set routed_setup_margin   0.20
set eco_setup_margin      0.05
# The top's ECO sizes up the drivers above this slew on the paths of
# the ends that miss setup in a session of their own. Its session of
# every mode and corner also times each scene without parasitics, where
# the input captures read 0.5 ns short, so its own repair chases those
# ends and leaves the real misses.
set eco_size_slew         0.25
# A second ECO pass takes what the first one's repairs leave
set eco_passes            2
set slew_margin           25
set cap_margin            20

# Hold margins. Sign-off's extraction read up to 30 ps less hold than
# the flow's after routing, and up to 180 ps less on the long wires into
# the lanes (the scan inputs run 3.7 mm to lane 3) and from the data
# ports, whose registers and the context table keep wider margins. A wider common margin on the placed tree
# padded the beam inputs past their setup window.
set hold_margin           0.03
set routed_hold_margin    0.05
set lane_hold_margin      0.25
set port_hold_margin      0.20
set sram_hold_margin      0.10
# Output hold of the register port in shift, in the ECO and its report
# sessions, against a reference this much later than the top registers'
# mean: on the layouts of the flow with sign-off's extraction the flat
# tree's mean lay 0.121 ns after the top's at the fast corner, and flat
# timing missed hold on eight reg_rdata outputs by up to 0.053 ns. Held
# in the clock-tree stage too, it changed that stage's hold repair (428
# ends against 396), and the stage's last setup repair, which ended worse
# in full timing, was taken back (speed record, section 17).
set eco_shift_output_hold_allowance 0.15
set capture_ports         {s_beam* reg_req reg_write reg_addr* reg_wdata* scan_in*}
set table_clock_pins      {u_context_table.u_sram.u_macro/A_CLK}
set port_buffer_cell      sg13g2_buf_4
set tie_separation        1.0

# ----------------------------------------------------------------------
# Routing and finish
# ----------------------------------------------------------------------

set antenna_cell          sg13g2_antennanp
set antenna_margin        10
set fill_cells            {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set extra_gds             [list [file join $build_dir xbc_lane final xbc_lane.gds]]

set global_route_allow_congestion 0
