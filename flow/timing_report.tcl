# ======================================================================
# timing_report.tcl
# Timing, insertion and skew of one mode and corner
# ======================================================================

source [file join [file dirname [info script]] common.tcl]
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set stage_name $::env(REPORT_STAGE)
set stage [stage_dir $stage_name]

# The ECO's report sessions time its allowance on the register outputs
# in shift, as its own sessions do (constraints, shift ports)
if {$stage_name eq "eco"} {
    set ::shift_output_hold_allowance [setting eco_shift_output_hold_allowance 0.0]
}

read_views $corner $mode
read_db [file join $stage $level.odb]
set ::clock_tree_built 1
source $rc_script

# Routed stages are extracted ahead of the constraints, since the port
# budgets count from the register nearest the mean clock arrival, which
# the constraints pick as they are read (speed record, correlation)
set routed [expr {$stage_name in {route final eco}}]
if {$routed} {
    read_corner_parasitics $stage [list $corner]
    set parasitics "extracted, $corner capacitance"
}
read_mode_sdc $mode
set_propagated_clock [all_clocks]

# Earlier stages are estimated from placement
if {!$routed} {
    estimate_parasitics -placement
    set parasitics placement
}

set output [file join $stage timing_${mode}_$corner.rpt]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $output
report_checks -path_delay min -group_path_count 10 -digits 3 >> $output
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $output
report_clock_skew -setup -digits 3 >> $output
report_clock_skew -hold -digits 3 >> $output
report_clock_latency -digits 3 >> $output

# ----------------------------------------------------------------------
# Insertion from the clock pin to every register and SRAM clock pin
# ----------------------------------------------------------------------

set sinks [all_registers -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach name {A_CLK B_CLK CLK} {
            lappend sinks {*}[get_pins -quiet [$inst getName]/$name]
        }
    }
}
set earliest 1e9
set latest -1e9
set earliest_pin ""
set latest_pin ""
foreach pin [lsort -unique $sinks] {
    set arrival [sta::time_sta_ui [sta::Pin_arrival $pin rise max]]
    if {$arrival < -1e6 || $arrival > 1e6} {
        continue
    }
    if {$arrival < $earliest} {
        set earliest $arrival
        set earliest_pin [get_full_name $pin]
    }
    if {$arrival > $latest} {
        set latest $arrival
        set latest_pin [get_full_name $pin]
    }
}

# Registers alone, and the SRAM clock against its read-data registers
set register_sinks [all_registers -clock_pins]
set register_times [lmap pin $register_sinks {sta::time_sta_ui [sta::Pin_arrival $pin rise max]}]
set register_times [lsort -real [lsearch -all -inline -regexp $register_times {^-?[0-9.]+(e-?[0-9]+)?$}]]
lassign [sram_pins] sram_clocks read_flops

set figures [dict create level $level stage $stage_name mode $mode corner $corner parasitics $parasitics]
dict set figures wns_ns [format %.3f [sta::worst_slack -max]]
dict set figures tns_ns [format %.3f [sta::total_negative_slack -max]]
dict set figures hold_wns_ns [format %.3f [sta::worst_slack -min]]
dict set figures hold_tns_ns [format %.3f [sta::total_negative_slack -min]]
dict set figures insertion_max_ns [format %.3f $latest]
dict set figures insertion_min_ns [format %.3f $earliest]
dict set figures skew_ns [format %.3f [expr {$latest - $earliest}]]
dict set figures register_skew_ns [format %.3f [expr {[lindex $register_times end] - [lindex $register_times 0]}]]
dict set figures sram_clock_ns [format %.3f [mean_arrival $sram_clocks]]
dict set figures read_flops_clock_ns [format %.3f [mean_arrival $read_flops]]
dict set figures latest_sink $latest_pin
dict set figures earliest_sink $earliest_pin
dict set figures slew_violations [sta::max_slew_violation_count]
dict set figures cap_violations [sta::max_capacitance_violation_count]
dict set figures fanout_violations [sta::max_fanout_violation_count]
write_metrics [file join $stage timing_${mode}_$corner.metrics] $figures
dict for {key value} $figures {
    puts [format "report: %-18s %s" $key $value]
}

# ----------------------------------------------------------------------
# Slack at every endpoint
# ----------------------------------------------------------------------

# Registers' data pins, the SRAMs' inputs, the output ports and the ends
# of each group's worst paths, kept for the comparison with sign-off's
# timing of the same layout
set endpoints [concat [all_registers -data_pins] [all_outputs]]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach pin [get_pins -quiet [$inst getName]/*] {
            if {[get_property $pin direction] eq "input" && ![get_property $pin is_register_clock]} {
                lappend endpoints $pin
            }
        }
    }
}
foreach side {max min} {
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 200 -endpoint_path_count 1] {
        lappend endpoints [$path_end pin]
    }
}
set channel [open [file join $stage endpoints_${mode}_$corner.tsv] w]
foreach pin [lsort -unique $endpoints] {
    puts $channel [join [list [string map {\\ {}} [get_full_name $pin]] \
        [get_property $pin slack_max] [get_property $pin slack_min]] \t]
}
close $channel
