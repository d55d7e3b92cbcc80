# ======================================================================
# functional_eco.tcl
# Patched logic cones built into the released top layout
# ======================================================================

# The released build holds the views and the final database; this
# stage writes only into ECO_DIR
if {[info exists ::env(ECO_BASE)]} {
    set ::env(BUILD_DIR) [file join $::env(ECO_BASE) $::env(LEVEL)]
}
set eco_flow_dir [file dirname [file normalize [info script]]]
source [file join [file dirname [file dirname $eco_flow_dir]] flow common.tcl]
source [file join $flow_dir top_scenes.tcl]
set started [clock seconds]

set eco_dir [file normalize $::env(ECO_DIR)]
set edits [file normalize $::env(ECO_EDITS)]
set released_dir [file join $level_dir final]
set stage [file join $eco_dir final]
set work [file join $eco_dir work]
file mkdir $stage $work
foreach old [glob -nocomplain -directory $stage *] {
    file delete -force $old
}
foreach old [glob -nocomplain -directory $work *] {
    file delete -force $old
}

set corners [setting corners {slow fast}]
set fill_cells [setting fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}]
set antenna_cell [setting antenna_cell sg13g2_antennanp]
set tie_low_cell sg13g2_tielo
set tie_low_pin L_LO
set buffer_pattern {^sg13g2_(buf|dlygate)}
set inverter_pattern {^sg13g2_inv_}
set fanout_limit [setting max_fanout 8]

# A clock leaf farther than this from a new register gives way to a
# new leaf beside it
set leaf_reach 100.0

foreach path [list $edits [file join $released_dir $level.odb] [file join $released_dir $level.def]] {
    if {![file exists $path]} {
        error "eco: no $path"
    }
}

# ----------------------------------------------------------------------
# Timing sessions, one for each mode and corner
# ----------------------------------------------------------------------

# Each session times a database alone, as sign-off does, and the worst
# slack through the pins of the ECO's cells
proc timing_sessions {database phase {pins ""}} {
    set figures [dict create]
    foreach mode $::modes {
        foreach corner $::corners {
            set output [file join $::eco_dir timing ${phase}_${mode}_$corner.metrics]
            file mkdir [file dirname $output]
            set ::env(REPORT_MODE) $mode
            set ::env(REPORT_CORNER) $corner
            set ::env(ECO_TIMING_DB) $database
            set ::env(ECO_TIMING_OUT) $output
            set ::env(ECO_TIMING_PINS) $pins
            set log [file rootname $output].log
            if {[catch {exec [info nameofexecutable] -threads $::threads -exit \
                        [file join $::eco_flow_dir eco_timing.tcl] >& $log} message]} {
                error "timing of $mode at $corner failed: $message (see $log)"
            }
            set values [read_metrics $output]
            set row {}
            foreach key {wns_ns tns_ns hold_wns_ns hold_tns_ns eco_setup_ns eco_hold_ns
                         slew_violations cap_violations fanout_violations} {
                lappend row [expr {[dict exists $values $key] ? [dict get $values $key] : "-"}]
            }
            dict set figures ${mode}_$corner $row
        }
    }
    return $figures
}

# ----------------------------------------------------------------------
# Layout procedures
# ----------------------------------------------------------------------

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name in the layout"
    }
    return $inst
}

proc find_iterm {name pin} {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: cell $name has no pin $pin"
    }
    return $iterm
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bterm_center {bterm} {
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    error "eco: port [$bterm getName] has no pin shape"
}

# Name as the database keeps one read from Verilog, brackets escaped
proc db_name {name} {
    return [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]
}

# Pin of the timer, with brackets in the name taken literally
proc sta_pin {inst pin} {
    set plain [string map {\\ {}} $inst]
    return [get_pins -quiet [string map {[ \\[ ] \\]} $plain]/$pin]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Pin moved onto a net, whatever dont_touch the cell and nets carry
proc attach {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
    }
    if {$net ne "NULL"} {
        set net_held [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm connect $net
        $net setDoNotTouch $net_held
    }
    $inst setDoNotTouch $held
}

# Loads as the fanout limit counts them, antenna cells included
proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Loads that use the signal, for the sweep of dead cells
proc real_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::antenna_cell} {
            incr count
        }
    }
    return $count
}

proc driver_inst {net} {
    set iterm [$net getFirstOutput]
    return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getInst]}]
}

# Output net of a buffer or inverter
proc repeater_output {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp $::buffer_pattern $master]} {
        return [[$inst findITerm X] getNet]
    }
    if {[regexp $::inverter_pattern $master]} {
        return [[$inst findITerm Y] getNet]
    }
    return "NULL"
}

