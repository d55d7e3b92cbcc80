# ======================================================================
# views_parasitics.tcl
# Hand-off parasitics of one level per corner
# ======================================================================

source [file join [file dirname [info script]] common.tcl]
set views_dir [file join $build_dir views]
file mkdir $views_dir

read_db [file join $level_dir final $level.odb]

# Nominal extraction, as the final stage and sign-off extract
set nominal [file join $views_dir ${level}_typ.spef]
extract_nominal $views_dir $nominal

# Slow and fast copies with the corners' capacitance
foreach corner {slow fast} {
    write_corner_spef $nominal $corner [file join $views_dir ${level}_$corner.spef]
}
puts "views: parasitics of $level for typ slow fast"
