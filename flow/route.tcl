# ======================================================================
# route.tcl
# Global and detailed routing with antenna repair and fill
# ======================================================================

source [file join [file dirname [info script]] common.tcl]
set stage [stage_dir route]

set corners [setting corners {slow fast}]
read_corner_views $corners
read_db [file join $level_dir cts $level.odb]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_mode_sdc $main_mode
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $dont_use_cells

# Every repair here keeps the SRAMs' wider hold margin, so hold figures
# of this session read that much low at their pins
lassign [sram_pins] sram_clocks read_flops
widen_sram_hold $sram_clocks

# Signal layers and the capacity kept free on each
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

proc slack_summary {label} {
    set line "$label:"
    foreach corner $::corners {
        append line [format " %s setup %.3f tns %.3f hold %.3f" $corner \
            [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max] \
            [sta::worst_slack -min -scene $corner]]
    }
    puts $line
    return $line
}

# Markers in the router's report
proc router_markers {path} {
    if {![file exists $path]} {
        return 0
    }
    set channel [open $path r]
    set count [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    return $count
}

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

# An overflowing route stops the stage here, with its congestion map and
# a picture, ahead of detailed routing
set congestion [file join $stage congestion.rpt]
if {[catch {global_route -congestion_report_file $congestion} message]} {
    puts "Error: global route overflows: $message"
    write_def [file join $stage ${level}_overflow.def]
    draw_picture [file join $stage ${level}_overflow.def] [file join $stage ${level}_overflow.png]
    error "global route overflows, see $congestion"
}
estimate_parasitics -global_routing
set figures [dict create]
dict set figures global_route_overflow 0
dict set figures global_route [slack_summary "global route"]

# Routes around the SRAMs lengthen some nets well past their placed
# estimate, so limits and hold are repaired on the routes, and setup
# where the routes' wires lost it
global_route -start_incremental
set design_margin [setting design_margin 20]
with_scan_enable_free {repair_design -slew_margin $design_margin -cap_margin $design_margin}
if {[sta::worst_slack -max] < [setting setup_margin 0.0]} {
    repair_timing -setup -setup_margin [setting setup_margin 0.0]
}
set scan_enable [get_ports $scan_enable_port]
unset_case_analysis $scan_enable
repair_timing -hold -hold_margin [setting hold_margin 0.03]
set_case_analysis [expr {$::env(XBC_MODE) eq "scan_shift" ? 1 : 0}] $scan_enable
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
estimate_parasitics -global_routing
dict set figures global_route_repaired [slack_summary "global route, repaired"]

# ----------------------------------------------------------------------
# Antennas and fill
# ----------------------------------------------------------------------

repair_antennas [setting antenna_cell sg13g2_antennanp] -ratio_margin [setting antenna_margin 10]
dict set figures antennas_global [check_antennas]

# Plain fill cells only, since decap cells break rule M1.b
set fill_cells [setting fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}]
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

set violations [file join $stage drc.rpt]
detailed_route -output_drc $violations -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
dict set figures antennas [check_antennas -report_file [file join $stage antenna.rpt]]
dict set figures router_violations [router_markers $violations]

# Extracted timing and limits at each corner's capacitance, as sign-off
# reads them. The nets that the repairs touch are routed again.
read_corner_parasitics $stage $corners
dict set figures detailed_route [slack_summary "detailed route"]
remove_fillers
global_route -start_incremental
with_scan_enable_free {repair_design -slew_margin $design_margin -cap_margin $design_margin}
if {[sta::worst_slack -max] < [setting setup_margin 0.0]} {
    repair_timing -setup -setup_margin [setting setup_margin 0.0]
}
unset_case_analysis $scan_enable
repair_timing -hold -hold_margin [setting hold_margin 0.03]
set_case_analysis [expr {$::env(XBC_MODE) eq "scan_shift" ? 1 : 0}] $scan_enable
detailed_placement
global_route -end_incremental
filler_placement $fill_cells
global_connect
detailed_route -output_drc $violations -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
dict set figures antennas [check_antennas -report_file [file join $stage antenna.rpt]]
dict set figures router_violations [router_markers $violations]

# ----------------------------------------------------------------------
# Checkpoint and reports
# ----------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches
write_db [file join $stage $level.odb]
write_def [file join $stage $level.def]
write_verilog [file join $stage $level.v]

read_corner_parasitics $stage $corners
dict set figures detailed_route_repaired [slack_summary "detailed route, repaired"]
dict set figures limit_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]

dict set figures instances [llength [$block getInsts]]
write_metrics [file join $stage route.metrics] $figures
dict for {key value} $figures {
    puts [format "route: %-24s %s" $key $value]
}

report_sessions route $corners
draw_picture [file join $stage $level.def] [file join $stage $level.png]
