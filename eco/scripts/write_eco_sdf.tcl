# ======================================================================
# write_eco_sdf.tcl
# Delays of the ECO top layout for one corner
# ======================================================================

# The views come from the released build, the database from the ECO
if {[info exists ::env(ECO_BASE)]} {
    set ::env(BUILD_DIR) [file join $::env(ECO_BASE) $::env(LEVEL)]
}
source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow common.tcl]
set corner $::env(CORNER)
set eco_dir [file normalize $::env(ECO_DIR)]
set sdf_dir [file normalize $::env(SDF_DIR)]
file mkdir $sdf_dir

# One corner a session, as for the timing views
read_views $corner
read_db [file join $eco_dir final $level.odb]

# Parasitics: the ECO's final stage keeps none, so the routed database is
# extracted here at nominal and scaled to the corner as the hand-off views are
extract_parasitics -ext_model_file $rcx_rules
set nominal [file join $sdf_dir ${level}_${corner}_nominal.spef]
write_spef $nominal
set spef [file join $sdf_dir ${level}_$corner.spef]
write_corner_spef $nominal $corner $spef
read_spef $spef
puts "sdf: parasitics $spef"

# Port drivers and loads of the integration notes, without mode constraints
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

set output [file join $sdf_dir ${level}_$corner.sdf]
write_sdf -digits 4 -compute_unused_arcs $output
puts "sdf: wrote $output"
