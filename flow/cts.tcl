# ======================================================================
# cts.tcl
# Clock tree, timing repair and legal placement
# ======================================================================

source [file join [file dirname [info script]] common.tcl]
set stage [stage_dir cts]

set corners [setting corners {slow fast}]
read_corner_views $corners
read_db [file join $level_dir place $level.odb]
set block [ord::get_db_block]
read_mode_sdc $main_mode
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------

# Every switching port gets a buffer of its own, so that the port's load
# and drive are one cell's. scan_en stays out under its case analysis,
# since its buffer tree is built in placement.
buffer_ports -inputs -outputs
detailed_placement

# ----------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------

# The tree is built here from the placed registers rather than by the
# tree builder, which roots its tree at the middle of the sinks: from a
# clock pin at the south edge of a 1.9 mm lane that costs a detour of
# up to 0.9 mm and two levels. Every net keeps to the fanout limit of 8,
# which binds the clock too.
set_max_fanout $max_fanout [current_design]
set gate_cell [setting clock_gate_cell sg13g2_slgcp_1]
set leaf_cell [setting clock_leaf_cell sg13g2_buf_8]
set tree_cell [setting clock_tree_cell sg13g2_buf_16]

# Place of a pin in um
proc pin_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [microns $x] [microns $y]]
}

proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc centroid {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [pin_place $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc median {values} {
    set values [lsort -real $values]
    set middle [expr {[llength $values] / 2}]
    if {[llength $values] % 2} {
        return [lindex $values $middle]
    }
    return [expr {([lindex $values [expr {$middle - 1}]] + [lindex $values $middle]) / 2.0}]
}

# Slab between macro rows that a height lies in
set macro_rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_rows [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
proc macro_slab {y} {
    set slab 0
    foreach middle $::macro_rows {
        if {$y > $middle} {
            incr slab
        }
    }
    return $slab
}

# Groups of at most size pins spanning at most span um. A group is
# halved along its longer side at the widest gap near an even cut, and
# with separate set, never spans a macro row.
proc pin_groups {iterms size span {separate 0}} {
    if {$separate} {
        set slabs [dict create]
        foreach iterm $iterms {
            dict lappend slabs [macro_slab [lindex [pin_place $iterm] 1]] $iterm
        }
        if {[dict size $slabs] > 1} {
            set groups {}
            foreach members [dict values $slabs] {
                lappend groups {*}[pin_groups $members $size $span]
            }
            return $groups
        }
    }

    set count [llength $iterms]
    set rows [lmap iterm $iterms {list $iterm {*}[pin_place $iterm]}]
    set xs [lmap row $rows {lindex $row 1}]
    set ys [lmap row $rows {lindex $row 2}]
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set spread [expr {max($spread_x, $spread_y)}]
    if {$count == 1 || ($count <= $size && $spread <= $span)} {
        return [list $iterms]
    }

    set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
    set rows [lsort -real -index $axis $rows]
    set groups [expr {max(2, ($count + $size - 1) / $size)}]
    set even [expr {double($count) * ($groups / 2) / $groups}]
    set best -1e9
    set cut [expr {int(round($even))}]
    for {set index 1} {$index < $count} {incr index} {
        set needed [expr {($index + $size - 1) / $size + ($count - $index + $size - 1) / $size}]
        if {$count > $size && $needed > $groups} {
            continue
        }
        set gap [expr {[lindex $rows $index $axis] - [lindex $rows [expr {$index - 1}] $axis]}]
        set score [expr {$gap / $spread - 0.5 * abs($index - $even) / $count}]
        if {$score > $best} {
            set best $score
            set cut $index
        }
    }
    set first [lmap row [lrange $rows 0 [expr {$cut - 1}]] {lindex $row 0}]
    set second [lmap row [lrange $rows $cut end] {lindex $row 0}]
    return [concat [pin_groups $first $size $span] [pin_groups $second $size $span]]
}

# One buffer or inverter over the given pins, returning its input pin.
# The resizer inserts buffers only, so an inverter is wired here, with
# names numbered as the resizer numbers its own: a net and a cell of one
# name break the netlist for other tools.
proc drive_pins {iterms cell name x y} {
    if {![string match sg13g2_inv* $cell]} {
        set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap iterm $iterms {get_pins [$iterm getName /]}] \
            -location [list $x $y] -buffer_name $name -net_name $name]
        return [[[ord::get_db_block] findInst [get_full_name $buffer]] findITerm A]
    }
    set block [ord::get_db_block]
    set input_net [[lindex $iterms 0] getNet]
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name[incr ::inverter_count]]
    set output_net [odb::dbNet_create $block $name[incr ::inverter_count]]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output_net
    }
    [$inverter findITerm A] connect $input_net
    [$inverter findITerm Y] connect $output_net
    $inverter setLocation [dbu $x] [dbu $y]
    $inverter setPlacementStatus PLACED
    return [$inverter findITerm A]
}

