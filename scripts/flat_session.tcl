# ======================================================================
# flat_session.tcl
# Shared loading of the flat top with its lanes
# ======================================================================

# Sourced by the flat timing, clock report and port check scripts

set project_dir  [file dirname [file dirname [file normalize [info script]]]]
set build_dir    [file normalize [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : [file join $project_dir build]}]]
set threads      [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set sdc_file     [file join $project_dir constraints xbc_top.sdc]
set modes        {func_w func_n scan_shift}
set corners      {slow fast}

# Corner capacitance of the extractions
source [file join $project_dir flow kit.tcl]
source [file join $project_dir flow spef.tcl]

# Kit views
set platform_dir [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set sram_dir     [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram]
set srams        {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
array set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}

# A path from the environment, or its default
proc input {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return [file normalize $::env($name)]
    }
    return $default
}

# Kit views of one corner, both netlists linked and both levels'
# parasitics, the lane's read into each of its four copies. Returns the
# lane copies' names.
proc load_flat {corner top_netlist top_spef lane_netlist lane_spef} {
    global platform_dir sram_dir srams cell_corner sram_corner threads
    set_thread_count $threads
    read_lef [file join $platform_dir lef sg13g2_tech.lef]
    read_lef [file join $platform_dir lef sg13g2_stdcell.lef]
    foreach sram $srams {
        read_lef [file join $sram_dir lef $sram.lef]
    }
    read_liberty [file join $platform_dir lib sg13g2_stdcell_$cell_corner($corner).lib]
    foreach sram $srams {
        read_liberty [file join $sram_dir lib ${sram}_$sram_corner($corner).lib]
    }

    # Lane netlist first, so the top links to its module and not a view
    read_verilog $lane_netlist
    read_verilog $top_netlist
    link_design -hier xbc_top

    # Each level's extraction at the corner's capacitance
    set spef_dir [file join $::build_dir flat spef]
    file mkdir $spef_dir
    set top_corner_spef [corner_spef $top_spef $corner [file join $spef_dir xbc_top_[pid]_$corner.spef]]
    set lane_corner_spef [corner_spef $lane_spef $corner [file join $spef_dir xbc_lane_[pid]_$corner.spef]]
    read_spef $top_corner_spef
    # Lane copies, by their module, which linking makes unique
    set lanes {}
    foreach module_inst [[ord::get_db_block] getModInsts] {
        if {[string match xbc_lane* [[$module_inst getMaster] getName]]} {
            lappend lanes [$module_inst getName]
        }
    }
    set lanes [lsort $lanes]
    if {[llength $lanes] != 4} {
        puts "Error: found [llength $lanes] lane copies ($lanes), expected 4"
        exit 1
    }
    foreach lane $lanes {
        read_spef -path $lane $lane_corner_spef
    }
    foreach {path source} [list $top_corner_spef $top_spef $lane_corner_spef $lane_spef] {
        if {$path ne $source} {
            file delete $path
        }
    }
    return $lanes
}

# Every driver with a load must carry parasitics. Unused SRAM output bits
# drive nets without loads, which extraction leaves out.
proc check_annotation {report} {
    report_parasitic_annotation -report_unannotated > $report
    set channel [open $report r]
    set missing 0
    foreach line [split [read $channel] \n] {
        if {[regexp {^ +(\S+)$} $line -> name]} {
            set pin [get_pins -quiet $name]
            set net [get_nets -quiet -of_objects $pin]
            if {$pin eq "" || ($net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
                incr missing
            }
        }
    }
    close $channel
    if {$missing > 0} {
        puts "Error: $missing drivers without parasitics (see $report)"
        exit 1
    }
}

# One mode's constraints behind the tree, optionally without the
# set_driving_cell lines, as a view is written
proc read_mode_constraints {mode {without_drivers ""}} {
    set path $::sdc_file
    if {$without_drivers ne ""} {
        set source [open $::sdc_file r]
        set target [open $without_drivers w]
        while {[gets $source line] >= 0} {
            if {![regexp {^\s*set_driving_cell\M} $line]} {
                puts $target $line
            }
        }
        close $source
        close $target
        set path $without_drivers
    }
    set ::env(XBC_MODE) $mode
    set ::clock_tree_built 1
    read_sdc $path
    set_propagated_clock [all_clocks]
}
