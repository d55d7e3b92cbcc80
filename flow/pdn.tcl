# ======================================================================
# pdn.tcl
# Supply nets and power grid of one level
# ======================================================================

# Supply nets
foreach pattern $supply_power_pins {
    add_global_connection -net VDD -pin_pattern $pattern -power
}
foreach pattern $supply_ground_pins {
    add_global_connection -net VSS -pin_pattern $pattern -ground
}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Lane: Metal5 and TopMetal1, supply pins on TopMetal1
# ----------------------------------------------------------------------

# The rails drop from TopMetal1, since Metal5 runs parallel to them.
# Core Metal5 straps beside the SRAM grids left rails unconnected
# (PDN-0178), so Metal5 carries the grid over the SRAMs only.
if {$level eq "xbc_lane"} {
    define_pdn_grid -name core_grid -voltage_domains CORE -pins $pin_layer_supply
    add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
    add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_tm1_width \
        -pitch $strap_tm1_pitch -offset $strap_tm1_offset
    add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
}

# ----------------------------------------------------------------------
# Top: chip grid on TopMetal2 over the strip's own straps and the lanes
# ----------------------------------------------------------------------

if {$level eq "xbc_top"} {
    define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal2
    add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins

    # The strip's TopMetal1 stops under the lanes. Its pitch divides the
    # lane pitch, so one VSS and VDD pair runs up each channel and joins
    # the strip to the TopMetal2 straps over the lanes.
    set lane_pitch [expr {$lane_width + $lane_channel}]
    set tm1_pitch [expr {$lane_pitch / round($lane_pitch / $strap_tm1_pitch)}]
    set tm1_offset [expr {fmod($lane_width + ($lane_channel - $strap_tm1_spacing - $strap_tm1_width) / 2, $tm1_pitch)}]
    add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_tm1_width \
        -spacing $strap_tm1_spacing -pitch [format %.2f $tm1_pitch] -offset [format %.2f $tm1_offset]
    add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_tm2_width \
        -pitch $strap_tm2_pitch -offset $strap_tm2_offset
    add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
    add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

    # Lanes bring VDD and VSS up on TopMetal1
    define_pdn_grid -name lane_grid -macro -cells [list $lane_master] -voltage_domains CORE
    add_pdn_connect -grid lane_grid -layers {TopMetal1 TopMetal2}
}

# ----------------------------------------------------------------------
# SRAMs: Metal5 straps across their Metal4 supply pins
# ----------------------------------------------------------------------

# The grid keeps to the macro, so the rails at the row halo's edge still
# reach TopMetal1
define_pdn_grid -name sram_grid -macro -cells $macro_masters -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_m5_width \
    -pitch $sram_m5_pitch -offset $sram_m5_offset
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen
