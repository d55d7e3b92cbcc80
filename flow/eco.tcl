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

# The ECO's sessions, and the report sessions it runs, hold the register
# outputs in shift to a later reference (constraints, shift ports)
set ::shift_output_hold_allowance [setting eco_shift_output_hold_allowance 0.0]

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
# Sessions
# ----------------------------------------------------------------------

# Each pass runs in a session of its own, and a fresh session after it
# takes the figures of what it left. A session defines each scene once,
# with its parasitics: the timer keeps a scene once defined, so a scene
# defined again, or one defined before the extraction, stays timed on
# its old parasitics, and a repair then chases ends that meet (design
# review, R58). ECO_SESSION numbers the session; the first starts from
# the routed database and the later ones from this stage's.
set session [expr {[info exists ::env(ECO_SESSION)] ? $::env(ECO_SESSION) : 1}]
set eco_script [file normalize [info script]]
if {$session > 1} {
    set source_dir $stage
}

# ----------------------------------------------------------------------
# Timing before, a session for each mode and corner
# ----------------------------------------------------------------------

# The routed database stands as this stage's result until a repair
# writes another. The copy takes the time of now, and again at the end
# when it stands, since make judges the stage by it. A later session
# starts from the reports that the pass before it wrote.
if {$session == 1} {
    foreach suffix {odb def v} {
        set path [file join $source_dir $level.$suffix]
        if {![file exists $path]} {
            error "no routed $path"
        }
        file copy -force $path [file join $stage $level.$suffix]
        file mtime [file join $stage $level.$suffix] [clock seconds]
    }
    foreach old [glob -nocomplain -directory $stage timing_* report_* drc*.rpt antenna*.rpt changes.txt eco.metrics session_*] {
        file delete -force $old
    }
    file delete -force [file join $stage before]
    report_sessions eco $corners
}
set sessions_before [session_figures]

# ----------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------

if {$all_modes} {
    source [file join $flow_dir top_scenes.tcl]
    read_scene_views $corners
    read_db [file join $source_dir $level.odb]
    set ::clock_tree_built 1
} else {
    read_corner_views $corners
    read_db [file join $source_dir $level.odb]
    set ::clock_tree_built 1
    read_mode_sdc $main_mode
    set_propagated_clock [all_clocks]
    set scenes $corners
}
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Router and antenna checks, then the extraction and, at the top, the
# scenes on it
set check_suffix [expr {$session == 1 ? "before" : "session$session"}]
set markers_before [router_check [file join $stage drc_$check_suffix.rpt]]
set antennas_before [check_antennas -report_file [file join $stage antenna_$check_suffix.rpt]]
if {$all_modes} {
    read_named_parasitics $stage $corners
    set scenes [define_scenes $corners 1]
    reread_modes
} else {
    read_corner_parasitics $stage $corners
}
source $rc_script
set scenes_before [scene_figures]
set limits_before [limit_counts]
set scan_slews_before [scan_enable_slews]

# ----------------------------------------------------------------------
# Violations
# ----------------------------------------------------------------------

# Constant nets carry no timing, so the repairs' buffers behind tie cells
# show only in sign-off's slew check, which reads every net. The first
# session also judges its scenes and scan_en's slews; a later one takes
# what the sessions of each mode and corner give.
set ties_before [tie_buffer_names]
set lane_pins_before [unprotected_lane_inputs]
if {$session == 1} {
    set found [violations $scenes_before $sessions_before $limits_before $antennas_before $markers_before $ties_before]
    if {$scan_slews_before > 0} {
        dict lappend found limits "$scan_slews_before scan_en pins over the slew limit"
    }
} else {
    set found [violations {} $sessions_before {0 0 0} $antennas_before $markers_before $ties_before]
}
dict for {kind list} $found {
    foreach violation $list {
        puts "eco: session $session $kind violation $violation"
    }
}

