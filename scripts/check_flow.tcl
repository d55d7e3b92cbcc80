# ======================================================================
# check_flow.tcl
# Constraint, macro and supply checks on a placed level
# ======================================================================

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

set stage    [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : [file join $level_dir $stage $level.odb]}]
set failures 0

proc verdict {item count detail} {
    global failures
    if {$count == 0} {
        puts [format "check_flow: %-28s ok" $item]
    } else {
        puts [format "check_flow: %-28s FAIL %d %s" $item $count $detail]
        incr failures
    }
}

read_views slow
if {![file exists $database]} {
    puts "check_flow: no database $database"
    exit 2
}
read_db $database
set block [ord::get_db_block]

# Constraints of every mode
foreach mode $modes {
    sta::redirect_string_begin
    set status [catch {read_mode_sdc $mode} message]
    set text [sta::redirect_string_end]
    set unmatched 0
    foreach line [split $text "\n"] {
        if {[regexp {not found|does nothing|matches no|STA-0(3|4)[0-9][0-9]} $line]} {
            puts "  $mode: $line"
            incr unmatched
        }
    }
    if {$status} {
        puts "  $mode: $message"
        incr unmatched
    }
    verdict "sdc_matches/$mode" $unmatched "constraint lines that match nothing or fail"

    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints
    set text [sta::redirect_string_end]
    set unconstrained 0
    if {[regexp {There (?:are|is) ([0-9]+) unconstrained endpoint} $text -> count]} {
        set unconstrained $count
        puts [join [lrange [split $text "\n"] 0 10] "\n"]
    }
    verdict "unconstrained/$mode" $unconstrained "endpoints"
}

# Macros: placed, inside the core, on the grid, legal orientation, apart
set grid      [[[ord::get_db] getTech] getManufacturingGrid]
set core      [$block getCoreArea]
set illegal   0
set boxes     {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        puts "  macro $name is [$inst getPlacementStatus]"
        incr illegal
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "  macro $name lies outside the core"
        incr illegal
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        puts "  macro $name is off the manufacturing grid"
        incr illegal
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        puts "  macro $name has orientation [$inst getOrient]"
        incr illegal
    }
    foreach other $boxes {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            puts "  macro $name overlaps $other_name"
            incr illegal
        }
    }
    lappend boxes [list $name $box]
}
verdict "macros" $illegal "illegal macros"

# Supply pins of every instance on a supply net
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {$unconnected < 10} {
                puts "  [$inst getName]/[[$iterm getMTerm] getName] has no $type net"
            }
            incr unconnected
        }
    }
}
verdict "supplies" $unconnected "unconnected supply pins"

puts "check_flow: $level $stage: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
