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
set lef [file join $views_dir $level.lef]
write_abstract_lef -bloat_occupied_layers $lef

# Antenna values from the top's own database, the lanes' pins included
set counts [annotate_pin_antennas $lef]
write_metrics [file join [stage_dir views] antenna.metrics] $counts
puts "views: antenna values $counts"