# Nets of one signal in the layout: the net on a pin and those behind
# the buffers and inverter pairs that repairs and the tree put on it
proc tree_nets {net} {
    set seen [dict create $net 0]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        set parity [dict get $seen $current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp $::buffer_pattern $master]} {
                set next_parity $parity
            } elseif {[regexp $::inverter_pattern $master]} {
                set next_parity [expr {1 - $parity}]
            } else {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $seen [$output getNet]]} {
                    dict set seen [$output getNet] $next_parity
                    lappend queue [$output getNet]
                }
            }
        }
    }
    set found {}
    dict for {candidate parity} $seen {
        if {$parity == 0} {
            lappend found $candidate
        }
    }
    return $found
}

proc clocks_registers {net} {
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getName] eq "CLK" && ![regexp $::buffer_pattern [$master getName]]} {
            return 1
        }
    }
    return 0
}

# A new leaf of a clock tree where every leaf near is full: a copy of the
# nearest leaf buffer whose own input net has room
set leaf_count 0
proc new_leaf {root place} {
    set best ""
    set best_distance 1e18
    foreach candidate [tree_nets $root] {
        set driver [driver_inst $candidate]
        if {$driver eq "NULL" || ![clocks_registers $candidate] || ![regexp $::buffer_pattern [[$driver getMaster] getName]]} {
            continue
        }
        set input [[$driver findITerm A] getNet]
        set span [distance [center $driver] $place]
        if {[loads $input] < $::fanout_limit && $span < $best_distance} {
            set best $driver
            set best_distance $span
        }
    }
    if {$best eq ""} {
        error "eco: no leaf of the clock tree of [$root getName] has room, nor its parent"
    }
    set block [ord::get_db_block]
    incr ::leaf_count
    set leaf [odb::dbInst_create $block [$best getMaster] eco_clock_leaf_$::leaf_count]
    set net [odb::dbNet_create $block eco_clock_leaf_net_$::leaf_count]
    $net setSigType CLOCK
    [$leaf findITerm A] connect [[$best findITerm A] getNet]
    [$leaf findITerm X] connect $net
    $leaf setLocation [expr {round([lindex $place 0])}] [expr {round([lindex $place 1])}]
    $leaf setPlacementStatus PLACED
    lappend ::new_cells [$leaf getName]
    return $net
}

# Net of a released signal for a load at a place: the nearest net of its
# tree with room for one more load. A clock pin takes a leaf of the tree,
# or a new leaf where those near are full.
proc tree_net {net place kind} {
    set best ""
    set best_distance 1e18
    set spare_best ""
    set spare_distance 1e18
    foreach candidate [tree_nets $net] {
        if {$kind eq "clock" && ![clocks_registers $candidate]} {
            continue
        }
        # Hold cells of released paths are passed by, except behind an
        # input port, whose capture needs them
        set driver [driver_inst $candidate]
        if {$kind eq "data" && $driver ne "NULL" && [regexp {^sg13g2_dlygate} [[$driver getMaster] getName]]
                && ![llength [$net getBTerms]]} {
            continue
        }
        if {$driver ne "NULL"} {
            set where [center $driver]
        } elseif {[llength [$candidate getBTerms]]} {
            set where [bterm_center [lindex [$candidate getBTerms] 0]]
        } else {
            set where $place
        }
        set span [distance $where $place]
        if {$span < $best_distance} {
            set best $candidate
            set best_distance $span
        }
        if {[loads $candidate] < $::fanout_limit && $span < $spare_distance} {
            set spare_best $candidate
            set spare_distance $span
        }
    }
    if {$spare_best ne "" && ($kind ne "clock" || $spare_distance < [dbu $::leaf_reach])} {
        return $spare_best
    }
    if {$kind eq "clock"} {
        return [new_leaf $net $place]
    }
    if {$best eq ""} {
        error "eco: no $kind net in the tree of [$net getName]"
    }
    return $best
}

set tie_count 0
proc tie_net {value place} {
    set block [ord::get_db_block]
    incr ::tie_count
    if {$value} {
        set master [[ord::get_db] findMaster $::tie_high_cell]
        set pin $::tie_high_pin
    } else {
        set master [[ord::get_db] findMaster $::tie_low_cell]
        set pin $::tie_low_pin
    }
    set tie [odb::dbInst_create $block $master eco_tie_$::tie_count]
    set net [odb::dbNet_create $block eco_tie_net_$::tie_count]
    [$tie findITerm $pin] connect $net
    $tie setLocation [expr {round([lindex $place 0])}] [expr {round([lindex $place 1])}]
    $tie setPlacementStatus PLACED
    lappend ::new_cells [$tie getName]
    return $net
}

