# ======================================================================
# finish.tcl
# Final database, netlist, parasitics, GDS and picture
# ======================================================================

source [file join [file dirname [info script]] common.tcl]
set stage [stage_dir final]

read_views slow
# Routed database, or the stage that make names
set source_stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "route"}]
read_db [file join $level_dir $source_stage $level.odb]
set block [ord::get_db_block]

# Database and DEF first, since extraction drops the router's patches
write_db [file join $stage $level.odb]
write_def [file join $stage $level.def]
write_verilog [file join $stage $level.v]

# Parasitics for the top's flat timing
extract_nominal $stage [file join $stage $level.spef]

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------

# The kit's cell and SRAM layouts, merged by KLayout from the DEF
set lefs [list $tech_lef $cell_lef]
set layouts [list [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_stdcell gds sg13g2_stdcell.gds]]
foreach master $macro_masters {
    lappend lefs [file join $sram_dir lef $master.lef]
    lappend layouts [file join $sram_dir gds $master.gds]
}
lappend lefs {*}$extra_lefs
lappend layouts {*}[setting extra_gds {}]
set gds [file join $stage $level.gds]
file delete -force $gds
if {[catch {exec klayout -zz \
        -rd def=[file join $stage $level.def] -rd out=$gds \
        -rd lyt=[file join $platform_dir sg13g2.lyt] -rd map=[file join $platform_dir sg13g2.map] \
        -rd lefs=[join $lefs " "] -rd gds=[join $layouts " "] \
        -rd allow_empty=[setting gds_allow_empty {}] \
        -r [file join $flow_dir merge_gds.py] >& [file join $stage merge_gds.log]} message]} {
    error "GDS merge failed: $message (see [file join $stage merge_gds.log])"
}

# ----------------------------------------------------------------------
# Figures and picture
# ----------------------------------------------------------------------

# Cell area without fill cells, as placement counts it
set fill_cells [setting fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}]
set cells 0.0
set macros 0.0
set fill 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
    } elseif {[$master getName] in $fill_cells} {
        incr fill
    } else {
        set cells [expr {$cells + $area}]
    }
}
set die [$block getDieArea]
set core [$block getCoreArea]
set core_um2 [expr {[microns [$core dx]] * [microns [$core dy]]}]
set figures [dict create level $level]
dict set figures die_width_um [format %.2f [microns [$die dx]]]
dict set figures die_height_um [format %.2f [microns [$die dy]]]
dict set figures cell_area_um2 [format %.1f $cells]
dict set figures macro_area_um2 [format %.1f $macros]
dict set figures utilization [format %.4f [expr {($cells + $macros) / $core_um2}]]
dict set figures instances [expr {[llength [$block getInsts]] - $fill}]
dict set figures fill_cells $fill
write_metrics [file join $stage final.metrics] $figures
dict for {key value} $figures {
    puts [format "final: %-16s %s" $key $value]
}

draw_picture [file join $stage $level.def] [file join $stage $level.png]
