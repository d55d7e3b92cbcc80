# ======================================================================
# strip_demand.tcl
# East-west routing demand and supply across the strip
# ======================================================================

# Settings, database and output folder
if {[catch {
    source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
} message]} {
    puts "strip_demand: settings not read: $message"
    exit 2
}
set database [expr {[info exists ::env(STRIP_DB)] ? $::env(STRIP_DB) : [file join $level_dir place $level.odb]}]
set out_dir  [expr {[info exists ::env(STRIP_OUT)] ? $::env(STRIP_OUT) : [file join $level_dir strip]}]
set bin_um   [expr {[info exists ::env(STRIP_BIN)] ? $::env(STRIP_BIN) : 21.6}]
if {![file exists $database]} {
    puts "strip_demand: no database $database"
    exit 2
}
file mkdir $out_dir

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# ======================================================================
# Band, columns and layers
# ======================================================================

# The band runs from the die's south edge to the lanes, since top
# signals are not routed over the lanes
set die [$block getDieArea]
set band_bottom [$die yMin]
set band_top [$die yMax]
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $lane_master} {
        lappend lanes $inst
        set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
    }
}
if {[llength $lanes] == 0} {
    puts "strip_demand: no instance of $lane_master in [$block getName]"
    exit 2
}

# Columns and rows are the global route's gcells, or 7.2 um squares
# where it has none
set grid [$block getGCellGrid]
set routed [expr {$grid ne "NULL" && [llength [$grid getGridX]] > 1}]
if {$routed} {
    set edges [$grid getGridX]
    set rows [$grid getGridY]
} else {
    set edges {}
    set rows {}
    for {set x [$die xMin]} {$x < [$die xMax]} {incr x [dbu 7.2]} {
        lappend edges $x
    }
    for {set y [$die yMin]} {$y < [$die yMax]} {incr y [dbu 7.2]} {
        lappend rows $y
    }
}
lappend edges [$die xMax]
lappend rows [$die yMax]
set columns [expr {[llength $edges] - 1}]
set column_um [microns [expr {[lindex $edges 1] - [lindex $edges 0]}]]

# Rows whose centers lie in the band, whose top moves to their edge
set band_rows {}
for {set row 0} {$row < [llength $rows] - 1} {incr row} {
    if {([lindex $rows $row] + [lindex $rows $row+1]) / 2 < $band_top} {
        lappend band_rows $row
    }
}
set band_top [lindex $rows [lindex $band_rows end]+1]

proc column_of {x} {
    set index [lsearch -bisect -integer $::edges $x]
    return [expr {max(0, min($::columns - 1, $index))}]
}

