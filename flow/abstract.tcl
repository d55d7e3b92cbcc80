# ======================================================================
# abstract.tcl
# Lane LEF and one corner's timing view
# ======================================================================

source [file join [file dirname [info script]] common.tcl]
set stage [stage_dir abstract]

# Latest saved stage of the lane
set source_stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
read_views $corner
read_db [file join $level_dir $source_stage $level.odb]

# Physical view, every used layer closed but the pins
write_abstract_lef -bloat_occupied_layers [file join $stage $level.lef]

# Timing view of one mode at this corner. The driving cells come out of
# the SDC, since the model would count the clock port's driver into
# every arc and read hold at the top too well.
if {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
    set source [open $sdc_file r]
    set filtered [file join $stage ${mode}_no_driver.sdc]
    set target [open $filtered w]
    while {[gets $source line] >= 0} {
        if {![regexp {^\s*set_driving_cell\M} $line]} {
            puts $target $line
        }
    }
    close $source
    close $target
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
    if {$source_stage in {route eco final}} {
        extract_parasitics -ext_model_file $rcx_rules
        set nominal [file join $stage ${mode}_${corner}_nominal.spef]
        write_spef $nominal
        write_corner_spef $nominal $corner [file join $stage ${mode}_$corner.spef]
        read_spef [file join $stage ${mode}_$corner.spef]
    } elseif {$source_stage ne "floorplan"} {
        estimate_parasitics -placement
    }
    write_timing_model -library_name ${level}_${mode}_$corner_names($corner) \
        [file join $stage ${level}_${mode}_$corner.lib]
}
