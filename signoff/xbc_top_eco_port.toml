# ======================================================================
# xbc_top_eco_port.toml
# Mutants of the release 1.1 change alone
# ======================================================================

# The release 1.1 configuration with every module but the register port
# and the top simulated as written, so that the mutant draw falls on the
# register port, the one module that the change touches, and on the
# top's own wiring, which the sign-off command does not let a keep entry
# name. The list names the modules that the top instantiates, since a
# keep entry must match an instance, and the modules inside them are
# kept with them. It is run for its mutants check alone
# (make eco-port-mutants); the whole configuration stands in
# signoff/xbc_top_eco.toml.
include = ["signoff/xbc_top_eco.toml"]

[[mutants.keep]]
module = "xbc_lane"
reason = "unchanged by release 1.1; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "xbc_sync"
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
module = "xbc_top_registers"
reason = "unchanged by release 1.1; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "xbc_top_crossing_core"
reason = "unchanged by release 1.1; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "xbc_top_output_bank"
reason = "unchanged by release 1.1; its mutants are drawn by the whole configuration"
