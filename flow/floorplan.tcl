# ======================================================================
# floorplan.tcl
# Outline, macros, rows, pins, scan cells and grid
# ======================================================================

source [file join [file dirname [info script]] common.tcl]
set stage [stage_dir floorplan]

# Views and netlist
read_views slow
read_verilog $netlist
link_design $design_name
set block [ord::get_db_block]

lassign [cell_areas] cell_area macro_area
set metrics [dict create level $level netlist $netlist]
dict set metrics cell_area_um2 [format %.1f $cell_area]
dict set metrics macro_area_um2 [format %.1f $macro_area]

# Instances of one master whose names match a pattern
proc find_macros {master_pattern name_pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || ![string match $master_pattern [$master getName]]} {
            continue
        }
        if {[regexp -- $name_pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc place_fixed {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
}

# ======================================================================
# Lane: outline from utilization and the top's 2:1 shape
# ======================================================================

if {$level eq "xbc_lane"} {
    set top [read_settings xbc_top]
    lassign $core_margin margin_bottom margin_top margin_left margin_right
    set core_area [expr {($cell_area + $macro_area) / $core_utilization}]

    # Four lanes and their channels over the strip make a 2:1 die
    lassign [dict get $top core_margin] top_bottom top_top top_left top_right
    set gap [dict get $top lane_halo]
    set channel [dict get $top lane_channel]
    set count [dict get $top lane_count]
    set ratio [dict get $top aspect_target]
    set frame_x [expr {$margin_left + $margin_right}]
    set frame_y [expr {$margin_bottom + $margin_top}]
    set known [expr {$ratio * ($top_bottom + $top_top + $strip_height_plan + $gap + $frame_y) \
                     - $top_left - $top_right - $count * $frame_x - ($count - 1) * $channel}]
    set core_width [expr {($known + sqrt($known * $known + 4.0 * $count * $ratio * $core_area)) / (2.0 * $count)}]
    set core_width [snap $core_width $site_width]
    set core_height [snap [expr {$core_area / $core_width}] $row_height]

    set macro_width 702.83
    set macro_height 136.97
    if {$core_width < $macro_width + 2 * $macro_halo + 4 * $row_min_width} {
        error "lane core of $core_width um leaves no column beside the macros"
    }

    initialize_floorplan -site $site_name \
        -die_area [list 0 0 [expr {$core_width + $margin_left + $margin_right}] [expr {$core_height + $margin_bottom + $margin_top}]] \
        -core_area [list $margin_left $margin_bottom [expr {$core_width + $margin_left}] [expr {$core_height + $margin_bottom}]]
    source [file join $flow_dir tracks.tcl]

    set core [$block getCoreArea]
    set x0 [microns [$core xMin]]
    set y0 [microns [$core yMin]]
    set y1 [microns [$core yMax]]

    # Band heights follow the cell area of each group
    set band_area [dict create]
    set matched 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        foreach {band pattern} $band_patterns {
            if {[regexp -- $pattern [$inst getName]]} {
                set before [expr {[dict exists $band_area $band] ? [dict get $band_area $band] : 0.0}]
                dict set band_area $band [expr {$before + $area}]
                set matched [expr {$matched + $area}]
                break
            }
        }
    }
    set shares [dict create]
    if {$matched > 0.5 * $cell_area} {
        foreach {band pattern} $band_patterns {
            set area [expr {[dict exists $band_area $band] ? [dict get $band_area $band] : 0.0}]
            dict set shares $band [expr {$area / $matched}]
        }
        dict set metrics band_source netlist

        # Engine bands stay equal, so both loop paths have one length
        set engine_share [expr {([dict get $shares engine0] + [dict get $shares engine1]) / 2}]
        dict set shares engine0 $engine_share
        dict set shares engine1 $engine_share
    } else {
        set shares $band_share_default
        dict set metrics band_source default
    }
    set free [expr {$core_height - 4 * $macro_height}]
    set heights [dict create]
    foreach {band share} $shares {
        dict set heights $band [expr {max($band_minimum + 2 * $macro_halo, $share * $free)}]
    }
    set scale [expr {$free / [tcl::mathop::+ {*}[dict values $heights]]}]
    dict for {band height} $heights {
        dict set heights $band [snap_down [expr {$height * $scale}] $row_height]
        dict set metrics band_${band}_um [dict get $heights $band]
    }

    # Macro stack from south to north, pins facing each engine band
    set stack {
        {}        {}    ports
        delay0    MX    engine0
        tap0      R0    carrier
        tap1      MX    engine1
        delay1    R0    {}
    }
    set macros [dict create]
    foreach {role pattern} $macro_roles {
        set found [find_macros $macro_masters $pattern]
        if {[llength $found] != 1} {
            error "macro role $role matches [llength $found] instances with /$pattern/"
        }
        dict set macros $role [lindex $found 0]
    }
    set y $y0
    foreach {role orient band} $stack {
        if {$role eq "delay1"} {
            set y [expr {$y1 - $macro_height}]
        }
        if {$role ne ""} {
            set inst [dict get $macros $role]
            place_fixed $inst $x0 $y $orient
            dict set metrics macro_$role "[$inst getName] $orient $x0 [format %.2f $y]"
            set y [expr {$y0 + [snap [expr {$y + $macro_height - $y0}] $row_height]}]
        }
        if {$band ne ""} {
            set y [expr {$y + [dict get $heights $band]}]
        }
    }
}

# ======================================================================
# Top: strip from utilization, lanes in a row above it
# ======================================================================

if {$level eq "xbc_top"} {
    lassign $core_margin margin_bottom margin_top margin_left margin_right
    set lanes [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $lane_master && [regexp -- $lane_pattern [$inst getName] -> index]} {
            dict set lanes $index $inst
        }
    }
    if {[dict size $lanes] != $lane_count} {
        error "found [dict size $lanes] of $lane_count lane instances"
    }
    set tables [find_macros $macro_masters $table_pattern]
    if {[llength $tables] != 1} {
        error "context table pattern /$table_pattern/ matches [llength $tables] instances"
    }
    set table [lindex $tables 0]
    set table_master [$table getMaster]
    set table_width [microns [$table_master getWidth]]
    set table_height [microns [$table_master getHeight]]
    set lane_width [microns [[[dict get $lanes 0] getMaster] getWidth]]
    set lane_height [microns [[[dict get $lanes 0] getMaster] getHeight]]

    # The strip carries the top's cells and the table
    set strip_cells [expr {$cell_area + $table_width * $table_height}]
    set core_width [expr {$lane_count * $lane_width + ($lane_count - 1) * $lane_channel}]
    set core_width [snap $core_width $site_width]
    set strip_needed [expr {$strip_cells / $core_utilization / $core_width}]
    set strip_least [expr {$table_height + ($table_rows_below + $table_rows_above) * $row_height}]
    # The row count nearest the strip's utilization, so that it starts
    # within half a row of it, and never under the floor
    set strip_height [expr {max(round($strip_needed / $row_height) * $row_height, [snap $strip_least $row_height])}]
    set core_height [snap [expr {$strip_height + $lane_halo + $lane_height}] $row_height]
    dict set metrics strip_height_um $strip_height
    dict set metrics strip_least_um [format %.2f $strip_least]
    dict set metrics strip_cell_area_um2 [format %.1f $strip_cells]

    initialize_floorplan -site $site_name \
        -die_area [list 0 0 [expr {$core_width + $margin_left + $margin_right}] [expr {$core_height + $margin_bottom + $margin_top}]] \
        -core_area [list $margin_left $margin_bottom [expr {$core_width + $margin_left}] [expr {$core_height + $margin_bottom}]]
    source [file join $flow_dir tracks.tcl]

    set core [$block getCoreArea]
    set x0 [microns [$core xMin]]
    set y0 [microns [$core yMin]]

    # Lanes west to east, pins down to the strip
    set lane_y [expr {$y0 + $strip_height + $lane_halo}]
    for {set index 0} {$index < $lane_count} {incr index} {
        set x [expr {$x0 + $index * ($lane_width + $lane_channel)}]
        place_fixed [dict get $lanes $index] $x $lane_y R0
        dict set metrics macro_lane$index "[[dict get $lanes $index] getName] R0 [format %.2f $x] [format %.2f $lane_y]"
    }

    # Context table at the east end, under lane 3's pin-free half, with the
    # output bank between it and the east pins
    set table_x [snap_down [expr {$x0 + $core_width - $table_east_gap - $table_width}] $site_width]
    set table_y [expr {$y0 + $table_rows_below * $row_height}]
    place_fixed $table $table_x $table_y $table_orient
    dict set metrics macro_table "[$table getName] MX [format %.2f $table_x] [format %.2f $table_y]"
}