# One buffer over each group, at the group's centroid
proc drive_groups {iterms cell size span name {separate 0}} {
    set inputs {}
    foreach group [pin_groups $iterms $size $span $separate] {
        lappend inputs [drive_pins $group $cell $name {*}[centroid $group]]
    }
    return $inputs
}

# ----------------------------------------------------------------------
# Clock gates and their branches
# ----------------------------------------------------------------------

# Each gate's registers get leaves of at most 8 within the first span,
# and the gate drives at most clock_gate_leaves of them. A gate with
# more leaves gets a copy for each further group, with the same clock,
# enable and test enable, so that every gate stands beside its leaves.
# The gate has a single drive, so it takes only a few leaves itself: the
# buffer that stood between each gate and up to eight leaves cost every
# gated branch 0.2 ns.
set gate_leaves [setting clock_gate_leaves 2]
set gate_copies 0
set gate_inputs {}
set gated_count 0
set gate_insts [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $gate_cell ? $inst : [continue]}}]
foreach inst $gate_insts {
    set registers [clock_loads [[$inst findITerm GCLK] getNet]]
    incr gated_count [llength $registers]
    set leaves [drive_groups $registers $leaf_cell $max_fanout [lindex $clock_level_spans 0] clock_leaf 1]
    set groups [pin_groups $leaves $gate_leaves [lindex $clock_level_spans 0] 1]
    lassign [centroid [lindex $groups 0]] x y
    $inst setLocation [dbu $x] [dbu $y]
    lappend gate_inputs [$inst findITerm CLK]
    foreach group [lrange $groups 1 end] {
        set copy [odb::dbInst_create $block [$inst getMaster] clock_gate_copy[incr gate_copies]]
        foreach pin {CLK GATE SCE} {
            [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block clock_gate_copy_clk$gate_copies]
        [$copy findITerm GCLK] connect $net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
        }
        lassign [centroid $group] x y
        $copy setLocation [dbu $x] [dbu $y]
        $copy setPlacementStatus PLACED
        lappend gate_inputs [$copy findITerm CLK]
    }
}
puts "cts: [llength $gate_insts] gates and $gate_copies copies beside their leaves"

# ----------------------------------------------------------------------
# Free registers, SRAM clock pins and lockup latches
# ----------------------------------------------------------------------

# Levels from the leaves up to the heads. The free nodes below the heads
# and the gates' clock pins are the heads' loads.
set clock_net [[$block findBTerm $clock_port] getNet]
set sink_count [llength [clock_loads $clock_net]]
set nodes [lmap iterm [clock_loads $clock_net] {expr {$iterm in $gate_inputs ? [continue] : $iterm}}]
set last [expr {[llength $clock_level_spans] - 1}]
for {set height 0} {$height < $last} {incr height} {
    set cell [expr {$height == 0 ? $leaf_cell : $tree_cell}]
    set nodes [drive_groups $nodes $cell $max_fanout [lindex $clock_level_spans $height] clock_level$height 1]
}
set head_loads [concat $nodes $gate_inputs]

