# ======================================================================
# top_route.tcl
# Top routing with lane-boundary antennas, repair and fill
# ======================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir top_scenes.tcl]
set stage [stage_dir route]

set corners [setting corners {slow fast}]
read_scene_views $corners
read_db [file join $level_dir cts $level.odb]
set block [ord::get_db_block]
set ::clock_tree_built 1
set scenes [define_scenes $corners]

# The shift-mode port budgets count from the registers' mean arrival,
# which only a propagated tree gives: read every mode again, or the
# repairs take those ports for ideal-clock ones and pad them by the
# whole insertion
reread_modes
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
estimate_parasitics -placement
set figures [dict create]
dict set figures placed [scene_summary "route: placed" $scenes]

# ----------------------------------------------------------------------
# Antenna cells at the lane boundary
# ----------------------------------------------------------------------

# The lane's abstract gives its pins' antenna areas without a layer, so
# the driver behind a lane output counts on every metal, though the lane
# may join it only high up. Each lane input, and each top gate that a
# lane drives, gets an antenna cell beside it before routing.
set antenna_master [[ord::get_db] findMaster $antenna_cell]
set antenna_count 0
proc add_antenna {net x y} {
    global block antenna_master antenna_count
    set inst [odb::dbInst_create $block $antenna_master lane_antenna_[incr antenna_count]]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    return $inst
}

set strip_top [expr {[microns [[$block getCoreArea] yMin]] + \
    [dict get [read_metrics [file join $level_dir floorplan floorplan.metrics]] strip_height_um]}]
set lane_inputs 0
set driven_gates 0
foreach lane [$block getInsts] {
    if {[[$lane getMaster] getName] ne $lane_master} {
        continue
    }
    foreach iterm [$lane getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm getMTerm] eq "NULL"} {
            continue
        }
        if {[[$iterm getMTerm] getName] eq $lane_clock_pin} {
            continue
        }
        set box [$iterm getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        if {[$iterm isInputSignal]} {
            add_antenna $net $x [expr {$strip_top - $row_height}]
            incr lane_inputs
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load getInst] eq $lane || ![$load isInputSignal]} {
                    continue
                }
                set load_box [[$load getInst] getBBox]
                add_antenna $net [microns [$load_box xMin]] [microns [$load_box yMin]]
                incr driven_gates
            }
        }
    }
}
detailed_placement
global_connect
dict set figures antenna_lane_inputs $lane_inputs
dict set figures antenna_driven_gates $driven_gates
puts "route: antenna cells at $lane_inputs lane inputs and $driven_gates gates that lanes drive"

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

# An overflowing route stops here with its congestion map and picture,
# unless the settings leave the overflow to the detailed router, whose
# count of violations then decides.
set congestion [file join $stage congestion.rpt]
if {[catch {global_route -congestion_report_file $congestion} message]} {
    puts "Warning: global route overflows: $message"
    write_def [file join $stage ${level}_overflow.def]
    draw_picture [file join $stage ${level}_overflow.def] [file join $stage ${level}_overflow.png]
    if {![setting global_route_allow_congestion 0]} {
        error "global route overflows, see $congestion"
    }
    global_route -allow_congestion -congestion_report_file $congestion
    dict set figures global_route_overflow "overflow left to detailed routing, see $congestion"
}
estimate_parasitics -global_routing
dict set figures global_route [scene_summary "route: global route" $scenes]

# Repair the setup that the routes cost, then route the touched nets
# again. Hold waits for extraction: the global routes' estimate put the
# clock tree late, and hold cells added for it broke the beam inputs'
# setup once extracted.
global_route -start_incremental
set_opt_config -close_reachable 1 -keep_port_buffers 1
with_scan_enable_free {repair_design -slew_margin $slew_margin -cap_margin $cap_margin}
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
estimate_parasitics -global_routing
dict set figures global_route_repaired [scene_summary "route: global route, repaired" $scenes]

# ----------------------------------------------------------------------
# Antennas and fill
# ----------------------------------------------------------------------

repair_antennas $antenna_cell -ratio_margin $antenna_margin
dict set figures antennas_global [check_antennas]

# Plain fill cells only, since decap cells break rule M1.b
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
dict set figures router_violations [detailed_route -check_only -output_drc $violations]

# Extracted timing, repaired in every scene. The repair runs every
# time, since the wider margins at the lanes and the port registers do
# not show in the worst slacks. It extracts between its rounds and times
# what it extracts in the scenes of the global route, so no scene here
# takes a SPEF of its own: a scene defined again beside them would keep
# its first parasitics, and the repair would chase ends that meet
# (design review, R58). Its setup margin stands for the corners'
# capacitance; the report sessions below time each mode and corner on
# sign-off's extraction.
set_cut_resistances
extract_parasitics -ext_model_file $rcx_rules -for_timing
dict set figures detailed_route [scene_summary "route: detailed route, nominal extraction" $scenes]
set_pin_hold_margins $routed_hold_margin
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
    -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin] \
    -extract_args [list -ext_model_file $rcx_rules]
dict set figures antennas [check_antennas -report_file [file join $stage antenna.rpt]]
dict set figures router_violations [detailed_route -check_only -output_drc $violations]
dict set figures detailed_route_repaired [scene_summary "route: detailed route, repaired, nominal extraction" $scenes]

# ----------------------------------------------------------------------
# Checkpoint and reports
# ----------------------------------------------------------------------

write_db [file join $stage $level.odb]
write_def [file join $stage $level.def]
write_verilog [file join $stage $level.v]

dict set figures instances [llength [$block getInsts]]
write_metrics [file join $stage route.metrics] $figures
dict for {key value} $figures {
    puts [format "route: %-24s %s" $key $value]
}

report_sessions route $corners
draw_picture [file join $stage $level.def] [file join $stage $level.png]