# Layout net of a source of the edit script, for a load at a place
proc source_net {source place kind} {
    set block [ord::get_db_block]
    lassign $source type first second
    switch -- $type {
        net {
            set net [$block findNet $first]
            if {$net eq "NULL"} {
                error "eco: new net $first was not made"
            }
            return $net
        }
        port {
            set bterm [$block findBTerm $first]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "eco: no input port $first"
            }
            return [tree_net [$bterm getNet] $place $kind]
        }
        constant {
            return [tie_net $first $place]
        }
        driver {
            set net [[find_iterm $first $second] getNet]
            if {$net eq "NULL"} {
                error "eco: pin $first/$second drives no net"
            }
            return [tree_net $net $place $kind]
        }
        default {
            error "eco: unknown source $source"
        }
    }
}

# ----------------------------------------------------------------------
# Edit script
# ----------------------------------------------------------------------

set edit_cells [dict create]
set edit_nets {}
set edit_connects {}
set edit_moves {}
set edit_removes {}
set edit_changed {}

proc eco_cell {name master} {
    dict set ::edit_cells $name $master
}
proc eco_net {name} {
    lappend ::edit_nets $name
}
proc eco_connect {inst pin source} {
    lappend ::edit_connects [list $inst $pin $source data]
}
proc eco_clock {inst pin source} {
    lappend ::edit_connects [list $inst $pin $source clock]
}
proc eco_move {kind inst pin source} {
    lappend ::edit_moves [list $kind $inst $pin $source]
}
proc eco_remove {inst} {
    lappend ::edit_removes $inst
}
proc eco_changed {name} {
    lappend ::edit_changed $name
}
source $edits
if {![dict size $edit_cells] && ![llength $edit_moves] && ![llength $edit_removes]} {
    error "eco: $edits holds no edit"
}

# ----------------------------------------------------------------------
# Timing before
# ----------------------------------------------------------------------

# Pins of the changed endpoints, timed before and after
set timing_pins [file join $work endpoints.txt]
set channel [open $timing_pins w]
foreach move $edit_moves {
    lassign $move kind inst pin
    if {$kind ne "port"} {
        puts $channel $inst/$pin
    }
}
close $channel
set timing_before [timing_sessions [file join $released_dir $level.odb] before $timing_pins]

# ----------------------------------------------------------------------
# Released database
# ----------------------------------------------------------------------

read_scene_views $corners
read_db [file join $released_dir $level.odb]
set ::clock_tree_built 1
set scenes [define_scenes $corners]
reread_modes
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set db [ord::get_db]
set scan_masters [dict values $scan_equivalents]

proc router_markers {path} {
    if {![file exists $path]} {
        error "no router report $path"
    }
    set channel [open $path r]
    set count [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    return $count
}

proc router_check {path} {
    detailed_route -check_only -output_drc $path
    return [router_markers $path]
}

set markers_before [router_check [file join $work drc_before.rpt]]
set antennas_before [check_antennas -report_file [file join $work antenna_before.rpt]]

# Cells with their places, and the pins of each net, fill apart
proc snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $::fill_cells} {
            continue
        }
        dict set cells [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
    }
    set nets [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return [dict create cells $cells nets $nets]
}

# Released cells are locked while new ones are placed, and set back
proc lock_released {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getName] ni $::new_cells && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held [$inst getName]
        }
    }
    return $held
}

proc unlock {held} {
    foreach name $held {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus PLACED
        }
    }
}

remove_fillers
set released [snapshot]

# Every released cell stays where it is while the new ones are placed
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName]
    }
}
global_route -start_incremental

# ----------------------------------------------------------------------
# New cells and nets
# ----------------------------------------------------------------------

set new_cells {}
set scan_cells {}
dict for {name master_name} $edit_cells {
    if {[$block findInst $name] ne "NULL"} {
        error "eco: new cell $name already names a cell of the layout"
    }

    # Registers become their scan twins, as the floorplan made them
    set excluded 0
    foreach pattern $scan_exclude {
        if {[regexp -- $pattern $name]} {
            set excluded 1
        }
    }
    if {[dict exists $scan_equivalents $master_name] && !$excluded} {
        set master_name [dict get $scan_equivalents $master_name]
        lappend scan_cells $name
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name for $name"
    }
    lappend new_cells [[odb::dbInst_create $block $master [db_name $name]] getName]
}
foreach name $edit_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "eco: new net $name already names a net of the layout"
    }
    odb::dbNet_create $block [db_name $name]
}

# ----------------------------------------------------------------------
# First places
# ----------------------------------------------------------------------