# ----------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------

# Heads drive the gates and the free nodes, relays part of the way out
# drive the heads, and roots at the clock pin drive the relays. Relays
# and heads are inverters, which switch in about half a buffer's time,
# and as a pair keep the clock's sense.
set head_cell [setting clock_head_cell $tree_cell]
set relay_cell [setting clock_relay_cell $tree_cell]
set heads [drive_groups $head_loads $head_cell $max_fanout [lindex $clock_level_spans $last] clock_head 1]

set pin_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]

# Wires from the clock pin to a slab behind a macro row run up the
# channel beside the macros, since the macros block Metal1 to Metal4.
# Relays stand on that path: placed on the straight line, the relay of
# a branch behind an SRAM row sent its wires around the row twice, for
# 0.1 ns more on the latest sink. Branches in the channel itself keep
# the straight line, which spreads their wires over its width.
set channel_x ""
set macro_boxes [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
if {[llength $macro_boxes]} {
    set macro_left [microns [tcl::mathfunc::min {*}[lmap box $macro_boxes {$box xMin}]]]
    set macro_right [microns [tcl::mathfunc::max {*}[lmap box $macro_boxes {$box xMax}]]]
    set die [$block getDieArea]
    if {[microns [$die xMax]] - $macro_right >= $macro_left - [microns [$die xMin]]} {
        set channel_x [expr {$macro_right + $macro_halo}]
    } else {
        set channel_x [expr {$macro_left - $macro_halo}]
    }
}

# Corners of the path from the clock pin to a place
proc trunk_path {x y} {
    if {$::channel_x eq "" || [macro_slab $y] == [macro_slab $::pin_y]
            || ($x - $::channel_x) * ($::channel_x - $::pin_x) >= 0} {
        return [list $::pin_x $::pin_y $x $y]
    }
    return [list $::pin_x $::pin_y $::channel_x $::pin_y $::channel_x $y $x $y]
}

proc pin_distance {x y} {
    set length 0.0
    foreach {x0 y0} [lrange [trunk_path $x $y] 0 end-2] {x1 y1} [lrange [trunk_path $x $y] 2 end] {
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return $length
}

# Place at a share of the path's length
proc trunk_point {x y share} {
    set remaining [expr {$share * [pin_distance $x $y]}]
    set path [trunk_path $x $y]
    foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
        set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$step > 0 && $remaining <= $step} {
            set part [expr {$remaining / $step}]
            return [list [expr {$x0 + $part * ($x1 - $x0)}] [expr {$y0 + $part * ($y1 - $y0)}]]
        }
        set remaining [expr {$remaining - $step}]
    }
    return [list $x $y]
}

proc relay {iterms name} {
    lassign [centroid $iterms] x y
    return [drive_pins $iterms $::relay_cell $name {*}[trunk_point $x $y $::clock_relay_share]]
}

set far_branches {}
set near_branches {}
foreach branch [pin_groups $heads $max_fanout $clock_branch_span 1] {
    set input [relay $branch clock_relay]
    set row [list $input [pin_distance {*}[centroid $branch]]]
    if {[lindex $row 1] > $clock_far_distance} {
        lappend far_branches $row
    } else {
        lappend near_branches $row
    }
}

