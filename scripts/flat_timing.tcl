# ======================================================================
# flat_timing.tcl
# Flat setup and hold of the top with its lanes
# ======================================================================

set script_path  [file normalize [info script]]
set project_dir  [file dirname [file dirname $script_path]]
set build_dir    [file normalize [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : [file join $project_dir build]}]]
set threads      [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

proc input {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return [file normalize $::env($name)]
    }
    return $default
}

set top_netlist  [input FLAT_TOP_NETLIST  [file join $build_dir xbc_top final xbc_top.v]]
set top_spef     [input FLAT_TOP_SPEF     [file join $build_dir xbc_top final xbc_top.spef]]
set lane_netlist [input FLAT_LANE_NETLIST [file join $build_dir xbc_lane final xbc_lane.v]]
set lane_spef    [input FLAT_LANE_SPEF    [file join $build_dir xbc_lane final xbc_lane.spef]]
set out_dir      [input FLAT_OUT          [file join $build_dir flat]]
set sdc_file     [file join $project_dir constraints xbc_top.sdc]
set modes        {func_w func_n scan_shift}
set corners      {slow fast}

# Kit views
set platform_dir [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set sram_dir     [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram]
set srams        {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
array set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}

# ----------------------------------------------------------------------
# One mode and corner
# ----------------------------------------------------------------------

if {[info exists ::env(FLAT_MODE)]} {
    set mode   $::env(FLAT_MODE)
    set corner $::env(FLAT_CORNER)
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

    read_spef $top_spef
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
        read_spef -path $lane $lane_spef
    }

    set ::env(XBC_MODE) $mode
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]

    set prefix [file join $out_dir ${mode}_$corner]
    report_parasitic_annotation -report_unannotated > $prefix.annotation.rpt
    report_checks -path_delay max -group_path_count 5 -fields {slew cap} -digits 3 > $prefix.rpt
    report_checks -path_delay min -group_path_count 5 -digits 3 >> $prefix.rpt
    report_tns -digits 3 >> $prefix.rpt
    report_wns -digits 3 >> $prefix.rpt

    # Every driver with a load must carry parasitics. Unused SRAM output
    # bits drive nets without loads, which extraction leaves out.
    set channel [open $prefix.annotation.rpt r]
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
        puts "Error: $missing drivers without parasitics (see $prefix.annotation.rpt)"
        exit 1
    }

    # Failing endpoints, one line each
    report_checks -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 \
        -format end -digits 3 > $prefix.setup_violations.rpt
    report_checks -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 \
        -format end -digits 3 > $prefix.hold_violations.rpt

    set setup_wns [sta::worst_slack_cmd max]
    set setup_tns [sta::total_negative_slack_cmd max]
    set hold_wns  [sta::worst_slack_cmd min]
    set hold_tns  [sta::total_negative_slack_cmd min]
    set figures [list $mode $corner [llength $lanes] \
        [format %.3f [sta::time_sta_ui $setup_wns]] [format %.3f [sta::time_sta_ui $setup_tns]] \
        [format %.3f [sta::time_sta_ui $hold_wns]]  [format %.3f [sta::time_sta_ui $hold_tns]]]
    set channel [open $prefix.figures w]
    puts $channel $figures
    close $channel
    puts "flat: $figures"
    exit 0
}

# ----------------------------------------------------------------------
# Sessions, one for each mode and corner
# ----------------------------------------------------------------------

foreach path [list $top_netlist $top_spef $lane_netlist $lane_spef $sdc_file] {
    if {![file readable $path]} {
        puts "Error: missing input $path"
        exit 1
    }
}
file mkdir $out_dir
puts "flat: top $top_netlist"
puts "flat: top $top_spef"
puts "flat: lane $lane_netlist"
puts "flat: lane $lane_spef"

set failed 0
set rows {}
foreach mode $modes {
    foreach corner $corners {
        set prefix [file join $out_dir ${mode}_$corner]
        file delete -force $prefix.figures
        set ::env(FLAT_MODE) $mode
        set ::env(FLAT_CORNER) $corner
        if {[catch {exec [info nameofexecutable] -threads $threads -exit $script_path >& $prefix.log} message]
            || ![file exists $prefix.figures]} {
            puts "Error: $mode $corner session failed (see $prefix.log)"
            lappend rows [list $mode $corner - - - - - - - FAIL]
            set failed 1
            continue
        }
        set channel [open $prefix.figures r]
        lassign [read $channel] -> -> lanes setup_wns setup_tns hold_wns hold_tns
        close $channel
        set counts {}
        foreach check {setup hold} {
            set channel [open $prefix.${check}_violations.rpt r]
            lappend counts [regexp -all {\(VIOLATED\)} [read $channel]]
            close $channel
        }
        set verdict PASS
        if {$setup_wns < 0 || $hold_wns < 0} {
            set verdict FAIL
            set failed 1
        }
        lappend rows [list $mode $corner $lanes $setup_wns $setup_tns $hold_wns $hold_tns {*}$counts $verdict]
    }
}
unset ::env(FLAT_MODE) ::env(FLAT_CORNER)

# Summary table
set summary [file join $out_dir summary.rpt]
set channel [open $summary w]
set header [format "%-11s %-6s %5s %10s %10s %10s %10s %8s %8s  %s" mode corner lanes setup_wns setup_tns hold_wns hold_tns setup_nv hold_nv verdict]
foreach target [list $channel stdout] {
    puts $target "flat timing of xbc_top with its lanes, propagated clocks, times in ns, nv: failing endpoints"
    puts $target "top  $top_netlist $top_spef"
    puts $target "lane $lane_netlist $lane_spef, read into every lane copy"
    puts $target "each level has one extracted SPEF, which both corners read"
    puts $target $header
    foreach row $rows {
        puts $target [format "%-11s %-6s %5s %10s %10s %10s %10s %8s %8s  %s" {*}$row]
    }
}
close $channel

if {$failed} {
    puts "flat timing: FAIL"
    exit 1
}
puts "flat timing: PASS"
exit 0
