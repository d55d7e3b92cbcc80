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

# The driving cells come out of the SDC
set filtered [file join $work_dir ${mode}_no_driver.sdc]
write_sdc_without_drivers $sdc_file $filtered

set ::clock_tree_built 1
set ::env(XBC_MODE) $mode
read_sdc $filtered
set_propagated_clock [all_clocks]

write_timing_model -library_name ${level}_${mode}_$corner_names($corner) \
    [file join $views_dir ${level}_${mode}_$corner.lib]
