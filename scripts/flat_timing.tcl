# ======================================================================
# flat_timing.tcl
# Flat setup and hold of the top with its lanes
# ======================================================================

set script_path  [file normalize [info script]]
source [file join [file dirname $script_path] flat_session.tcl]

set top_netlist  [input FLAT_TOP_NETLIST  [file join $build_dir xbc_top final xbc_top.v]]
set top_spef     [input FLAT_TOP_SPEF     [file join $build_dir xbc_top final xbc_top.spef]]
set lane_netlist [input FLAT_LANE_NETLIST [file join $build_dir xbc_lane final xbc_lane.v]]
set lane_spef    [input FLAT_LANE_SPEF    [file join $build_dir xbc_lane final xbc_lane.spef]]
set out_dir      [input FLAT_OUT          [file join $build_dir flat]]

# ----------------------------------------------------------------------
# One mode and corner
# ----------------------------------------------------------------------

if {[info exists ::env(FLAT_MODE)]} {
    set mode   $::env(FLAT_MODE)
    set corner $::env(FLAT_CORNER)
    set lanes [load_flat $corner $top_netlist $top_spef $lane_netlist $lane_spef]
    read_mode_constraints $mode

    set prefix [file join $out_dir ${mode}_$corner]
    check_annotation $prefix.annotation.rpt
    report_checks -path_delay max -group_path_count 5 -fields {slew cap} -digits 3 > $prefix.rpt
    report_checks -path_delay min -group_path_count 5 -digits 3 >> $prefix.rpt
    report_tns -digits 3 >> $prefix.rpt
    report_wns -digits 3 >> $prefix.rpt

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
    puts $target "each level has one extracted SPEF, read at each corner's capacitance (slow 1.12, fast 0.88)"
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