# Horizontal routing layers between the flow's lowest and highest
set horizontal {}
set in_range 0
foreach layer [$tech getLayers] {
    if {[$layer getName] eq $min_routing_layer} {
        set in_range 1
    }
    if {$in_range && [$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL"} {
        lappend horizontal [$layer getName]
    }
    if {[$layer getName] eq $max_routing_layer} {
        set in_range 0
    }
}
set adjustment [dict create]
foreach name $horizontal {
    dict set adjustment $name 0.0
}
foreach {name value} $layer_adjustments {
    if {$name in $horizontal} {
        dict set adjustment $name $value
    }
}

# ======================================================================
# Supply
# ======================================================================

# Track positions in the band and the row of each, each layer
foreach name $horizontal {
    set tracks($name) {}
    foreach track_grid [$block getTrackGrids] {
        if {[[$track_grid getTechLayer] getName] ne $name} {
            continue
        }
        foreach y [lsort -integer -unique [$track_grid getGridY]] {
            if {$y >= $band_bottom && $y < $band_top} {
                lappend tracks($name) $y
                lappend track_row($name) [expr {[lsearch -bisect -integer $rows $y]}]
            }
        }
    }
    if {[llength $tracks($name)] == 0} {
        puts "strip_demand: no $name tracks in the band"
        exit 2
    }
    foreach row $band_rows {
        set row_tracks($name,$row) 0
    }
    foreach row $track_row($name) {
        incr row_tracks($name,$row)
    }
}

# Blocking shapes: supply wires and vias, pins and obstructions of
# macros and lanes, and routing obstructions. A shape closer than the
# spacing to a track takes the share of it that the shape covers in
# each column, so a via stack beside a strap takes part of a column
# where a macro takes all of it.
proc block_shape {layer x0 y0 x1 y1} {
    global tracks blocked horizontal band_bottom band_top tech
    if {$layer ni $horizontal || $y1 < $band_bottom || $y0 > $band_top} {
        return
    }
    set tech_layer [$tech findLayer $layer]
    set width [expr {min($x1 - $x0, $y1 - $y0)}]
    set length [expr {max($x1 - $x0, $y1 - $y0)}]
    set margin [expr {[$tech_layer getSpacing $width $length] + [$tech_layer getWidth] / 2}]
    set first [expr {[lsearch -bisect -integer $tracks($layer) [expr {$y0 - $margin}]] + 1}]
    set last [lsearch -bisect -integer $tracks($layer) [expr {$y1 + $margin}]]
    if {$last < $first} {
        return
    }
    for {set column [column_of $x0]} {$column <= [column_of [expr {$x1 - 1}]]} {incr column} {
        set left [lindex $::edges $column]
        set right [lindex $::edges $column+1]
        set share [expr {double(min($x1, $right) - max($x0, $left)) / ($right - $left)}]
        lappend blocked($layer,$column) [list $first $last $share]
    }
}

foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                foreach shape [$box getViaBoxes] {
                    if {[$shape getTechLayer] ne "NULL"} {
                        block_shape [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                    }
                }
            } else {
                block_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}

set macro_shapes 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set transform [$inst getTransform]
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
    }
    foreach box $boxes {
        if {[$box getTechLayer] eq "NULL"} {
            continue
        }
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        block_shape [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
        incr macro_shapes
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL"} {
        block_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# Free tracks through each column. As in the router, the adjustment
# takes its share of every track of a gcell and the blocked tracks come
# off the rest.
for {set column 0} {$column < $columns} {incr column} {
    foreach name $horizontal {
        foreach row $band_rows {
            set lost($row) 0.0
        }
        array unset covered
        if {[info exists blocked($name,$column)]} {
            foreach range $blocked($name,$column) {
                lassign $range first last share
                for {set index $first} {$index <= $last} {incr index} {
                    set covered($index) [expr {min(1.0, ([info exists covered($index)] ? $covered($index) : 0.0) + $share)}]
                }
            }
        }
        foreach {index share} [array get covered] {
            set row [lindex $track_row($name) $index]
            set lost($row) [expr {$lost($row) + $share}]
        }
        set free 0.0
        foreach row $band_rows {
            set kept [expr {floor($row_tracks($name,$row) * (1.0 - [dict get $adjustment $name]) + 1e-6)}]
            set free [expr {$free + max(0.0, $kept - $lost($row))}]
        }
        set supply($name,$column) $free
    }
}

# The router's own figures of the band's gcells. Its capacity counts
# every track, and its usage adds the tracks that blockages and the
# adjustment take to the wires, so usage less capacity is its excess.
for {set column 0} {$column < $columns} {incr column} {
    set capacity($column) 0
    set usage($column) 0
    if {!$routed} {
        continue
    }
    foreach name $horizontal {
        set tech_layer [$tech findLayer $name]
        foreach row $band_rows {
            set capacity($column) [expr {$capacity($column) + [$grid getCapacity $tech_layer $column $row]}]
            set usage($column) [expr {$usage($column) + [$grid getUsage $tech_layer $column $row]}]
        }
    }
}

# ======================================================================
# Net groups
# ======================================================================

# Buffers, inverters and delay cells are looked through, so a net split
# by repairs keeps the group of its source and loads
set repeater_pattern {^sg13g2_(buf|inv|dlygate\w*|dlyb)_\d+$}
proc root {net} {
    global parent
    while {$parent($net) ne $net} {
        set parent($net) $parent($parent($net))
        set net $parent($net)
    }
    return $net
}
set signal_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    lappend signal_nets $net
    set parent($net) $net
}
foreach inst [$block getInsts] {
    if {![regexp -- $repeater_pattern [[$inst getMaster] getName]]} {
        continue
    }
    set joined {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [info exists parent($net)]} {
            lappend joined [root $net]
        }
    }
    foreach net [lrange $joined 1 end] {
        set parent([root $net]) [root [lindex $joined 0]]
    }
}

# Endpoint tags: a lane pin by its name, a port by its prefix, a scan or
# clock pin by its role, any other pin by the unit that holds it
proc endpoint_tag {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master getName] eq $::lane_master} {
        regsub {\[\d+\]$} $pin "" pin
        return "lane $pin [$inst getName]"
    }
    if {[regexp -- $::repeater_pattern [$master getName]]} {
        return ""
    }
    if {$pin eq "CLK"} {
        return clock
    }
    if {$pin eq "RESET_B"} {
        return reset
    }
    set unit ""
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^g_\w+(\[\d+\])\.(u_\w+)\.} $name -> index unit]} {
        append unit $index
    } else {
        regexp {^(u_\w+)\.} $name -> unit
    }
    if {$pin in {SCD SCE}} {
        return "scan $unit"
    }
    return $unit
}

proc port_tag {bterm} {
    set name [$bterm getName]
    foreach {pattern tag} {
        {^s_beam}  "beam inputs"   {^m_beam}  "beam outputs"  {^reg_}     "register port pins"
        {^scan_en} "scan enable"   {^scan_}   scan            {^clk_}     clock
        {^rst_}    resets
    } {
        if {[regexp -- $pattern $name]} {
            return $tag
        }
    }
    return "port $name"
}

