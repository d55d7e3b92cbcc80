# ======================================================================
# top_scenes.tcl
# Every mode and corner of the top in one session
# ======================================================================

# One tree serves all three modes, so the repairs after it see each
# mode at each corner together. The lane's view of each mode stands in
# its own scenes.

proc scene_libraries {corner mode} {
    global platform_dir sram_dir corner_names sram_corners macro_masters extra_libs
    set files [list [file join $platform_dir lib sg13g2_stdcell_$corner_names($corner).lib]]
    foreach master $macro_masters {
        lappend files [file join $sram_dir lib ${master}_$sram_corners($corner).lib]
    }
    foreach lib [string map [list @MODE@ $mode] [dict get $extra_libs $corner]] {
        if {![file exists $lib]} {
            error "no timing view $lib"
        }
        lappend files $lib
    }
    return $files
}

# Views of every scene, read before the database
proc read_scene_views {corners} {
    global tech_lef cell_lef sram_dir macro_masters extra_lefs modes
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $macro_masters {
        read_lef [file join $sram_dir lef $master.lef]
    }
    foreach lef $extra_lefs {
        read_lef $lef
    }
    set read {}
    foreach corner $corners {
        foreach mode $modes {
            foreach file [scene_libraries $corner $mode] {
                if {$file ni $read} {
                    read_liberty $file
                    lappend read $file
                }
            }
        }
    }
}

# Constraints and scenes of every mode; the main mode stays current.
# With parasitics set, each scene times the corner's parasitics that
# read_named_parasitics has kept under the corner's name.
proc define_scenes {corners {parasitics 0}} {
    global modes main_mode sdc_file
    set scenes {}
    foreach mode [concat [list $main_mode] [lsearch -all -inline -not $modes $main_mode]] {
        set_mode $mode
        set ::env(XBC_MODE) $mode
        read_sdc $sdc_file
        if {[info exists ::clock_tree_built] && $::clock_tree_built} {
            set_propagated_clock [all_clocks]
        }
        foreach corner $corners {
            if {$parasitics} {
                define_scene ${mode}_$corner -mode $mode -liberty [scene_libraries $corner $mode] -spef $corner
            } else {
                define_scene ${mode}_$corner -mode $mode -liberty [scene_libraries $corner $mode]
            }
            lappend scenes ${mode}_$corner
        }
    }
    set_mode $main_mode
    set ::env(XBC_MODE) $main_mode
    return $scenes
}

# Worst setup and hold of each scene, as one line
proc scene_summary {label scenes} {
    set line "$label:"
    foreach scene $scenes {
        append line [format " %s %.3f/%.3f" $scene \
            [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
    }
    puts $line
    return $line
}

# Constraints of every mode read again, as after the tree
proc reread_modes {} {
    global modes main_mode sdc_file
    foreach mode $modes {
        set_mode $mode
        set ::env(XBC_MODE) $mode
        read_sdc $sdc_file
        set_propagated_clock [all_clocks]
    }
    set_mode $main_mode
    set ::env(XBC_MODE) $main_mode
}

# Latest rising arrival at a pin in one scene; several modes in one
# session would otherwise give the latest over all of them
proc scene_arrival {pin scene} {
    sta::redirect_string_begin
    report_arrival -scene $scene -digits 4 $pin
    set text [sta::redirect_string_end]
    set latest -1e9
    foreach {-> value} [regexp -all -inline {\^\) r [-0-9.]+:([-0-9.]+)} $text] {
        set latest [expr {max($latest, $value)}]
    }
    return $latest
}

proc scene_mean_arrival {pins scene} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set value [scene_arrival $pin $scene]
        if {$value > -1e6} {
            set sum [expr {$sum + $value}]
            incr count
        }
    }
    return [expr {$count ? $sum / $count : 0.0}]
}

# Wider hold margins at the context table, the lanes and the registers
# that capture data ports, set as more hold uncertainty on their clock
# pins in every mode, over the margin that the repair itself keeps
proc set_pin_hold_margins {repair_margin} {
    global modes main_mode table_clock_pins sram_hold_margin lane_master lane_clock_pin lane_hold_margin
    set lane_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $lane_master} {
            lappend lane_pins [get_pins [$inst getName]/$lane_clock_pin]
        }
    }
    set table_pins [get_pins -quiet $table_clock_pins]

    # Registers that capture data ports, behind their long input wires
    global port_hold_margin capture_ports
    # Each mode's case analysis opens other ways, the scan inputs' in shift
    set capture_pins {}
    foreach mode $modes {
        set_mode $mode
        foreach end [get_fanout -from [get_ports $capture_ports] -endpoints_only] {
            set name [get_full_name [$end instance]]
            set db_inst [[ord::get_db_block] findInst $name]
            if {$db_inst ne "NULL" && ![[$db_inst getMaster] isBlock]} {
                lappend capture_pins {*}[get_pins -quiet $name/CLK]
            }
        }
    }
    set capture_pins [lsort -unique $capture_pins]
    puts "hold margins: [llength $lane_pins] lanes, [llength $table_pins] table pins, [llength $capture_pins] port capture registers"

    foreach mode $modes {
        set_mode $mode
        if {[llength $table_pins]} {
            set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin - $repair_margin}] $table_pins
        }
        if {[llength $lane_pins]} {
            set_clock_uncertainty -hold [expr {0.05 + $lane_hold_margin - $repair_margin}] $lane_pins
        }
        if {[llength $capture_pins]} {
            set_clock_uncertainty -hold [expr {0.05 + $port_hold_margin - $repair_margin}] $capture_pins
        }
    }
    set_mode $main_mode
}

# Register clock pins behind one clock net, through the tree's buffers
proc registers_behind {pin} {
    set found {}
    set nets [list [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[$inst getMaster] isBlock]} {
                lappend found [get_pins [$inst getName]/CLK]
            }
        }
    }
    return $found
}

# A lane's latency behind its clock pin, from its timing view, read at a
# given slew on the pin: its longest clock path, or the arc named; 0
# where the view carries none
proc lane_view_latency {path slew {arc max_clock_tree_path}} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    set pattern [format {timing_type\s*:\s*%s\s*;\s*cell_rise\s*\((\w*)\)\s*\{\s*values\s*\(\s*"([^"]+)"} $arc]
    if {![regexp $pattern $text -> template values]} {
        return 0.0
    }
    set values [lmap value [split $values ","] {string trim $value}]
    if {[llength $values] == 1} {
        return [lindex $values 0]
    }
    set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\s*\(\s*"([^"]+)"} $template]
    regexp $pattern $text -> index
    set index [lmap value [split $index ","] {string trim $value}]
    for {set i 1} {$i < [llength $index]} {incr i} {
        if {$slew <= [lindex $index $i] || $i == [llength $index] - 1} {
            set x0 [lindex $index [expr {$i - 1}]]
            set x1 [lindex $index $i]
            set y0 [lindex $values [expr {$i - 1}]]
            set y1 [lindex $values $i]
            return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
        }
    }
}
