# ======================================================================
# synth.tcl
# gatesyn synthesis of one level, slow corner
# ======================================================================

# Arguments as name=value words
foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> name value]} {
        error "synth.tcl: expected name=value, got '$word'"
    }
    set option($name) $value
}
foreach name {top files sdc mode out libs lef threads} {
    if {![info exists option($name)]} {
        error "synth.tcl: $name=... is missing"
    }
}
foreach name {blackbox parameters resets keep} {
    if {![info exists option($name)]} {
        set option($name) {}
    }
}

set top     $option(top)
set out     $option(out)
file mkdir $out

set_thread_count $option(threads)

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# Cells first, since the first library sets the units; macros last
foreach library $option(libs) {
    read_liberty $library
}
read_lef -tech $option(lef)

# Tri-states, hold and test cells are placed by the flow, never here
set_dont_use {
    sg13g2_antennanp
    sg13g2_decap_*
    sg13g2_fill_*
    sg13g2_dlygate*
    sg13g2_ebufn_*
    sg13g2_einvn_*
    sg13g2_sighold
    sg13g2_lgcp_1
    sg13g2_sdf*
}

# ----------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------

if {[llength $option(resets)]} {
    set_reset_inputs $option(resets)
}

# Registers keep their names, their polarity and their constant or equal
# twins, so that sign-off can pair them with the RTL register by register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Units stay modules while they are built, so that their cells carry the
# unit's name in the flat netlist for placement and reports
if {[llength $option(keep)]} {
    set_keep_hierarchy {*}$option(keep)
}

# The RTL instantiates its clock gates; none are inferred
set_clock_gating -off

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

set read_options [list -top $top]
foreach module $option(blackbox) {
    lappend read_options -blackbox $module
}
foreach assignment $option(parameters) {
    lappend read_options -parameter $assignment
}
set channel [open $option(files)]
set sources [split [string trim [read $channel]] \n]
close $channel
read_rtl {*}$read_options {*}$sources

link_design $top

# Clock cells
# Gates, muxes and the OR of the clock network are instantiated by hand.
# An always-enabled gate would otherwise be swept as a buffer.
set clock_cells [get_cells -hierarchical -quiet -filter "ref_name =~ sg13g2_slgcp_*"]
foreach pattern {*u_clock_mux.* *u_test_* *u_block_* *u_combine*} {
    foreach cell [get_cells -hierarchical -quiet $pattern] {
        if {[get_property $cell ref_name] in {sg13g2_mux2_2 sg13g2_or2_2 sg13g2_slgcp_1}} {
            lappend clock_cells $cell
        }
    }
}
if {[llength $clock_cells]} {
    set_dont_touch $clock_cells
}
puts "synth.tcl: [llength $clock_cells] clock cells kept as placed"

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

set ::env(XBC_MODE) $option(mode)
set XBC_MODE $option(mode)
read_sdc -read_dir /opt/signoff $option(sdc)

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

synthesize -effort high -content_names -stages [file join $out stages] -removed [file join $out removed.tsv]

report_results > [file join $out results.txt]
report_estimate -path_count 4 > [file join $out estimate.txt]
report_checks -path_count 10 -group_path_count 5 -digits 3 > [file join $out paths.txt]
report_cell_usage > [file join $out cell_usage.txt]
report_design_area > [file join $out area.txt]
write_register_record [file join $out registers.tsv]
write_netlist -flat [file join $out $top.v]

# ----------------------------------------------------------------------
# Cells and flops per unit
# ----------------------------------------------------------------------

# A unit is the first level of the flattened instance name
set units [dict create]
foreach cell [get_cells -hierarchical *] {
    set name [get_full_name $cell]
    set reference [get_property $cell ref_name]
    set unit [lindex [split $name ./] 0]
    if {$unit eq $name} {
        set unit "(top)"
    }
    set is_flop [regexp {^sg13g2_(s?df|dl)} $reference]
    set is_macro [string match RM_* $reference]
    dict incr units $unit,cells
    dict incr units $unit,flops $is_flop
    dict incr units $unit,macros $is_macro
    dict set names $unit 1
}
set channel [open [file join $out units.txt] w]
puts $channel [format "%-32s %8s %8s %6s" unit cells flops macros]
set total_cells 0
set total_flops 0
set total_macros 0
foreach unit [lsort [dict keys $names]] {
    set cells [dict get $units $unit,cells]
    set flops [dict get $units $unit,flops]
    set macros [dict get $units $unit,macros]
    puts $channel [format "%-32s %8d %8d %6d" $unit $cells $flops $macros]
    incr total_cells $cells
    incr total_flops $flops
    incr total_macros $macros
}
puts $channel [format "%-32s %8d %8d %6d" total $total_cells $total_flops $total_macros]
close $channel
