# ======================================================================
# picture.tcl
# Layout picture of a DEF, units colored by name
# ======================================================================

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set design [$block getName]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]

# ----------------------------------------------------------------------
# Unit groups
# ----------------------------------------------------------------------

# Highlight group, legend color, label and instance name pattern. The
# viewer's groups 0 to 7 draw in green, yellow, cyan, magenta, red, dark
# green, dark magenta and blue. The legend repeats them, with the blue
# lightened to read on black. Cells that repairs, the tree and the hold
# fixing add carry no unit name and keep the plain cell color.
set unit_groups(xbc_top) {
    0 #00ff00 "alignment and capture"  {^g_beam\[\d\]\.u_(align|capture)\.}
    1 #ffff00 "crossbar slices"        {^g_lane\[\d\]\.u_slice\.}
    2 #00ffff "register block"         {^u_(registers|register_port|crossing_core)\.}
    3 #ff00ff "context table"          {^u_(context_table|slot_counter)\.}
    4 #ff0000 "output bank"            {^g_lane\[\d\]\.u_output\.}
    5 #008000 "clock mux and resets"   {^u_(clock_mux|resets)\.}
    7 #8080ff "lanes"                  {^u_lane\d$}
}
set unit_groups(xbc_lane) {
    0 #00ff00 "tap engine 0"           {^g_engine\[0\]\.}
    2 #00ffff "tap engine 1"           {^g_engine\[1\]\.}
    1 #ffff00 "carrier band"           {^u_(carrier|rotator|slicer|timing_error|context_state|combiner)\.}
    4 #ff0000 "sequencer"              {^u_sequencer\.}
    3 #ff00ff "ports"                  {^u_(input|output)\.}
}
set groups [expr {[info exists unit_groups($design)] ? $unit_groups($design) : {}}]

# PICTURE_MARKS names a file of "added NAME" lines, as the ECO stage's
# changes.txt gives them. Those cells are drawn in red over their own
# group, and the register block keeps its color beside them.
set marked {}
if {[info exists ::env(PICTURE_MARKS)] && $::env(PICTURE_MARKS) ne ""} {
    set channel [open $::env(PICTURE_MARKS)]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^added (\S+)$} $line -> name]} {
            lappend marked $name
        }
    }
    close $channel
    if {$marked eq {}} {
        error "no added cells in $::env(PICTURE_MARKS)"
    }
    set groups [list \
        2 #00ffff "register block"            {^u_(registers|register_port|crossing_core)\.} \
        5 #008000 "clock mux and resets"      {^u_(clock_mux|resets)\.} \
        4 #ff0000 "cells added by release 1.1" {^$}]
}

# ----------------------------------------------------------------------
# Area and legend band
# ----------------------------------------------------------------------

# PICTURE_AREA is a box in microns, or "strip" for the band of the top
# under its lanes
proc microns {value} {
    return [expr {double($value) / [$::block getDbUnitsPerMicron]}]
}
set die [$block getDieArea]
set area [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) eq "strip"} {
    set lane_bottom [lindex $area 3]
    foreach inst [$block getInsts] {
        if {[regexp {^u_lane\d$} [$inst getName]]} {
            set lane_bottom [expr {min($lane_bottom, [microns [[$inst getBBox] yMin]])}]
        }
    }
    lset area 3 [expr {$lane_bottom + 40.0}]
} elseif {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) eq "marked"} {
    # The marked cells' bounding box with 60 um round it, inside the die
    set box {}
    foreach name $marked {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "marked cell $name is not in the layout"
        }
        set bbox [$inst getBBox]
        set cell [list [microns [$bbox xMin]] [microns [$bbox yMin]] [microns [$bbox xMax]] [microns [$bbox yMax]]]
        if {$box eq {}} {
            set box $cell
        } else {
            set box [list [expr {min([lindex $box 0], [lindex $cell 0])}] [expr {min([lindex $box 1], [lindex $cell 1])}] \
                          [expr {max([lindex $box 2], [lindex $cell 2])}] [expr {max([lindex $box 3], [lindex $cell 3])}]]
        }
    }
    set area [list [expr {max([lindex $area 0], [lindex $box 0] - 60.0)}] [expr {max([lindex $area 1], [lindex $box 1] - 60.0)}] \
                   [expr {min([lindex $area 2], [lindex $box 2] + 60.0)}] [expr {min([lindex $area 3], [lindex $box 3] + 60.0)}]]
} elseif {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
    set area $::env(PICTURE_AREA)
}

# The legend takes one row of labels under the area
lassign $area x0 y0 x1 y1
set microns_per_pixel [expr {($x1 - $x0) / double($width)}]
set legend_height [expr {($groups eq "" ? 0 : 36) * $microns_per_pixel}]
set legend_y [expr {$y0 - $legend_height / 2}]
set picture_area [list $x0 [expr {$y0 - $legend_height}] $x1 $y1]

# ----------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------

# The display controls and highlights work only inside the viewer,
# which runs offscreen for the length of this procedure
proc draw {} {
    global block groups width picture_area x0 x1 legend_y

    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Layers/TopMetal1" visible false
    gui::set_display_controls "Layers/TopMetal2" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible false

    foreach name $::marked {
        gui::highlight_inst $name 4
    }
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[lsearch -exact $::marked [$inst getName]] >= 0} {
            continue
        }
        foreach {group color label pattern} $groups {
            if {[regexp -- $pattern $name]} {
                gui::highlight_inst [$inst getName] $group
                break
            }
        }
    }

    # Legend
    set count [expr {[llength $groups] / 4}]
    set step [expr {($x1 - $x0) / max($count, 1)}]
    set x [expr {$x0 + 0.02 * $step}]
    foreach {group color label pattern} $groups {
        gui::add_label $x $legend_y $label "left center" $color 11
        set x [expr {$x + $step}]
    }

    save_image -width $width -area $picture_area $::env(PICTURE_IMAGE)
}

gui::show draw false
