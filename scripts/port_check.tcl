# ======================================================================
# port_check.tcl
# Top timing views against flat timing at every port
# ======================================================================

set script_path  [file normalize [info script]]
source [file join [file dirname $script_path] flat_session.tcl]

set views_dir    [input PORT_VIEWS [file join $build_dir views]]
set out_dir      [input PORT_OUT   [file join $views_dir port_check]]
set top_netlist  [file join $build_dir xbc_top final xbc_top.v]
set lane_netlist [file join $build_dir xbc_lane final xbc_lane.v]

# A view may differ from the layout by 50 ps or 5% of the flat value,
# whichever is larger. 50 ps is the hold uncertainty and 5% the OCV
# derate, margins that the chip's timing of the block already carries.
set tolerance_ns      0.050
set tolerance_share   0.05

# The chip's timer derates the view's delay arcs by the constraints' OCV
# as it does any cell's. Its setup and hold arcs carry the derates
# already and are compared as they stand.
set derate_early      0.95
set derate_late       1.05

# Ports are read without a driver and outputs at the constraints' load
set output_load       0.010

# ----------------------------------------------------------------------
# Liberty of the view
# ----------------------------------------------------------------------

# Value of a table at a point, by linear interpolation on each axis
proc table_value {indices values point} {
    set rows [lindex $values 0]
    if {[llength $indices] == 0} {
        return [lindex $rows 0]
    }
    if {[llength $indices] == 1} {
        return [axis_value [lindex $indices 0] $rows [lindex $point 0]]
    }
    set column_values {}
    foreach row $values {
        lappend column_values [axis_value [lindex $indices 1] $row [lindex $point 1]]
    }
    return [axis_value [lindex $indices 0] $column_values [lindex $point 0]]
}

proc axis_value {index values x} {
    if {[llength $index] == 1} {
        return [lindex $values 0]
    }
    set last [expr {[llength $index] - 2}]
    set segment 0
    while {$segment < $last && $x > [lindex $index $segment+1]} {
        incr segment
    }
    set x0 [lindex $index $segment]
    set x1 [lindex $index $segment+1]
    set y0 [lindex $values $segment]
    set y1 [lindex $values $segment+1]
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# Setup and hold by data edge and early and late clock-to-output by
# output edge, of each port, the worst over its related clocks
proc read_view {path load} {
    set channel [open $path r]
    set text [read $channel]
    close $channel

    # Table templates, their variables and indices
    set templates [dict create]
    foreach {-> name body} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{([^\}]*)\}} $text] {
        set variables [regexp -all -inline {variable_\d\s*:\s*(\w+)} $body]
        set indices [regexp -all -inline {index_\d\s*\(\s*"([^"]*)"\s*\)} $body]
        set axes {}
        foreach {-> variable} $variables {-> index} $indices {
            lappend axes $variable [split [string map {" " ""} $index] ,]
        }
        dict set templates $name $axes
    }

    set found [dict create]
    set port ""
    foreach line [split $text \n] {
        if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> port]} {
            continue
        }
        if {[regexp {^\s*timing\(\)\s*\{} $line]} {
            set type ""
            set early 0
            continue
        }
        regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type
        if {[regexp {^\s*sdf_cond\s*:} $line]} {
            set early 1
        }
        if {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\((\w+)\)\s*\{} $line -> table template]} {
            set collecting $table
            set rows {}
            continue
        }
        if {[info exists collecting]} {
            if {[regexp {^\s*\}} $line]} {
                set axes [expr {$template eq "scalar" ? {} : [dict get $templates $template]}]
                set point {}
                set indices {}
                foreach {variable index} $axes {
                    lappend indices $index
                    lappend point [expr {$variable eq "total_output_net_capacitance" ? $load : 0.0}]
                }
                set value [table_value $indices $rows $point]
                set edge [expr {[string match *rise* $collecting] ? "rise" : "fall"}]
                switch -- $type {
                    setup_rising { set key setup_$edge }
                    hold_rising  { set key hold_$edge }
                    rising_edge  { set key [expr {$early ? "early" : "late"}]_$edge }
                    default      { set key "" }
                }
                # Earliest of the early arcs, latest of the others
                if {$key ne ""} {
                    if {[dict exists $found $port $key]} {
                        set other [dict get $found $port $key]
                        set value [expr {[string match early* $key] ? min($value, $other) : max($value, $other)}]
                    }
                    dict set found $port $key $value
                }
                unset collecting
                continue
            }
            foreach {-> row} [regexp -all -inline {"([^"]*)"} $line] {
                lappend rows [split [string map {" " ""} $row] ,]
            }
        }
    }
    return $found
}