set changes [dict create added {} resized {} moved {} removed {} rerouted {}]
set antenna_rounds 0

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# A pass repairs the kinds that fail, routes and times again. A later
# pass, where the level allows one, takes what the pass before left: its
# own repairs can cost another end its margin, as a slew repair on the
# input captures' delay chains once did.
set passes [setting eco_passes 1]
set pass [expr {$session - 1}]
set repaired [expr {[violation_count $found] && $pass < $passes}]
if {$repaired} {
    incr pass
    if {$pass == 1} {
        file mkdir [file join $stage before]
        foreach path [glob -nocomplain -directory $stage timing_* report_*] {
            file rename -force $path [file join $stage before [file tail $path]]
        }
    } else {
        puts "eco: pass $pass repairs what pass [expr {$pass - 1}] left"
    }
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
    if {[llength [dict get $found ties]]} {
        tie_each_load $ties_before
    }
    if {[llength [dict get $found limits]]} {
        with_scan_enable_free {repair_design -slew_margin $slew_margin -cap_margin $cap_margin}
    }
    if {[llength [dict get $found setup]]} {
        repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again
        set size_slew [setting eco_size_slew 0.0]
        if {$size_slew > 0.0} {
            set sized [size_weak_drivers $size_slew $setup_margin 2]
            puts "eco: [llength $sized] weak drivers sized up on ends that miss setup"
        }
    }

    # Ends that meet the hold margin are left as they are. The lane's
    # shift paths are timed in its main mode with scan_en free.
    if {[llength [dict get $found hold]]} {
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
    set round [settle $before [marked_nets [file join $stage drc_$check_suffix.rpt]]]
    foreach key {added resized moved removed rerouted} {
        dict lappend changes $key {*}[dict get $round $key]
    }
    end_global_route
    route_details

    # Antennas of rerouted nets, a few rounds at most
    while {[check_antennas] > 0 && $antenna_rounds < 3} {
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
    }
    filler_placement $fill_cells
    global_connect
    check_placement -verbose

    write_db [file join $stage $level.odb]
    write_def [file join $stage $level.def]
    write_verilog [file join $stage $level.v]
    report_sessions eco $corners

    # The next session times what this pass left, and repairs it where
    # the level allows another pass
    set log [file join $stage session_[expr {$session + 1}].log]
    set ::env(ECO_SESSION) [expr {$session + 1}]
    if {[catch {exec [info nameofexecutable] -threads $::threads -exit $eco_script >& $log} message]} {
        error "eco: session [expr {$session + 1}] failed: $message (see $log)"
    }
    set ::env(ECO_SESSION) $session
    set state_path [file join $stage session_[expr {$session + 1}].state]
    if {![file exists $state_path]} {
        error "eco: session [expr {$session + 1}] left no state $state_path"
    }
    set next [dict create]
    set channel [open $state_path r]
    while {[gets $channel line] >= 0} {
        if {[string trim $line] ne ""} {
            lassign $line key value
            dict set next $key $value
        }
    }
    close $channel
    foreach key {changes antenna_rounds pass final} {
        if {![dict exists $next $key]} {
            error "eco: session [expr {$session + 1}] state has no $key"
        }
    }
    dict for {key names} [dict get $next changes] {
        dict lappend changes $key {*}$names
    }
    dict for {key names} $changes {
        dict set changes $key [lsort -unique $names]
    }
    incr antenna_rounds [dict get $next antenna_rounds]
    set pass [dict get $next pass]
    set final [dict get $next final]
} else {
    # What this session found is what the stage leaves
    set final [dict create scenes $scenes_before sessions $sessions_before \
        markers $markers_before antennas $antennas_before scan_slews $scan_slews_before \
        lane_pins [llength $lane_pins_before] left $found]
}

# A later session hands its figures back and ends here
if {$session > 1} {
    set channel [open [file join $stage session_$session.state] w]
    puts $channel [list changes $changes]
    puts $channel [list antenna_rounds $antenna_rounds]
    puts $channel [list pass $pass]
    puts $channel [list final $final]
    close $channel
    puts "eco: session $session done, pass $pass"
    exit
}

# What the last pass left, or the routed database's own misses
if {$pass == 0} {
    puts "eco: nothing to repair; the routed database stands unchanged"
    foreach suffix {odb def v} {
        file mtime [file join $stage $level.$suffix] [clock seconds]
    }
}
set left [dict get $final left]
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
dict set figures changed [expr {$pass > 0}]
dict set figures passes $pass
dict set figures violations_before [violation_count $found]
dict set figures violations_after [violation_count $left]
foreach key {added resized moved removed} {
    dict set figures cells_$key [llength [dict get $changes $key]]
}
dict set figures nets_rerouted [llength [dict get $changes rerouted]]
dict set figures antenna_rounds $antenna_rounds
dict set figures router_markers_before $markers_before
dict set figures router_markers_after [dict get $final markers]
dict set figures antennas_before $antennas_before
dict set figures antennas_after [dict get $final antennas]
dict set figures scan_enable_slews_before $scan_slews_before
dict set figures scan_enable_slews_after [dict get $final scan_slews]
dict set figures lane_inputs_without_cell_before [llength $lane_pins_before]
dict set figures lane_inputs_without_cell_after [dict get $final lane_pins]

# Scenes of the first session and of the session after the last pass,
# each defined once with its parasitics and timed without the repairs'
# margins
set scenes_after [dict get $final scenes]
dict for {scene row} $scenes_before {
    dict set figures scene_${scene}_before [format "setup %s tns %s hold %s tns %s" {*}$row]
    dict set figures scene_${scene}_after [format "setup %s tns %s hold %s tns %s" {*}[dict get $scenes_after $scene]]
}
dict set figures scene_limits_before [format "slew %s cap %s fanout %s" {*}$limits_before]

# Each mode and corner alone, before and after
foreach {phase values} [list before $sessions_before after [dict get $final sessions]] {
    dict for {name row} $values {
        dict set figures ${name}_$phase [format "setup %s tns %s hold %s tns %s slew %s cap %s fanout %s" {*}$row]
    }
}
dict set figures wall_s [expr {[clock seconds] - $started}]
write_metrics [file join $stage eco.metrics] $figures
dict for {key value} $figures {
    puts [format "eco: %-32s %s" $key $value]
}