# Each root loads the clock pin, so the far branches share all roots but
# one, in order of distance, and the near branches take the last, whose
# larger load holds them back toward the far ones. Where the near root
# would pass the fanout limit, its farthest branches go to the far roots.
set near_branches [lsort -real -index 1 $near_branches]
while {[llength $near_branches] > $max_fanout} {
    lappend far_branches [lindex $near_branches end]
    set near_branches [lrange $near_branches 0 end-1]
}
set root_loads {}
set far_roots [expr {min($clock_root_count - 1, [llength $far_branches])}]
set far_branches [lsort -real -decreasing -index 1 $far_branches]
for {set index 0} {$index < $far_roots} {incr index} {
    set first [expr {$index * [llength $far_branches] / $far_roots}]
    set next [expr {($index + 1) * [llength $far_branches] / $far_roots}]
    lappend root_loads [lmap row [lrange $far_branches $first [expr {$next - 1}]] {lindex $row 0}]
}
if {[llength $near_branches]} {
    lappend root_loads [lmap row $near_branches {lindex $row 0}]
}
foreach loads $root_loads {
    if {[llength $loads] > $max_fanout} {
        error "a clock root would drive [llength $loads] relays"
    }
}
if {[llength $root_loads] > $max_fanout} {
    error "the clock pin would drive [llength $root_loads] roots"
}
set index 0
foreach loads $root_loads {
    drive_pins $loads $tree_cell clock_root [expr {$pin_x + 8.0 * ($index - [llength $root_loads] / 2)}] [expr {$pin_y + 2 * $row_height}]
    incr index
}

# Each cell of the tree to the median of its driver and its loads,
# from the top down, which takes the corners out of the paths
proc output_net {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            return [$pin getNet]
        }
    }
    return ""
}

proc relocate {net} {
    foreach iterm [clock_loads $net] {
        set inst [$iterm getInst]
        set output [output_net $inst]
        if {$output eq "" || ![regexp {^clock_(root|relay|head|gate|level|leaf)} [$inst getName]] && [[$inst getMaster] getName] ne $::gate_cell} {
            continue
        }
        if {[regexp {^clock_(head|level|leaf)} [$inst getName]]} {
            lassign [pin_place [clock_driver $net]] driver_x driver_y
            set xs [list $driver_x]
            set ys [list $driver_y]
            foreach load [clock_loads $output] {
                lassign [pin_place $load] x y
                lappend xs $x
                lappend ys $y
            }
            set box [$inst getBBox]
            $inst setLocation [dbu [expr {[median $xs] - [microns [$box dx]] / 2}]] \
                [dbu [expr {[median $ys] - [microns [$box dy]] / 2}]]
        }
        relocate $output
    }
}
relocate $clock_net
detailed_placement

# Double width and spacing on the nets down to the heads' outputs, which
# halves the resistance of the long wires and keeps coupling off them.
# With double spacing alone the routed lane's latest sink came 0.06 ns
# later.
create_ndr -name clock_wide -spacing *2 -width *2
assign_ndr -ndr clock_wide -net [$clock_net getName]
foreach inst [$block getInsts] {
    if {[regexp {^clock_(root|relay|head)} [$inst getName]]} {
        assign_ndr -ndr clock_wide -net [[output_net $inst] getName]
    }
}

# Every sink reached with the clock's own sense, no net over the fanout
# limit, and every net of the tree marked as a clock net for the
# estimates and the router
proc tree_walk {net depth inversions} {
    foreach iterm [clock_loads $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output ""
        if {[regexp {^sg13g2_(buf|inv)} $master] || $master eq $::gate_cell} {
            set output [output_net $inst]
        }
        if {$output ne "" && [[$iterm getMTerm] getName] in {A CLK}} {
            if {[llength [clock_loads $output]] > $::max_fanout} {
                error "clock net [$output getName] drives [llength [clock_loads $output]] pins"
            }
            incr ::tree_cells
            $output setSigType CLOCK
            tree_walk $output [expr {$depth + 1}] [expr {$inversions + [string match sg13g2_inv* $master]}]
        } else {
            if {$inversions % 2} {
                error "clock pin [$iterm getName /] is reached through $inversions inverters"
            }
            dict incr ::sink_depths $depth
        }
    }
}
set tree_cells 0
set sink_depths [dict create]
$clock_net setSigType CLOCK
tree_walk $clock_net 0 0
set reached [tcl::mathop::+ {*}[dict values $sink_depths]]
set expected [expr {$sink_count - [llength $gate_inputs] + $gated_count}]
if {$reached != $expected} {
    error "the clock tree reaches $reached of $expected sinks"
}
puts [format "cts: %d tree cells and gates, sinks by depth %s" $tree_cells $sink_depths]

