# ======================================================================
# xbc_top_eco_port.toml
# Mutants of the release 1.1 change alone
# ======================================================================

# The release 1.1 configuration with every module but the register port
# and the top simulated as written, so that the mutant draw falls on the
# register port, the one module that the change touches, and on the
# top's own wiring, which the sign-off command does not let a keep entry
# name. It is run for
# its mutants check alone (make eco-port-mutants); the whole configuration
# stands in signoff/xbc_top_eco.toml.
include = ["signoff/xbc_top_eco.toml"]

[[mutants.keep]]
module = "xbc_clock_gate"
reason = "unchanged by release 1.1; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "xbc_sram_2p"
reason = "unchanged by release 1.1; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "xbc_lane_input"
reason = "unchanged by release 1.1; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "xbc_lane_context_state"
reason = "unchanged by release 1.1; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "xbc_lane_sequencer"
reason = "unchanged by release 1.1; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "xbc_lane_tap_engine"
reason = "unchanged by release 1.1; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "xbc_lane_combiner"
reason = "unchanged by release 1.1; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "xbc_lane_carrier"
reason = "unchanged by release 1.1; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "xbc_lane_slicer"
reason = "unchanged by release 1.1; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "xbc_lane_timing_error"
reason = "unchanged by release 1.1; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "xbc_lane_rotator"
reason = "unchanged by release 1.1; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "xbc_lane_output"
reason = "unchanged by release 1.1; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "xbc_lane"
reason = "unchanged by release 1.1; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "xbc_sync"
reason = "unchanged by release 1.1; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "xbc_reset_sync"
reason = "unchanged by release 1.1; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "xbc_clock_or"
reason = "unchanged by release 1.1; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "xbc_clock_mux2"
reason = "unchanged by release 1.1; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "xbc_sram_1p"
reason = "unchanged by release 1.1; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "xbc_top_clock_mux"
reason = "unchanged by release 1.1; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "xbc_top_resets"
reason = "unchanged by release 1.1; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "xbc_top_slot_counter"
reason = "unchanged by release 1.1; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "xbc_top_input_capture"
reason = "unchanged by release 1.1; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "xbc_top_beam_align"
reason = "unchanged by release 1.1; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "xbc_top_beam_mux"
reason = "unchanged by release 1.1; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "xbc_top_crossbar_slice"
reason = "unchanged by release 1.1; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "xbc_top_context_table"
reason = "unchanged by release 1.1; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "xbc_top_counter"
reason = "unchanged by release 1.1; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "xbc_top_registers"
reason = "unchanged by release 1.1; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "xbc_top_crossing_core"
reason = "unchanged by release 1.1; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "xbc_top_output_bank"
reason = "unchanged by release 1.1; its mutants are drawn by the whole configuration"
