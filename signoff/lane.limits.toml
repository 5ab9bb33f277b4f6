# Sign-off limits of the lane partition, from the block's specification
kind = "block"
kit = "ihp-sg13g2"
cells = 56000                  # twice the planned 28,000

[[corner]]
name = "slow_1p08V_125C"
[[corner]]
name = "typ_1p20V_25C"
[[corner]]
name = "fast_1p32V_m40C"

# Core clock in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.666              # 150 MHz at the slow corner
uncertainty_ns = [0.05, 0.2]

# Scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # 25 MHz
uncertainty_ns = [0.05, 0.2]

# Each rail 2% at 1.25 times peak power, 1.0% of it inside the lane; drop is linear in current
[limits]
ir_drop_pct = 0.80

# Lanes route on Metal1 to Metal5, grid on Metal5 and TopMetal1
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Lane outline at RTL freeze: 976.32 x 1070 um, from 63% utilization
[[goal]]
figure = "die_area_um2"
max = 1045000
