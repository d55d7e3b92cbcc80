# ======================================================================
# eco.tcl
# Repair of what the routed layout still violates
# ======================================================================

source [file join [file dirname [info script]] common.tcl]
set stage [stage_dir eco]
set started [clock seconds]

set corners [setting corners {slow fast}]
set source_dir [file join $level_dir route]
set fill_cells [setting fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}]
set antenna_cell [setting antenna_cell sg13g2_antennanp]

# The top holds the lanes and is timed in every mode's scenes together,
# as its routing stage is. The lane is timed in its main mode, because
# its ports take their budgets from the registers' clock arrival, which
# a session of all modes reads before the shift scenes exist.
set all_modes [info exists lane_master]

# ----------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------

# Figures of every mode and corner, each from a session of its own as
# sign-off times them
proc session_figures {} {
    set figures [dict create]
    foreach mode $::modes {
        foreach corner $::corners {
            set path [file join $::stage timing_${mode}_$corner.metrics]
            if {![file exists $path]} {
                error "no timing report of $mode at $corner, see [file join $::stage report_${mode}_$corner.log]"
            }
            set values [read_metrics $path]
            set row {}
            foreach key {wns_ns tns_ns hold_wns_ns hold_tns_ns slew_violations cap_violations fanout_violations} {
                if {![dict exists $values $key]} {
                    error "$path has no $key"
                }
                lappend row [dict get $values $key]
            }
            dict set figures ${mode}_$corner $row
        }
    }
    return $figures
}

# Worst and total slack of each scene in this session
proc scene_figures {} {
    set figures [dict create]
    foreach scene $::scenes {
        dict set figures $scene [list \
            [format %.3f [sta::worst_slack -max -scene $scene]] \
            [format %.3f [sta::total_negative_slack -max -scene $scene]] \
            [format %.3f [sta::worst_slack -min -scene $scene]] \
            [format %.3f [sta::total_negative_slack -min -scene $scene]]]
    }
    return $figures
}

# Slew misses on scan_en's nets, which only a session with scan_en free
# times
proc scan_enable_slews {} {
    return [with_scan_enable_free {sta::max_slew_violation_count}]
}

proc limit_counts {} {
    return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
        [sta::max_fanout_violation_count]]
}

# Violations by kind: scenes of this session, sessions of each mode
# and corner, limits, antennas and router markers
proc violations {scene_rows session_rows limits antennas markers {ties {}}} {
    set found [dict create setup {} hold {} limits {} antennas {} router {} ties {}]
    if {[llength $ties]} {
        dict lappend found ties "[llength $ties] buffers behind tie cells"
    }
    dict for {scene row} $scene_rows {
        lassign $row setup setup_total hold hold_total
        if {$setup < 0} {
            dict lappend found setup "$scene $setup"
        }
        if {$hold < 0} {
            dict lappend found hold "$scene $hold"
        }
    }
    dict for {session row} $session_rows {
        lassign $row setup setup_total hold hold_total slews loads fanouts
        if {$setup < 0} {
            dict lappend found setup "$session alone $setup"
        }
        if {$hold < 0} {
            dict lappend found hold "$session alone $hold"
        }
        if {$slews + $loads + $fanouts > 0} {
            dict lappend found limits "$session alone $slews/$loads/$fanouts"
        }
    }
    lassign $limits slews loads fanouts
    if {$slews + $loads + $fanouts > 0} {
        dict lappend found limits "session $slews/$loads/$fanouts"
    }
    if {$antennas > 0} {
        dict lappend found antennas "$antennas nets"
    }
    if {$markers > 0} {
        dict lappend found router "$markers markers"
    }
    return $found
}

