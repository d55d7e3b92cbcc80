# ======================================================================
# eco_timing.tcl
# Timing of one mode and corner of a database
# ======================================================================

source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow common.tcl]
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set database $::env(ECO_TIMING_DB)
set output $::env(ECO_TIMING_OUT)

read_views $corner $mode
read_db $database
set ::clock_tree_built 1
read_mode_sdc $mode
set_propagated_clock [all_clocks]
source $rc_script
extract_parasitics -ext_model_file $rcx_rules -for_timing

set figures [dict create database $database mode $mode corner $corner]
dict set figures wns_ns [format %.3f [sta::worst_slack -max]]
dict set figures tns_ns [format %.3f [sta::total_negative_slack -max]]
dict set figures hold_wns_ns [format %.3f [sta::worst_slack -min]]
dict set figures hold_tns_ns [format %.3f [sta::total_negative_slack -min]]
dict set figures slew_violations [sta::max_slew_violation_count]
dict set figures cap_violations [sta::max_capacitance_violation_count]
dict set figures fanout_violations [sta::max_fanout_violation_count]

# Worst paths through the cells that the ECO names
if {[info exists ::env(ECO_TIMING_PINS)] && [file exists $::env(ECO_TIMING_PINS)]} {
    set channel [open $::env(ECO_TIMING_PINS) r]
    set names [split [string trim [read $channel]] "\n"]
    close $channel
    set pins {}
    foreach name $names {
        lappend pins {*}[get_pins -quiet [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]]
    }
    if {[llength $pins]} {
        set report [file rootname $output].rpt
        report_checks -path_delay max -through $pins -digits 3 > $report
        report_checks -path_delay min -through $pins -digits 3 >> $report
        set setup 1e9
        set hold 1e9
        foreach pin $pins {
            set setup [expr {min($setup, [get_property $pin slack_max])}]
            set hold [expr {min($hold, [get_property $pin slack_min])}]
        }
        dict set figures eco_pins [llength $pins]
        dict set figures eco_setup_ns [format %.3f $setup]
        dict set figures eco_hold_ns [format %.3f $hold]
    }
}
write_metrics $output $figures
dict for {key value} $figures {
    puts [format "eco timing: %-18s %s" $key $value]
}
