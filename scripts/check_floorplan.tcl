# ======================================================================
# check_floorplan.tcl
# Placed design held to floorplan and scan targets
# ======================================================================

# A check that cannot read its inputs fails too
if {[catch {
    source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
} message]} {
    puts "FAIL settings: $message"
    exit 2
}
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : [file join $level_dir $stage $level.def]}]
set metrics_file [file join $level_dir floorplan floorplan.metrics]
foreach required [list $def $metrics_file] {
    if {![file exists $required]} {
        puts "FAIL input: $required is missing"
        exit 2
    }
}

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef [file join $sram_dir lef $master.lef]
}
foreach lef $extra_lefs {
    read_lef $lef
}
read_def $def
set block [ord::get_db_block]
set metrics [read_metrics $metrics_file]
set failures 0
set open_items 0

# Misses listed in signoff/pending under LEVEL_floorplan_ITEM stay open
# without failing the check, as for the sign-off command; a listed item
# that passes fails, so that its row is removed.
set pending_file [file join $project_dir signoff pending]
set pending_keys {}
if {[file exists $pending_file]} {
    set handle [open $pending_file]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^(\S+)} $line -> key]} {
            lappend pending_keys $key
        }
    }
    close $handle
}

proc verdict {pass name detail} {
    set key ${::level}_floorplan_$name
    set listed [expr {$key in $::pending_keys}]
    if {$pass && $listed} {
        puts [format "FAIL %-28s %s (passes, but %s is still listed)" $name $detail $key]
        incr ::failures
    } elseif {$pass} {
        puts [format "PASS %-28s %s" $name $detail]
    } elseif {$listed} {
        puts [format "OPEN %-28s %s (listed as %s)" $name $detail $key]
        incr ::open_items
    } else {
        puts [format "FAIL %-28s %s" $name $detail]
        incr ::failures
    }
}

proc um {value} {
    return [format %.2f [microns $value]]
}

set die [$block getDieArea]
set blocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend blocks $inst
    }
}

# ----------------------------------------------------------------------
# Utilization and outline
# ----------------------------------------------------------------------

# The strip may stand at its least height, the table and its rows below
# and above, and then runs below its target
# The specification's starting utilization: 52% in a lane, 54% in the strip
set target_utilization [expr {$level eq "xbc_top" ? 0.54 : 0.52}]
set start [dict get $metrics start_utilization]
set at_least [expr {$level eq "xbc_top" && [dict get $metrics strip_height_um] < [dict get $metrics strip_least_um] + $row_height}]
verdict [expr {abs($start - $target_utilization) <= 0.01 || ($at_least && $start < $target_utilization)}] utilization \
    "start $start, target $target_utilization[expr {$at_least ? ", strip at its least height" : ""}]"
verdict [expr {abs([dict get $metrics die_width_um] - [microns [$die dx]]) < 0.01
               && abs([dict get $metrics die_height_um] - [microns [$die dy]]) < 0.01}] outline \
    "die [um [$die dx]] x [um [$die dy]] um as planned"

if {$level eq "xbc_top"} {
    set aspect [expr {double([$die dx]) / [$die dy]}]
    verdict [expr {abs($aspect / $aspect_target - 1.0) <= 0.03}] aspect [format "%.3f, target %.1f" $aspect $aspect_target]
    verdict [expr {[dict get $metrics strip_height_um] >= [dict get $metrics strip_least_um] - 0.01}] strip_height \
        "[dict get $metrics strip_height_um] um, least [dict get $metrics strip_least_um]"
    set lanes [lsort -integer -index 1 [lmap inst $blocks {
        if {[[$inst getMaster] getName] ne $lane_master} continue
        list $inst [[$inst getBBox] xMin] [[$inst getBBox] xMax]
    }]]
    verdict [expr {[llength $lanes] == $lane_count}] lane_count "[llength $lanes] lanes in a row"
    for {set index 1} {$index < [llength $lanes]} {incr index} {
        set channel [microns [expr {[lindex $lanes $index 1] - [lindex $lanes $index-1 2]}]]
        verdict [expr {$channel <= 30.0 && $channel > 0}] channel_$index "[format %.2f $channel] um, at most 30"
    }
}

