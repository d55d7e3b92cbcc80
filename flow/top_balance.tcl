# ======================================================================
# top_balance.tcl
# Top and lane clock arrivals on a global route
# ======================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir top_scenes.tcl]
set stage [stage_dir cts]

set corners [setting corners {slow fast}]
read_scene_views $corners
read_db $::env(BALANCE_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
set scenes [define_scenes $corners]
source $rc_script
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Global route, read at each corner's capacitance as the routed stages
# extract
use_extraction_rules $rcx_rules
use_estimate_cut_resistances $cut_resistance
global_route -allow_congestion
set base [file join $stage balance]
estimate_parasitics -global_routing -spef_file $base.spef
foreach scene $scenes {
    regexp {^(.*)_([a-z]+)$} $scene -> mode corner
    set scaled ${base}_${scene}_scaled.spef
    write_corner_spef ${base}_$scene.spef $corner $scaled
    read_spef -name $scene $scaled
    define_scene $scene -mode $mode -liberty [scene_libraries $corner $mode] -spef $scene
    file delete ${base}_$scene.spef $scaled
}

# Core registers of the top, the output bank apart, and the lanes' pins
set main_scene ${main_mode}_slow
set times {}
foreach pin [registers_behind [get_pins $core_mux_output]] {
    set inst [$pin instance]
    if {[regexp -- $port_register_pattern [get_full_name $inst]]} {
        continue
    }
    set time [scene_arrival $pin $main_scene]
    if {$time < -1e6} {
        error "no clock arrival at [get_full_name $pin]"
    }
    lappend times $time
}
set times [lsort -real $times]
set result [dict create top_count [llength $times] top_earliest [lindex $times 0] \
    top_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] top_latest [lindex $times end]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $lane_master} {
        set pin [get_pins [$inst getName]/$lane_clock_pin]
        set time [scene_arrival $pin $main_scene]
        if {$time < -1e6} {
            error "no clock arrival at [get_full_name $pin]"
        }
        dict set result lane [get_full_name $pin] $time
    }
}
set channel [open $::env(BALANCE_OUT) w]
puts $channel $result
close $channel
puts "balance: $result"