# Groups by the tags of every endpoint of the joined net; the first
# rule that matches names the group
set group_rules {
    clock                 {clock}
    "scan enable"         {scan enable}
    resets                {reset}
    "context enable"      {lane cfg_ctx_enable}
    "lane outputs"        {lane out_}
    "lane status"         {lane sts_}
    "lane scan"           {lane scan_}
    "lane inputs"         {lane in_}
    "beam inputs"         {beam inputs}
    "beam outputs"        {beam outputs}
    "register port pins"  {register port pins}
}
foreach net $signal_nets {
    lappend members([root $net]) $net
}
foreach joined [array names members] {
    set tags {}
    foreach net $members($joined) {
        foreach iterm [$net getITerms] {
            set tag [endpoint_tag $iterm]
            if {$tag ne ""} {
                lappend tags $tag
            }
        }
        foreach bterm [$net getBTerms] {
            lappend tags [port_tag $bterm]
        }
    }
    set tags [lsort -unique $tags]
    set group ""
    foreach {name prefix} $group_rules {
        set matches [lsearch -all -inline -glob $tags "$prefix*"]
        if {[llength $matches]} {
            set group $name
            if {[string match "lane *" $prefix]} {
                append group " " [join [lsort -unique [lmap tag $matches {lindex $tag 2}]] " "]
            }
            break
        }
    }

    # A net that reaches another unit only at scan inputs is a chain link
    if {$group eq ""} {
        set units [lsearch -all -inline -not -glob $tags "scan*"]
        set scan_units [lsort -unique [lmap tag [lsearch -all -inline -glob $tags "scan *"] {lindex $tag 1}]]
        set foreign [lmap unit $scan_units {expr {$unit in $units ? [continue] : $unit}}]
        if {[llength $foreign] && [llength $units] <= 1} {
            set group "scan chains"
        } elseif {[llength $units]} {
            set group [join $units " - "]
        } else {
            set group unnamed
        }
    }
    foreach net $members($joined) {
        set net_group($net) $group
    }
}

# ======================================================================
# Demand
# ======================================================================

# A family is a group without its lane and unit indices, with a unit
# of several indices named once
proc family {group} {
    regsub -all { u_lane\d+} $group "" group
    set units {}
    foreach unit [split [string map {" - " "\t"} $group] "\t"] {
        regsub {\[\d+\]$} $unit "" base
        if {[dict exists $units $base]} {
            dict set units $base "$base (several)"
        } else {
            dict set units $base $base
        }
    }
    return [join [dict values $units] " - "]
}

proc add_demand {kind group column amount} {
    global demand demand_group demand_family groups_seen families_seen
    set key $kind,$column
    set demand($key) [expr {([info exists demand($key)] ? $demand($key) : 0) + $amount}]
    set key $kind,$group,$column
    set demand_group($key) [expr {([info exists demand_group($key)] ? $demand_group($key) : 0) + $amount}]
    set key $kind,[family $group],$column
    set demand_family($key) [expr {([info exists demand_family($key)] ? $demand_family($key) : 0) + $amount}]
    set groups_seen($group) 1
    set families_seen([family $group]) 1
}