# ----------------------------------------------------------------------
# Keep-outs and rows beside macros
# ----------------------------------------------------------------------

# The table keeps one row clear on its pin edge, where its read
# registers sit
set halo [dbu $macro_halo]
set intruders 0
foreach macro $blocks {
    set box [$macro getBBox]
    set south $halo
    if {$level eq "xbc_top" && [regexp -- $table_pattern [$macro getName]]} {
        set south [dbu $row_height]
    }
    set xl [expr {[$box xMin] - $halo + 1}]
    set yl [expr {[$box yMin] - $south + 1}]
    set xh [expr {[$box xMax] + $halo - 1}]
    set yh [expr {[$box yMax] + $halo - 1}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMax] > $xl && [$cell xMin] < $xh && [$cell yMax] > $yl && [$cell yMin] < $yh} {
            incr intruders
            if {$intruders <= 5} {
                puts "  [$inst getName] inside the keep-out of [$macro getName]"
            }
        }
    }
}
verdict [expr {$intruders == 0}] keep_out "$intruders cells within $macro_halo um of a macro"

set stacks [dict create]
set narrow 0
set pin_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[string match table_pin_row_* [$row getName]]} {
        incr pin_rows
        continue
    }
    if {[$box dx] < [dbu $row_min_width]} {
        incr narrow
    }
    dict lappend stacks "[$box xMin] [$box xMax]" [list [$box yMin] [$box yMax]]
}
set short 0
dict for {span rows} $stacks {
    set rows [lsort -integer -index 0 $rows]
    set bottom [lindex $rows 0 0]
    set top [lindex $rows 0 1]
    foreach row [lrange $rows 1 end] {
        if {[lindex $row 0] > $top} {
            if {$top - $bottom < [dbu $row_min_height]} {
                incr short
            }
            set bottom [lindex $row 0]
        }
        set top [lindex $row 1]
    }
    if {$top - $bottom < [dbu $row_min_height]} {
        incr short
    }
}
verdict [expr {$narrow == 0 && $short == 0}] rows_beside_macros \
    "$narrow rows under $row_min_width um wide, $short stacks under $row_min_height um high"
if {$level eq "xbc_top"} {
    verdict [expr {$pin_rows == $table_pin_rows}] table_pin_rows "$pin_rows rows under the table's pins, planned $table_pin_rows"
}

# ----------------------------------------------------------------------
# Pin sides and layers
# ----------------------------------------------------------------------

# Edge of a port's first pin shape: bottom, top, left or right
proc pin_edge {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[$box yMin] == [$die yMin]} { return bottom }
    if {[$box yMax] == [$die yMax]} { return top }
    if {[$box xMin] == [$die xMin]} { return left }
    if {[$box xMax] == [$die xMax]} { return right }
    return inside
}

proc matches_any {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc pin_layer {bterm} {
    return [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
}

set misplaced {}
set signal_layers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        verdict [expr {[pin_layer $bterm] eq ($level eq "xbc_lane" ? "TopMetal1" : "TopMetal2")}] supply_pin_$name \
            "on [pin_layer $bterm]"
        continue
    }
    if {[llength [$bterm getBPins]] == 0} {
        lappend misplaced "$name unplaced"
        continue
    }
    set edge [pin_edge $bterm]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    lappend signal_layers [pin_layer $bterm]
    if {$level eq "xbc_lane"} {
        set wanted bottom
    } elseif {[matches_any $west_ports $name]} {
        set wanted left
    } elseif {[matches_any $east_ports $name]} {
        set wanted right
    } else {
        set wanted bottom
    }
    if {$edge ne $wanted} {
        lappend misplaced "$name on $edge, wanted $wanted"
    }
    if {$level eq "xbc_top" && $wanted in {left right}} {
        set strip_top [expr {[microns [[$block getCoreArea] yMin]] + [dict get $metrics strip_height_um]}]
        if {$y > $strip_top || [pin_layer $bterm] ni {Metal3 Metal5}} {
            lappend misplaced "$name at y $y on [pin_layer $bterm], wanted the strip on Metal3 or Metal5"
        }
    }
    if {$level eq "xbc_top" && $name in $corner_ports && $x > [microns [[$block getCoreArea] xMin]] + $corner_span} {
        lappend misplaced "$name at x $x, wanted the SW corner"
    }
    if {$level eq "xbc_lane" && $name eq $clock_port && abs($x - [microns [$die dx]] / 2) > 5.0} {
        lappend misplaced "$name at x $x, wanted the middle of the south edge"
    }
}
foreach line [lrange $misplaced 0 9] {
    puts "  $line"
}
verdict [expr {[llength $misplaced] == 0}] pin_sides "[llength $misplaced] pins off their side"