# Lane inputs whose net has no antenna cell, a figure only. The lanes'
# abstract gives each input its gate area, so the antenna check judges
# these pins like any cell's.
proc unprotected_lane_inputs {} {
    set pins {}
    set lane_master [setting lane_master ""]
    set antenna_cell [setting antenna_cell ""]
    if {$lane_master eq "" || $antenna_cell eq ""} {
        return $pins
    }
    foreach lane [[ord::get_db_block] getInsts] {
        if {[[$lane getMaster] getName] ne $lane_master} {
            continue
        }
        foreach iterm [$lane getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq [setting lane_clock_pin clk]} {
                continue
            }
            set protected 0
            foreach other [$net getITerms] {
                if {[[[$other getInst] getMaster] getName] eq $antenna_cell} {
                    set protected 1
                }
            }
            if {!$protected} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

proc violation_count {found} {
    set count 0
    dict for {kind list} $found {
        incr count [llength $list]
    }
    return $count
}

# Markers in the router's report
proc router_markers {path} {
    if {![file exists $path]} {
        error "no router report $path"
    }
    set channel [open $path r]
    set count [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    return $count
}

proc router_check {path} {
    detailed_route -check_only -output_drc $path
    return [router_markers $path]
}

# Cells and the pins of each net, fill apart
proc snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $::fill_cells} {
            continue
        }
        dict set cells [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
    }
    set nets [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return [dict create cells $cells nets $nets]
}

# Ends that miss setup in their own session of a mode at the slow corner
# get the drivers on their worst path sized up where one drives its net
# at more than the slew given, in rounds. A session of every mode and
# corner mixes the forwarded core clock's latencies across the corners,
# and its repair never reached these ends. Returns the cells resized.
proc size_weak_drivers {slew_limit margin rounds} {
    set resized {}
    for {set round 0} {$round < $rounds} {incr round} {
        set count [llength $resized]
        foreach mode $::modes {
            set path [file join $::stage endpoints_${mode}_slow.tsv]
            if {![file exists $path]} {
                error "no endpoint slacks in $path"
            }
            set channel [open $path r]
            set ends {}
            while {[gets $channel line] >= 0} {
                lassign [split $line \t] name setup
                if {[string is double -strict $setup] && $setup < $margin} {
                    lappend ends $name
                }
            }
            close $channel
            foreach name $ends {
                set end_pin [get_pins -quiet $name]
                if {$end_pin eq ""} {
                    set end_pin [get_ports -quiet $name]
                }
                if {$end_pin eq ""} {
                    error "no pin or port $name"
                }
                foreach path_end [find_timing_paths -to $end_pin -path_delay max -scenes ${mode}_slow] {
                    foreach point [get_property $path_end points] {
                        set pin [get_property $point pin]
                        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"
                                || [get_property $pin is_clock] || [get_property $pin slew_max] <= $slew_limit} {
                            continue
                        }
                        set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
                        if {$inst eq "NULL" || [$inst isDoNotTouch]
                                || ![regexp {^(sg13g2_\w+)_(\d+)$} [[$inst getMaster] getName] -> family size]} {
                            continue
                        }
                        foreach larger {2 4 8 16} {
                            set master [[ord::get_db] findMaster ${family}_$larger]
                            if {$larger > $size && $master ne "NULL" && "${family}_$larger" ni $::dont_use_cells} {
                                $inst swapMaster $master
                                lappend resized [$inst getName]
                                break
                            }
                        }
                    }
                }
            }
        }
        if {[llength $resized] == $count} {
            break
        }
    }
    return [lsort -unique $resized]
}

# Nets that the router's report names
proc marked_nets {path} {
    set channel [open $path r]
    set names [lsort -unique [regexp -all -inline {net:\S+} [read $channel]]]
    close $channel
    return [lmap name $names {string range $name 4 end}]
}

# Legal places for new and resized cells alone, then the wires of every
# net whose pins changed or moved, and of the nets given, are taken out
# for the router
proc settle {before {marked {}}} {
    set block [ord::get_db_block]
    set old_cells [dict get $before cells]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $old_cells $name] || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {$state eq [dict get $old_cells $name]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Changed cells
    set added {}
    set resized {}
    set moved {}
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {$master in $::fill_cells} {
            continue
        }
        if {![dict exists $old_cells $name]} {
            lappend added $name
        } else {
            lassign [dict get $old_cells $name] old_master x y orient
            if {$old_master ne $master} {
                lappend resized $name
            } elseif {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
                lappend moved $name
            } else {
                continue
            }
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set touched [$net getName] 1
            }
        }
    }
    set removed {}
    dict for {name state} $old_cells {
        if {[$block findInst $name] eq "NULL"} {
            lappend removed $name
        }
    }

    # Nets whose pins changed
    foreach name $marked {
        dict set touched $name 1
    }
    set after [snapshot]
    dict for {name pins} [dict get $after nets] {
        if {![dict exists $before nets $name] || [dict get $before nets $name] ne $pins} {
            dict set touched $name 1
        }
    }

    # Repairs may have taken some of these wires out already
    set rerouted {}
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {[ \\[ ] \\]} $name]]
        }
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend rerouted $name
    }
    puts [format "eco: %d cells added, %d resized, %d moved, %d removed, %d nets rerouted" \
        [llength $added] [llength $resized] [llength $moved] [llength $removed] [llength $rerouted]]
    return [dict create added $added resized $resized moved $moved removed $removed rerouted $rerouted]
}