# Pin spans: a net whose pins lie on both sides of a column's east edge
# crosses it at least once within the band
foreach net $signal_nets {
    set x_min {}
    set x_max {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        set box [$term getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set x_min [expr {$x_min eq "" ? $x : min($x_min, $x)}]
        set x_max [expr {$x_max eq "" ? $x : max($x_max, $x)}]
    }
    if {$x_min eq "" || $x_max - $x_min < 1} {
        continue
    }
    for {set column [column_of $x_min]} {[lindex $edges $column+1] < $x_max} {incr column} {
        add_demand span $net_group($net) $column 1
    }
}

# Guides: the horizontal guides of a net in one gcell row join into
# runs, since the route writes a long wire as boxes that touch, and a
# run is one wire across every east edge inside it
set guide_count 0
foreach net $signal_nets {
    array unset runs
    foreach guide [$net getGuides] {
        set name [[$guide getLayer] getName]
        set box [$guide getBox]
        if {$name ni $horizontal || ([$box yMin] + [$box yMax]) / 2 >= $band_top} {
            continue
        }
        incr guide_count
        lappend runs($name,[$box yMin]) [list [$box xMin] [$box xMax]]
    }
    foreach key [array names runs] {
        set name [lindex [split $key ,] 0]
        set joined {}
        foreach interval [lsort -integer -index 0 $runs($key)] {
            lassign $interval x0 x1
            if {[llength $joined] && $x0 <= [lindex $joined end 1]} {
                lset joined end 1 [expr {max([lindex $joined end 1], $x1)}]
            } else {
                lappend joined $interval
            }
        }
        foreach interval $joined {
            lassign $interval x0 x1
            for {set column [column_of $x0]} {[lindex $edges $column+1] < $x1} {incr column} {
                add_demand $name $net_group($net) $column 1
                add_demand guide $net_group($net) $column 1
            }
        }
    }
}
set guided [expr {$guide_count > 0}]

# ======================================================================
# Table and CSV files
# ======================================================================

proc value {name key} {
    upvar #0 $name values
    return [expr {[info exists values($key)] ? $values($key) : 0}]
}

# Groups and families ranked by their guide demand, or by their span
# demand where the database has no guides
set demand_kind [expr {$guided ? "guide" : "span"}]
proc ranked {names values} {
    global columns demand_kind
    set ranking {}
    foreach name $names {
        set total 0
        for {set column 0} {$column < $columns} {incr column} {
            incr total [value $values $demand_kind,$name,$column]
        }
        lappend ranking [list $name $total]
    }
    return [lmap item [lsort -integer -decreasing -index 1 $ranking] {lindex $item 0}]
}
set group_names [ranked [array names groups_seen] demand_group]
set family_names [ranked [array names families_seen] demand_family]

set channel [open [file join $out_dir strip_columns.csv] w]
puts $channel [join [concat x_um [lmap name $horizontal {format "supply_%s" $name}] supply router_tracks \
    [lmap name $horizontal {format "demand_%s" $name}] demand router_load span \
    [lmap group $group_names {format "guide %s" $group}]] ,]
for {set column 0} {$column < $columns} {incr column} {
    set total_supply 0.0
    set row [list [format %.2f [microns [lindex $edges $column+1]]]]
    foreach name $horizontal {
        lappend row [format %.1f $supply($name,$column)]
        set total_supply [expr {$total_supply + $supply($name,$column)}]
    }
    set column_supply($column) $total_supply
    lappend row [format %.1f $total_supply] $capacity($column)
    foreach name $horizontal {
        lappend row [value demand $name,$column]
    }
    lappend row [value demand guide,$column] $usage($column) [value demand span,$column]
    foreach group $group_names {
        lappend row [value demand_group guide,$group,$column]
    }
    puts $channel [join $row ,]
}
close $channel

# Bins of whole columns, values averaged over the bin
set per_bin [expr {max(1, round($bin_um / $column_um))}]
set bins [expr {($columns + $per_bin - 1) / $per_bin}]
proc bin_mean {name key_pattern bin} {
    global per_bin columns
    set sum 0.0
    set count 0
    for {set column [expr {$bin * $per_bin}]} {$column < min($columns, ($bin + 1) * $per_bin)} {incr column} {
        set sum [expr {$sum + [value $name [string map [list @ $column] $key_pattern]]}]
        incr count
    }
    return [expr {$sum / $count}]
}

set channel [open [file join $out_dir strip_bins.txt] w]
set header [format "%-15s %7s %7s %7s %7s %7s %7s %7s %6s  %s" "x (um)" supply demand excess span \
    tracks load "excess" ratio "largest family"]
puts $channel $header
puts $header
for {set bin 0} {$bin < $bins} {incr bin} {
    set first [expr {$bin * $per_bin}]
    set last [expr {min($columns, ($bin + 1) * $per_bin) - 1}]
    set bin_supply [bin_mean column_supply @ $bin]
    set bin_demand [bin_mean demand $demand_kind,@ $bin]
    set best ""
    set best_value 0.0
    foreach group $family_names {
        set share [bin_mean demand_family $demand_kind,$group,@ $bin]
        if {$share > $best_value} {
            set best $group
            set best_value $share
        }
    }
    set bin_info($bin) [list [microns [lindex $edges $first]] [microns [lindex $edges $last+1]] \
        $bin_supply [bin_mean capacity @ $bin] $bin_demand [bin_mean usage @ $bin] [bin_mean demand span,@ $bin]]
    set line [format "%7.1f-%7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %6s  %s (%.0f)" \
        [microns [lindex $edges $first]] [microns [lindex $edges $last+1]] $bin_supply $bin_demand \
        [expr {$bin_demand - $bin_supply}] [bin_mean demand span,@ $bin] \
        [bin_mean capacity @ $bin] [bin_mean usage @ $bin] [expr {[bin_mean usage @ $bin] - [bin_mean capacity @ $bin]}] \
        [expr {$bin_supply > 0 ? [format %.0f%% [expr {100.0 * $bin_demand / $bin_supply}]] : "closed"}] \
        $best $best_value]
    puts $channel $line
    puts $line
}
close $channel

# ======================================================================
# Summary
# ======================================================================

# Runs of columns whose demand exceeds the supply
set over_runs {}
set start -1
for {set column 0} {$column <= $columns} {incr column} {
    set over [expr {$column < $columns && [value demand $demand_kind,$column] > $column_supply($column)}]
    if {$over && $start < 0} {
        set start $column
    } elseif {!$over && $start >= 0} {
        lappend over_runs [list $start [expr {$column - 1}]]
        set start -1
    }
}

# Shares of the families, or of the groups, over some columns
proc group_shares {column_list {level family}} {
    global demand_kind
    upvar #0 ${level}_names names
    set total 0
    set shares {}
    foreach group $names {
        set sum 0
        foreach column $column_list {
            incr sum [value demand_$level $demand_kind,$group,$column]
        }
        lappend shares [list $group $sum]
        incr total $sum
    }
    set lines {}
    foreach item [lrange [lsort -integer -decreasing -index 1 $shares] 0 7] {
        lassign $item group sum
        if {$sum > 0} {
            lappend lines [format "    %-36s %6.1f%%  %7.1f wires a column" $group \
                [expr {100.0 * $sum / max($total, 1)}] [expr {double($sum) / [llength $column_list]}]]
        }
    }
    return [join $lines "\n"]
}

set worst 0
set worst_excess -1e9
for {set column 0} {$column < $columns} {incr column} {
    set excess [expr {[value demand $demand_kind,$column] - $column_supply($column)}]
    if {$excess > $worst_excess} {
        set worst $column
        set worst_excess $excess
    }
}

set summary [list \
    "database        $database" \
    "band            [format %.2f [microns $band_bottom]] to [format %.2f [microns $band_top]] um, $columns columns of [format %.2f $column_um] um" \
    "layers          [join [lmap name $horizontal {format "%s %d tracks, adjustment %.2f" $name [llength $tracks($name)] [dict get $adjustment $name]}] {; }]" \
    "macro shapes    $macro_shapes" \
    "demand from     [expr {$guided ? "$guide_count horizontal guides" : "pin spans, no guides"}]" \
    "over supply     [llength $over_runs] runs of columns" ]
foreach run $over_runs {
    lassign $run first last
    set peak 0
    for {set column $first} {$column <= $last} {incr column} {
        set peak [expr {max($peak, [value demand $demand_kind,$column] - $column_supply($column))}]
    }
    lappend summary [format "    %7.1f-%7.1f um  peak excess %.1f" \
        [microns [lindex $edges $first]] [microns [lindex $edges $last+1]] $peak]
}

# The router's excess against this count, column by column
if {$routed && $guided} {
    set difference 0.0
    set spread 0.0
    for {set column 0} {$column < $columns} {incr column} {
        set own [expr {[value demand guide,$column] - $column_supply($column)}]
        set router [expr {$usage($column) - $capacity($column)}]
        set difference [expr {$difference + $router - $own}]
        set spread [expr {$spread + abs($router - $own)}]
    }
    lappend summary [format "router check    its excess less this excess: mean %.1f, mean size %.1f wires a column" \
        [expr {$difference / $columns}] [expr {$spread / $columns}]]
}
lappend summary [format "worst column    %.1f-%.1f um: demand %d, supply %.1f, router tracks %.0f, load %.0f, span %d" \
    [microns [lindex $edges $worst]] [microns [lindex $edges $worst+1]] [value demand $demand_kind,$worst] \
    $column_supply($worst) $capacity($worst) $usage($worst) [value demand span,$worst]]
lappend summary "families at the worst column" [group_shares $worst] \
    "groups at the worst column" [group_shares $worst group]
if {[llength $over_runs]} {
    set over_columns {}
    foreach run $over_runs {
        lassign $run first last
        for {set column $first} {$column <= $last} {incr column} {
            lappend over_columns $column
        }
    }
    lappend summary "families over every column above supply ([llength $over_columns] columns)" \
        [group_shares $over_columns] "groups over every column above supply" [group_shares $over_columns group]
}

# Over each macro in the band
set macro_spans {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![[$inst getMaster] isBlock] || [$box yMin] >= $band_top} {
        continue
    }
    set under {}
    set supply_sum 0.0
    set demand_sum 0
    for {set column [column_of [$box xMin]]} {$column <= [column_of [expr {[$box xMax] - 1}]]} {incr column} {
        lappend under $column
        set supply_sum [expr {$supply_sum + $column_supply($column)}]
        incr demand_sum [value demand $demand_kind,$column]
    }
    set count [llength $under]
    lappend summary [format "over %s (%.1f-%.1f um): supply %.1f, demand %.1f a column" [$inst getName] \
        [microns [$box xMin]] [microns [$box xMax]] [expr {$supply_sum / $count}] [expr {double($demand_sum) / $count}]]
    lappend summary [group_shares $under] "  groups" [group_shares $under group]
    lappend macro_spans [list [$box xMin] [$box xMax]]
}
set channel [open [file join $out_dir strip_summary.txt] w]
foreach line $summary {
    puts $channel $line
    puts "strip_demand: $line"
}
close $channel