# Each new cell starts at the mean of what it connects to: the released
# cells that drive it, the endpoints that it drives and the other new
# cells, as springs without length
set anchors [dict create]
set neighbours [dict create]
set net_cells [dict create]
foreach connect $edit_connects {
    lassign $connect inst pin source kind
    lassign $source type first second
    if {$kind eq "clock"} {
        continue
    }
    switch -- $type {
        driver {
            # The root of a buffer tree says little of where its loads are
            set net [[find_iterm $first $second] getNet]
            if {$net ne "NULL" && [llength [tree_nets $net]] == 1} {
                dict lappend anchors $inst [center [find_inst $first]]
            }
        }
        port {
            dict lappend anchors $inst [bterm_center [$block findBTerm $first]]
        }
        net {
            dict lappend net_cells $first $inst
        }
    }
}
foreach move $edit_moves {
    lassign $move kind inst pin source
    lassign $source type first
    if {$type eq "net" && [dict exists $net_cells $first]} {
        set place [expr {$kind eq "port" ? [bterm_center [$block findBTerm $inst]] : [center [find_inst $inst]]}]
        foreach cell [dict get $net_cells $first] {
            dict lappend anchors $cell $place
        }
    }
}
dict for {net cells} $net_cells {
    foreach cell $cells {
        foreach other $cells {
            if {$other ne $cell} {
                dict lappend neighbours $cell $other
            }
        }
    }
}

set all_x 0.0
set all_y 0.0
set all_count 0
dict for {cell points} $anchors {
    foreach point $points {
        set all_x [expr {$all_x + [lindex $point 0]}]
        set all_y [expr {$all_y + [lindex $point 1]}]
        incr all_count
    }
}
if {$all_count == 0} {
    error "eco: the new cells connect to nothing in the layout"
}
set places [dict create]
set edit_names [dict keys $edit_cells]
foreach cell $edit_names {
    dict set places $cell [list [expr {$all_x / $all_count}] [expr {$all_y / $all_count}]]
}
for {set round 0} {$round < 30} {incr round} {
    foreach cell $edit_names {
        set points [expr {[dict exists $anchors $cell] ? [dict get $anchors $cell] : {}}]
        if {[dict exists $neighbours $cell]} {
            foreach other [dict get $neighbours $cell] {
                lappend points [dict get $places $other]
            }
        }
        if {![llength $points]} {
            continue
        }
        set x 0.0
        set y 0.0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        dict set places $cell [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
}
foreach cell $edit_names {
    set inst [$block findInst $cell]
    lassign [dict get $places $cell] x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------

set clock_roots [dict create]
foreach connect $edit_connects {
    lassign $connect inst pin source kind
    if {$kind eq "clock"} {
        lassign $source type first second
        if {$type eq "driver"} {
            dict set clock_roots $inst [[find_iterm $first $second] getNet]
        } elseif {$type eq "port"} {
            dict set clock_roots $inst [[$block findBTerm $first] getNet]
        }
    }
    set iterm [find_iterm $inst $pin]
    if {[$iterm getNet] ne "NULL"} {
        error "eco: pin $inst/$pin is connected twice"
    }
    attach $iterm [source_net $source [dict get $places $inst] $kind]
}

# Changed endpoints of released cells and ports
set moved_pins {}
foreach move $edit_moves {
    lassign $move kind inst pin source
    if {$kind eq "port"} {
        # An output port takes the new signal at the input of the
        # buffer that drives it, if there is one
        set bterm [$block findBTerm $inst]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "eco: no output port $inst"
        }
        set driver [driver_inst [$bterm getNet]]
        if {$driver ne "NULL" && [regexp $buffer_pattern [[$driver getMaster] getName]]} {
            set iterm ""
            foreach candidate [$driver getITerms] {
                if {[$candidate isInputSignal]} {
                    set iterm $candidate
                }
            }
            attach $iterm [source_net $source [center $driver] data]
        } else {
            set net [source_net $source [bterm_center $bterm] data]
            $bterm disconnect
            $bterm connect $net
        }
        continue
    }
    set iterm [find_iterm $inst $pin]
    attach $iterm [source_net $source [center [find_inst $inst]] [expr {$kind eq "clock" ? "clock" : "data"}]]
    lappend moved_pins $inst/$pin
}

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# A new scan register goes into a chain just ahead of the nearest
# released scan register on its own clock tree, so no lockup latch is
# needed
set chain_links 0
foreach name $scan_cells {
    set inst [find_inst $name]
    if {![dict exists $clock_roots $name]} {
        error "eco: new register $name has no clock of the released tree"
    }
    set next ""
    set next_distance 1e18
    foreach clock_net [tree_nets [dict get $clock_roots $name]] {
        foreach iterm [$clock_net getITerms] {
            set other [$iterm getInst]
            if {[[$other getMaster] getName] ni $scan_masters || [[$iterm getMTerm] getName] ne "CLK"
                    || [$other getName] in $new_cells || [[$other findITerm SCD] getNet] eq "NULL"} {
                continue
            }
            set span [distance [center $other] [center $inst]]
            if {$span < $next_distance} {
                set next $other
                set next_distance $span
            }
        }
    }
    if {$next eq ""} {
        error "eco: no released scan register on the clock tree of $name"
    }
    set chain_net [[$next findITerm SCD] getNet]
    attach [$inst findITerm SCD] $chain_net
    set enable [[$block findBTerm $scan_enable_port] getNet]
    attach [$inst findITerm SCE] [tree_net $enable [center $inst] data]
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block eco_scan_q_[$inst getId]]
        [$inst findITerm Q] connect $output
    }
    attach [$next findITerm SCD] $output
    lappend moved_pins [$next getName]/SCD
    incr chain_links
}