proc end_global_route {} {
    if {[setting global_route_allow_congestion 0]} {
        global_route -end_incremental -allow_congestion -congestion_report_file [file join $::stage congestion.rpt]
    } else {
        global_route -end_incremental -congestion_report_file [file join $::stage congestion.rpt]
    }
}

proc route_details {} {
    detailed_route -output_drc [file join $::stage drc.rpt] -bottom_routing_layer $::min_routing_layer \
        -top_routing_layer $::max_routing_layer -verbose 1
}

# ----------------------------------------------------------------------
# Timing before, a session for each mode and corner
# ----------------------------------------------------------------------

# The routed database stands as this stage's result until a repair
# writes another. The copy takes the time of now, and again at the end
# when it stands, since make judges the stage by it.
foreach suffix {odb def v} {
    set path [file join $source_dir $level.$suffix]
    if {![file exists $path]} {
        error "no routed $path"
    }
    file copy -force $path [file join $stage $level.$suffix]
    file mtime [file join $stage $level.$suffix] [clock seconds]
}
foreach old [glob -nocomplain -directory $stage timing_* report_* drc*.rpt antenna*.rpt changes.txt eco.metrics] {
    file delete -force $old
}
file delete -force [file join $stage before]
report_sessions eco $corners
set sessions_before [session_figures]

# ----------------------------------------------------------------------
# Routed database
# ----------------------------------------------------------------------

if {$all_modes} {
    source [file join $flow_dir top_scenes.tcl]
    read_scene_views $corners
    read_db [file join $source_dir $level.odb]
    set ::clock_tree_built 1
    set scenes [define_scenes $corners]
    reread_modes
} else {
    read_corner_views $corners
    read_db [file join $source_dir $level.odb]
    set ::clock_tree_built 1
    read_mode_sdc $main_mode
    set_propagated_clock [all_clocks]
    set scenes $corners
}
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Router and antenna checks come ahead of extraction, which drops the
# router's patches
set markers_before [router_check [file join $stage drc_before.rpt]]
set antennas_before [check_antennas -report_file [file join $stage antenna_before.rpt]]
read_corner_parasitics $stage $corners [expr {$all_modes ? $scenes : {}}]
set scenes_before [scene_figures]
set limits_before [limit_counts]
set scan_slews_before [scan_enable_slews]

# ----------------------------------------------------------------------
# Violations
# ----------------------------------------------------------------------