# ======================================================================
# Pictures
# ======================================================================

# Each picture names its database by the last three parts of its path
set source [file join {*}[lrange [file split $database] end-2 end]]

# Pixels are kept as one string of RGB bytes for each image row
proc canvas_new {width height color} {
    global canvas canvas_width canvas_height
    set canvas_width $width
    set canvas_height $height
    set row [string repeat [rgb $color] $width]
    for {set y 0} {$y < $height} {incr y} {
        set canvas($y) $row
    }
}

proc rgb {color} {
    scan $color #%2x%2x%2x red green blue
    return [binary format ccc $red $green $blue]
}

proc draw_fill {x0 y0 x1 y1 color} {
    global canvas canvas_width canvas_height
    set x0 [expr {max(0, int($x0))}]
    set x1 [expr {min($canvas_width - 1, int($x1))}]
    set y0 [expr {max(0, int($y0))}]
    set y1 [expr {min($canvas_height - 1, int($y1))}]
    if {$x1 < $x0} {
        return
    }
    set run [string repeat [rgb $color] [expr {$x1 - $x0 + 1}]]
    for {set y $y0} {$y <= $y1} {incr y} {
        set canvas($y) [string replace $canvas($y) [expr {3 * $x0}] [expr {3 * $x1 + 2}] $run]
    }
}