# ======================================================================
# Rows, pins, scan cells and grid
# ======================================================================

# Rows too short beside a macro get no cells
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo \
    -row_min_width $row_min_width -row_min_height $row_min_height

# Rows under the table's pins
# The keep-out would leave the middle pins 200 um from the nearest row,
# and their read nets over the pins' capacitance limit. The lowest rows
# run on under the table, one row clear of its pin edge, and take its
# read registers.
if {$level eq "xbc_top"} {
    set table_box [$table getBBox]
    set table_middle [expr {([$table_box xMin] + [$table_box xMax]) / 2}]
    set pin_rows 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] > [$table_box yMin] - [dbu $row_height] || [$box xMax] > $table_middle} {
            continue
        }
        set east NULL
        foreach other [$block getRows] {
            set other_box [$other getBBox]
            if {[$other_box yMin] == [$box yMin] && [$other_box xMin] > $table_middle} {
                set east $other
            }
        }
        if {$east eq "NULL"} {
            error "no row east of the table at y [microns [$box yMin]]"
        }
        set gap_start [$box xMax]
        set gap_end [[$east getBBox] xMin]
        set site [$row getSite]
        set sites [expr {($gap_end - $gap_start) / [$site getWidth]}]
        odb::dbRow_create $block table_pin_row_$pin_rows $site $gap_start [$box yMin] \
            [$row getOrient] HORIZONTAL $sites [$site getWidth]
        incr pin_rows
    }
    if {$pin_rows != $table_pin_rows} {
        error "made $pin_rows rows under the table, planned $table_pin_rows"
    }
    dict set metrics table_pin_rows $pin_rows
}