# ----------------------------------------------------------------------
# Removal of the released cone cells
# ----------------------------------------------------------------------

# A scan register that goes leaves its chain closed behind it
proc bypass_chain {inst} {
    set scan_in [[$inst findITerm SCD] getNet]
    set output [[$inst findITerm Q] getNet]
    if {$scan_in eq "NULL" || $output eq "NULL"} {
        return
    }
    foreach iterm [$output getITerms] {
        set pin [[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
        if {($pin eq "SCD" && $master in $::scan_masters) || $master eq $::lockup_cell && $pin eq "D"} {
            attach $iterm $scan_in
        }
    }
    foreach bterm [$output getBTerms] {
        $bterm disconnect
        $bterm connect $scan_in
    }
}

set removed_cells {}
set gone_before {}
set swept_nets {}
proc remove_inst {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend ::swept_nets [$net getName]
        }
    }
    set name [$inst getName]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
            $iterm disconnect
        }
    }
    odb::dbInst_destroy $inst
    lappend ::removed_cells $name
}

foreach name $edit_removes {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend gone_before $name
        continue
    }
    if {[[$inst getMaster] getName] in $scan_masters} {
        bypass_chain $inst
    }
}
# A cell listed for removal may drive, through the layout's repeaters,
# nothing but other listed cells
set listed [dict create]
foreach name $edit_removes {
    dict set listed [string map {\\ {}} $name] 1
}
foreach name $edit_removes {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set queue [list [$iterm getNet]]
        set seen {}
        while {[llength $queue]} {
            set queue [lassign $queue net]
            lappend seen $net
            if {[llength [$net getBTerms]]} {
                error "eco: $name is listed for removal but still drives a port"
            }
            foreach load [$net getITerms] {
                set load_inst [$load getInst]
                set master [[$load_inst getMaster] getName]
                if {![$load isInputSignal] || $master eq $antenna_cell
                        || [dict exists $listed [string map {\\ {}} [$load_inst getName]]]} {
                    continue
                }
                set output [repeater_output $load_inst]
                if {$output eq "NULL"} {
                    error "eco: $name is listed for removal but still drives [$load_inst getName]/[[$load getMTerm] getName]"
                }
                if {$output ni $seen} {
                    lappend queue $output
                }
            }
        }
    }
}
foreach name $edit_removes {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        remove_inst $inst
    }
}

# Buffers, delay cells, ties and antenna cells of the layout that now
# drive nothing go too
set swept 0
while {[llength $swept_nets]} {
    set names [lsort -unique $swept_nets]
    set swept_nets {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [llength [$net getBTerms]] || [real_loads $net] > 0} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set master_name [$master getName]
            if {[$iterm isInputSignal] && $master_name eq $antenna_cell} {
                remove_inst $inst
                incr swept
            } elseif {[$iterm isOutputSignal] && ([regexp $buffer_pattern $master_name]
                        || [regexp {^sg13g2_(tie|inv)} $master_name])} {
                remove_inst $inst
                incr swept
            }
        }
    }
}
# Nets left with nothing on them
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# Every pin of a new cell is connected
foreach name $new_cells {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm getNet] eq "NULL" && [$iterm isInputSignal]} {
            error "eco: input $name/[[$iterm getMTerm] getName] is left open"
        }
    }
}

# ----------------------------------------------------------------------
# Placement of the new cells alone
# ----------------------------------------------------------------------

global_connect
detailed_placement
unlock $locked
check_placement -verbose

# Touched nets: new ones and those whose pins changed. Their wires are
# taken out for the router.
proc touched_nets {before} {
    set touched {}
    set after [snapshot]
    dict for {name pins} [dict get $after nets] {
        if {![dict exists $before nets $name] || [dict get $before nets $name] ne $pins} {
            lappend touched $name
        }
    }
    dict for {name pins} [dict get $before nets] {
        if {![dict exists $after nets $name]} {
            lappend touched $name
        }
    }
    set moved {}
    dict for {name state} [dict get $after cells] {
        if {[dict exists $before cells $name] && [dict get $before cells $name] ne $state} {
            lappend moved $name
            foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                    lappend touched [[$iterm getNet] getName]
                }
            }
        }
    }
    return [list [lsort -unique $touched] $moved]
}