# Constant nets carry no timing, so the repairs' buffers behind tie cells
# show only in sign-off's slew check, which reads every net
set ties_before [tie_buffer_names]
set lane_pins_before [unprotected_lane_inputs]
set found [violations $scenes_before $sessions_before $limits_before $antennas_before $markers_before $ties_before]
if {$scan_slews_before > 0} {
    dict lappend found limits "$scan_slews_before scan_en pins over the slew limit"
}
dict for {kind list} $found {
    foreach violation $list {
        puts "eco: $kind violation $violation"
    }
}

set changes [dict create added {} resized {} moved {} removed {} rerouted {}]
set markers_after $markers_before
set antennas_after $antennas_before
set scenes_after $scenes_before
set antenna_rounds 0

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# A pass repairs the kinds that fail, routes and times again. A later
# pass, where the level allows one, takes what the pass before left: its
# own repairs can cost another end its margin, as a slew repair on the
# input captures' delay chains once did.
set passes [setting eco_passes 1]
set pass 0
set todo $found
set ties_todo $ties_before
set sessions_after $sessions_before
while {[violation_count $todo] && $pass < $passes} {
    incr pass
    if {$pass == 1} {
        file mkdir [file join $stage before]
        foreach path [glob -nocomplain -directory $stage timing_* report_*] {
            file rename -force $path [file join $stage before [file tail $path]]
        }
    } else {
        puts "eco: pass $pass repairs what pass [expr {$pass - 1}] left"
        dict for {kind list} $todo {
            foreach violation $list {
                puts "eco: pass $pass $kind violation $violation"
            }
        }
    }
    set pass_antenna_rounds 0
    remove_fillers
    set before [snapshot]
    global_route -start_incremental

    # Margins of the level, as its routing stage keeps them
    set slew_margin [setting slew_margin [setting design_margin 20]]
    set cap_margin [setting cap_margin [setting design_margin 20]]
    set setup_margin [setting eco_setup_margin 0.0]
    set hold_margin [setting routed_hold_margin [setting hold_margin 0.03]]
    if {$all_modes} {
        set_pin_hold_margins $hold_margin
    } else {
        lassign [sram_pins] sram_clocks read_flops
        widen_sram_hold $sram_clocks
    }

    # Only the kinds that fail are repaired, to their margins. The repairs
    # move no cells for wire length and leave the tree, so that the patch
    # stays local.
    if {[llength [dict get $todo ties]]} {
        tie_each_load $ties_todo
    }
    if {[llength [dict get $todo limits]]} {
        with_scan_enable_free {repair_design -slew_margin $slew_margin -cap_margin $cap_margin}
    }
    if {[llength [dict get $todo setup]]} {
        repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again
        set size_slew [setting eco_size_slew 0.0]
        if {$size_slew > 0.0} {
            set sized [size_weak_drivers $size_slew $setup_margin 2]
            puts "eco: [llength $sized] weak drivers sized up on ends that miss setup"
        }
    }

    # Ends that meet the hold margin are left as they are. The lane's
    # shift paths are timed in its main mode with scan_en free.
    if {[llength [dict get $todo hold]]} {
        if {!$all_modes} {
            set scan_enable [get_ports $scan_enable_port]
            unset_case_analysis $scan_enable
        }
        repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves -skip_placing_again
        if {!$all_modes} {
            set_case_analysis [expr {$::env(XBC_MODE) eq "scan_shift" ? 1 : 0}] $scan_enable
        }
    }

    # Nets under the router's markers are routed again too
    set marker_report [file join $stage [expr {$pass == 1 ? "drc_before.rpt" : "drc.rpt"}]]
    set round [settle $before [marked_nets $marker_report]]
    foreach key {added resized moved removed rerouted} {
        dict lappend changes $key {*}[dict get $round $key]
    }
    end_global_route
    route_details

    # Antennas of rerouted nets, a few rounds at most
    set antennas_after [check_antennas]
    while {$antennas_after > 0 && $pass_antenna_rounds < 3} {
        incr pass_antenna_rounds
        incr antenna_rounds
        set before [snapshot]
        global_route -start_incremental
        repair_antennas $antenna_cell -ratio_margin [setting antenna_margin 10]
        set round [settle $before]
        foreach key {added resized moved removed rerouted} {
            dict lappend changes $key {*}[dict get $round $key]
        }
        end_global_route
        route_details
        set antennas_after [check_antennas]
    }
    dict for {key names} $changes {
        dict set changes $key [lsort -unique $names]
    }

    filler_placement $fill_cells
    global_connect
    check_placement -verbose

    set markers_after [router_check [file join $stage drc.rpt]]
    set antennas_after [check_antennas -report_file [file join $stage antenna.rpt]]

    # Written ahead of extraction, which drops the router's patches
    write_db [file join $stage $level.odb]
    write_def [file join $stage $level.def]
    write_verilog [file join $stage $level.v]

    read_corner_parasitics $stage $corners [expr {$all_modes ? $scenes : {}}]
    set scenes_after [scene_figures]
    report_sessions eco $corners
    set sessions_after [session_figures]
    set ties_todo [tie_buffer_names]
    set todo [violations {} $sessions_after {0 0 0} $antennas_after $markers_after $ties_todo]
}

