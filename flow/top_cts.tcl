# ======================================================================
# top_cts.tcl
# Top clock tree, branch padding and timing repair
# ======================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir top_scenes.tcl]
set stage [stage_dir cts]

set corners [setting corners {slow fast}]
read_scene_views $corners
read_db [file join $level_dir place $level.odb]
set block [ord::get_db_block]
set scenes [define_scenes $corners]
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Arrivals of the main mode at the slow corner, where the plan's budget holds
set main_scene ${main_mode}_slow
proc arrival {pin} {
    return [scene_arrival $pin $::main_scene]
}

proc mean_arrival {pins} {
    return [scene_mean_arrival $pins $::main_scene]
}

# A chain of cells in front of one load pin; returns the cells
proc pad_pin {pin cell count stem} {
    set made {}
    for {set index 0} {$index < $count} {incr index} {
        set inst [insert_buffer -buffer_cell $cell -load_pins [list $pin] \
            -buffer_name ${stem}_$index -net_name ${stem}_net_$index]
        lappend made $inst
        lappend ::padding_cells [get_full_name $inst]
    }
    return $made
}
set padding_cells {}

# ----------------------------------------------------------------------
# Clock cells at the SW corner
# ----------------------------------------------------------------------

# The placer pulled the test muxes toward the centre of their loads. They
# go back beside the clock pins, where the plan puts the corner cells, and
# stay there through the repairs.
set core [$block getCoreArea]
set corner_x [expr {[microns [$core xMin]] + $corner_cells_x}]
set corner_y [expr {[microns [$core yMin]] + $corner_cells_y}]
set corner_cells {}
foreach inst [$block getInsts] {
    if {[regexp -- $corner_cells_pattern [$inst getName]]} {
        lappend corner_cells $inst
        $inst setLocation [dbu $corner_x] [dbu $corner_y]
    }
}

# The blocking muxes' selects come from the enable and override flops
# among the corner cells, through logic that placement pulled toward the
# register port, 2.4 mm away. That logic joins the corner cells and its
# buffers go, or a source stopped high is cut so late that clk_core has a
# short low phase.
set select_logic {}
set select_buffers {}
set frontier {}
foreach pin_name $blocking_select_pins {
    lassign [split $pin_name /] inst_name pin
    lappend frontier [[[$block findInst $inst_name] findITerm $pin] getNet]
}

# The enables' next state joins MODE with the mux's own flops. Placed by
# the register port, it took the flops' wires 3 mm east and back, so it
# joins the corner cells too and only MODE's wire crosses the strip.
set enable_stages 0
foreach inst [$block getInsts] {
    if {[regexp -- $enable_first_stage_pattern [$inst getName]]} {
        lappend frontier [[$inst findITerm D] getNet]
        incr enable_stages
    }
}
if {$enable_stages != 2} {
    error "found $enable_stages enable synchronizer first stages, expected 2"
}

# The claims' next state reads only the mux's own flops. Left where
# placement put it, it drew the claims' and the owner's wires 0.4 to
# 0.7 mm out and back, past the blocking selects' bound, so it joins the
# corner cells too.
set claim_flops 0
foreach inst [$block getInsts] {
    if {[regexp -- $claim_pattern [$inst getName]]} {
        lappend frontier [[$inst findITerm D] getNet]
        incr claim_flops
    }
}
if {$claim_flops != 2} {
    error "found $claim_flops claim flops, expected 2"
}
while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[regexp -- $corner_cells_pattern [$inst getName]] || [$master isSequential]
        || $inst in $select_logic || [$inst getName] in $select_buffers} {
        continue
    }
    if {[regexp {^sg13g2_buf_} [$master getName]]} {
        lappend select_buffers [$inst getName]
    } else {
        lappend select_logic $inst
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend frontier [$iterm getNet]
        }
    }
}
if {[llength $select_logic] == 0} {
    error "no logic found ahead of the blocking muxes' selects"
}
if {[llength $select_buffers]} {
    remove_buffers {*}$select_buffers
}
foreach inst $select_logic {
    $inst setLocation [dbu $corner_x] [dbu $corner_y]
    lappend corner_cells $inst
}
puts "cts: [llength $select_logic] select cells to the corner, [llength $select_buffers] buffers removed"