# ----------------------------------------------------------------------
# Balance by arrival
# ----------------------------------------------------------------------

# Arrivals are estimated on a global route with the extraction rules,
# the technology LEF's cut resistances and each corner's capacitance, as
# the routed stages extract. The trunk's long nets detour around the
# SRAM rows with a via at each jog, which a placement estimate does not
# see: it read the routed lane's latest sink 0.3 ns early, and the
# global route within 0.1 ns. The repairs below go back to the stage's
# own estimates.
set_propagated_clock [all_clocks]
use_extraction_rules $rcx_rules
use_estimate_cut_resistances $cut_resistance
global_route -allow_congestion

proc estimate_routed {} {
    global stage corners
    set base [file join $stage balance]
    estimate_parasitics -global_routing -spef_file $base.spef
    foreach corner $corners {
        set estimate [expr {[llength $corners] > 1 ? "${base}_$corner.spef" : "$base.spef"}]
        set scaled ${base}_${corner}_scaled.spef
        write_corner_spef $estimate $corner $scaled
        if {[llength $corners] > 1} {
            read_spef -corner $corner $scaled
        } else {
            read_spef $scaled
        }
        file delete $estimate $scaled
    }
}
estimate_routed

proc arrival {iterm} {
    return [sta::time_sta_ui [sta::Pin_arrival [get_pins [$iterm getName /]] rise max]]
}

# Earliest and latest arrival among the sinks below a pin of the tree
proc sinks_below {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [output_net $inst]
    if {$output eq "" || !([regexp {^sg13g2_(buf|inv)} $master] || $master eq $::gate_cell)
            || [[$iterm getMTerm] getName] ni {A CLK}} {
        set time [arrival $iterm]
        if {abs($time) > 1e6} {
            return {1e9 -1e9}
        }
        return [list $time $time]
    }
    set earliest 1e9
    set latest -1e9
    foreach load [clock_loads $output] {
        lassign [sinks_below $load] early late
        set earliest [expr {min($earliest, $early)}]
        set latest [expr {max($latest, $late)}]
    }
    return [list $earliest $latest]
}

# Relays move from the root of the latest sinks to the root whose sinks
# end earliest, the relay of earliest sinks first, while that brings the
# latest sink forward. The near root's load holds its relays back, and
# how far depends on the gates below them.
set roots [lmap iterm [clock_loads $clock_net] {$iterm getInst}]
for {set move 0} {$move < $max_fanout} {incr move} {
    set root_latest [dict create]
    foreach root $roots {
        dict set root_latest $root [lindex [sinks_below [$root findITerm A]] 1]
    }
    set ranked [lsort -real -stride 2 -index 1 $root_latest]
    set early_root [lindex $ranked 0]
    set late_root [lindex $ranked end-1]
    set latest [lindex $ranked end]
    set relays [clock_loads [output_net $late_root]]
    if {[llength $relays] < 2 || [llength [clock_loads [output_net $early_root]]] >= $max_fanout} {
        break
    }
    set candidate [lindex [lsort -real -index 1 [lmap relay $relays {list $relay [lindex [sinks_below $relay] 1]}]] 0 0]
    global_route -start_incremental
    $candidate disconnect
    $candidate connect [output_net $early_root]
    global_route -end_incremental
    estimate_routed
    set moved_latest [tcl::mathfunc::max {*}[lmap root $roots {lindex [sinks_below [$root findITerm A]] 1}]]
    if {$moved_latest >= $latest} {
        global_route -start_incremental
        $candidate disconnect
        $candidate connect [output_net $late_root]
        global_route -end_incremental
        estimate_routed
        break
    }
    puts [format "cts: relay [[$candidate getInst] getName] to [$early_root getName], latest sink %.3f to %.3f ns" $latest $moved_latest]
}

