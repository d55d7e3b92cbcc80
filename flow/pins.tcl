# ======================================================================
# pins.tcl
# Pin sides and regions of one level
# ======================================================================

# Port names that match glob patterns
proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

proc ports_by_direction {direction exclude} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] eq $direction && [$bterm getName] ni $exclude
            && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
            lappend names [$bterm getName]
        }
    }
    return $names
}

set die [[ord::get_db_block] getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# ----------------------------------------------------------------------
# Lane: every pin on the south edge, clk at its middle
# ----------------------------------------------------------------------

if {$level eq "xbc_lane"} {
    place_pin -pin_name $clock_port -layer $clock_pin_layer \
        -location [list [expr {[snap_down [expr {$die_width / 2}] $site_width]}] 0] -force_to_die_boundary

    # Inputs from the west end, outputs east of them
    set input_end [expr {$input_edge_share * $die_width}]
    set output_end [expr {($input_edge_share + $output_edge_share) * $die_width}]
    if {$output_end > $pin_edge_limit * $die_width + 1e-6} {
        error "lane pins reach [format %.2f $output_end] um, past [format %.2f [expr {$pin_edge_limit * $die_width}]] um"
    }
    set_io_pin_constraint -pin_names [ports_by_direction INPUT [list $clock_port]] \
        -region bottom:[format %.2f 5.0]-[format %.2f $input_end]
    set_io_pin_constraint -pin_names [ports_by_direction OUTPUT {}] \
        -region bottom:[format %.2f $input_end]-[format %.2f $output_end]
    place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
        -exclude top:* -exclude left:* -exclude right:*
}

# ----------------------------------------------------------------------
# Top: clocks at the SW corner, beams west and east within the strip
# ----------------------------------------------------------------------

if {$level eq "xbc_top"} {
    set strip_bottom [expr {$y0 + 2 * $row_height}]
    set strip_top [expr {$y0 + $strip_height - 2 * $row_height}]
    set corner_end [expr {$x0 + $corner_span}]
    set test_end [expr {$corner_end + 240.0}]
    set register_middle [expr {$x0 + $register_share * $core_width}]
    set register_start [expr {$register_middle - $register_span / 2.0}]
    set register_end [expr {$register_middle + $register_span / 2.0}]

    set_io_pin_constraint -pin_names [ports_matching $corner_ports] \
        -region bottom:[format %.2f $x0]-[format %.2f $corner_end]
    set_io_pin_constraint -pin_names [ports_matching $south_test_ports] \
        -region bottom:[format %.2f $corner_end]-[format %.2f $test_end]
    set_io_pin_constraint -pin_names [ports_matching $south_register_ports] \
        -region bottom:[format %.2f $register_start]-[format %.2f $register_end]
    set_io_pin_constraint -pin_names [ports_matching $west_ports] \
        -region left:[format %.2f $strip_bottom]-[format %.2f $strip_top]
    set_io_pin_constraint -pin_names [ports_matching $east_ports] \
        -region right:[format %.2f $strip_bottom]-[format %.2f $strip_top]
    place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -exclude top:*
}
