# ======================================================================
# xbc_top.sdc
# Top level constraints for all three modes
# ======================================================================

# Mode: sign-off's SIGNOFF_MODE, else the flow's XBC_MODE, else func_w
if {[info exists ::SIGNOFF_MODE]} {
    set top_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set top_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::XBC_MODE]} {
    set top_mode $::XBC_MODE
} elseif {[info exists ::env(XBC_MODE)]} {
    set top_mode $::env(XBC_MODE)
} else {
    set top_mode func_w
}

# Core clock source and beam budgets of each mode
switch -- $top_mode {
    func_w {
        set core_source   clk_wb
        set core_other    clk_nb
        set core_period   6.667
        set beam_input    3.4
        set beam_output   2.65
    }
    func_n {
        set core_source   clk_nb
        set core_other    clk_wb
        set core_period   10.416
        set beam_input    4.7
        set beam_output   3.65
    }
    scan_shift {
        set core_source   clk_scan
        set core_period   40.0
    }
    default {
        error "xbc_top.sdc: unknown mode '$top_mode'"
    }
}
set top_shift [expr {$top_mode eq "scan_shift"}]

# Clock network cells, instantiated by hand in the RTL
set mux_output         [get_pins u_clock_mux.u_combine.u_or/X]
set mux_enable(clk_wb) [get_pins {u_clock_mux.u_enable_wb_sync.q*/Q}]
set mux_enable(clk_nb) [get_pins {u_clock_mux.u_enable_nb_sync.q*/Q}]

# ----------------------------------------------------------------------
# Source clocks
# ----------------------------------------------------------------------

# Both sources run in every mode: the mux synchronizers stay on them
create_clock -name clk_wb  -period 6.667  [get_ports clk_wb]
create_clock -name clk_nb  -period 10.416 [get_ports clk_nb]
create_clock -name clk_reg -period 50.0   [get_ports clk_reg]
if {$top_shift} {
    create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
}

# ----------------------------------------------------------------------
# Test and clock selection
# ----------------------------------------------------------------------

# test_mode is static. It selects clk_scan at the three test muxes, for
# the core, the output bank and the register domain, and holds the
# synchronized resets.
set_case_analysis $top_shift [get_ports test_mode]

# scan_en is held low in the functional modes and high in shift, which
# is all that the scan_shift mode covers.
set_case_analysis $top_shift [get_ports scan_en]

if {!$top_shift} {
    # MODE selects one source, and software switches only with the lanes
    # idle. Each mode therefore holds the settled enables at the outputs
    # of the enable synchronizers, where they feed the source gates and
    # the blocking muxes, so only the selected source reaches clk_core.
    set_case_analysis 1 $mux_enable($core_source)
    set_case_analysis 0 $mux_enable($core_other)

    # clk_core is the selected source, delayed through its gate, the
    # blocking mux and the OR. It reaches the core tree and the output
    # bank's branch through their own test muxes.
    create_generated_clock -name clk_core -source [get_ports $core_source] \
        -master_clock $core_source -divide_by 1 $mux_output
}

# ----------------------------------------------------------------------
# Uncertainty and variation
# ----------------------------------------------------------------------

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------

# Ports that the locked limits do not time against the pin count from
# the registers' mean clock arrival
source /opt/signoff/sdc.tcl

