# ======================================================================
# write_sdf.tcl
# Delays of the routed top for one corner
# ======================================================================

# SDF_BUILD names another build whose views to read, and SDF_DATABASE
# another folder that holds the final database, as for an ECO's layout
if {[info exists ::env(SDF_BUILD)]} {
    set ::env(BUILD_DIR) $::env(SDF_BUILD)
}
source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
set corner $::env(CORNER)
set sdf_dir [expr {[info exists ::env(SDF_DIR)] ? $::env(SDF_DIR) : [file join $build_dir timing]}]
set database_dir [expr {[info exists ::env(SDF_DATABASE)] ? [file normalize $::env(SDF_DATABASE)] : [file join $level_dir final]}]
file mkdir $sdf_dir

# One corner a session, as for the timing views
read_views $corner
read_db [file join $database_dir $level.odb]

# Parasitics: the nominal extraction beside the database, scaled to the
# corner as the hand-off views are. The flow's final stage always writes
# one; another database without one is extracted here.
set nominal [file join $database_dir $level.spef]
if {![file exists $nominal]} {
    if {![info exists ::env(SDF_DATABASE)]} {
        error "no parasitics $nominal"
    }
    set nominal [file join $sdf_dir ${level}_${corner}_nominal.spef]
    extract_nominal $sdf_dir $nominal
}
set spef [file join $sdf_dir ${level}_$corner.spef]
write_corner_spef $nominal $corner $spef
read_spef $spef
puts "sdf: parasitics $spef"

# Port drivers and loads of the integration notes. No mode constraints
# are read, because their case analysis would leave the unselected
# source's arcs without a delay.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

set output [file join $sdf_dir ${level}_$corner.sdf]
write_sdf -digits 4 -compute_unused_arcs $output
puts "sdf: wrote $output"
