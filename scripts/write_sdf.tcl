# ======================================================================
# write_sdf.tcl
# Delays of the routed top for one corner
# ======================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
set corner $::env(CORNER)
set sdf_dir [expr {[info exists ::env(SDF_DIR)] ? $::env(SDF_DIR) : [file join $build_dir timing]}]
file mkdir $sdf_dir

# One corner a session, as for the timing views
read_views $corner
read_db [file join $level_dir final $level.odb]

# Parasitics: the final stage's nominal extraction, scaled to the corner
# as the hand-off views are
set nominal [file join $level_dir final $level.spef]
if {![file exists $nominal]} {
    error "no parasitics $nominal"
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
