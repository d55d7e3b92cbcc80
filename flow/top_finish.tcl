# ======================================================================
# top_finish.tcl
# Top final database, parasitics, merged GDS and pictures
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

extract_nominal $stage [file join $stage $level.spef]

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------

# The kit's cells and SRAMs and the routed lane, merged by KLayout from
# the DEF. A missing lane layout stops the merge.
set lefs [list $tech_lef $cell_lef]
set layouts [list [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_stdcell gds sg13g2_stdcell.gds]]
foreach master $macro_masters {
    lappend lefs [file join $sram_dir lef $master.lef]
    lappend layouts [file join $sram_dir gds $master.gds]
}
lappend lefs {*}$extra_lefs
foreach path $extra_gds {
    if {![file exists $path]} {
        error "no layout $path for the merge"
    }
    lappend layouts $path
}
set gds [file join $stage $level.gds]
file delete -force $gds
if {[catch {exec klayout -zz \
        -rd def=[file join $stage $level.def] -rd out=$gds \
        -rd lyt=[file join $platform_dir sg13g2.lyt] -rd map=[file join $platform_dir sg13g2.map] \
        -rd lefs=[join $lefs " "] -rd gds=[join $layouts " "] \
        -r [file join $flow_dir merge_gds.py] >& [file join $stage merge_gds.log]} message]} {
    error "GDS merge failed: $message (see [file join $stage merge_gds.log])"
}

# ----------------------------------------------------------------------
# Figures and pictures
# ----------------------------------------------------------------------

# Strip utilization counts the top's cells and the table, fill apart
set plan [read_metrics [file join $level_dir floorplan floorplan.metrics]]
set cells 0.0
set macros 0.0
set fill 0
set antennas 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
    } elseif {[$master getName] in $fill_cells} {
        incr fill
    } else {
        set cells [expr {$cells + $area}]
        if {[$master getName] eq $antenna_cell} {
            incr antennas
        }
    }
}
set die [$block getDieArea]
set core [$block getCoreArea]
set strip_um2 [expr {[microns [$core dx]] * [dict get $plan strip_height_um]}]
set table_um2 [expr {[dict get $plan strip_cell_area_um2] - [dict get $plan cell_area_um2]}]
set figures [dict create level $level]
dict set figures die_width_um [format %.2f [microns [$die dx]]]
dict set figures die_height_um [format %.2f [microns [$die dy]]]
dict set figures strip_height_um [dict get $plan strip_height_um]
dict set figures cell_area_um2 [format %.1f $cells]
dict set figures macro_area_um2 [format %.1f $macros]
dict set figures strip_utilization [format %.4f [expr {($cells + $table_um2) / $strip_um2}]]
dict set figures core_utilization [format %.4f [expr {($cells + $macros) / ([microns [$core dx]] * [microns [$core dy]])}]]
dict set figures instances [expr {[llength [$block getInsts]] - $fill}]
dict set figures antenna_cells $antennas
dict set figures fill_cells $fill
write_metrics [file join $stage final.metrics] $figures
dict for {key value} $figures {
    puts [format "final: %-18s %s" $key $value]
}

# Insertion and skew of each mode and corner, a session each
foreach mode $modes {
    foreach corner [setting corners {slow fast}] {
        set ::env(REPORT_MODE) $mode
        set ::env(REPORT_CORNER) $corner
        set ::env(REPORT_STAGE) final
        set log [file join $stage clock_${mode}_$corner.log]
        if {[catch {exec [info nameofexecutable] -threads $threads -exit \
                    [file join $flow_dir top_clock_report.tcl] >& $log} message]} {
            puts "Error: $mode $corner clock report failed: $message (see $log)"
        }
    }
}

draw_picture [file join $stage $level.def] [file join $stage $level.png]
set area [list 0 0 [expr {[microns [$die dx]] / 2}] [expr {[dict get $plan strip_height_um] + 60}]]
draw_picture [file join $stage $level.def] [file join $stage ${level}_strip.png] $area
