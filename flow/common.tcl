# ======================================================================
# common.tcl
# Environment, settings and views shared by the stages
# ======================================================================

set flow_dir          [file dirname [file normalize [info script]]]
set project_dir       [file dirname $flow_dir]
set level             $::env(LEVEL)
set threads           [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# BUILD_DIR may name the build root or the level's own folder
set build_dir         [file normalize $::env(BUILD_DIR)]
if {[file tail $build_dir] eq $level} {
    set level_dir     $build_dir
    set build_dir     [file dirname $build_dir]
} else {
    set level_dir     [file join $build_dir $level]
}

source [file join $flow_dir kit.tcl]
source [file join $flow_dir spef.tcl]

# Estimate settings in the router's own commands
set router_hooks [expr {[info exists ::env(ROUTER_HOOKS)] ? $::env(ROUTER_HOOKS) : [file join $project_dir tools router_hooks.tcl]}]
source $router_hooks
source [file join $flow_dir $level.tcl]

if {[info exists ::env(NETLIST)]} {
    set netlist       $::env(NETLIST)
}
if {[info exists ::env(SDC_FILE)]} {
    set sdc_file      $::env(SDC_FILE)
}

set_thread_count $threads

# Settings of another level, read in a child interpreter
proc read_settings {name} {
    set child [interp create]
    $child eval [list set ::env(FLOW_HOME) $::env(FLOW_HOME)]
    $child eval [list set ::env(PDK_ROOT) $::env(PDK_ROOT)]
    $child eval [list set level_dir [file join $::build_dir $name]]
    $child eval [list set build_dir $::build_dir]
    $child eval [list set project_dir $::project_dir]
    $child eval [list source [file join $::flow_dir kit.tcl]]
    $child eval [list source [file join $::flow_dir $name.tcl]]
    set values [dict create]
    foreach variable [$child eval {info globals}] {
        if {[$child eval [list array exists $variable]]} {
            continue
        }
        dict set values $variable [$child eval [list set $variable]]
    }
    interp delete $child
    return $values
}

# Views of one corner, with a hardened block's timing view of one mode
proc read_views {corner {mode ""}} {
    global tech_lef cell_lef sram_dir platform_dir corner_names sram_corners
    global macro_masters extra_lefs extra_libs
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $macro_masters {
        read_lef [file join $sram_dir lef $master.lef]
    }
    foreach lef $extra_lefs {
        read_lef $lef
    }
    read_liberty [file join $platform_dir lib sg13g2_stdcell_$corner_names($corner).lib]
    foreach master $macro_masters {
        read_liberty [file join $sram_dir lib ${master}_$sram_corners($corner).lib]
    }
    if {$mode eq ""} {
        set mode $::main_mode
    }
    foreach lib [string map [list @MODE@ $mode] [dict get $extra_libs $corner]] {
        if {[file exists $lib]} {
            read_liberty $lib
        } else {
            puts "Warning: no timing view $lib; paths through that block are not timed"
        }
    }
}

# Views of several corners in one session, for the tree and the repairs
proc read_corner_views {corners {mode ""}} {
    global tech_lef cell_lef sram_dir platform_dir corner_names sram_corners
    global macro_masters extra_lefs extra_libs
    define_corners {*}$corners
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $macro_masters {
        read_lef [file join $sram_dir lef $master.lef]
    }
    foreach lef $extra_lefs {
        read_lef $lef
    }
    if {$mode eq ""} {
        set mode $::main_mode
    }
    foreach corner $corners {
        read_liberty -corner $corner [file join $platform_dir lib sg13g2_stdcell_$corner_names($corner).lib]
        foreach master $macro_masters {
            read_liberty -corner $corner [file join $sram_dir lib ${master}_$sram_corners($corner).lib]
        }
        foreach lib [string map [list @MODE@ $mode] [dict get $extra_libs $corner]] {
            if {[file exists $lib]} {
                read_liberty -corner $corner $lib
            } else {
                puts "Warning: no timing view $lib; paths through that block are not timed"
            }
        }
    }
}

# A setting of the level, or its default where the level sets none
proc setting {name default} {
    if {[info exists ::$name]} {
        return [set ::$name]
    }
    return $default
}

# Report sessions of one stage, one for each mode and corner
proc report_sessions {stage_name corners} {
    foreach mode $::modes {
        foreach corner $corners {
            set ::env(REPORT_MODE) $mode
            set ::env(REPORT_CORNER) $corner
            set ::env(REPORT_STAGE) $stage_name
            set log [file join $::level_dir $stage_name report_${mode}_$corner.log]
            if {[catch {exec [info nameofexecutable] -threads $::threads -exit \
                        [file join $::flow_dir timing_report.tcl] >& $log} message]} {
                puts "Error: $mode $corner report failed: $message (see $log)"
            }
        }
    }
    unset ::env(REPORT_CORNER)
}

# Clock pins of the SRAMs and of the registers that take their read data
proc sram_pins {} {
    set clock_pins {}
    set read_flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $::macro_masters} {
            continue
        }
        set name [$inst getName]
        foreach pin_name [setting sram_clock_pins {A_CLK B_CLK CLK}] {
            lappend clock_pins {*}[get_pins -quiet $name/$pin_name]
        }
        foreach pattern [setting sram_read_pins {A_DOUT* DOUT*}] {
            foreach pin [get_pins -quiet $name/$pattern] {
                foreach end [get_fanout -from $pin -endpoints_only] {
                    set register [get_full_name [$end instance]]
                    lappend read_flops {*}[get_pins -quiet $register/CLK]
                }
            }
        }
    }
    return [list $clock_pins [lsort -unique $read_flops]]
}

