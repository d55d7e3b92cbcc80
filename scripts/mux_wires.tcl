# ======================================================================
# mux_wires.tcl
# Routed clock mux crossing wires against checked bounds
# ======================================================================

set ::env(LEVEL) xbc_top
source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

set database [expr {[info exists ::env(MUX_WIRES_DB)] ? [file normalize $::env(MUX_WIRES_DB)] \
                        : [file join $level_dir final $level.odb]}]
set spef     [expr {[info exists ::env(MUX_WIRES_SPEF)] ? [file normalize $::env(MUX_WIRES_SPEF)] \
                        : [file join $build_dir signoff $level parasitics slow_1p08V_125C.spef]}]
set mode     [expr {[info exists ::env(MUX_WIRES_MODE)] ? $::env(MUX_WIRES_MODE) : "func_w"}]
set out_dir  [file join $build_dir mux_wires]
set corner   slow

# Checked bounds in ns, tighter than the exceptions'
array set bound {X7 6.0 X8 3.0 X9 1.5}
if {[info exists ::env(MUX_WIRES_BOUNDS)]} {
    foreach {exception value} $::env(MUX_WIRES_BOUNDS) {
        if {![info exists bound($exception)] || ![string is double -strict $value]} {
            puts "mux wires: FAIL, bad bound override '$exception $value'"
            exit 1
        }
        set bound($exception) $value
    }
}

foreach path [list $database $spef $sdc_file] {
    if {![file readable $path]} {
        puts "mux wires: FAIL, missing input $path"
        exit 1
    }
}
file mkdir $out_dir

# ----------------------------------------------------------------------
# Design, slow parasitics and constraints
# ----------------------------------------------------------------------

read_views $corner $mode
read_db $database

# A nominal extraction is scaled to the corner, a corner one read as it is
set corner_copy [file join $out_dir ${level}_[pid]_$corner.spef]
if {[catch {corner_spef $spef $corner $corner_copy} path]} {
    puts "mux wires: FAIL, $path"
    exit 1
}
read_spef $path
if {$path ne $spef} {
    file delete $path
}

set ::clock_tree_built 1
read_mode_sdc $mode
set_propagated_clock [all_clocks]

# The mode holds the settled enables (X3), which leaves the enable wires
# that a switch crosses untimed. Lifting it times every wire of the mux
# under the same exceptions.
foreach side {wb nb} {
    set pins [get_pins -quiet u_clock_mux.u_enable_${side}_sync.q*/Q]
    if {[llength $pins]} {
        unset_case_analysis $pins
    }
}

# ----------------------------------------------------------------------
# Wire groups
# ----------------------------------------------------------------------

# Exception, name, launching port or pins, capturing pins
set groups {
    {X7 "rst_core_n to mux resets"        {port rst_core_n}                       {u_clock_mux.*/RESET_B}}
    {X8 "MODE to wb enable"               {pin u_register_port.mode_narrow*/Q}    {u_clock_mux.u_enable_wb_sync.first_stage*/D}}
    {X8 "MODE to nb enable"               {pin u_register_port.mode_narrow*/Q}    {u_clock_mux.u_enable_nb_sync.first_stage*/D}}
    {X9 "wb enable to nb enable"          {pin u_clock_mux.u_enable_wb_sync.q*/Q} {u_clock_mux.u_enable_nb_sync.first_stage*/D}}
    {X9 "nb enable to wb enable"          {pin u_clock_mux.u_enable_nb_sync.q*/Q} {u_clock_mux.u_enable_wb_sync.first_stage*/D}}
    {X9 "wb toggle to nb stop detector"   {pin u_clock_mux.toggle_wb*/Q}          {u_clock_mux.u_toggle_wb_sync.first_stage*/D}}
    {X9 "nb toggle to wb stop detector"   {pin u_clock_mux.toggle_nb*/Q}          {u_clock_mux.u_toggle_nb_sync.first_stage*/D}}
    {X9 "wb enable to nb override"        {pin u_clock_mux.u_enable_wb_sync.q*/Q} {u_clock_mux.u_enable_wb_seen.first_stage*/D}}
    {X9 "nb enable to wb override"        {pin u_clock_mux.u_enable_nb_sync.q*/Q} {u_clock_mux.u_enable_nb_seen.first_stage*/D}}
    {X9 "wb held enable to nb override"   {pin u_clock_mux.enable_held_wb*/Q}     {u_clock_mux.u_enable_wb_seen.first_stage*/D}}
    {X9 "nb held enable to wb override"   {pin u_clock_mux.enable_held_nb*/Q}     {u_clock_mux.u_enable_nb_seen.first_stage*/D}}
    {X9 "wb claim to nb claim view"       {pin u_clock_mux.claim_wb*/Q}           {u_clock_mux.u_claim_wb_seen.first_stage*/D}}
    {X9 "nb claim to wb claim view"       {pin u_clock_mux.claim_nb*/Q}           {u_clock_mux.u_claim_nb_seen.first_stage*/D}}
}

# The figure judged is what a set_max_delay of the bound sees: the data
# arrival from the launching pin, clock latency left out, plus the
# endpoint's setup or recovery time
set report [file join $out_dir ${mode}_$corner.rpt]
file delete -force $report
set failed 0
set lines {}
foreach group $groups {
    lassign $group exception name from to
    lassign $from kind pattern
    set starts [expr {$kind eq "port" ? [get_ports -quiet $pattern] : [get_pins -quiet $pattern]}]
    set ends [get_pins -quiet $to]
    set worst ""
    set count 0
    if {[llength $starts] && [llength $ends]} {
        foreach path_end [find_timing_paths -from $starts -to $ends -path_delay max \
                              -group_path_count 100 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            if {![$path_end is_path_delay]} {
                lappend lines [format "%-3s %-31s FAIL, %s not under a max delay exception" $exception $name \
                                   [get_full_name [$path_end pin]]]
                set failed 1
                continue
            }
            incr count
            set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
            set margin [sta::time_sta_ui [$path_end margin]]
            set used [expr {$arrival + $margin}]
            if {$worst eq "" || $used > [lindex $worst 0]} {
                set worst [list $used $arrival $path_end]
            }
        }
    }
    if {$worst eq ""} {
        lappend lines [format "%-3s %-31s FAIL, no paths" $exception $name]
        set failed 1
        continue
    }
    lassign $worst used arrival path_end
    set verdict PASS
    if {$used > $bound($exception)} {
        set verdict FAIL
        set failed 1
    }
    lappend lines [format "%-3s %-31s %3d %7.3f %7.3f %6.2f  %s  %s" $exception $name $count $arrival $used \
                       $bound($exception) $verdict [get_full_name [$path_end pin]]]
    report_checks -from $starts -to [$path_end pin] -path_delay max -fields {slew cap} -digits 3 >> $report
}

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------

set summary [file join $out_dir summary.rpt]
set channel [open $summary w]
foreach target [list $channel stdout] {
    puts $target "clock mux crossing wires, mode $mode with X3 lifted, corner $corner, in ns"
    puts $target "database $database"
    puts $target "parasitics $spef"
    puts $target "used: arrival from the launching pin plus setup or recovery time, judged against the bound"
    puts $target [format "%-3s %-31s %3s %7s %7s %6s  %s" exc wire ends arrival used bound "verdict  worst endpoint"]
    foreach line $lines {
        puts $target $line
    }
}
close $channel

if {$failed} {
    puts "mux wires: FAIL"
    exit 1
}
puts "mux wires: PASS"
exit 0