# Placement buffered the clock ports' nets toward the test muxes, which
# then sat by their loads: clk_scan ran 2.6 mm east and back to the
# corner. Those buffers go with the muxes' move.
set clock_port_buffers {}
foreach port $clock_ports {
    set frontier [list [[$block findBTerm $port] getNet]]
    while {[llength $frontier]} {
        set frontier [lassign $frontier net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
                && [$inst getName] ni $clock_port_buffers} {
                lappend clock_port_buffers [$inst getName]
                lappend frontier [[$inst findITerm X] getNet]
            }
        }
    }
}
if {[llength $clock_port_buffers]} {
    remove_buffers {*}$clock_port_buffers
}
puts "cts: [llength $clock_port_buffers] buffers removed from the clock ports' nets"

# Placement buffered test_mode toward the test muxes while they sat by
# the reset logic in the east, so their selects hung at the end of a
# chain of 15 buffers that ran 2 mm east and back to the corner, at up
# to 0.94 ns of slew. Its loads among the corner cells take a buffer of
# their own there, on the port's net, and the chain's ends that then
# drive nothing go.
set test_port_net [[$block findBTerm $test_mode_port] getNet]
set corner_test_loads {}
set frontier [list $test_port_net]
while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
            lappend frontier [[$inst findITerm X] getNet]
        } elseif {[regexp -- $corner_cells_pattern [$inst getName]]} {
            lappend corner_test_loads $iterm
        }
    }
}
set corner_test_names [lmap iterm $corner_test_loads {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
foreach pin_name $test_select_pins {
    if {$pin_name ni $corner_test_names} {
        error "$pin_name is not on test_mode's buffers"
    }
}
set select_net [odb::dbNet_create $block test_select]
set select_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_cell] test_select_buffer]
[$select_buffer findITerm A] connect $test_port_net
[$select_buffer findITerm X] connect $select_net
foreach iterm $corner_test_loads {
    $iterm disconnect
    $iterm connect $select_net
}
$select_buffer setLocation [dbu $corner_x] [dbu $corner_y]
$select_buffer setPlacementStatus PLACED
lappend corner_cells $select_buffer
set idle_buffers {}
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        set output [$inst findITerm X]
        if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]] || $output eq "NULL"
            || [$inst isDoNotTouch] || [$inst getName] in $idle_buffers} {
            continue
        }
        set net [$output getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
            lappend idle_buffers [$inst getName]
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            set found 1
        }
    }
}
puts "cts: [llength $corner_test_loads] test_mode loads at the corner on a buffer of their own, [llength $idle_buffers] idle buffers removed"
detailed_placement
foreach inst $corner_cells {
    $inst setPlacementStatus FIRM
}
set_dont_touch [get_cells [lmap inst $corner_cells {$inst getName}]]
puts "cts: [llength $corner_cells] clock cells at the SW corner"

# ----------------------------------------------------------------------
# Port registers beside their pins
# ----------------------------------------------------------------------

# The placer left some output bank registers 1.6 mm from their pins.
# Each register of the pattern that takes a data input or drives an
# output goes beside its pin, as the plan's strip has them.
set moved 0
foreach inst [$block getInsts] {
    if {![regexp -- $port_register_pattern [string map {\\ {}} [$inst getName]]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        # Through the buffers that placement put on a long input net
        for {set depth 0} {$depth < 4 && [llength [$net getBTerms]] == 0} {incr depth} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
                break
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }
        # Through the buffers that placement put on a long output net
        for {set depth 0} {$depth < 4 && [llength [$net getBTerms]] == 0} {incr depth} {
            set next "NULL"
            foreach load [$net getITerms] {
                set master [[$load getInst] getMaster]
                if {[$load isInputSignal] && [regexp {^sg13g2_buf_} [$master getName]]} {
                    set next [[[$load getInst] findITerm X] getNet]
                }
            }
            if {$next eq "NULL"} {
                break
            }
            set net $next
        }
        if {[llength [$net getBTerms]] != 1} {
            continue
        }
        set bterm [lindex [$net getBTerms] 0]
        lassign [$bterm getFirstPinLocation] found x y
        if {!$found} {
            continue
        }
        set x [expr {max([$core xMin] + [dbu $port_register_inset], min([$core xMax] - [dbu $port_register_inset], $x))}]
        set y [expr {max([$core yMin], min([$core yMax] - [dbu 10.0], $y))}]
        $inst setLocation $x $y
        incr moved
        break
    }
}
detailed_placement
puts "cts: $moved port registers moved beside their pins"

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------