# The SRAMs' input pins ask a wider hold margin than the flops. Repairs
# take one margin, so the SRAMs' clock pins get a larger hold
# uncertainty: the constraints' 50 ps plus the difference of margins.
proc widen_sram_hold {clock_pins} {
    set extra [expr {[setting sram_hold_margin 0.10] - [setting hold_margin 0.03]}]
    if {[llength $clock_pins] && $extra > 0} {
        set_clock_uncertainty -hold [expr {0.05 + $extra}] $clock_pins
    }
}

# Mean late arrival of the rising clock at some pins
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [sta::time_sta_ui [sta::Pin_arrival $pin rise max]]}]
    }
    return [expr {[llength $pins] ? $sum / [llength $pins] : 0.0}]
}

# A script run with scan_en free in every mode of the session. scan_en is
# constant under each mode's case analysis, so no session times its
# nets, and sign-off reads their slew too. A session of the top's modes
# reads them all again afterwards; a one-mode session sets its case again.
proc with_scan_enable_free {body} {
    set all_modes [expr {[info exists ::lane_master] && [llength [info commands reread_modes]]}]
    if {$all_modes} {
        foreach mode $::modes {
            set_mode $mode
            unset_case_analysis [get_ports $::scan_enable_port]
        }
        set_mode $::main_mode
    } else {
        unset_case_analysis [get_ports $::scan_enable_port]
    }
    set result [uplevel 1 $body]
    if {$all_modes} {
        reread_modes
    } else {
        set_case_analysis [expr {$::env(XBC_MODE) eq "scan_shift" ? 1 : 0}] [get_ports $::scan_enable_port]
    }
    return $result
}

# Constraints of one mode, chosen by XBC_MODE
proc read_mode_sdc {mode} {
    set ::env(XBC_MODE) $mode
    read_sdc $::sdc_file
}

proc stage_dir {stage} {
    set directory [file join $::level_dir $stage]
    file mkdir $directory
    return $directory
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value step} {
    return [expr {round(ceil($value / $step - 1e-6)) * $step}]
}

proc snap_down {value step} {
    return [expr {round(floor($value / $step + 1e-6)) * $step}]
}

# Sum of cell areas, macros apart
proc cell_areas {} {
    set cells 0.0
    set macros 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $macros]
}

proc write_metrics {path values} {
    set channel [open $path w]
    dict for {key value} $values {
        puts $channel [format "%-28s %s" $key $value]
    }
    close $channel
}

