# ======================================================================
# views_abstract.tcl
# Top LEF abstract for the chip
# ======================================================================

source [file join [file dirname [info script]] common.tcl]
set views_dir [file join $build_dir views]
file mkdir $views_dir

read_views slow
read_db [file join $level_dir final $level.odb]

# Every used layer closed but the pins. The TopMetal2 straps are the
# supply pins, where the chip's grid and bumps join the block.
write_abstract_lef -bloat_occupied_layers [file join $views_dir $level.lef]