# Every port that switches meets a buffer first. Clock inputs and the
# inputs under case analysis are left out here and buffered after the
# tree, where their nets are known.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
detailed_placement

# Port nets whose other end is not a buffer, after the tree
proc unbuffered_ports {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set others {}
        foreach iterm [$net getITerms] {
            lappend others [[[$iterm getInst] getMaster] getName]
        }
        set buffered [expr {[llength $others] > 0}]
        foreach master $others {
            if {![regexp {^sg13g2_buf_} $master]} {
                set buffered 0
            }
        }
        if {!$buffered} {
            lappend found $net
        }
    }
    return $found
}

# ----------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------

# Trees on the source nets and on the two test mux outputs. Each is
# balanced on its own: the mux's synchronizers are not balanced against
# the core, and the register domain takes its own short branch.
set core_mux_pin     [get_pins $core_mux_output]
set register_mux_pin [get_pins $register_mux_output]
set core_net         [get_nets -of_objects $core_mux_pin]
set register_net     [get_nets -of_objects $register_mux_pin]
set tree_nets [list [get_full_name $core_net] [get_full_name $register_net]]
foreach port $source_clock_ports {
    lappend tree_nets [get_full_name [get_nets -of_objects [get_ports $port]]]
}

set_max_fanout $max_fanout [current_design]
clock_tree_synthesis -clk_nets $tree_nets -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -max_slew $cts_max_slew \
    -no_gate_clones
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock and case-analysis ports get their buffer now, kept through the
# repairs
set port_buffers {}
foreach net [unbuffered_ports] {
    set inst [insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] \
        -buffer_name port_buffer -net_name port_buffer_net]
    lappend port_buffers [get_full_name $inst]
}
# The scan_en buffer stays free, since its net reaches every scan flop
# and the limits repair builds a tree behind it
set scan_enable_loads [lmap pin [get_pins -quiet -of_objects [get_nets -of_objects [get_ports $scan_enable_port]]] {get_full_name [$pin instance]}]
set port_buffers [lmap name $port_buffers {
    if {$name in $scan_enable_loads} {
        continue
    }
    set name
}]
if {[llength $port_buffers]} {
    set_dont_touch [get_cells $port_buffers]
    detailed_placement
    estimate_parasitics -placement
}
puts "cts: [llength $port_buffers] ports buffered after the tree"

# ----------------------------------------------------------------------
# Early branch to the output bank
# ----------------------------------------------------------------------

# An output has the period less uncertainty and the 2.65 ns budget from
# the edge at the pin, so the output registers need their clock well
# ahead of the balanced tree, which waits for the lanes' own latency.
# They hang on a test mux of their own, off the tree, and take a branch
# of their own: a trunk of large buffers from that mux along the strip,
# then a head, a middle level and leaves beside the bank.
set bank_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]
        && [regexp -- $port_register_pattern [string map {\\ {}} [$inst getName]]]} {
        lappend bank_pins [$inst findITerm CLK]
    }
}
if {[llength $bank_pins] == 0} {
    error "no output bank registers match $port_register_pattern"
}