proc read_metrics {path} {
    set values [dict create]
    set channel [open $path r]
    while {[gets $channel line] >= 0} {
        if {[regexp {^(\S+)\s+(.*)$} $line -> key value]} {
            dict set values $key $value
        }
    }
    close $channel
    return $values
}

# Picture of a DEF, drawn by OpenROAD's viewer
proc draw_picture {def image {area ""}} {
    global tech_lef cell_lef sram_dir macro_masters extra_lefs project_dir
    set lefs [list $tech_lef $cell_lef]
    foreach master $macro_masters {
        lappend lefs [file join $sram_dir lef $master.lef]
    }
    lappend lefs {*}$extra_lefs
    set ::env(PICTURE_LEFS) [join $lefs " "]
    set ::env(PICTURE_DEF) $def
    set ::env(PICTURE_IMAGE) $image
    set ::env(PICTURE_AREA) $area
    set ::env(QT_QPA_PLATFORM) offscreen
    if {[catch {exec openroad -no_splash -exit [file join $project_dir scripts picture.tcl] >& $image.log} message]} {
        puts "Error: picture $image not drawn: $message (see $image.log)"
        return 0
    }
    return 1
}

# Nominal extraction of the current layout in OpenROAD, through a DEF,
# with default options as sign-off extracts. The router's own extraction
# read 4% more wire capacitance than sign-off's, 12% more on clock nets
# and up to a third less resistance on the wide clock trunks, so the
# flow's setup and hold strayed from sign-off's by up to 0.15 ns (speed
# record, correlation).
proc extract_nominal {directory nominal} {
    global sram_dir macro_masters extra_lefs flow_dir
    set def [file join $directory extract_[pid].def]
    write_def $def
    set lefs {}
    foreach master $macro_masters {
        lappend lefs [file join $sram_dir lef $master.lef]
    }
    lappend lefs {*}$extra_lefs
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_SPEF) $nominal
    set ::env(EXTRACT_LEFS) $lefs
    set log [file join $directory extract_[pid].log]
    set extractor [expr {[info exists ::env(EXTRACTOR)] ? $::env(EXTRACTOR) : "openroad"}]
    if {[catch {exec $extractor -threads $::threads -no_splash -exit [file join $flow_dir extract.tcl] >& $log} message]} {
        error "extraction failed: $message (see $log)"
    }
    if {![file exists $nominal] || [file size $nominal] == 0} {
        error "extraction wrote no parasitics $nominal (see $log)"
    }
    file delete $def $log
}

# Routed parasitics at sign-off's capacitance of each corner: the
# nominal extraction, written once and scaled in a copy for each corner.
# Returns the copies' paths by corner.
proc write_corner_parasitics {directory corners} {
    global rcx_rules
    # The rules and cut resistances stay in force for the session's
    # later estimates
    use_extraction_rules $rcx_rules
    set_cut_resistances
    set nominal [file join $directory parasitics_[pid]_nominal.spef]
    extract_nominal $directory $nominal
    set paths [dict create]
    foreach corner $corners {
        set path [file join $directory parasitics_[pid]_$corner.spef]
        write_corner_spef $nominal $corner $path
        dict set paths $corner $path
    }
    file delete $nominal
    return $paths
}

# The corner copies read into the session: a session of corners reads
# each for its corner, and one of a single corner reads the first. A
# session of scenes reads them with read_named_parasitics.
proc read_corner_parasitics {directory corners} {
    set paths [write_corner_parasitics $directory $corners]
    dict for {corner path} $paths {
        if {[llength $corners] > 1} {
            read_spef -corner $corner $path
        } else {
            read_spef $path
        }
    }
    file delete {*}[dict values $paths]
}

# The corner copies kept under each corner's name, for scenes that the
# session has yet to define. A scene cannot be taken back, so a session
# that defines its scenes once, with their parasitics, times each mode
# and corner once.
proc read_named_parasitics {directory corners} {
    set paths [write_corner_parasitics $directory $corners]
    dict for {corner path} $paths {
        read_spef -name $corner $path
    }
    file delete {*}[dict values $paths]
}

