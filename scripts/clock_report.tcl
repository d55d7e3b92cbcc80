# ======================================================================
# clock_report.tcl
# Flat clock insertion and skew against the limits
# ======================================================================

set script_path  [file normalize [info script]]
source [file join [file dirname $script_path] flat_session.tcl]

set top_netlist  [input FLAT_TOP_NETLIST  [file join $build_dir xbc_top final xbc_top.v]]
set top_spef     [input FLAT_TOP_SPEF     [file join $build_dir xbc_top final xbc_top.spef]]
set lane_netlist [input FLAT_LANE_NETLIST [file join $build_dir xbc_lane final xbc_lane.v]]
set lane_spef    [input FLAT_LANE_SPEF    [file join $build_dir xbc_lane final xbc_lane.spef]]
set out_dir      [input CLOCK_OUT         [file join $build_dir clocks]]

set insertion_limit 5.1
set skew_limit      0.7
set bank_limit      3.0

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

    # Sinks: flop and SRAM clock pins. Lockup latches and clock gates
    # are not counted, since they only pass the tree on.
    set sinks [all_registers -edge_triggered -clock_pins]
    foreach name {A_CLK B_CLK} {
        lappend sinks {*}[get_pins -quiet -hierarchical */$name]
    }
    set sinks [lsort -unique $sinks]

    # Late arrival of the rising edge, grouped by clock and partition
    set unclocked {}
    set rows [dict create]
    foreach pin $sinks {
        set name [get_full_name $pin]
        set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
        if {[llength $clocks] == 0} {
            lappend unclocked $name
            continue
        }
        set arrival [sta::time_sta_ui [sta::Pin_arrival $pin rise max]]
        set early [sta::time_sta_ui [sta::Pin_arrival $pin rise min]]
        set partition top
        regexp {^(u_lane\d+)/} $name -> partition
        foreach clock $clocks {
            # The mux's own synchronizers run on the sources ahead of it
            if {$clock in {clk_wb clk_nb} && [string match u_clock_mux.* $name]} {
                set clock ${clock}_synchronizers
            }
            # The output bank hangs on an early branch of its own outside
            # shift, and is padded into the core window in shift
            if {$mode ne "scan_shift" && [regexp {^g_lane\[\d\]\.u_output\.} [string map {\\ {}} $name]]} {
                set clock ${clock}_output_bank
            }
            dict lappend rows [list $clock $partition] [list $arrival $name $early]
        }
    }

    # Source pin behind each clock. A generated clock starts at the mux,
    # whose arrival is the insertion from the mode's source pin.
    array set mode_source {func_w clk_wb func_n clk_nb scan_shift clk_scan}
    proc source_of {clock} {
        set clock_object [get_clocks -quiet $clock]
        if {$clock_object eq ""} {
            return [string map {_synchronizers ""} $clock]
        }
        if {[get_property $clock_object is_generated]} {
            return $::mode_source($::mode)
        }
        return $clock
    }
    proc mux_arrival {clock} {
        set clock_object [get_clocks -quiet $clock]
        if {$clock_object eq "" || ![get_property $clock_object is_generated]} {
            return 0.000
        }
        set pin [lindex [get_property $clock_object sources] 0]
        return [format %.3f [sta::time_sta_ui [sta::Pin_arrival $pin rise max]]]
    }

    set channel [open $prefix.rpt w]
    set results [open $prefix.figures w]
    puts $channel "clock insertion, late rising arrival at the clock pin, mode $mode, corner $corner, ns"
    puts $channel [format "%-26s %-9s %-8s %6s %7s %7s %7s  %s" clock source part count min max mean "latest sink"]
    set clock_names [lsort -unique [lmap key [dict keys $rows] {lindex $key 0}]]
    foreach clock $clock_names {
        set all {}
        set partitions [lsort [lmap key [dict keys $rows [list $clock *]] {lindex $key 1}]]
        foreach partition $partitions {
            set entries [lsort -real -index 0 [dict get $rows [list $clock $partition]]]
            set values [lmap entry $entries {lindex $entry 0}]
            lappend all {*}$entries
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            puts $channel [format "%-26s %-9s %-8s %6d %7.3f %7.3f %7.3f  %s" $clock [source_of $clock] $partition \
                [llength $values] [lindex $values 0] [lindex $values end] $mean [lindex $entries end 1]]
        }
        set all [lsort -real -index 0 $all]
        set values [lmap entry $all {lindex $entry 0}]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set skew [expr {[lindex $values end] - [lindex $values 0]}]
        set earliest [tcl::mathfunc::min {*}[lmap entry $all {lindex $entry 2}]]
        set derated_skew [expr {[lindex $values end] - $earliest}]
        puts $channel [format "%-26s %-9s %-8s %6d %7.3f %7.3f %7.3f  skew %.3f, at the mux %s, earliest %s" $clock [source_of $clock] all \
            [llength $values] [lindex $values 0] [lindex $values end] $mean $skew [mux_arrival $clock] [lindex $all 0 1]]
        puts $results [list $mode $corner $clock [source_of $clock] [llength $values] \
            [format %.3f [lindex $values 0]] [format %.3f [lindex $values end]] [format %.3f $mean] [format %.3f $skew] \
            $partitions [mux_arrival $clock] [format %.3f $derated_skew]]
    }
    puts $channel "unclocked sinks: [llength $unclocked]"
    foreach name [lrange $unclocked 0 49] {
        puts $channel "  $name"
    }
    puts $results [list $mode $corner unclocked - [llength $unclocked]]
    close $channel
    close $results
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

