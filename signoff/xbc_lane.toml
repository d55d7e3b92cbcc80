# ======================================================================
# xbc_lane.toml
# Sign-off configuration of the lane partition
# ======================================================================

include = "signoff/xbc_lane.limits.toml"
design = "designs/xbc_lane.json"

[files]
synth = "build/xbc_lane/synth/xbc_lane.v"
def   = "build/xbc_lane/final/xbc_lane.def"
gds   = "build/xbc_lane/final/xbc_lane.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func_w"
sdc  = ["constraints/xbc_lane.sdc"]

[[mode]]
name = "func_n"
sdc  = ["constraints/xbc_lane.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/xbc_lane.sdc"]

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

# Budgets of the specification's timing budgets section: 40% of the
# period each way, against the lane's mean clock arrival
[[timing.port]]
name       = "*"
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "sg13g2_buf_4"
load_ff    = 10

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The lane is tested in the top's testbench, which holds the context table
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location after global placement"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain crosses clock-tree branches, open while the launching branch is low, as the specification's scan section asks"

[[allow]]
what   = "unread_input"
names  = [
         "in_param[14]", "in_param[15]", "in_param[16]", "in_param[17]", "in_param[18]", "in_param[19]",
         "in_param[20]", "in_param[21]", "in_param[22]", "in_param[23]", "in_param[24]", "in_param[25]",
         "in_param[26]", "in_param[27]", "in_param[28]", "in_param[29]", "in_param[30]", "in_param[31]"]
reason = "the context table word carries its per-sample fields in bits 0 to 13, and the rest are written as zero"

# ----------------------------------------------------------------------
# Registers that synthesis re-encodes
# ----------------------------------------------------------------------

# Synthesis simplifies the next state of these registers with the
# sequencer's reachable slot phases, so they match the RTL only from
# reachable states. The sequential proof of the synthesized netlist
# against the RTL passes (make equiv-lane).
[[retimed]]
registers = ["u_timing_error.*", "u_output.*", "u_carrier.do_correct", "scalar_active*", "ring*"]
reason    = "next-state logic simplified with the reachable slot phases; proved sequentially equal to the RTL"

# ----------------------------------------------------------------------
# Goals of the power recovery
# ----------------------------------------------------------------------

# Release 1.2's energy per sample at the 150 MHz grade: its target of
# 71.5 mW times 150 / 133.12, on the same workload at the signed-off
# period (specification, power section)
[[goal]]
figure = "power_mw"
max    = 80.5