# ----------------------------------------------------------------------
# One mode and corner
# ----------------------------------------------------------------------

if {[info exists ::env(PORT_MODE)]} {
    set mode   $::env(PORT_MODE)
    set corner $::env(PORT_CORNER)
    load_flat $corner $top_netlist [file join $views_dir xbc_top_$corner.spef] \
        $lane_netlist [file join $views_dir xbc_lane_$corner.spef]
    # The mode's constraints without drivers, as the views were written
    read_mode_constraints $mode [file join $out_dir ${mode}_$corner.sdc]

    # Edge times count from zero, as the view's arcs do
    foreach clock [all_clocks] {
        if {[lindex [$clock waveform] 0] != 0} {
            puts "Error: clock [get_name $clock] rises at [lindex [$clock waveform] 0], not at zero"
            exit 1
        }
    }

    # Flat figures of every data port
    set flat [dict create]
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        set pin [sta::get_port_pin_error port $port]
        if {[sta::is_clock_src $pin]} {
            continue
        }
        if {[get_property $port direction] eq "input"} {
            # Setup: data delay and setup less the early capture latency.
            # Hold: late capture latency and hold less the data delay.
            foreach edge {rise fall} {
                foreach {check side} {setup max hold min} {
                    set worst ""
                    foreach path_end [find_timing_paths -${edge}_from $port -path_delay $side \
                                          -group_path_count 100000 -endpoint_path_count 1] {
                        set path [$path_end path]
                        set data [expr {[$path arrival] - [[$path start_path] arrival]}]
                        # A bound that ends at a gate, where a constant
                        # stops the path, has no clock and so no arc
                        set clock_path [$path_end target_clk_path]
                        if {$clock_path eq "NULL" && [$path_end is_path_delay]} {
                            continue
                        }
                        set latency [$clock_path arrival]
                        set margin [$path_end margin]
                        if {$check eq "setup"} {
                            set value [expr {($data + $margin - $latency) * 1e9}]
                        } else {
                            set value [expr {($latency + $margin - $data) * 1e9}]
                        }
                        if {$worst eq "" || $value > $worst} {
                            set worst $value
                        }
                    }
                    if {$worst ne ""} {
                        dict set flat $name ${check}_$edge $worst
                    }
                }
            }
        } else {
            # Clock-to-output, the latest and earliest arrival at the port
            foreach edge {rise fall} {
                set late [sta::Pin_arrival $pin $edge max]
                set early [sta::Pin_arrival $pin $edge min]
                if {abs($late) < 1e-6} {
                    dict set flat $name late_$edge [expr {$late * 1e9}]
                    dict set flat $name early_$edge [expr {$early * 1e9}]
                }
            }
        }
    }

    # View figures, delay arcs derated as the chip's timer reads them
    set view_file [file join $views_dir xbc_top_${mode}_$corner.lib]
    if {![file readable $view_file]} {
        puts "Error: no view $view_file"
        exit 1
    }
    set view [read_view $view_file $output_load]
    dict for {name figures} $view {
        dict for {key value} $figures {
            if {[string match late_* $key]} {
                dict set view $name $key [expr {$value * $derate_late}]
            } elseif {[string match early_* $key]} {
                dict set view $name $key [expr {$value * $derate_early}]
            }
        }
    }

    # Comparison, one line for each port and figure
    set prefix [file join $out_dir ${mode}_$corner]
    set channel [open $prefix.rpt w]
    puts $channel "view $view_file"
    puts $channel [format "%-24s %-11s %9s %9s %9s %9s  %s" port figure view flat difference tolerance verdict]
    set compared 0
    set failed 0
    set worst_difference 0.0
    set worst_line ""
    foreach name [lsort -dictionary -unique [concat [dict keys $flat] [dict keys $view]]] {
        set keys {}
        foreach source [list $flat $view] {
            if {[dict exists $source $name]} {
                lappend keys {*}[dict keys [dict get $source $name]]
            }
        }
        foreach key [lsort -unique $keys] {
            set flat_value [expr {[dict exists $flat $name $key] ? [dict get $flat $name $key] : ""}]
            set view_value [expr {[dict exists $view $name $key] ? [dict get $view $name $key] : ""}]
            incr compared
            if {$flat_value eq "" || $view_value eq ""} {
                set verdict FAIL
                set line [format "%-24s %-11s %9s %9s %9s %9s  %s" $name $key \
                    [expr {$view_value eq "" ? "none" : [format %.4f $view_value]}] \
                    [expr {$flat_value eq "" ? "none" : [format %.4f $flat_value]}] - - $verdict]
                incr failed
                puts $channel $line
                continue
            }
            set difference [expr {$view_value - $flat_value}]
            set tolerance [expr {max($tolerance_ns, $tolerance_share * abs($flat_value))}]
            set verdict [expr {abs($difference) <= $tolerance ? "PASS" : "FAIL"}]
            set line [format "%-24s %-11s %9.4f %9.4f %+9.4f %9.4f  %s" $name $key \
                $view_value $flat_value $difference $tolerance $verdict]
            if {$verdict eq "FAIL"} {
                incr failed
            }
            if {abs($difference) >= abs($worst_difference)} {
                set worst_difference $difference
                set worst_line $line
            }
            puts $channel $line
        }
    }
    close $channel

    set figures [list $mode $corner [dict size $view] $compared $failed [format %+.4f $worst_difference]]
    set channel [open $prefix.figures w]
    puts $channel $figures
    puts $channel $worst_line
    close $channel
    puts "port check: $figures"
    exit 0
}

