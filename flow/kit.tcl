# ======================================================================
# kit.tcl
# IHP SG13G2 views, sites, tracks and layers
# ======================================================================

set platform_dir      [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set sram_dir          [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram]

# Views
set tech_lef          [file join $platform_dir lef sg13g2_tech.lef]
set cell_lef          [file join $platform_dir lef sg13g2_stdcell.lef]
set rc_script         [file join $platform_dir setRC.tcl]
set rcx_rules         [file join $platform_dir rcx_patterns.rules]
# The extraction rules are nominal only. Sign-off reads the slow corner
# with 12% more and the fast corner with 12% less capacitance.
set capacitance_scale(slow) 1.12
set capacitance_scale(typ)  1.00
set capacitance_scale(fast) 0.88

# Cut resistances of the technology LEF, in ohms. The platform's RC
# script sets them ten times lower for its estimates, which left long
# routed nets 0.1 ns fast, so extraction takes these.
set cut_resistance        {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# Corners, as the Liberty files end
set corner_names(slow)    slow_1p08V_125C
set corner_names(typ)     typ_1p20V_25C
set corner_names(fast)    fast_1p32V_m40C
set sram_corners(slow)    slow_1p08V_125C
set sram_corners(typ)     typ_1p20V_25C
set sram_corners(fast)    fast_1p32V_m55C

# Sites and rows
set site_name         CoreSite
set site_width        0.48
set row_height        3.78

# Track grid of the cells, Metal1 to Metal5
set track_pitch_x     0.48
set track_pitch_y     0.42

# Cells
set dont_use_cells    {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set tie_high_cell     sg13g2_tiehi
set tie_high_pin      L_HI
set lockup_cell       sg13g2_dllrq_1
set scan_equivalents  {
    sg13g2_dfrbp_1    sg13g2_sdfrbp_1
    sg13g2_dfrbp_2    sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1   sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2   sg13g2_sdfrbpq_2
}

# Supply pins of cells and SRAMs
set supply_power_pins  {^VDD$ ^VDD!$ ^VDDARRAY!$}
set supply_ground_pins {^VSS$ ^VSS!$}
