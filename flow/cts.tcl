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

# One tree from the clock pin. The Liberty fanout limit of 8 binds the
# clock nets too, so the leaf clusters hold at most 8 sinks.
set_max_fanout $max_fanout [current_design]
set tree_args [list -sink_clustering_size [setting cts_cluster_size 8] \
    -max_skew [setting cts_max_skew 0.15] -max_slew [setting cts_max_slew 0.14]]
if {[setting cts_buffers {}] ne ""} {
    lappend tree_args -buf_list $cts_buffers
}
clock_tree_synthesis {*}$tree_args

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
repair_design -slew_margin $design_margin -cap_margin $design_margin
repair_timing -setup -setup_margin 0.0
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0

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
