# Kokanee-XBC top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 24000                    # twice the planned 12,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.0                # the top's share of 2.5% per rail; each lane has 1.5

[routing]
top_layer = "TopMetal1"          # the top routes signals up to TopMetal1
top_supply_layer = "TopMetal2"   # TopMetal2 carries the chip grid

# Clocks

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]    # hold, setup

[[timing.clock]]
name = "clk_wb"
modes = ["func_w", "func_n", "scan_shift"]
period_ns = 6.667                # 150 MHz grade (8 x 18.75 MS/s); covers the 133.12 MHz plan

[[timing.clock]]
name = "clk_nb"
modes = ["func_w", "func_n", "scan_shift"]
period_ns = 10.416               # 96 MHz

[[timing.clock]]
name = "clk_core"
modes = ["func_w"]
period_ns = 6.667

[[timing.clock]]
name = "clk_core"
modes = ["func_n"]
period_ns = 10.416

[[timing.clock]]
name = "clk_reg"
modes = ["func_w", "func_n", "scan_shift"]
period_ns = 50.0                 # 20 MHz

[[timing.clock]]
name = "clk_scan"
modes = ["scan_shift"]
period_ns = 40.0                 # 25 MHz shift

# Port budgets, against the clock edge at the block pin; the same in ns at
# both func_w grades

[[timing.port]]
name = ["s_beam*"]
modes = ["func_w"]
input_ns = [0.0, 3.4]
against = "pin"

[[timing.port]]
name = ["s_beam*"]
modes = ["func_n"]
input_ns = [0.0, 4.7]
against = "pin"

[[timing.port]]
name = ["m_beam*"]
modes = ["func_w"]
output_ns = [0.0, 2.65]
against = "pin"

[[timing.port]]
name = ["m_beam*"]
modes = ["func_n"]
output_ns = [0.0, 3.65]
against = "pin"

[[timing.port]]
name = ["reg_*"]
modes = ["func_w", "func_n"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
against = "pin"

# Throughput: one cancelled sample per lane every 8 cycles of clk_core

[[goal]]
figure = "bench_lane_cycles_per_sample"
max = 8.0

# Outline at RTL freeze: a 2:1 block of four lanes at 52% and the strip at
# 54% starting utilization, the strip no lower than the context table and
# two rows on each side (136.08 um); 8.552 mm2 with the present channels
# and margins, plus 0.2% for the placement grid

[[goal]]
figure = "die_area_um2"
max = 8570000.0