# ----------------------------------------------------------------------
# Macros: pins facing their logic, engines' macros facing each other
# ----------------------------------------------------------------------

# Pin edge of a placed macro from its orientation: the kit's SRAMs and
# the lane have every signal pin on their south edge at R0. The logic is
# what its data nets reach; clock and other wide nets are left out.
proc facing {inst} {
    return [expr {[$inst getOrient] in {R0 MY} ? "south" : "north"}]
}

foreach macro $blocks {
    set box [$macro getBBox]
    set sum 0.0
    set count 0
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 8} {
            continue
        }
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst ne $macro && ![[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}} {
                set sum [expr {$sum + [[$inst getBBox] yMin]}]
                incr count
            }
        }
    }
    if {$count == 0} {
        verdict 0 facing_[$macro getName] "no logic on its pins"
        continue
    }
    set logic_y [expr {$sum / $count}]
    set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set side [expr {$logic_y < $middle ? "south" : "north"}]
    verdict [expr {$side eq [facing $macro]}] facing_[$macro getName] \
        "[$macro getOrient], pins [facing $macro], logic [format %.1f [microns $logic_y]] um ([string trim $side])"
}

if {$level eq "xbc_lane"} {
    set roles [dict create]
    foreach {role pattern} $macro_roles {
        foreach macro $blocks {
            if {[regexp -- $pattern [$macro getName]]} {
                dict set roles $role $macro
            }
        }
    }
    foreach engine {0 1} {
        if {![dict exists $roles tap$engine] || ![dict exists $roles delay$engine]} {
            verdict 0 engine_$engine "tap or delay-line macro not found"
            continue
        }
        set tap [dict get $roles tap$engine]
        set delay [dict get $roles delay$engine]
        lassign [lsort -integer -index 1 [list [list $tap [[$tap getBBox] yMin]] [list $delay [[$delay getBBox] yMin]]]] lower upper
        set lower [lindex $lower 0]
        set upper [lindex $upper 0]
        verdict [expr {[facing $lower] eq "north" && [facing $upper] eq "south"}] engine_$engine \
            "tap and delay line face each other across the band"
    }
}

# ----------------------------------------------------------------------
# Scan chains traced back from each scan output
# ----------------------------------------------------------------------

set scan_masters [dict values $scan_equivalents]
set on_chains 0
set scan_total 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        incr scan_total
    }
}

proc clock_branch {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
        set iterm [$inst findITerm GATE_N]
    }
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set master [[$driver getInst] getMaster]
        if {![regexp {buf|inv} [$master getName]]} {
            return [[$driver getInst] getName]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return none
}