# What the last pass left, or the routed database's own misses
if {$pass == 0} {
    puts "eco: nothing to repair; the routed database stands unchanged"
    foreach suffix {odb def v} {
        file mtime [file join $stage $level.$suffix] [clock seconds]
    }
    set left [violations {} $sessions_after {0 0 0} $antennas_after $markers_after [tie_buffer_names]]
} else {
    set left $todo
}
set lane_pins_after [unprotected_lane_inputs]
dict for {kind list} $left {
    foreach violation $list {
        puts "Warning: eco: $kind violation left, $violation"
    }
}

# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------

set channel [open [file join $stage changes.txt] w]
foreach key {added resized moved removed rerouted} {
    foreach name [lsort [dict get $changes $key]] {
        puts $channel "$key $name"
    }
}
close $channel

set figures [dict create level $level]
dict set figures changed [expr {[violation_count $found] > 0}]
dict set figures passes $pass
dict set figures violations_before [violation_count $found]
dict set figures violations_after [violation_count $left]
foreach key {added resized moved removed} {
    dict set figures cells_$key [llength [dict get $changes $key]]
}
dict set figures nets_rerouted [llength [dict get $changes rerouted]]
dict set figures antenna_rounds $antenna_rounds
dict set figures router_markers_before $markers_before
dict set figures router_markers_after $markers_after
dict set figures antennas_before $antennas_before
dict set figures antennas_after $antennas_after
dict set figures scan_enable_slews_before $scan_slews_before
dict set figures scan_enable_slews_after [scan_enable_slews]
dict set figures lane_inputs_without_cell_before [llength $lane_pins_before]
dict set figures lane_inputs_without_cell_after [llength $lane_pins_after]

# Scenes of the repair session, the last with its margins in place
dict for {scene row} $scenes_before {
    dict set figures scene_${scene}_before [format "setup %s tns %s hold %s tns %s" {*}$row]
    dict set figures scene_${scene}_repaired [format "setup %s tns %s hold %s tns %s" {*}[dict get $scenes_after $scene]]
}
dict set figures scene_limits_before [format "slew %s cap %s fanout %s" {*}$limits_before]

# Each mode and corner alone, before and after
foreach {phase values} [list before $sessions_before after $sessions_after] {
    dict for {name row} $values {
        dict set figures ${name}_$phase [format "setup %s tns %s hold %s tns %s slew %s cap %s fanout %s" {*}$row]
    }
}
dict set figures wall_s [expr {[clock seconds] - $started}]
write_metrics [file join $stage eco.metrics] $figures
dict for {key value} $figures {
    puts [format "eco: %-32s %s" $key $value]
}
