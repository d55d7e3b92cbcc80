# ======================================================================
# xbc_lane.sdc
# Lane partition constraints for all three modes
# ======================================================================

# Mode: sign-off's SIGNOFF_MODE, else the flow's XBC_MODE, else func_w
if {[info exists ::SIGNOFF_MODE]} {
    set lane_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set lane_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::XBC_MODE]} {
    set lane_mode $::XBC_MODE
} elseif {[info exists ::env(XBC_MODE)]} {
    set lane_mode $::env(XBC_MODE)
} else {
    set lane_mode func_w
}

switch -- $lane_mode {
    func_w     { set lane_clock clk_core ; set lane_period 6.667 }
    func_n     { set lane_clock clk_core ; set lane_period 10.416 }
    scan_shift { set lane_clock clk_scan ; set lane_period 40.0 }
    default    { error "xbc_lane.sdc: unknown mode '$lane_mode'" }
}

# ----------------------------------------------------------------------
# Lane clock
# ----------------------------------------------------------------------

create_clock -name $lane_clock -period $lane_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks $lane_clock]
set_clock_uncertainty -hold  0.05 [get_clocks $lane_clock]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------
# Test
# ----------------------------------------------------------------------

# scan_en selects the scan inputs and opens the clock gates. It is held
# low in the functional modes and high in shift, which is all that the
# scan_shift mode covers.
set_case_analysis [expr {$lane_mode eq "scan_shift" ? 1 : 0}] [get_ports scan_en]

# ----------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------

set lane_inputs  [get_ports {rst_n in_* cfg_* scan_in*}]
set lane_outputs [get_ports {out_* sts_* scan_out*}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 $lane_outputs
set_max_fanout 8 [current_design]

# Slew limits of the specification, well inside the cells' own: long
# data nets at a slow edge cost the next cell more than a buffer does.
# The kit's clock gate has one drive and reaches 0.43 to 0.49 ns on its
# own output at the slow corner.
set_max_transition 0.80 [current_design]
set_max_transition -clock_path 0.50 [all_clocks]

# ----------------------------------------------------------------------
# Ports on the lane clock
# ----------------------------------------------------------------------

# Budgets count from the mean clock arrival at the lane's registers:
# 40% of the period after the edge for inputs, 40% before the next edge
# for outputs.
source /opt/signoff/sdc.tcl
set lane_outside [at_mean_arrival $lane_clock]
set lane_budget  [expr {0.4 * $lane_period}]

set_input_delay  {*}$lane_outside -max $lane_budget $lane_inputs
set_input_delay  {*}$lane_outside -min 0.0          $lane_inputs
set_output_delay {*}$lane_outside -max $lane_budget $lane_outputs
set_output_delay {*}$lane_outside -min 0.0          $lane_outputs
