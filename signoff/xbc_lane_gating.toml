# ======================================================================
# xbc_lane_gating.toml
# Mutants of the lane's gated storage alone
# ======================================================================

# The lane's configuration with every unit that the power recovery left
# unchanged simulated as written, so that the mutant draw falls on the
# tap engines with their banked delay lines and history register, and on
# the rotator, context state and timing error, whose per-sample
# registers load through clock gates. It is run for its mutants check
# alone (make gating-mutants); the whole configuration stands in
# signoff/xbc_lane.toml.
include = ["signoff/xbc_lane.toml"]

[[mutants.keep]]
module = "xbc_lane_input"
reason = "no gated storage; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "xbc_lane_sequencer"
reason = "no gated storage; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "xbc_lane_combiner"
reason = "no gated storage; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "xbc_lane_carrier"
reason = "gated as in release 1.0; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "xbc_lane_slicer"
reason = "no gated storage; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "xbc_lane_output"
reason = "no gated storage; its mutants are drawn by the whole configuration"

[[mutants.keep]]
module = "xbc_sram_2p"
reason = "the SRAM's model, not the design"