source [file join $flow_dir pins.tcl]
source [file join $flow_dir scan_swap.tcl]
source [file join $flow_dir pdn.tcl]

# Utilization at the start
set die [$block getDieArea]
set core [$block getCoreArea]
set core_um2 [expr {[microns [$core dx]] * [microns [$core dy]]}]
dict set metrics die_width_um [format %.2f [microns [$die dx]]]
dict set metrics die_height_um [format %.2f [microns [$die dy]]]
dict set metrics die_area_um2 [format %.1f [expr {[microns [$die dx]] * [microns [$die dy]]}]]
dict set metrics core_width_um [format %.2f [microns [$core dx]]]
dict set metrics core_height_um [format %.2f [microns [$core dy]]]
dict set metrics core_area_um2 [format %.1f $core_um2]
if {$level eq "xbc_lane"} {
    dict set metrics start_utilization [format %.4f [expr {($cell_area + $macro_area) / $core_um2}]]
} else {
    set strip_um2 [expr {[microns [$core dx]] * $strip_height}]
    dict set metrics start_utilization [format %.4f [expr {$strip_cells / $strip_um2}]]
    dict set metrics aspect_ratio [format %.4f [expr {double([$die dx]) / [$die dy]}]]
}
lassign [cell_areas] scan_cell_area
dict set metrics scan_cell_area_um2 [format %.1f $scan_cell_area]
write_metrics [file join $stage floorplan.metrics] $metrics
dict for {key value} $metrics {
    puts [format "floorplan: %-24s %s" $key $value]
}

# Checkpoint
write_db [file join $stage $level.odb]
write_def [file join $stage $level.def]
write_verilog [file join $stage $level.v]
draw_picture [file join $stage $level.def] [file join $stage $level.png]
