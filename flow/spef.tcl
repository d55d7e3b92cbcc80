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