set beam_inputs      [get_ports {s_beam*}]
set beam_outputs     [get_ports {m_beam*}]
set register_inputs  [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_err reg_rdata*}]
set scan_inputs      [get_ports {scan_in*}]
set scan_outputs     [get_ports {scan_out*}]
set reset_inputs     [get_ports {rst_core_n rst_reg_n}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [concat $beam_outputs $register_outputs $scan_outputs]
set_max_fanout 8 [current_design]

# Slew limits of the specification, well inside the cells' own: long
# data nets at a slow edge cost the next cell more than a buffer does.
# The kit's clock gate has one drive and reaches 0.43 to 0.49 ns on its
# own output at the slow corner.
set_max_transition 0.80 [current_design]
set_max_transition -clock_path 0.50 [all_clocks]

# ----------------------------------------------------------------------
# Beam streams and register port
# ----------------------------------------------------------------------

# Streams are timed against the source clock at its block pin, so the
# insertion through the mux and the tree counts against the budgets.
if {!$top_shift} {
    set_input_delay  -clock $core_source -max $beam_input  $beam_inputs
    set_input_delay  -clock $core_source -min 0.0          $beam_inputs
    set_output_delay -clock $core_source -max $beam_output $beam_outputs
    set_output_delay -clock $core_source -min 0.0          $beam_outputs

    set_input_delay  -clock clk_reg -max 20.0 $register_inputs
    set_input_delay  -clock clk_reg -min 0.0  $register_inputs
    set_output_delay -clock clk_reg -max 20.0 $register_outputs
    set_output_delay -clock clk_reg -min 0.0  $register_outputs
} else {
    # In shift both domains run on clk_scan, and the functional ports
    # get 40% of its period each way, from the registers' mean arrival
    set shift_budget  [expr {0.4 * $core_period}]
    set shift_outside [at_mean_arrival clk_scan]
    set_input_delay  {*}$shift_outside -max $shift_budget [concat $beam_inputs $register_inputs]
    set_input_delay  {*}$shift_outside -min 0.0           [concat $beam_inputs $register_inputs]
    set_output_delay {*}$shift_outside -max $shift_budget [concat $beam_outputs $register_outputs]
    set_output_delay {*}$shift_outside -min 0.0           $beam_outputs
    # A session of the top alone takes the mean over the top's registers,
    # and the flat tree's mean, which the lanes' registers dominate, lies
    # later at the fast corner. The ECO holds the register outputs to a
    # later reference by the allowance that its settings give (none in
    # sign-off, which times the budget as given); these outputs have 40%
    # of the period for setup, so the cells that hold them cost nothing.
    set shift_hold_allowance [expr {[info exists ::shift_output_hold_allowance] ? $::shift_output_hold_allowance : 0.0}]
    set_output_delay {*}$shift_outside -min [expr {-$shift_hold_allowance}] $register_outputs
}

# ----------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------

# Chains run on the core clock of the mode: clk_scan in shift, and
# clk_core in the functional modes, where scan_en holds them out of use
set scan_clock   [expr {$top_shift ? "clk_scan" : "clk_core"}]
set scan_budget  [expr {0.4 * $core_period}]
set scan_outside [at_mean_arrival $scan_clock]
set_input_delay  {*}$scan_outside -max $scan_budget $scan_inputs
set_input_delay  {*}$scan_outside -min 0.0          $scan_inputs
set_output_delay {*}$scan_outside -max $scan_budget $scan_outputs
set_output_delay {*}$scan_outside -min 0.0          $scan_outputs

# In the functional modes the scan outputs follow the last flop of each
# chain and the scan inputs reach only scan data pins that scan_en holds
# off, and the tester drives and reads them only in shift, so their setup
# is not timed there. Their hold checks stay.
if {!$top_shift} {
    set_false_path -setup -to $scan_outputs
    set_false_path -setup -from $scan_inputs
}

# ----------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------

# Source periods, which bound the resets and the crossings below
set wide_period    6.667
set narrow_period  10.416

# Both resets are asserted asynchronously and released through
# synchronizers in each domain, so only a bound on their spread is
# timed: every synchronizer sees the pin within one clk_wb period.
set_max_delay -ignore_clock_latency $wide_period -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------

# Each crossing ends in a two-stage synchronizer, or in held data that a
# synchronized flag qualifies. Its bound is the faster side's period
# with clock latency left out, so held data settles before the flag
# that qualifies it. The sides have no fixed phase, so hold is not timed.
set register_clock [expr {$top_shift ? "clk_scan" : "clk_reg"}]

# MODE into both enable synchronizers of the clock mux
set mode_bound [expr {min($wide_period, [get_property [get_clocks $register_clock] period])}]
set_max_delay -ignore_clock_latency $mode_bound -from [get_clocks $register_clock] -to [get_clocks clk_wb]
set_false_path -hold -from [get_clocks $register_clock] -to [get_clocks clk_wb]
set mode_bound [expr {min($narrow_period, [get_property [get_clocks $register_clock] period])}]
set_max_delay -ignore_clock_latency $mode_bound -from [get_clocks $register_clock] -to [get_clocks clk_nb]
set_false_path -hold -from [get_clocks $register_clock] -to [get_clocks clk_nb]

# Cross-coupled enables, source toggles and claims between the two
# sources
set_max_delay -ignore_clock_latency $wide_period -from [get_clocks clk_wb] -to [get_clocks clk_nb]
set_false_path -hold -from [get_clocks clk_wb] -to [get_clocks clk_nb]
set_max_delay -ignore_clock_latency $wide_period -from [get_clocks clk_nb] -to [get_clocks clk_wb]
set_false_path -hold -from [get_clocks clk_nb] -to [get_clocks clk_wb]

# A source stopped high is cut by its blocking mux, whose select rises
# with the other side's enable and override. The select must follow the
# edge that sets them well within half a clk_wb period, or clk_core has
# one short low phase, as the timed simulation of the mode switch shows.
# The same bound holds the claims, whose owner moves a block only while
# the gate behind it is closed or its source is stopped.
set_max_delay -ignore_clock_latency 1.5 \
    -to [get_pins {u_clock_mux.u_block_wb.u_mux/S u_clock_mux.u_block_nb.u_mux/S}]

# A side's claim moves its own block only while its gate is closed, so
# the gating hold check that the blocking mux infers against that side's
# clock does not apply. The clock mux bench asserts it at every claim.
set_false_path -hold -from [get_cells u_clock_mux.claim_wb*] -to [get_pins u_clock_mux.u_block_wb.u_mux/S]
set_false_path -hold -from [get_cells u_clock_mux.claim_nb*] -to [get_pins u_clock_mux.u_block_nb.u_mux/S]

if {!$top_shift} {
    # Register crossing: request flag and held address and write data
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_reg] -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

    # Register crossing: acknowledge flag, held read data and core reset state
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_reg]
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
}
