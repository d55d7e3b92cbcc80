# ======================================================================
# scan_swap.tcl
# Plain flops replaced by their scan twins
# ======================================================================

# The kit's scan flops crash the scan commands once the grid exists, so
# the swap is done here by database edits, before the power grid.
set db [ord::get_db]
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
set kept {}

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_equivalents $master_name]} {
        continue
    }
    set name [$inst getName]
    set excluded 0
    foreach pattern $scan_exclude {
        if {[regexp -- $pattern $name]} {
            set excluded 1
        }
    }
    if {$excluded} {
        lappend kept $name
        continue
    }

    # New cell on the old one's nets
    set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_equivalents $master_name]] ${name}_scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable_net
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}

dict set metrics scan_flops $swapped
dict set metrics scan_kept [llength $kept]
puts "scan: $swapped flops swapped, [llength $kept] kept plain"
foreach name $kept {
    puts "scan: kept plain $name"
}