# Cells of the tree whose sinks start more than the skew target before
# the latest sink take a smaller size, from the relays down, as long as
# none of their sinks passes the latest and the slew at their loads stays
# within the limit
set latest [tcl::mathfunc::max {*}[lmap root $roots {lindex [sinks_below [$root findITerm A]] 1}]]
set window [setting clock_skew_target 0.2]
set slew_limit [setting clock_slew_limit 0.15]
set resize_margin [setting clock_resize_margin 0.05]
set smaller_cells {
    sg13g2_inv_16 sg13g2_inv_8
    sg13g2_inv_8  sg13g2_inv_4
    sg13g2_inv_4  sg13g2_inv_2
    sg13g2_buf_16 sg13g2_buf_8
    sg13g2_buf_8  sg13g2_buf_4
    sg13g2_buf_4  sg13g2_buf_2
}
proc load_slew {inst} {
    set slew 0.0
    foreach load [clock_loads [output_net $inst]] {
        set slew [expr {max($slew, [sta::time_sta_ui [sta::Pin_slew [get_pins [$load getName /]] rise max]])}]
    }
    return $slew
}
set resized 0
foreach pattern {clock_relay* clock_head* clock_level* clock_leaf*} {
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} {
            continue
        }
        while {[dict exists $smaller_cells [[$inst getMaster] getName]]
                && [lindex [sinks_below [$inst findITerm A]] 0] < $latest - $window} {
            set previous [$inst getMaster]
            $inst swapMaster [[ord::get_db] findMaster [dict get $smaller_cells [$previous getName]]]
            if {[lindex [sinks_below [$inst findITerm A]] 1] > $latest - $resize_margin || [load_slew $inst] > $slew_limit} {
                $inst swapMaster $previous
                break
            }
            incr resized
        }
    }
}
puts "cts: $resized steps to smaller cells on early branches"

# Relays, heads, gates and the free levels, in that order, whose sinks
# all still arrive more than the skew target before the latest sink get
# buffers ahead of them, a round at a time, and a buffer that takes one
# of its sinks past the latest less the resize margin comes out again.
# Branches next to the clock pin arrive 0.5 ns before those behind the
# far SRAM rows, more than the smaller cells can hold back.
set delay_cell [setting clock_delay_cell sg13g2_buf_4]
set delays 0
proc clock_input {inst} {
    set pin [$inst findITerm A]
    return [expr {$pin eq "NULL" ? [$inst findITerm CLK] : $pin}]
}
foreach pattern {clock_relay* clock_head* gate clock_level*} {
    for {set round 0} {$round < 4} {incr round} {
        set added {}
        global_route -start_incremental
        foreach inst [$block getInsts] {
            set kind [expr {[[$inst getMaster] getName] eq $gate_cell ? "gate" : [$inst getName]}]
            if {![string match $pattern $kind]} {
                continue
            }
            if {[lindex [sinks_below [clock_input $inst]] 1] < $latest - $window} {
                set input [drive_pins [list [clock_input $inst]] $delay_cell clock_delay {*}[pin_place [clock_input $inst]]]
                [output_net [$input getInst]] setSigType CLOCK
                lappend added [list $inst $input]
            }
        }
        global_route -end_incremental
        if {![llength $added]} {
            break
        }
        estimate_routed
        set removed 0
        global_route -start_incremental
        foreach pair $added {
            lassign $pair inst input
            if {[lindex [sinks_below [clock_input $inst]] 1] <= $latest - $resize_margin} {
                continue
            }
            set buffer [$input getInst]
            set output [output_net $buffer]
            [clock_input $inst] disconnect
            [clock_input $inst] connect [$input getNet]
            $input disconnect
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
            incr removed
        }
        global_route -end_incremental
        if {$removed} {
            estimate_routed
        }
        incr delays [expr {[llength $added] - $removed}]
        if {$removed == [llength $added]} {
            break
        }
    }
}
puts "cts: $delays buffers ahead of early branches"

