# ======================================================================
# spef.tcl
# Corner copies of a nominal extraction
# ======================================================================

# Copy of a nominal SPEF for one corner, which differs only in its
# capacitance unit
proc write_corner_spef {nominal corner target} {
    global capacitance_scale
    set channel [open $nominal r]
    fconfigure $channel -translation binary
    set text [read $channel]
    close $channel
    set head_end [string first "*D_NET" $text]
    set head [string range $text 0 [expr {$head_end - 1}]]
    if {[regsub {\*C_UNIT 1 PF} $head "*C_UNIT $capacitance_scale($corner) PF" head] != 1} {
        error "no capacitance unit of 1 PF in $nominal"
    }
    set channel [open $target w]
    fconfigure $channel -translation binary
    puts -nonewline $channel $head
    puts -nonewline $channel [string range $text $head_end end]
    close $channel
}

# One level's parasitics at a corner's capacitance, as sign-off reads
# them: the path to read. A hand-off view's SPEF already carries the
# corner's unit and is read as it is; a nominal extraction is written
# again to the target with that unit.
proc corner_spef {spef corner target} {
    global capacitance_scale
    set channel [open $spef r]
    set head [read $channel 2000]
    close $channel
    if {[regexp {\*C_UNIT ([0-9.]+) PF} $head -> unit] && $unit != 1.0} {
        if {abs($unit - $capacitance_scale($corner)) > 1e-6} {
            error "$spef carries a capacitance unit of $unit PF, not the $corner corner's"
        }
        return $spef
    }
    write_corner_spef $spef $corner $target
    return $target
}

# The technology's cut resistances, ahead of an extraction
proc set_cut_resistances {} {
    global cut_resistance
    set tech [[ord::get_db] getTech]
    dict for {name ohms} $cut_resistance {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} {
            error "no cut layer $name"
        }
        $layer setResistance $ohms
    }
}
