# Kokanee-XBC lane partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 36000                    # twice the planned 18,000 cells per lane

[limits]
ir_drop_pct = 1.5                # the lane's share of 2.5% per rail; the top has 1.0

[routing]
top_layer = "Metal5"             # lanes route signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"   # lane grid on Metal5 and TopMetal1

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]    # hold, setup

[[timing.clock]]
name = "clk_core"
modes = ["func_w"]
period_ns = 6.667                # 150 MHz grade; covers the 133.12 MHz plan

[[timing.clock]]
name = "clk_core"
modes = ["func_n"]
period_ns = 10.416               # 96 MHz

[[timing.clock]]
name = "clk_scan"
modes = ["scan_shift"]
period_ns = 40.0                 # 25 MHz shift

# Outline at RTL freeze: the frozen lane at 52% starting utilization
# (1027.68 x 1863.54 um measures 51.9%), with room for the placement grid

[[goal]]
figure = "die_area_um2"
max = 1920000.0