foreach scan_in $scan_in_ports scan_out $scan_out_ports {
    set net [[$block findBTerm $scan_out] getNet]
    set registers 0
    set problems {}
    set previous_branch ""
    set previous_latch 0
    set last ""
    set reached ""
    for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
        if {[llength [$net getBTerms]] > 0 && [lsearch -exact [lmap b [$net getBTerms] {$b getName}] $scan_in] >= 0} {
            set reached $scan_in
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master in $scan_masters} {
            incr registers
            if {$last eq ""} {
                set last [$inst getName]
            }
            foreach pattern $scan_exclude {
                if {[regexp -- $pattern [$inst getName]]} {
                    lappend problems "excluded [$inst getName] on the chain"
                }
            }
            set branch [clock_branch $inst]
            if {$previous_branch ne "" && $branch ne $previous_branch && !$previous_latch} {
                lappend problems "no lockup between [$inst getName] ($branch) and its successor ($previous_branch)"
            }
            set previous_branch $branch
            set previous_latch 0
            set net [[$inst findITerm SCD] getNet]
        } elseif {$master eq $lockup_cell} {
            set previous_latch 1
            set net [[$inst findITerm D] getNet]
        } elseif {[regexp {buf|inv|dlygate} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            lappend problems "chain runs into $master [$inst getName]"
            break
        }
    }
    incr on_chains $registers
    if {$reached ne $scan_in} {
        lappend problems "does not reach $scan_in"
    }
    if {[regexp -- $scan_first_stage $last]} {
        lappend problems "ends on synchronizer first stage $last"
    }
    if {$registers > $scan_chain_limit || $registers == 0} {
        lappend problems "$registers registers, limit $scan_chain_limit"
    }
    foreach line [lrange $problems 0 4] {
        puts "  $scan_out: $line"
    }
    verdict [expr {[llength $problems] == 0}] chain_$scan_out "$registers registers from $scan_in"
}
verdict [expr {$on_chains == $scan_total}] chains_complete "$on_chains of $scan_total scan registers on chains"

# Chains of the lanes pass through the top's ports, buffers allowed
proc joins_port {net port} {
    set seen [list $net]
    for {set step 0} {$step < 50 && $net ne "NULL"} {incr step} {
        if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
            return 1
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[regexp {buf|dlygate} [[$inst getMaster] getName]]} {
                set other [expr {[$iterm isOutputSignal] ? [[$inst findITerm A] getNet] : [[$inst findITerm X] getNet]}]
                if {$other ni $seen} {
                    set next $other
                    break
                }
            }
        }
        lappend seen $next
        set net $next
    }
    return 0
}

if {$level eq "xbc_top"} {
    set broken 0
    foreach macro $blocks {
        if {[[$macro getMaster] getName] ne $lane_master || ![regexp -- $lane_pattern [$macro getName] -> lane]} {
            continue
        }
        for {set index 0} {$index < $lane_scan_ports} {incr index} {
            set chain [expr {$lane * $lane_scan_ports + $index}]
            foreach {pin port} [list scan_in\[$index\] scan_in\[$chain\] scan_out\[$index\] scan_out\[$chain\]] {
                if {![joins_port [[$macro findITerm $pin] getNet] $port]} {
                    incr broken
                    puts "  [$macro getName]/$pin not on $port"
                }
            }
        }
    }
    verdict [expr {$broken == 0}] lane_chains "$broken lane scan pins off their ports"
}

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

set tech [ord::get_db_tech]
set highest [[$tech findLayer $max_routing_layer] getRoutingLevel]
set limit [expr {$level eq "xbc_lane" ? "Metal5" : "TopMetal1"}]
verdict [expr {$highest <= [[$tech findLayer $limit] getRoutingLevel]}] routing_layers \
    "signals on $min_routing_layer to $max_routing_layer, limit $limit"
set high_pins 0
foreach layer [lsort -unique $signal_layers] {
    if {[[$tech findLayer $layer] getRoutingLevel] > $highest} {
        incr high_pins
    }
}
verdict [expr {$high_pins == 0}] pin_layers "pins on [lsort -unique $signal_layers]"
set high_wires 0
set channel [open $def r]
set in_nets 0
while {[gets $channel line] >= 0} {
    if {[regexp {^NETS } $line]} {
        set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
        set in_nets 0
    } elseif {$in_nets && [regexp {(?:ROUTED|NEW) (\S+)} $line -> layer]} {
        set found [$tech findLayer $layer]
        if {$found ne "NULL" && [$found getRoutingLevel] > $highest} {
            incr high_wires
        }
    }
}
close $channel
verdict [expr {$high_wires == 0}] wire_layers "$high_wires wire shapes above $max_routing_layer"

if {$failures > 0} {
    puts "check_floorplan: $level FAIL ($failures)"
} elseif {$open_items > 0} {
    puts "check_floorplan: $level OPEN ($open_items listed in signoff/pending)"
} else {
    puts "check_floorplan: $level PASS"
}
exit [expr {$failures == 0 ? 0 : 1}]
