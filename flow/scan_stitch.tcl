# ======================================================================
# scan_stitch.tcl
# Scan chains stitched by location, lockup latches between branches
# ======================================================================

set db [ord::get_db]
set block [ord::get_db_block]
set scan_masters [dict values $scan_equivalents]
set chain_count [llength $scan_in_ports]

# Clock branch of a register: the cell or port that drives its clock net
proc clock_branch {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return none
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        return [[$driver getInst] getName]/[[$driver getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        return port/[$bterm getName]
    }
    return [$net getName]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Net on a pin, made if the pin has none
proc pin_net {iterm stem} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $stem]
        $iterm connect $net
    }
    return $net
}

# ----------------------------------------------------------------------
# Registers in serpentine order
# ----------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        lassign [center $inst] x y
        lappend flops [list $inst $x $y [clock_branch $inst]]
    }
}
if {[llength $flops] == 0} {
    error "no scan registers to stitch"
}

# Rows of the serpentine are a few cell rows high
set band [dbu [expr {4 * $row_height}]]
set ordered {}
foreach flop [lsort -integer -index 2 $flops] {
    lassign $flop inst x y branch
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend ordered [list $inst $row $key $branch]
}
set ordered [lsort -integer -index 2 $ordered]
set ordered [lsort -integer -index 1 $ordered]

# ----------------------------------------------------------------------
# Chains of equal length, grouped by branch within each chain
# ----------------------------------------------------------------------

set total [llength $ordered]
set per_chain [expr {int(ceil(double($total) / $chain_count))}]
if {$per_chain > $scan_chain_limit} {
    error "$total registers need chains of $per_chain, over the limit of $scan_chain_limit"
}

set tie_high_master [$db findMaster $tie_high_cell]
set lockup_master [$db findMaster $lockup_cell]
set lockups 0
set report [open [file join $stage scan_chains.rpt] w]

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lrange $ordered [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]

    # Branches in order of first appearance along the chain
    set groups [dict create]
    set position 0
    foreach member $members {
        dict lappend groups [lindex $member 3] [lindex $member 0]
    }
    set chain_insts [concat {*}[dict values $groups]]

    # A chain never ends on a synchronizer's first stage
    set last [lindex $chain_insts end]
    if {[regexp -- $scan_first_stage [$last getName]]} {
        for {set index [expr {[llength $chain_insts] - 2}]} {$index >= 0} {incr index -1} {
            set candidate [lindex $chain_insts $index]
            if {![regexp -- $scan_first_stage [$candidate getName]] \
                    && [clock_branch $candidate] eq [clock_branch $last]} {
                set chain_insts [lreplace $chain_insts $index $index]
                lappend chain_insts $candidate
                break
            }
        }
    }

    # Scan input port to the first register
    set scan_in_bterm [$block findBTerm [lindex $scan_in_ports $chain]]
    set previous_net [$scan_in_bterm getNet]
    set previous_branch none
    set previous_clock NULL
    set count 0
    foreach inst $chain_insts {
        set branch [clock_branch $inst]

        # Lockup latch, open while the launching branch is low
        if {$previous_branch ne "none" && $branch ne $previous_branch} {
            set latch [odb::dbInst_create $block $lockup_master scan_lockup_${chain}_$lockups]
            set tie [odb::dbInst_create $block $tie_high_master scan_lockup_tie_${chain}_$lockups]
            [$latch findITerm D] connect $previous_net
            [$latch findITerm GATE_N] connect $previous_clock
            set tie_net [odb::dbNet_create $block scan_lockup_high_${chain}_$lockups]
            [$tie findITerm $tie_high_pin] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            set previous_net [odb::dbNet_create $block scan_lockup_q_${chain}_$lockups]
            [$latch findITerm Q] connect $previous_net
            lassign [center $inst] x y
            foreach cell [list $latch $tie] {
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
            }
            incr lockups
            puts $report "chain $chain lockup [$latch getName] $previous_branch -> $branch"
        }

        set scan_in_pin [$inst findITerm SCD]
        $scan_in_pin disconnect
        $scan_in_pin connect $previous_net
        set previous_net [pin_net [$inst findITerm Q] scan_q_[$inst getId]]
        set previous_branch $branch
        set previous_clock [[$inst findITerm CLK] getNet]
        incr count
    }

    # Last register to the scan output port, in place of its tie
    set scan_out_bterm [$block findBTerm [lindex $scan_out_ports $chain]]
    set old_net [$scan_out_bterm getNet]
    $scan_out_bterm disconnect
    $scan_out_bterm connect $previous_net
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
        foreach iterm [$old_net getITerms] {
            set driver [$iterm getInst]
            if {[$iterm isOutputSignal] && [llength [$old_net getITerms]] == 1} {
                odb::dbInst_destroy $driver
            }
        }
        if {[llength [$old_net getITerms]] == 0} {
            odb::dbNet_destroy $old_net
        }
    }

    puts $report [format "chain %d %s -> %s registers %d branches %d last %s" $chain \
        [$scan_in_bterm getName] [$scan_out_bterm getName] $count [dict size $groups] [[lindex $chain_insts end] getName]]
    puts [format "scan: chain %d of %d registers over %d clock branches" $chain $count [dict size $groups]]
}
close $report
puts "scan: $total registers on $chain_count chains, $lockups lockup latches"