proc reroute {names} {
    set block [ord::get_db_block]
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

proc end_global_route {} {
    if {[setting global_route_allow_congestion 0]} {
        global_route -end_incremental -allow_congestion -congestion_report_file [file join $::work congestion.rpt]
    } else {
        global_route -end_incremental -congestion_report_file [file join $::work congestion.rpt]
    }
}

# Nets with wire on the lowest routing layers over a new cell give way,
# since the router needs that room to reach the cell's pins
proc yielding_nets {} {
    set margin [dbu $::yield_margin]
    set boxes {}
    foreach name $::new_cells {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    set found {}
    set iterator [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set near 0
        $iterator begin $wire
        while {!$near && [$iterator next $shape]} {
            if {[$shape isVia] || [[$shape getTechLayer] getRoutingLevel] > $::yield_level} {
                continue
            }
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
                    set near 1
                    break
                }
            }
        }
        if {$near} {
            lappend found [$net getName]
        }
    }
    return $found
}

# The router moves sound wires of other nets to make way. Every net
# outside the touched and yielding sets therefore lends its shapes to
# special wires while the router works, and takes its own wire back after.
proc hold_wires {} {
    set touched [dict create]
    foreach name [concat $::touched $::yielding] {
        dict set touched $name 1
    }
    set held {}
    set iterator [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $touched [$net getName]]} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set swire [odb::dbSWire_create $net ROUTED]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        $wire detach
        $net setSpecial
        lappend held [list $net $wire $swire]
    }
    return $held
}

proc release_wires {held} {
    foreach entry $held {
        lassign $entry net wire swire
        odb::dbSWire_destroy $swire
        $net clearSpecial
        $wire attach $net
    }
}

set yield_margin 0.0
set yield_level 2
set yielding {}
proc route_details {} {
    set ::yielding [lsort -unique [concat $::yielding [yielding_nets]]]
    set held [hold_wires]
    puts "eco: [llength $held] nets held while the router works"
    detailed_route -output_drc [file join $::work drc.rpt] -bottom_routing_layer $::min_routing_layer \
        -top_routing_layer $::max_routing_layer -verbose 1
    release_wires $held
}

lassign [touched_nets $released] touched moved_released
if {[llength $moved_released]} {
    error "eco: placement moved released cells: [lrange $moved_released 0 9]"
}
reroute $touched
end_global_route

# ----------------------------------------------------------------------
# Timing of the new cells on global routes
# ----------------------------------------------------------------------

# Only the changed endpoints and the new cells are judged and repaired.
# Hold at a new endpoint is padded with delay cells on its own pin.
proc eco_pins {} {
    set pins {}
    foreach name $::new_cells {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ni $::scan_masters} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && $pin ne "CLK"} {
                lappend pins {*}[sta_pin $name $pin]
            }
        }
    }
    foreach name $::moved_pins {
        set slash [string last / $name]
        lappend pins {*}[sta_pin [string range $name 0 [expr {$slash - 1}]] [string range $name [expr {$slash + 1}] end]]
    }
    return $pins
}


proc added_since {before} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $before cells [$inst getName]] && [[$inst getMaster] getName] ni $::fill_cells} {
            lappend names [$inst getName]
        }
    }
    return $names
}