# ----------------------------------------------------------------------
# Sessions, one for each mode and corner
# ----------------------------------------------------------------------

foreach path [list $top_netlist $lane_netlist $sdc_file] {
    if {![file readable $path]} {
        puts "Error: missing input $path"
        exit 1
    }
}
file mkdir $out_dir

set failed 0
set rows {}
set worst_lines {}
foreach mode $modes {
    foreach corner $corners {
        set prefix [file join $out_dir ${mode}_$corner]
        file delete -force $prefix.figures
        set ::env(PORT_MODE) $mode
        set ::env(PORT_CORNER) $corner
        if {[catch {exec [info nameofexecutable] -threads $threads -exit $script_path >& $prefix.log} message]
            || ![file exists $prefix.figures]} {
            puts "Error: $mode $corner session failed (see $prefix.log)"
            lappend rows [list $mode $corner - - - - FAIL]
            set failed 1
            continue
        }
        set channel [open $prefix.figures r]
        lassign [split [read $channel] \n] figures worst_line
        close $channel
        lassign $figures -> -> ports compared failures worst
        set verdict PASS
        if {$failures > 0 || $compared == 0} {
            set verdict FAIL
            set failed 1
        }
        lappend rows [list $mode $corner $ports $compared $failures $worst $verdict]
        lappend worst_lines "$mode $corner: $worst_line"
    }
}
unset ::env(PORT_MODE) ::env(PORT_CORNER)

# Summary table
set summary [file join $out_dir summary.rpt]
set channel [open $summary w]
set header [format "%-11s %-6s %6s %9s %8s %11s  %s" mode corner ports compared failed worst_ns verdict]
foreach target [list $channel stdout] {
    puts $target "xbc_top timing views against flat timing of the layout, times in ns"
    puts $target "views $views_dir"
    puts $target "tolerance [expr {$tolerance_ns * 1000}] ps or [expr {$tolerance_share * 100}]% of the flat value, the larger"
    puts $target $header
    foreach row $rows {
        puts $target [format "%-11s %-6s %6s %9s %8s %11s  %s" {*}$row]
    }
    puts $target "largest difference of each session"
    foreach line $worst_lines {
        puts $target $line
    }
}
close $channel

if {$failed} {
    puts "port check: FAIL"
    exit 1
}
puts "port check: PASS"
exit 0