# Copy of an SDC without its set_driving_cell lines. A timing view would
# count the clock port's driver into every arc and read hold too well.
proc write_sdc_without_drivers {source_path target_path} {
    set source [open $source_path r]
    set target [open $target_path w]
    while {[gets $source line] >= 0} {
        if {![regexp {^\s*set_driving_cell\M} $line]} {
            puts $target $line
        }
    }
    close $source
    close $target
}

# Gate and diffusion areas on a block pin's net inside the block, summed
# over the cells' and macros' pins from their LEF antenna values
proc pin_antenna_areas {bterm} {
    set gate 0.0
    set diffusion 0.0
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return [list $gate $diffusion]
    }
    foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        set antenna_cell [expr {[[$mterm getMaster] getType] eq "CORE_ANTENNACELL"}]
        if {[$iterm isInputSignal] && [$mterm hasDefaultAntennaModel]} {
            foreach pair [[$mterm getDefaultAntennaModel] getGateArea] {
                set gate [expr {$gate + [lindex $pair 0]}]
            }
        }
        # Diodes inside the block are not credited, since the level above
        # cannot see the layer at which they join its wire
        if {[$iterm isOutputSignal] && !$antenna_cell} {
            foreach pair [$mterm getDiffArea] {
                set diffusion [expr {$diffusion + [lindex $pair 0]}]
            }
        }
    }
    return [list $gate $diffusion]
}

# Antenna values of every signal pin of a block's abstract, rewritten from
# the block's own database. The gate area behind an input and the driver's
# diffusion behind an output stand without a layer, so that the level
# above judges each pin like a cell's from its first metal up. The block's
# own wire counts from the layer at which it joins the gates, as written:
# below that layer it reaches no gate inside the block.
proc annotate_pin_antennas {lef_path} {
    set tech [[ord::get_db] getTech]
    set block [ord::get_db_block]
    set channel [open $lef_path r]
    set lines [split [read $channel] "\n"]
    close $channel
    set output {}
    set pin ""
    set counts [dict create pins 0 gates 0 diffusions 0 unloaded 0]
    foreach line $lines {
        if {$pin eq "" && [regexp {^  PIN (\S+)$} $line -> name]} {
            set pin $name
            set head {}
            set partial {}
            set model {}
            set body {}
            set seen_port 0
            set join_layer ""
            lappend head $line
            continue
        }
        if {$pin eq ""} {
            lappend output $line
            continue
        }
        if {[regexp {^  END (\S+)$} $line -> name] && $name eq $pin} {
            set bterm [$block findBTerm $pin]
            if {$bterm eq "NULL"} {
                error "abstract pin $pin is not a port of [$block getName]"
            }
            set antenna {}
            if {[$bterm getSigType] eq "SIGNAL"} {
                lassign [pin_antenna_areas $bterm] gate diffusion
                dict incr counts pins
                set antenna {}
                foreach row $partial {
                    regexp {LAYER (\S+)} $row -> layer
                    if {$gate == 0 || $join_layer eq "" || [[$tech findLayer $layer] getNumber] >= $join_layer} {
                        lappend antenna $row
                    }
                }
                if {$diffusion > 0} {
                    lappend antenna [format "    ANTENNADIFFAREA %.6f ;" $diffusion]
                    dict incr counts diffusions
                }
                if {$gate > 0} {
                    lappend antenna "    ANTENNAMODEL OXIDE1 ;"
                    lappend antenna [format "    ANTENNAGATEAREA %.6f ;" $gate]
                    lappend antenna {*}$model
                    dict incr counts gates
                }
                if {$gate == 0 && $diffusion == 0} {
                    dict incr counts unloaded
                }
            }
            lappend output {*}$head {*}$antenna {*}$body $line
            set pin ""
            continue
        }
        if {!$seen_port && [regexp {^\s*ANTENNAPARTIAL} $line]} {
            lappend partial $line
        } elseif {!$seen_port && [regexp {^\s*ANTENNAMAX} $line]} {
            lappend model $line
        } elseif {!$seen_port && [regexp {^\s*ANTENNAGATEAREA \S+ LAYER (\S+)} $line -> layer]} {
            set number [[$tech findLayer $layer] getNumber]
            if {$join_layer eq "" || $number < $join_layer} {
                set join_layer $number
            }
        } elseif {!$seen_port && [regexp {^\s*ANTENNA} $line]} {
            # Written anew above
        } elseif {!$seen_port && [regexp {^\s*(DIRECTION|USE|SHAPE)\M} $line]} {
            lappend head $line
        } else {
            if {[regexp {^\s*PORT\M} $line]} {
                set seen_port 1
            }
            lappend body $line
        }
    }
    if {$pin ne ""} {
        error "pin $pin of $lef_path has no END"
    }
    set channel [open $lef_path w]
    puts -nonewline $channel [join $output "\n"]
    close $channel
    return $counts
}