# Clocks judged in each mode: the core clock from its source through the
# mux, and the register domain's own clock outside shift
array set judged {
    func_w     {clk_core clk_reg clk_core_output_bank}
    func_n     {clk_core clk_reg clk_core_output_bank}
    scan_shift {clk_scan}
}
array set core_source {func_w clk_wb func_n clk_nb scan_shift clk_scan}

set failed 0
set lines {}
foreach mode $modes {
    foreach corner $corners {
        set prefix [file join $out_dir ${mode}_$corner]
        file delete -force $prefix.figures
        set ::env(FLAT_MODE) $mode
        set ::env(FLAT_CORNER) $corner
        if {[catch {exec [info nameofexecutable] -threads $threads -exit $script_path >& $prefix.log} message]
            || ![file exists $prefix.figures]} {
            puts "Error: $mode $corner session failed (see $prefix.log)"
            lappend lines [list $mode $corner - - - - - - - - FAIL]
            set failed 1
            continue
        }
        set channel [open $prefix.figures r]
        set seen {}
        foreach row [split [string trim [read $channel]] \n] {
            lassign $row -> -> clock source count minimum maximum mean skew partitions mux derated
            if {$clock eq "unclocked"} {
                if {$count > 0} {
                    lappend lines [list $mode $corner unclocked - $count - - - - - FAIL]
                    set failed 1
                }
                continue
            }
            set verdict "not judged"
            if {$clock in $judged($mode)} {
                lappend seen $clock
                set verdict PASS
                if {$maximum > $insertion_limit || $skew > $skew_limit} {
                    set verdict FAIL
                }
                # The output bank must lead the balanced tree by its budget
                if {[string match *_output_bank $clock] && $maximum > $bank_limit} {
                    set verdict "FAIL over $bank_limit"
                }
                # The core clock must come from the mode's source and reach every lane
                if {$clock ne "clk_reg" && ![string match *_output_bank $clock] && ($source ne $core_source($mode) || [llength $partitions] != 5 || ($mode ne "scan_shift" && $mux <= 0))} {
                    set verdict "FAIL source $source, parts $partitions"
                }
                if {$verdict ne "PASS"} {
                    set failed 1
                }
            }
            lappend lines [list $mode $corner $clock $source $count $minimum $maximum $mean $skew $derated $verdict]
        }
        close $channel
        foreach clock $judged($mode) {
            if {$clock ni $seen} {
                lappend lines [list $mode $corner $clock - 0 - - - - - "FAIL no sinks"]
                set failed 1
            }
        }
    }
}
unset ::env(FLAT_MODE) ::env(FLAT_CORNER)

# Summary table
set summary [file join $out_dir summary.rpt]
set channel [open $summary w]
foreach target [list $channel stdout] {
    puts $target "clock insertion and skew, flat, propagated, late rising arrival with the 5% late derate, in ns"
    puts $target "limits: insertion $insertion_limit, skew $skew_limit over every flop and SRAM on the clock; the output bank apart, at most $bank_limit"
    puts $target "ocv: latest late arrival less earliest early arrival, not judged, since every setup and hold check applies OCV to its own clock paths"
    puts $target [format "%-11s %-6s %-24s %-9s %6s %7s %7s %7s %7s %7s  %s" mode corner clock source count min max mean skew ocv verdict]
    foreach line $lines {
        puts $target [format "%-11s %-6s %-24s %-9s %6s %7s %7s %7s %7s %7s  %s" {*}$line]
    }
}
close $channel

if {$failed} {
    puts "clock report: FAIL"
    exit 1
}
puts "clock report: PASS"
exit 0
