# ======================================================================
# report.tcl
# Slow-corner timing, area and scan of one mode
# ======================================================================

source [file join [file dirname [info script]] common.tcl]
set mode $::env(REPORT_MODE)
set stage [stage_dir $::env(REPORT_STAGE)]

read_views slow $mode
read_db [file join $stage $level.odb]
read_mode_sdc $mode
source $rc_script
estimate_parasitics -placement

set output [file join $stage timing_$mode.rpt]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $output
report_checks -path_delay min -group_path_count 3 -digits 3 >> $output
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $output

# Summary figures
set block [ord::get_db_block]
set figures [dict create level $level mode $mode corner slow]
dict set figures wns_ns [format %.3f [sta::worst_slack -max]]
dict set figures tns_ns [format %.3f [sta::total_negative_slack -max]]
dict set figures hold_wns_ns [format %.3f [sta::worst_slack -min]]
lassign [cell_areas] cell_area macro_area
set core [$block getCoreArea]
set core_um2 [expr {[microns [$core dx]] * [microns [$core dy]]}]
dict set figures cell_area_um2 [format %.1f $cell_area]
dict set figures macro_area_um2 [format %.1f $macro_area]
if {$level eq "xbc_top"} {
    # The strip holds the top's cells and the table; the lanes stand apart
    set plan [read_metrics [file join $level_dir floorplan floorplan.metrics]]
    set strip_um2 [expr {[microns [$core dx]] * [dict get $plan strip_height_um]}]
    set table_um2 [expr {[dict get $plan strip_cell_area_um2] - [dict get $plan cell_area_um2]}]
    dict set figures utilization [format %.4f [expr {($cell_area + $table_um2) / $strip_um2}]]
} else {
    dict set figures utilization [format %.4f [expr {($cell_area + $macro_area) / $core_um2}]]
}
dict set figures instances [llength [$block getInsts]]
write_metrics [file join $stage timing_$mode.metrics] $figures
dict for {key value} $figures {
    puts [format "report: %-16s %s" $key $value]
}