proc draw_frame {x0 y0 x1 y1 color} {
    draw_fill $x0 $y0 $x1 $y0 $color
    draw_fill $x0 $y1 $x1 $y1 $color
    draw_fill $x0 $y0 $x0 $y1 $color
    draw_fill $x1 $y0 $x1 $y1 $color
}

# Five by seven glyphs, one hex value a row, the high bit on the left
array set glyph {
    0 {0e 11 13 15 19 11 0e}  1 {04 0c 04 04 04 04 0e}  2 {0e 11 01 02 04 08 1f}
    3 {1f 02 04 02 01 11 0e}  4 {02 06 0a 12 1f 02 02}  5 {1f 10 1e 01 01 11 0e}
    6 {06 08 10 1e 11 11 0e}  7 {1f 01 02 04 08 08 08}  8 {0e 11 11 0e 11 11 0e}
    9 {0e 11 11 0f 01 02 0c}  A {0e 11 11 11 1f 11 11}  B {1e 11 11 1e 11 11 1e}
    C {0e 11 10 10 10 11 0e}  D {1c 12 11 11 11 12 1c}  E {1f 10 10 1e 10 10 1f}
    F {1f 10 10 1e 10 10 10}  G {0e 11 10 17 11 11 0f}  H {11 11 11 1f 11 11 11}
    I {0e 04 04 04 04 04 0e}  J {07 02 02 02 02 12 0c}  K {11 12 14 18 14 12 11}
    L {10 10 10 10 10 10 1f}  M {11 1b 15 15 11 11 11}  N {11 11 19 15 13 11 11}
    O {0e 11 11 11 11 11 0e}  P {1e 11 11 1e 10 10 10}  Q {0e 11 11 11 15 12 0d}
    R {1e 11 11 1e 14 12 11}  S {0f 10 10 0e 01 01 1e}  T {1f 04 04 04 04 04 04}
    U {11 11 11 11 11 11 0e}  V {11 11 11 11 11 0a 04}  W {11 11 11 15 15 15 0a}
    X {11 11 0a 04 0a 11 11}  Y {11 11 11 0a 04 04 04}  Z {1f 01 02 04 08 10 1f}
    . {00 00 00 00 00 0c 0c}  - {00 00 00 1f 00 00 00}  / {00 01 02 04 08 10 00}
    % {18 19 02 04 08 13 03}  : {00 0c 0c 00 0c 0c 00}  ( {02 04 08 08 08 04 02}
    ) {08 04 02 02 02 04 08}  _ {00 00 00 00 00 00 1f}  + {00 04 04 1f 04 04 00}
    = {00 00 1f 00 1f 00 00}  > {08 04 02 01 02 04 08}  < {02 04 08 10 08 04 02}
    , {00 00 00 00 0c 04 08}
}

proc draw_text {x y string color {scale 2}} {
    global glyph
    set x [expr {int($x)}]
    set y [expr {int($y)}]
    foreach character [split [string toupper $string] ""] {
        if {[info exists glyph($character)]} {
            set dy 0
            foreach bits $glyph($character) {
                set bits [scan $bits %x]
                for {set dx 0} {$dx < 5} {incr dx} {
                    if {$bits & (16 >> $dx)} {
                        draw_fill [expr {$x + $dx * $scale}] [expr {$y + $dy * $scale}] \
                            [expr {$x + ($dx + 1) * $scale - 1}] [expr {$y + ($dy + 1) * $scale - 1}] $color
                    }
                }
                incr dy
            }
        }
        incr x [expr {6 * $scale}]
    }
}

proc png_chunk {channel type data} {
    puts -nonewline $channel [binary format I [string length $data]]
    puts -nonewline $channel $type$data
    puts -nonewline $channel [binary format I [zlib crc32 $type$data]]
}