# Output of a buffer or an inverter
proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

# Buffers and inverters that repairs put behind tie cells, found through
# every net that a tie drives
proc tie_buffer_names {} {
    set names {}
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^sg13g2_tie} [[$inst getMaster] getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend nets [$iterm getNet]
                }
            }
        }
    }
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                lappend names [$inst getName]
                set output [[output_iterm $inst] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return $names
}

# Each pin behind the given tie buffers gets a tie cell of its own, placed
# on it, and the buffers and the ties that fed them go. Buffers on clock
# mux nets cannot be removed by the repair commands.
proc tie_each_load {buffer_names} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set buffers {}
    foreach name $buffer_names {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            lappend buffers $inst
        }
    }
    set count 0
    foreach buffer $buffers {
        set driver $buffer
        set inversions 0
        while {![regexp {^sg13g2_tie} [[$driver getMaster] getName]]} {
            incr inversions [regexp {^sg13g2_inv_} [[$driver getMaster] getName]]
            set input [[$driver findITerm A] getNet]
            set driver ""
            foreach iterm [$input getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
        }
        # Inverters behind the tie flip the value that the loads take
        set high [expr {[regexp {tiehi} [[$driver getMaster] getName]] ^ ($inversions % 2)}]
        set tie_master [$db findMaster [expr {$high ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
        set tie_pin [expr {$high ? "L_HI" : "L_LO"}]
        foreach iterm [[[output_iterm $buffer] getNet] getITerms] {
            set load [$iterm getInst]
            if {![$iterm isInputSignal] || $load in $buffers} {
                continue
            }
            incr count

            # A later ECO pass finds the ties of the earlier one
            while {[$block findInst tie_load_$count] ne "NULL" || [$block findNet tie_load_net_$count] ne "NULL"} {
                incr count
            }
            set tie [odb::dbInst_create $block $tie_master tie_load_$count]
            set net [odb::dbNet_create $block tie_load_net_$count]
            if {$tie eq "NULL" || $net eq "NULL"} {
                error "tie_each_load: tie_load_$count could not be created"
            }
            [$tie findITerm $tie_pin] connect $net
            set held [$load isDoNotTouch]
            $load setDoNotTouch 0
            $iterm disconnect
            $iterm connect $net
            $load setDoNotTouch $held
            $tie setLocation {*}[$load getLocation]
            $tie setPlacementStatus PLACED
        }
    }
    foreach buffer $buffers {
        $buffer setDoNotTouch 0
        foreach iterm [$buffer getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
                $net setDoNotTouch 0
                $iterm disconnect
                if {[llength [$net getITerms]] <= 1} {
                    foreach other [$net getITerms] {
                        set inst [$other getInst]
                        $inst setDoNotTouch 0
                        $other disconnect
                        if {[regexp {^sg13g2_tie} [[$inst getMaster] getName]]} {
                            odb::dbInst_destroy $inst
                        }
                    }
                    if {[llength [$net getBTerms]] == 0} {
                        odb::dbNet_destroy $net
                    }
                }
            }
        }
        odb::dbInst_destroy $buffer
    }
    return $count
}
