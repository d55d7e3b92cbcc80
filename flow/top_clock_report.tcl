# ======================================================================
# top_clock_report.tcl
# Top insertion and skew of one mode and corner
# ======================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir top_scenes.tcl]
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set stage [stage_dir $::env(REPORT_STAGE)]

read_views $corner $mode
read_db [file join $stage $level.odb]
set ::clock_tree_built 1
read_mode_sdc $mode
set_propagated_clock [all_clocks]
source $rc_script
if {$::env(REPORT_STAGE) in {route final}} {
    read_corner_parasitics $stage [list $corner]
} else {
    estimate_parasitics -placement
}

proc arrival {pin} {
    return [sta::time_sta_ui [sta::Pin_arrival $pin rise max]]
}

# ----------------------------------------------------------------------
# Sinks of the core and register trees
# ----------------------------------------------------------------------

# The mux's own synchronizers run on the sources and are left out. A
# lane counts at its pin plus the latency that its view gives.
set view [string map [list @MODE@ $mode] [lindex [dict get $extra_libs $corner] 0]]
set lane_inside [lane_view_latency $view $lane_pin_slew]
set groups [dict create core {} bank {} register {} lane {} table {}]
foreach pin [registers_behind [get_pins $core_mux_output]] {
    dict lappend groups core [list $pin 0.0]
}
foreach pin [registers_behind [get_pins $bank_mux_output]] {
    dict lappend groups bank [list $pin 0.0]
}
foreach pin [registers_behind [get_pins $register_mux_output]] {
    dict lappend groups register [list $pin 0.0]
}
foreach pin [get_pins -quiet $table_clock_pins] {
    dict lappend groups table [list $pin 0.0]
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $lane_master} {
        dict lappend groups lane [list [get_pins [$inst getName]/$lane_clock_pin] $lane_inside]
    }
}

set figures [dict create level $level mode $mode corner $corner lane_view_latency_ns [format %.3f $lane_inside]]
set all {}
dict for {group sinks} $groups {
    set values {}
    foreach sink $sinks {
        lassign $sink pin extra
        set value [arrival $pin]
        if {$value > -1e6 && $value < 1e6} {
            lappend values [expr {$value + $extra}]
        }
    }
    if {![llength $values]} {
        continue
    }
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set figures ${group}_count [llength $values]
    dict set figures ${group}_min_ns [format %.3f [lindex $values 0]]
    dict set figures ${group}_max_ns [format %.3f [lindex $values end]]
    dict set figures ${group}_mean_ns [format %.3f $mean]
    # The register domain and the output bank join the core window in shift only
    if {$group ni {register bank} || $mode eq "scan_shift"} {
        lappend all {*}$values
    }
}
set all [lsort -real $all]
dict set figures insertion_max_ns [format %.3f [lindex $all end]]
dict set figures insertion_min_ns [format %.3f [lindex $all 0]]
dict set figures skew_ns [format %.3f [expr {[lindex $all end] - [lindex $all 0]}]]
write_metrics [file join $stage clock_${mode}_$corner.metrics] $figures
dict for {key value} $figures {
    puts [format "clock: %-24s %s" $key $value]
}