proc png_write {path} {
    global canvas canvas_width canvas_height
    set raw ""
    for {set y 0} {$y < $canvas_height} {incr y} {
        append raw \x00 $canvas($y)
    }
    set channel [open $path wb]
    puts -nonewline $channel "\x89PNG\r\n\x1a\n"
    png_chunk $channel IHDR [binary format IIccccc $canvas_width $canvas_height 8 2 0 0 0]
    png_chunk $channel IDAT [zlib compress $raw 9]
    png_chunk $channel IEND ""
    close $channel
}

# ----------------------------------------------------------------------
# Profile: demand stacked by group against the supply, per bin
# ----------------------------------------------------------------------

set palette {#4e79a7 #f28e2b #e15759 #76b7b2 #59a14f #edc948 #b07aa1 #ff9da7 #9c755f}
set shown [lrange $family_names 0 [expr {[llength $palette] - 2}]]
set plot_width 1500
set plot_height 420
set left 80
set top 40
set legend_rows [expr {([llength $shown] + 4) / 3}]
set bottom [expr {70 + 22 * $legend_rows}]
canvas_new [expr {$left + $plot_width + 20}] [expr {$top + $plot_height + $bottom}] #000000

set largest 1.0
for {set bin 0} {$bin < $bins} {incr bin} {
    lassign $bin_info($bin) x0 x1 bin_supply bin_capacity bin_demand bin_usage bin_span
    set largest [expr {max($largest, $bin_supply, $bin_demand, $bin_span, $bin_capacity)}]
}
set step [expr {$largest > 400 ? 100 : ($largest > 200 ? 50 : ($largest > 80 ? 20 : 10))}]
set y_limit [expr {$step * ceil($largest / $step)}]
set die_um [microns [$die dx]]
proc plot_x {um} {
    return [expr {$::left + $um / $::die_um * ($::plot_width - 1)}]
}
proc plot_y {value} {
    return [expr {$::top + $::plot_height - 1 - $value / $::y_limit * ($::plot_height - 1)}]
}

# Grid, macro spans and lane edges
for {set value 0} {$value <= $y_limit} {incr value $step} {
    draw_fill $left [plot_y $value] [expr {$left + $plot_width - 1}] [plot_y $value] #303030
    draw_text [expr {$left - 12 - 12 * [string length $value]}] [expr {[plot_y $value] - 7}] $value #c0c0c0
}
foreach span $macro_spans {
    lassign $span x0 x1
    draw_fill [plot_x [microns $x0]] $top [plot_x [microns $x1]] [expr {$top + $plot_height - 1}] #202038
}
for {set um 0} {$um <= $die_um} {incr um 500} {
    draw_fill [plot_x $um] [expr {$top + $plot_height}] [plot_x $um] [expr {$top + $plot_height + 6}] #c0c0c0
    draw_text [expr {[plot_x $um] - 6 * [string length $um]}] [expr {$top + $plot_height + 10}] $um #c0c0c0
}

# Stacked demand, then the supply and the pin span as lines
for {set bin 0} {$bin < $bins} {incr bin} {
    lassign $bin_info($bin) x0 x1 bin_supply bin_capacity bin_demand bin_usage bin_span
    set stacked 0.0
    set index 0
    foreach group $shown {
        set share [bin_mean demand_family $demand_kind,$group,@ $bin]
        if {$share > 0} {
            draw_fill [plot_x $x0] [plot_y [expr {$stacked + $share}]] [expr {[plot_x $x1] - 1}] [plot_y $stacked] [lindex $palette $index]
        }
        set stacked [expr {$stacked + $share}]
        incr index
    }
    if {$bin_demand > $stacked} {
        draw_fill [plot_x $x0] [plot_y $bin_demand] [expr {[plot_x $x1] - 1}] [plot_y $stacked] [lindex $palette end]
    }
}
for {set bin 0} {$bin < $bins} {incr bin} {
    lassign $bin_info($bin) x0 x1 bin_supply bin_capacity bin_demand bin_usage bin_span
    foreach {value color} [list $bin_supply #ffffff $bin_span #ff40ff] {
        draw_fill [plot_x $x0] [expr {[plot_y $value] - 1}] [plot_x $x1] [expr {[plot_y $value] + 1}] $color
        if {$bin > 0} {
            set before [lindex $bin_info([expr {$bin - 1}]) [expr {$color eq "#ffffff" ? 2 : 6}]]
            draw_fill [expr {[plot_x $x0] - 1}] [plot_y [expr {max($value, $before)}]] [expr {[plot_x $x0] + 1}] \
                [plot_y [expr {min($value, $before)}]] $color
        }
    }
}
draw_frame $left $top [expr {$left + $plot_width - 1}] [expr {$top + $plot_height - 1}] #808080

# Titles and legend
draw_text [expr {$left + 10}] 10 "East-west wires across the strip ([join $horizontal " + "]), mean of each [format %.1f [expr {$per_bin * $column_um}]] um" #ffffff
draw_text [expr {$left + $plot_width / 2 - 60}] [expr {$top + $plot_height + 32}] "x (um)" #c0c0c0
draw_text 8 10 "wires" #c0c0c0
set legend [list #ffffff "supply (free tracks, adjusted)" #ff40ff "pin span (least crossings)" #202038 "macro"]
set index 0
foreach group $shown {
    lappend legend [lindex $palette $index] "$demand_kind: $group"
    incr index
}
lappend legend [lindex $palette end] "$demand_kind: other families"
set index 0
foreach {color label} $legend {
    set x [expr {$left + ($index % 3) * 500}]
    set y [expr {$top + $plot_height + 56 + ($index / 3) * 22}]
    draw_fill $x $y [expr {$x + 16}] [expr {$y + 12}] $color
    draw_frame $x $y [expr {$x + 16}] [expr {$y + 12}] #808080
    draw_text [expr {$x + 24}] $y [string range $label 0 38] #e0e0e0
    incr index
}
draw_text [expr {$left + $plot_width - 12 * [string length $source] - 10}] 10 $source #808080
png_write [file join $out_dir strip_profile.png]
puts "strip_demand: wrote [file join $out_dir strip_profile.png]"

# ----------------------------------------------------------------------
# Congestion map: the router's usage over capacity of each gcell
# ----------------------------------------------------------------------

# The strip in four segments from west to east, one above the other
if {$routed} {
    set cell 8
    set segments 4
    set per_segment [expr {($columns + $segments - 1) / $segments}]
    set map_rows [llength $band_rows]
    set segment_height [expr {$map_rows * $cell + 30}]
    canvas_new [expr {$per_segment * $cell + 40}] [expr {$segments * $segment_height + 130}] #000000
    draw_text 20 8 "Strip gcells, router load / tracks on [join $horizontal " + "] (load: wires, blockages, adjustment)" #ffffff
    set scale {0.0 #203060 0.5 #2f7fbf 0.8 #3fbf5f 0.95 #e0d040 1.05 #f0a030 1.25 #e06020 1.5 #e02020}
    for {set segment 0} {$segment < $segments} {incr segment} {
        set first [expr {$segment * $per_segment}]
        set y_base [expr {34 + $segment * $segment_height + $map_rows * $cell}]
        for {set column $first} {$column < min($columns, $first + $per_segment)} {incr column} {
            set x [expr {20 + ($column - $first) * $cell}]
            set index 0
            foreach row $band_rows {
                set used 0
                set room 0
                foreach name $horizontal {
                    set tech_layer [$tech findLayer $name]
                    set used [expr {$used + [$grid getUsage $tech_layer $column $row]}]
                    set room [expr {$room + [$grid getCapacity $tech_layer $column $row]}]
                }
                set color #505050
                if {$room > 0} {
                    foreach {limit shade} $scale {
                        if {double($used) / $room >= $limit} {
                            set color $shade
                        }
                    }
                } elseif {$used > 0} {
                    set color #ff00ff
                }
                draw_fill $x [expr {$y_base - ($index + 1) * $cell + 1}] [expr {$x + $cell - 2}] [expr {$y_base - $index * $cell - 1}] $color
                incr index
            }
        }
        foreach span $macro_spans {
            lassign $span x0 x1
            set column0 [column_of $x0]
            set column1 [column_of [expr {$x1 - 1}]]
            if {$column1 < $first || $column0 >= $first + $per_segment} {
                continue
            }
            set left_edge [expr {20 + (max($column0, $first) - $first) * $cell}]
            set right_edge [expr {20 + (min($column1, $first + $per_segment - 1) - $first + 1) * $cell - 1}]
            draw_fill $left_edge [expr {$y_base + 2}] $right_edge [expr {$y_base + 4}] #ffffff
        }
        draw_text 20 [expr {$y_base + 8}] [format "%.0f to %.0f um" [microns [lindex $edges $first]] \
            [microns [lindex $edges [expr {min($columns, $first + $per_segment)}]]]] #c0c0c0
    }
    set index 0
    set legend {#505050 "no tracks" #203060 "below 50%" #2f7fbf "50-80%" #3fbf5f "80-95%" #e0d040 "95-105%" \
                #f0a030 "105-125%" #e06020 "125-150%" #e02020 "over 150%" #ffffff "macro span"}
    foreach {color label} $legend {
        set x [expr {20 + ($index % 5) * 230}]
        set y [expr {$segments * $segment_height + 50 + ($index / 5) * 22}]
        draw_fill $x $y [expr {$x + 16}] [expr {$y + 12}] $color
        draw_text [expr {$x + 24}] $y $label #e0e0e0
        incr index
    }
    draw_text 20 [expr {$segments * $segment_height + 100}] "from $source" #808080
    png_write [file join $out_dir strip_congestion.png]
    puts "strip_demand: wrote [file join $out_dir strip_congestion.png]"
}