# ----------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------

# The earliest and latest sinks as the global route foretells them
set sink_arrivals {}
foreach pin [concat [all_registers -clock_pins] [lindex [sram_pins] 0]] {
    set arrival [sta::time_sta_ui [sta::Pin_arrival $pin rise max]]
    if {abs($arrival) < 1e6} {
        lappend sink_arrivals $arrival
    }
}
set sink_arrivals [lsort -real $sink_arrivals]
puts [format "cts: insertion on the global route %.3f to %.3f ns" [lindex $sink_arrivals 0] [lindex $sink_arrivals end]]
source $rc_script

# Port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_mode_sdc $main_mode
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clock against the read-data registers at its pins
lassign [sram_pins] sram_clocks read_flops
set figures [dict create]
set macro_at [mean_arrival $sram_clocks]
set flops_at [mean_arrival $read_flops]
dict set figures sram_clock_ns [format %.3f $macro_at]
dict set figures read_flops_clock_ns [format %.3f $flops_at]
dict set figures read_flops [llength $read_flops]
puts [format "cts: SRAM clock pins at %.3f ns, their %d read-data registers at %.3f ns" \
    $macro_at [llength $read_flops] $flops_at]

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Limits with room for the slow corner's larger RC, which sign-off takes
set design_margin [setting design_margin 20]
with_scan_enable_free {repair_design -slew_margin $design_margin -cap_margin $design_margin}
repair_timing -setup -setup_margin [setting setup_margin 0.0]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin [setting setup_margin 0.0]

# Hold last, since setup repair removes and resizes buffers. It covers
# the shift paths too, so scan_en is left free.
set scan_enable [get_ports $scan_enable_port]
unset_case_analysis $scan_enable
widen_sram_hold $sram_clocks
repair_timing -hold -hold_margin [setting hold_margin 0.03]
set_case_analysis [expr {$::env(XBC_MODE) eq "scan_shift" ? 1 : 0}] $scan_enable

# Legal places
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------
# Checkpoint and reports
# ----------------------------------------------------------------------

write_db [file join $stage $level.odb]
write_def [file join $stage $level.def]
write_verilog [file join $stage $level.v]

# Insertion at the registers and SRAM clock pins, as placed
estimate_parasitics -placement
set arrivals {}
foreach pin [concat [all_registers -clock_pins] $sram_clocks] {
    set arrival [sta::time_sta_ui [sta::Pin_arrival $pin rise max]]
    if {abs($arrival) < 1e6} {
        lappend arrivals $arrival
    }
}
set arrivals [lsort -real $arrivals]
set depths [lsort -integer [dict keys $sink_depths]]
dict set figures clock_tree_cells $tree_cells
dict set figures clock_levels "[lindex $depths 0] [lindex $depths end]"
dict set figures clock_insertion_mean_ns [format %.3f [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
dict set figures clock_insertion_min_ns [format %.3f [lindex $arrivals 0]]
dict set figures clock_insertion_max_ns [format %.3f [lindex $arrivals end]]
dict set figures clock_skew_ns [format %.3f [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
dict set figures clock_insertion_global_route_min_ns [format %.3f [lindex $sink_arrivals 0]]
dict set figures clock_insertion_global_route_max_ns [format %.3f [lindex $sink_arrivals end]]

foreach corner $corners {
    dict set figures wns_${corner}_ns [format %.3f [sta::worst_slack -max -scene $corner]]
    dict set figures hold_wns_${corner}_ns [format %.3f [sta::worst_slack -min -scene $corner]]
}
lassign [cell_areas] cell_area macro_area
set core [$block getCoreArea]
dict set figures utilization [format %.4f [expr {($cell_area + $macro_area) / ([microns [$core dx]] * [microns [$core dy]])}]]
dict set figures instances [llength [$block getInsts]]
write_metrics [file join $stage cts.metrics] $figures

report_sessions cts $corners
draw_picture [file join $stage $level.def] [file join $stage $level.png]
