# ======================================================================
# abstract.tcl
# Lane LEF, parasitics and timing views
# ======================================================================

# A first session (no MODE) writes the physical view and extracts the
# parasitics once, with a copy for each corner. Each later session writes
# one mode's timing view at one corner.

source [file join [file dirname [info script]] common.tcl]
set stage [stage_dir abstract]

# Latest saved stage of the lane
set source_stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set routed [expr {$source_stage in {route eco final}}]
set corner_spef [file join $stage $corner.spef]
read_views $corner
read_db [file join $level_dir $source_stage $level.odb]

if {![info exists ::env(MODE)]} {
    # Physical view, every used layer closed but the pins
    set lef [file join $stage $level.lef]
    write_abstract_lef -bloat_occupied_layers $lef
    set counts [annotate_pin_antennas $lef]
    write_metrics [file join $stage antenna.metrics] $counts
    puts "abstract: antenna values $counts"
    # Corners differ only in their capacitance unit
    if {$routed} {
        set nominal [file join $stage nominal.spef]
        extract_nominal $stage $nominal
        foreach each [array names corner_names] {
            write_corner_spef $nominal $each [file join $stage $each.spef]
        }
    }
} else {
    set mode $::env(MODE)
    set filtered [file join $stage ${mode}_no_driver.sdc]
    write_sdc_without_drivers $sdc_file $filtered
    # Behind the tree the view carries its latency, and the port budgets
    # count from the registers' mean arrival
    set ::env(XBC_MODE) $mode
    if {$source_stage in {cts route eco final}} {
        set ::clock_tree_built 1
    }
    read_sdc $filtered
    source $rc_script
    if {$source_stage in {cts route eco final}} {
        set_propagated_clock [all_clocks]
    }
    if {$routed} {
        if {![file exists $corner_spef]} {
            error "no parasitics $corner_spef: run the corner session first"
        }
        read_spef $corner_spef
    } elseif {$source_stage ne "floorplan"} {
        estimate_parasitics -placement
    }
    write_timing_model -library_name ${level}_${mode}_$corner_names($corner) \
        [file join $stage ${level}_${mode}_$corner.lib]
}
