# ======================================================================
# views_timing.tcl
# Top timing view of one mode and corner
# ======================================================================

source [file join [file dirname [info script]] common.tcl]
set views_dir [file join $build_dir views]
set work_dir [stage_dir views]
set mode $::env(MODE)
set corner $::env(CORNER)

# One corner a session, since with several loaded the fast view would
# take the slow corner's clock-to-output
read_views $corner $mode
read_db [file join $level_dir final $level.odb]
read_spef [file join $views_dir ${level}_$corner.spef]

# The driving cells come out of the SDC, since the model would count the
# clock port's driver into every arc and read hold at the chip too well
set source [open $sdc_file r]
set filtered [file join $work_dir ${mode}_no_driver.sdc]
set target [open $filtered w]
while {[gets $source line] >= 0} {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $target $line
    }
}
close $source
close $target

set ::clock_tree_built 1
set ::env(XBC_MODE) $mode
read_sdc $filtered
set_propagated_clock [all_clocks]

write_timing_model -library_name ${level}_${mode}_$corner_names($corner) \
    [file join $views_dir ${level}_${mode}_$corner.lib]