# Hold is judged with the margins of the routing stage, the wider ones
# at port capture registers included
set_pin_hold_margins [setting routed_hold_margin 0.05]
estimate_parasitics -global_routing
set hold_cell sg13g2_dlygate4sd3_1
set hold_target [setting routed_hold_margin 0.05]
set padded 0
for {set round 0} {$round < 6} {incr round} {
    set short {}
    foreach pin [eco_pins] {
        if {[get_property $pin slack_min] < $hold_target} {
            lappend short $pin
        }
    }
    if {![llength $short]} {
        break
    }
    global_route -start_incremental
    set before [snapshot]
    set held [lock_released]
    foreach pin $short {
        incr padded
        set load [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
        lassign [center $load] x y
        insert_buffer -load_pins $pin -buffer_cell $hold_cell -buffer_name eco_hold_$padded \
            -net_name eco_hold_net_$padded -location [list [microns $x] [microns $y]]
    }
    foreach name [added_since $before] {
        lappend new_cells $name
        set inst [$block findInst $name]
        if {[$inst getPlacementStatus] ni {PLACED LOCKED}} {
            set load [lindex [[[$inst findITerm X] getNet] getITerms] 0]
            $inst setLocation {*}[center [$load getInst]]
            $inst setPlacementStatus PLACED
        }
    }
    detailed_placement
    unlock $held
    lassign [touched_nets $before] round_touched round_moved
    reroute $round_touched
    lappend touched {*}$round_touched
    end_global_route
    estimate_parasitics -global_routing
}
set eco_setup 1e9
set eco_hold 1e9
foreach pin [eco_pins] {
    set eco_setup [expr {min($eco_setup, [get_property $pin slack_max])}]
    set eco_hold [expr {min($eco_hold, [get_property $pin slack_min])}]
}
puts [format "eco: new cells on global routes, setup %.3f hold %.3f, %d hold cells" $eco_setup $eco_hold $padded]

# ----------------------------------------------------------------------
# Routing and antennas
# ----------------------------------------------------------------------

route_details
set antennas_after [check_antennas]
set antenna_rounds 0
set antenna_cells 0
while {$antennas_after > 0 && $antenna_rounds < 3} {
    incr antenna_rounds
    set before [snapshot]
    global_route -start_incremental
    set held [lock_released]
    repair_antennas $antenna_cell -ratio_margin [setting antenna_margin 10]
    lappend new_cells {*}[added_since $before]
    detailed_placement
    unlock $held
    lassign [touched_nets $before] round_touched round_moved
    reroute $round_touched
    lappend touched {*}$round_touched
    end_global_route
    route_details
    set antennas_after [check_antennas]
}
set touched [lsort -unique $touched]

filler_placement $fill_cells
global_connect
check_placement -verbose

set markers_after [router_check [file join $stage drc.rpt]]
set antennas_after [check_antennas -report_file [file join $stage antenna.rpt]]

# ----------------------------------------------------------------------
# Final database, netlist and GDS
# ----------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches
write_db [file join $stage $level.odb]
write_def [file join $stage $level.def]
write_verilog [file join $stage $level.v]

# ----------------------------------------------------------------------
# Scan chains as stitched now
# ----------------------------------------------------------------------

# Each chain is traced from its scan input to its scan output, through
# buffers, delay cells and lockup latches, and its registers counted
proc chain_pin {iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    return [expr {($master in $::scan_masters && $pin eq "SCD") || ($master eq $::lockup_cell && $pin eq "D")}]
}

# Whether a net reaches a chain pin or the scan output through repeaters
# alone
proc leads_to_chain {net scan_out {depth 0}} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $scan_out} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        if {[chain_pin $iterm]} {
            return 1
        }
    }
    if {$depth > 20} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set output [repeater_output [$iterm getInst]]
            if {$output ne "NULL" && [leads_to_chain $output $scan_out [expr {$depth + 1}]]} {
                return 1
            }
        }
    }
    return 0
}

proc trace_chain {scan_in scan_out} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $scan_in] getNet]
    set count 0
    set seen {}
    while 1 {
        if {$net eq "NULL" || [$net getName] in $seen} {
            error "eco: chain from $scan_in breaks after [lrange $seen end-3 end]"
        }
        lappend seen [$net getName]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $scan_out} {
                return $count
            }
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[chain_pin $iterm]} {
                set inst [$iterm getInst]
                if {[[$inst getMaster] getName] in $::scan_masters} {
                    incr count
                }
                set next [[$inst findITerm Q] getNet]
                break
            }
        }
        if {$next eq "NULL"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    set output [repeater_output [$iterm getInst]]
                    if {$output ne "NULL" && [leads_to_chain $output $scan_out]} {
                        set next $output
                        break
                    }
                }
            }
        }
        set net $next
    }
}

set channel [open [file join $stage scan_chains.rpt] w]
set number 0
foreach scan_in $scan_in_ports scan_out $scan_out_ports {
    set count [trace_chain $scan_in $scan_out]
    puts $channel [format "chain %d %s -> %s registers %d" $number $scan_in $scan_out $count]
    incr number
    puts "eco: chain $scan_in -> $scan_out, $count registers"
}
close $channel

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
if {[catch {exec klayout -zz \
        -rd def=[file join $stage $level.def] -rd out=$gds \
        -rd lyt=[file join $platform_dir sg13g2.lyt] -rd map=[file join $platform_dir sg13g2.map] \
        -rd lefs=[join $lefs " "] -rd gds=[join $layouts " "] \
        -r [file join $flow_dir merge_gds.py] >& [file join $stage merge_gds.log]} message]} {
    error "GDS merge failed: $message (see [file join $stage merge_gds.log])"
}

# ----------------------------------------------------------------------
# Checks against the released layout
# ----------------------------------------------------------------------

