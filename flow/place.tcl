# ======================================================================
# place.tcl
# Placement, scan stitching, repair and per-mode reports
# ======================================================================

source [file join [file dirname [info script]] common.tcl]
set stage [stage_dir place]

read_views slow
read_db [file join $level_dir floorplan $level.odb]
set block [ord::get_db_block]
read_mode_sdc $main_mode
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# First placement gives the registers' places for the chains
global_placement -density $place_density
source [file join $flow_dir scan_stitch.tcl]

# Lockup latches and their ties join the supplies
global_connect

# Placement again with the chains, timing-driven where the placer allows
if {[catch {global_placement -skip_initial_place -timing_driven -routability_driven -density $place_density} message]} {
    puts "Warning: timing-driven placement stopped ($message); placing by wire length"
    global_placement -skip_initial_place -routability_driven -density $place_density
}

# Design rules, with scan_en buffered as a tree. Each mode holds scan_en
# by case analysis, which would leave its thousands of loads unbuffered.
estimate_parasitics -placement
set scan_enable [get_ports $scan_enable_port]
unset_case_analysis $scan_enable
repair_design
read_mode_sdc $main_mode

# Legal places
detailed_placement
optimize_mirroring
improve_placement
check_placement -verbose

# Congestion from a trial global route
global_route -allow_congestion -congestion_report_file [file join $stage congestion.rpt]

# Checkpoint
write_db [file join $stage $level.odb]
write_def [file join $stage $level.def]
write_verilog [file join $stage $level.v]

# Timing of each mode in a session of its own, at the slow corner
foreach mode $modes {
    set ::env(REPORT_MODE) $mode
    set ::env(REPORT_STAGE) place
    if {[catch {exec [info nameofexecutable] -threads $threads -exit [file join $flow_dir report.tcl] \
                >& [file join $stage report_$mode.log]} message]} {
        puts "Error: $mode report failed: $message"
    }
}
draw_picture [file join $stage $level.def] [file join $stage $level.png]

# The top's strip, west half, at a readable scale
if {$level eq "xbc_top"} {
    set plan [read_metrics [file join $level_dir floorplan floorplan.metrics]]
    set die [$block getDieArea]
    set area [list 0 0 [expr {[microns [$die dx]] / 2}] [expr {[dict get $plan strip_height_um] + 60}]]
    draw_picture [file join $stage $level.def] [file join $stage ${level}_strip.png] $area
}