proc pin_centroid {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set sum_x [expr {$sum_x + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
        set sum_y [expr {$sum_y + [microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Every load of the bank mux's net, which the tree builder left alone,
# moves to the branch: the bank's registers and the lockup latches that
# they launch into. A latch stands at the flop that it feeds, so one far
# from the bank would stretch a leaf net of the early branch.
lassign [split $bank_mux_output /] mux_name mux_pin
set bank_net [[[$block findInst $mux_name] findITerm $mux_pin] getNet]
set bank_loads {}
foreach iterm [$bank_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend bank_loads $iterm
    }
}
foreach iterm $bank_pins {
    if {$iterm ni $bank_loads} {
        error "[[$iterm getInst] getName] is not clocked by the bank mux"
    }
}
foreach iterm $bank_loads {
    if {$iterm in $bank_pins} {
        continue
    }
    lassign [pin_centroid [list $iterm]] x y
    set nearest 1e9
    foreach pin $bank_pins {
        lassign [pin_centroid [list $pin]] bank_x bank_y
        set nearest [expr {min($nearest, abs($x - $bank_x) + abs($y - $bank_y))}]
    }
    if {$nearest > $bank_load_reach} {
        error "[[$iterm getInst] getName] on the bank's clock lies [format %.0f $nearest] um from the bank"
    }
}
foreach iterm $bank_loads {
    $iterm disconnect
}

# A buffer of the branch at a place, driving the given pins
set branch_count 0
proc branch_buffer {master x y loads} {
    global block branch_cells
    incr ::branch_count
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] bank_clock_$::branch_count]
    set net [odb::dbNet_create $block bank_clock_net_$::branch_count]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    foreach iterm $loads {
        $iterm connect $net
    }
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    lappend branch_cells [$inst getName]
    return $inst
}
set branch_cells {}


# Groups of at most the fanout limit, in rows across the bank
proc fanout_groups {iterms size} {
    set keyed {}
    foreach iterm $iterms {
        lassign [pin_centroid [list $iterm]] x y
        lappend keyed [list [expr {int($y / 40.0)}] $x $iterm]
    }
    set sorted [lsort -index 0 -integer [lsort -index 1 -real $keyed]]
    set groups {}
    for {set start 0} {$start < [llength $sorted]} {incr start $size} {
        lappend groups [lmap entry [lrange $sorted $start [expr {$start + $size - 1}]] {lindex $entry 2}]
    }
    return $groups
}

set level_pins $bank_loads
set level_cells [list $clock_leaf_cell $clock_tree_cell $clock_tree_cell]
set branch_levels 0
while {[llength $level_pins] > 1 || $branch_levels == 0} {
    set cell [lindex $level_cells [expr {min($branch_levels, [llength $level_cells] - 1)}]]
    set next {}
    foreach group [fanout_groups $level_pins $cts_cluster_size] {
        lassign [pin_centroid $group] x y
        set inst [branch_buffer $cell $x $y $group]
        lappend next [$inst findITerm A]
    }
    set level_pins $next
    incr branch_levels
}
set head_input [lindex $level_pins 0]
lassign [pin_centroid [list $head_input]] head_x head_y

# Trunk from the mux output, one large buffer a step along the strip
set trunk_pin [lindex $level_pins 0]
set trunk_stages [expr {int(ceil(($head_x - $corner_x) / $bank_trunk_step))}]
for {set stage_index $trunk_stages} {$stage_index >= 1} {incr stage_index -1} {
    set x [expr {$corner_x + ($head_x - $corner_x) * ($stage_index - 1) / double($trunk_stages)}]
    set y [expr {$corner_y + ($head_y - $corner_y) * ($stage_index - 1) / double($trunk_stages)}]
    set inst [branch_buffer $clock_tree_cell $x $y [list $trunk_pin]]
    set trunk_pin [$inst findITerm A]
}
$trunk_pin connect $bank_net
detailed_placement
set_dont_touch [get_cells $branch_cells]
estimate_parasitics -placement
set bank_clock_pins [lmap iterm $bank_pins {get_pins [[$iterm getInst] getName]/CLK}]
set bank_mean [mean_arrival $bank_clock_pins]
puts [format "cts: output bank of %d registers and %d other loads on an early branch of %d cells (%d trunk, %d levels), mean %.3f" \
    [llength $bank_pins] [expr {[llength $bank_loads] - [llength $bank_pins]}] [llength $branch_cells] $trunk_stages $branch_levels $bank_mean]

# ----------------------------------------------------------------------
# Lane branches against the top's own registers
# ----------------------------------------------------------------------

# The tree builder does not see a lane's own latency unless its view
# carries one. A lane's registers sit that latency behind its clock pin,
# so each lane pin is compared with the top's registers on that basis.
set lane_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $lane_master} {
        lappend lane_pins [get_pins [$inst getName]/$lane_clock_pin]
    }
}
set view_path [string map [list @MODE@ $main_mode] [lindex [dict get $extra_libs slow] 0]]
set view_latency [lane_view_latency $view_path $lane_pin_slew]
if {$view_latency > 0.05} {
    set lane_inside $view_latency
    set latency_source "lane view"
} else {
    set lane_inside $lane_latency_fallback
    set latency_source "plan, the lane view carries none"
}
set figures [dict create lane_latency_ns [format %.3f $lane_inside] lane_latency_source $latency_source]

set bank_names [lmap pin $bank_clock_pins {get_full_name $pin}]
set top_registers [lmap pin [registers_behind $core_mux_pin] {
    if {[get_full_name $pin] in $bank_names} {
        continue
    }
    set pin
}]
set top_mean [mean_arrival $top_registers]
dict set figures top_registers [llength $top_registers]
dict set figures bank_registers [llength $bank_pins]
dict set figures bank_branch_cells [llength $branch_cells]
dict set figures bank_mean_ns [format %.3f $bank_mean]
dict set figures top_mean_before_ns [format %.3f $top_mean]

# The top's leaf nets read later once routed than a placement estimate
# has them. On the layouts of 09319ce the routed top registers arrived at
# a mean of 3.545 ns against this stage's 3.208, and the lanes' pins at
# 1.89 to 1.95 ns against 1.80 to 1.88, so the lanes went unpadded and
# their registers shifted up to 0.3 ns before the top's. A global route
# with the extraction rules, read at each corner's capacitance as the
# routed stages extract, gave 3.486 and 1.87 to 1.90 ns: the gap between
# the top's registers and each lane pin within 0.01 ns of the routed one.
# Both sides are read on that estimate in a session of their own, which
# leaves this session's scenes and parasitics to the repairs below, and
# each side's difference from the placement estimate is carried into the
# comparison.
set balance_db [file join $stage balance.odb]
set balance_out [file join $stage balance.txt]
write_db $balance_db
file delete $balance_out
set ::env(BALANCE_DB) $balance_db
set ::env(BALANCE_OUT) $balance_out
if {[catch {exec [info nameofexecutable] -threads $threads -exit [file join $flow_dir top_balance.tcl] \
            >& [file join $stage balance.log]} message] || ![file exists $balance_out]} {
    error "global route estimate failed: $message (see [file join $stage balance.log])"
}
set channel [open $balance_out r]
set balance [read $channel]
close $channel
file delete $balance_db
if {[dict get $balance top_count] != [llength $top_registers]} {
    error "the estimate counts [dict get $balance top_count] top registers, this stage [llength $top_registers]"
}
set top_earliest [dict get $balance top_earliest]
set top_mean_routed [dict get $balance top_mean]
set top_latest [dict get $balance top_latest]
set lane_routed [dict get $balance lane]
dict set figures top_earliest_global_route_ns [format %.3f $top_earliest]
dict set figures top_mean_global_route_ns [format %.3f $top_mean_routed]
dict set figures top_latest_global_route_ns [format %.3f $top_latest]
puts [format "cts: top registers at %.3f to %.3f, mean %.3f, on a global route; mean %.3f on placement" \
    $top_earliest $top_latest $top_mean_routed $top_mean]

# A lane's registers span its view's shortest to longest clock path
# behind its pin. A lane whose middle comes more than the tolerance
# before the top registers' mean is padded in front of its pin. The top's
# registers crowd toward their latest, so a lane a little early of their
# mean keeps the window of both near the lane's own spread.
set lane_shortest [lane_view_latency $view_path $lane_pin_slew min_clock_tree_path]
if {$latency_source ne "lane view"} {
    set lane_shortest $lane_inside
} elseif {$lane_shortest <= 0.0} {
    error "$view_path gives the longest clock path but not the shortest"
}
set lane_middle [expr {($lane_shortest + $lane_inside) / 2.0}]
dict set figures lane_latency_shortest_ns [format %.3f $lane_shortest]
set lane_shifts {}
foreach pin $lane_pins {
    set name [get_full_name $pin]
    set lane_shift_routed [expr {[dict get $lane_routed $name] - [arrival $pin]}]
    dict set lane_shifts $name $lane_shift_routed
    set lane_at [expr {[arrival $pin] + $lane_shift_routed}]
    puts [format "cts: %s at %.3f, its registers at %.3f to %.3f, top registers at %.3f to %.3f, mean %.3f (global route)" \
        $name $lane_at [expr {$lane_at + $lane_shortest}] [expr {$lane_at + $lane_inside}] $top_earliest $top_latest $top_mean_routed]

    set step 0
    while {$top_mean_routed - ($lane_at + $lane_middle) > $lane_pad_tolerance && $step < 16} {
        pad_pin $pin $lane_pad_cell 1 lane_pad_[incr step]_[string map {/ _ . _} $name]
        estimate_parasitics -placement
        set lane_at [expr {[arrival $pin] + $lane_shift_routed}]
    }
    dict set figures lane_at_[string map {/ _} $name]_ns [format %.3f [expr {$lane_at + $lane_inside}]]
    dict set figures lane_pads_[string map {/ _} $name] $step
    if {$step} {
        puts [format "cts: %s padded by %d cells, its registers at %.3f to %.3f" \
            $name $step [expr {$lane_at + $lane_shortest}] [expr {$lane_at + $lane_inside}]]
    }
}

# A lane later than the top's registers would need the whole top tree
# later; its lead is only recorded
set latest_lane -1e9
foreach pin $lane_pins {
    set name [get_full_name $pin]
    set latest_lane [expr {max($latest_lane, [arrival $pin] + [dict get $lane_shifts $name] + $lane_middle)}]
}
set top_late [expr {$latest_lane - $top_mean_routed}]
dict set figures top_pad_needed_ns [format %.3f $top_late]

# ----------------------------------------------------------------------
# Register domain and output bank in scan shift
# ----------------------------------------------------------------------

# The port constraints of shift count from the tree's mean arrival, so
# they are read again on the built tree before the padding below
set ::clock_tree_built 1
reread_modes

# In shift clk_scan reaches the register domain through its own short
# branch, so delay cells in front of that mux's scan input bring those
# registers into the core window. The functional clk_reg path stays short.
set register_registers [registers_behind $register_mux_pin]
set_mode scan_shift
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_scan_pin [get_pins $register_mux_scan_input]
set shortfall [expr {[scene_mean_arrival $top_registers scan_shift_slow] - [scene_mean_arrival $register_registers scan_shift_slow]}]
dict set figures register_scan_shortfall_ns [format %.3f $shortfall]
set corner_names_list [lmap inst $corner_cells {$inst getName}]
unset_dont_touch [get_cells $corner_names_list]
set step 0
while {$shortfall > $scan_pad_tolerance && $step < 40} {
    pad_pin $register_scan_pin $scan_pad_cell 1 scan_register_pad_[incr step]
    estimate_parasitics -placement
    set shortfall [expr {[scene_mean_arrival $top_registers scan_shift_slow] - [scene_mean_arrival $register_registers scan_shift_slow]}]
}
dict set figures register_scan_pad_cells $step
dict set figures register_scan_left_ns [format %.3f $shortfall]
puts [format "cts: register scan branch padded by %d cells, %.3f ns short of the core" $step $shortfall]

set_mode $main_mode
set_dont_touch [get_cells $corner_names_list]

# ----------------------------------------------------------------------
# Repair against the built tree
# ----------------------------------------------------------------------

# The padding stays through the repairs
if {[llength $padding_cells]} {
    set_dont_touch [get_cells $padding_cells]
}
dict set figures padding_cells [llength $padding_cells]
dict set figures late_port_buffers [llength $port_buffers]

# Port budgets count from the pin, so every mode's constraints are read
# again with the insertion in place
set ::clock_tree_built 1
reread_modes
estimate_parasitics -placement
dict set figures tree [scene_summary "cts: tree" $scenes]

# The lanes' scan outputs cannot meet their functional-mode budget from
# here, so the repair closes every end within reach rather than stop at
# the worst. Port buffers stay.
set_opt_config -close_reachable 1 -keep_port_buffers 1

# Registers without a reset tie their reset pin high. Merged ties, and
# buffers that earlier repairs put behind them, strung one net over many
# such pins past the slew limit, so the buffers go and each pin gets a
# tie cell of its own. The list is never empty when the command runs,
# since an empty one would take out every buffer.
set tie_buffers [tie_buffer_names]
if {[llength $tie_buffers]} {
    remove_buffers {*}[get_cells $tie_buffers]
}
dict set figures tie_buffers_removed [llength $tie_buffers]
repair_tie_fanout -separation $tie_separation
with_scan_enable_free {repair_design -slew_margin $slew_margin -cap_margin $cap_margin}
repair_timing -setup -setup_margin $setup_margin

# The bank's branch leads the tree by design, so in shift its test mux's
# scan input is padded too, until the beam outputs keep a hold margin
# against the constraints' reference register at both corners, since a
# hold cell on an output would cost the functional output paths its
# delay. Hold is the only aim: padding the bank to the top registers'
# mean as well left it 0.70 ns after the tree's mean at the slow corner
# (09319ce), where it was the latest sink of the flat skew in shift.
# The padding follows the setup repair, which speeds up the output
# paths: padded ahead of it, 144 of the 152 outputs lost their margin
# and took delay cells in the hold repair.
proc bank_shortfall {} {
    set worst -1e9
    foreach scene {scan_shift_slow scan_shift_fast} {
        # The beam outputs' hold against the constraints' reference register
        sta::redirect_string_begin
        report_checks -path_delay min -to [get_ports $::beam_output_ports] -scene $scene -digits 4 -format end
        set text [sta::redirect_string_end]
        if {![regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
            error "no hold check on the beam outputs in $scene"
        }
        set worst [expr {max($worst, $::bank_hold_target - $slack)}]
    }
    return $worst
}
set_mode scan_shift
unset_dont_touch [get_cells $corner_names_list]
set bank_scan_pin [get_pins $bank_mux_scan_input]
set shortfall [bank_shortfall]
dict set figures bank_scan_shortfall_ns [format %.3f $shortfall]
set step 0
while {$shortfall > 0.0 && $step < 40} {
    pad_pin $bank_scan_pin $bank_scan_pad_cell 1 scan_bank_pad_[incr step]
    estimate_parasitics -placement
    set shortfall [bank_shortfall]
}
dict set figures bank_scan_pad_cells $step
dict set figures bank_scan_left_ns [format %.3f $shortfall]
puts [format "cts: bank scan branch padded by %d cells, %.3f ns short of the core at the worse corner" $step $shortfall]
set bank_pads [lsearch -all -inline -glob $padding_cells scan_bank_pad_*]
if {[llength $bank_pads]} {
    set_dont_touch [get_cells $bank_pads]
}
set_mode $main_mode
set_dont_touch [get_cells $corner_names_list]

# Hold in every scene at once, shift paths included. The inputs' 0 ns
# minimum puts delay cells in front of every capture register, beside
# the pins. The context table's inputs and the lanes' inputs, whose long
# wires extract apart most between the flow and sign-off, keep wider
# margins.
set_pin_hold_margins $hold_margin
repair_timing -hold -hold_margin $hold_margin
dict set figures repaired [scene_summary "cts: repaired" $scenes]

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose
dict set figures legal [scene_summary "cts: legal" $scenes]

# ----------------------------------------------------------------------
# Checkpoint and reports
# ----------------------------------------------------------------------

write_db [file join $stage $level.odb]
write_def [file join $stage $level.def]
write_verilog [file join $stage $level.v]

foreach scene $scenes {
    dict set figures wns_${scene}_ns [format %.3f [sta::worst_slack -max -scene $scene]]
    dict set figures hold_wns_${scene}_ns [format %.3f [sta::worst_slack -min -scene $scene]]
}
lassign [cell_areas] cell_area macro_area
dict set figures cell_area_um2 [format %.1f $cell_area]
dict set figures instances [llength [$block getInsts]]
write_metrics [file join $stage cts.metrics] $figures
dict for {key value} $figures {
    puts [format "cts: %-32s %s" $key $value]
}

report_sessions cts $corners
draw_picture [file join $stage $level.def] [file join $stage $level.png]