# Cells added and removed, released cells moved, and the wiring of every
# net outside the touched set, compared in the two DEFs
set final [snapshot]
set added {}
dict for {name state} [dict get $final cells] {
    if {![dict exists $released cells $name]} {
        lappend added $name
    }
}
set removed {}
dict for {name state} [dict get $released cells] {
    if {![dict exists $final cells $name]} {
        lappend removed $name
    }
}
set channel [open [file join $stage touched_nets.txt] w]
puts $channel [join $touched "\n"]
close $channel
set channel [open [file join $stage yielding_nets.txt] w]
puts $channel [join [lsort -unique $yielding] "\n"]
close $channel
set channel [open [file join $stage changes.txt] w]
foreach name [lsort $added] {
    puts $channel "added $name"
}
foreach name [lsort $removed] {
    puts $channel "removed $name"
}
foreach name $touched {
    puts $channel "rerouted $name"
}
foreach name $edit_changed {
    puts $channel "changed $name"
}
close $channel

set compare_log [file join $stage compare.log]
set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
set compared [catch {exec $python [file join [file dirname $eco_flow_dir] scripts compare_layouts.py] \
    --released [file join $released_dir $level.def] --eco [file join $stage $level.def] \
    --touched [file join $stage touched_nets.txt] --yielding [file join $stage yielding_nets.txt] \
    --fill [join $fill_cells ,] \
    --metrics [file join $stage compare.metrics] >& $compare_log} message]
if {![file exists [file join $stage compare.metrics]]} {
    error "eco: the layout comparison did not run: $message (see $compare_log)"
}
set comparison [read_metrics [file join $stage compare.metrics]]

# ----------------------------------------------------------------------
# Timing after
# ----------------------------------------------------------------------

# Pins of the new cells, timed after
set channel [open $timing_pins a]
foreach name $new_cells {
    if {[$block findInst $name] ne "NULL"} {
        puts $channel $name/*
    }
}
close $channel
set timing_after [timing_sessions [file join $stage $level.odb] after $timing_pins]

# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------

set figures [dict create level $level]
dict set figures edits $edits
dict set figures changed_endpoints [llength $edit_moves]
dict set figures cells_added [llength $added]
dict set figures cells_added_patch [llength [dict keys $edit_cells]]
dict set figures cells_added_ties $tie_count
dict set figures cells_added_hold $padded
dict set figures cells_added_clock $leaf_count
dict set figures cells_removed [llength $removed]
dict set figures cells_removed_patch [expr {[llength $edit_removes] - [llength $gone_before]}]
dict set figures cells_removed_swept $swept
dict set figures cells_gone_before [llength $gone_before]
dict set figures cells_moved [dict get $comparison cells_moved]
dict set figures cells_resized [dict get $comparison cells_resized]
dict set figures nets_rerouted [llength $touched]
dict set figures nets_yielding [dict get $comparison nets_yielding]
dict set figures nets_yielding_changed [dict get $comparison nets_yielding_changed]
dict set figures nets_changed_outside [dict get $comparison nets_changed_outside]
dict set figures scan_links $chain_links
dict set figures antenna_rounds $antenna_rounds
dict set figures router_markers_before $markers_before
dict set figures router_markers_after $markers_after
dict set figures antennas_before $antennas_before
dict set figures antennas_after $antennas_after
dict for {name row} $timing_before {
    dict set figures ${name}_before [format "setup %s tns %s hold %s tns %s endpoints setup %s hold %s limits %s/%s/%s" {*}$row]
}
dict for {name row} $timing_after {
    dict set figures ${name}_after [format "setup %s tns %s hold %s tns %s eco setup %s hold %s limits %s/%s/%s" {*}$row]
}
dict set figures wall_s [expr {[clock seconds] - $started}]
write_metrics [file join $stage eco.metrics] $figures
dict for {key value} $figures {
    puts [format "eco: %-32s %s" $key $value]
}

# The released layout must stand where the patch does not reach
set failures {}
if {[dict get $comparison cells_moved] > 0 || [dict get $comparison cells_resized] > 0} {
    lappend failures "[dict get $comparison cells_moved] released cells moved, [dict get $comparison cells_resized] resized"
}
if {[dict get $comparison nets_changed_outside] > 0} {
    lappend failures "[dict get $comparison nets_changed_outside] nets outside the touched set changed their wires"
}
if {$markers_after > 0} {
    lappend failures "$markers_after router markers"
}
if {$antennas_after > 0} {
    lappend failures "$antennas_after antenna nets"
}
dict for {name row} $timing_after {
    lassign $row setup setup_total hold hold_total eco_setup eco_hold slews loads fanouts
    if {$setup < 0 || $hold < 0} {
        lappend failures "$name setup $setup hold $hold"
    }
    lassign [dict get $timing_before $name] - - - - - - slews_before loads_before fanouts_before
    if {$slews > $slews_before || $loads > $loads_before || $fanouts > $fanouts_before} {
        lappend failures "$name slew, load and fanout misses $slews/$loads/$fanouts, before $slews_before/$loads_before/$fanouts_before"
    }
}
if {[llength $failures]} {
    error "eco: [join $failures {; }] (see $compare_log)"
}
