# ======================================================================
# xbc_top.toml
# Sign-off configuration of the top level
# ======================================================================

include = ["signoff/xbc_top.limits.toml", "signoff/xbc_top_power.toml"]
design = "designs/xbc_top.json"

[files]
synth = "build/xbc_top/synth/xbc_top.v"
def   = "build/xbc_top/final/xbc_top.def"
gds   = "build/xbc_top/final/xbc_top.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func_w"
sdc  = ["constraints/xbc_top.sdc"]

[[mode]]
name = "func_n"
sdc  = ["constraints/xbc_top.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/xbc_top.sdc"]

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

# In shift both domains run on clk_scan, and the functional ports have
# 40% of its period each way
[[timing.port]]
name       = ["s_beam*", "m_beam*", "reg_*"]
modes      = ["scan_shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

# Chains run on the mode's core clock, 40% of its period each way
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
input_pct  = [0, 40]
output_pct = [0, 40]

# The output bank takes its clock from an early branch, so that its
# registers launch into the pins' 2.65 ns budget (specification, clock
# tree budget)
[[timing.offset]]
name   = ["g_lane*.u_output.*"]
reason = "output registers clocked ahead of the balanced tree in the functional modes, on a branch and test mux of their own, for the output budget at the pin"

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# ----------------------------------------------------------------------
# Macros and the hardened lane
# ----------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name   = "xbc_lane"
lef    = "build/xbc_lane/abstract/xbc_lane.lef"
gds    = "build/xbc_lane/final/xbc_lane.gds"
lib    = { slow = "build/xbc_lane/abstract/xbc_lane_func_w_slow.lib", typical = "build/xbc_lane/abstract/xbc_lane_func_w_typ.lib", fast = "build/xbc_lane/abstract/xbc_lane_func_w_fast.lib" }
report = "build/signoff/xbc_lane/report.json"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain crosses from the core tree to the register domain's branch, as the specification's scan section asks"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location after global placement"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
modes  = ["func_w", "func_n"]
reason = "asserted at the pin and released through synchronizers in clk_core and at both sources of the clock mux"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_reg_n"]
reason = "asserted and released through two-stage synchronizers in clk_reg and in clk_core"

[[crossing]]
scheme = "reset"
from   = ["u_resets.u_register.g_sync_assert.u_sync.q"]
reason = "the clk_reg side's synchronized reset reaches the core half of the register crossing through its own two-stage synchronizer in clk_core, so that half enters reset only after the clk_reg side; the reset leaves the request flag as it is and the core half takes it for answered as it enters the reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clock_mux.toggle_wb", "u_clock_mux.toggle_nb"]
reason = "each source toggles a flop that the other source watches to find a stopped clock"

[[crossing]]
scheme = "other"
from   = ["u_clock_mux.claim_nb", "u_clock_mux.force_wb"]
to     = ["u_clock_mux.claim_wb"]
reason = "the clk_wb side's claim reads the owner and the clk_nb side's force on its gate, with the clk_nb enable that the functional modes hold settled; they hold still whenever the claim can take them: clk_nb is stopped, or the force on that gate is off"

[[crossing]]
scheme = "other"
from   = ["u_clock_mux.claim_wb", "u_clock_mux.force_nb"]
to     = ["u_clock_mux.claim_nb"]
reason = "the clk_nb side's claim reads the owner and the clk_wb side's force on its gate, with the clk_wb enable that the functional modes hold settled; they hold still whenever the claim can take them: clk_wb is stopped, or the force on that gate is off"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clock_mux.enable_held_wb", "u_clock_mux.enable_held_nb"]
reason = "each side's enable of the cycle before, which its gate's latch can still hold, read by the other side through a two-stage synchronizer to end its force"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clock_mux.claim_wb", "u_clock_mux.claim_nb"]
reason = "each side's claim on the forces, which the other side reads through a two-stage synchronizer to claim them in turn"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_register_port.mode_narrow"]
gated_by = ["u_clock_mux.u_enable_wb_sync.q", "u_clock_mux.u_enable_nb_sync.q"]
reason   = "MODE selects the source; each side's enable synchronizer also reads the other side's enable"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_clock_mux.u_enable_wb_sync.q", "u_clock_mux.u_enable_nb_sync.q"]
gated_by = ["u_register_port.mode_narrow"]
modes    = ["scan_shift"]
reason   = "cross-coupled enables of the clock mux, which the functional modes hold settled"

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_port.request_flag"]
reason = "request flag of the register crossing into clk_core"

[[crossing]]
scheme = "other"
from   = ["u_register_port.request_data"]
to     = ["g_lane[0].u_slice.in_clear_ctx", "g_lane[1].u_slice.in_clear_ctx", "g_lane[2].u_slice.in_clear_ctx", "g_lane[3].u_slice.in_clear_ctx"]
reason = "the clear's context field is loaded in every cycle and used only with in_clear, which the crossing sets after the synchronized request"

[[crossing]]
scheme = "other"
from   = ["u_register_port.request_address", "u_register_port.request_data"]
to     = ["u_context_table.address_q", "u_context_table.write_data_q"]
reason = "the table's address and write data flops load in every register slot and reach the macro only when the crossing, after the synchronized request, enables the access"

[[crossing]]
scheme = "other"
from   = ["u_register_port.*"]
to     = ["scan_out*"]
reason = "scan chains that end on the register port's flops; scan_out carries them only in shift, where test_mode puts both domains on clk_scan"

[[crossing]]
scheme = "qualified"
from   = ["u_register_port.request_address", "u_register_port.request_write", "u_register_port.request_data"]
reason = "payload held in clk_reg from before the request flag toggles until the answer is seen"

[[crossing]]
scheme = "synchroniser"
from   = ["u_crossing_core.answer_flag", "u_resets.u_core.g_async_assert.u_sync.q"]
reason = "answer flag of the register crossing and the core reset state, into clk_reg"

[[crossing]]
scheme = "qualified"
from   = ["u_crossing_core.answer_data"]
reason = "read data held in clk_core from the answer until the next request"

# The functional modes leave the scan inputs' setup untimed, which makes
# them asynchronous there. They reach only the lanes' scan data pins,
# which scan_en holds off in those modes, and the tester holds them.
[[crossing]]
scheme = "static"
from   = ["scan_in*"]
to     = ["u_lane*.scan_in*"]
modes  = ["func_w", "func_n"]
reason = "scan inputs are driven only in shift; in the functional modes scan_en holds every scan data pin off"

# ----------------------------------------------------------------------
# Goals of the power recovery
# ----------------------------------------------------------------------

# Release 1.2's energy per sample at the 150 MHz grade: its target of
# 317 mW times 150 / 133.12, on the same workload at the signed-off
# period (specification, power section)
[[goal]]
figure = "power_mw"
max    = 357.0
