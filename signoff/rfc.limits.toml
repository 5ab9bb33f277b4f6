# Sign-off limits of the block, from its specification
kind = "block"
kit = "ihp-sg13g2"
cells = 36000                  # the top's own cells, twice the planned 18,000

[[corner]]
name = "slow_1p08V_125C"
[[corner]]
name = "typ_1p20V_25C"
[[corner]]
name = "fast_1p32V_m40C"

# Core and register-port clocks in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.666              # 150 MHz at the slow corner
uncertainty_ns = [0.05, 0.2]
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 20.0               # 50 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.2]

# Scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # 25 MHz on every clock
uncertainty_ns = [0.05, 0.2]

# North edge, to the decoder core
[[timing.port]]
name = ["mc_*", "pred_*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# South edge, AXI4 read to the memory fabric
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

# West edge, register port on cfg_clk
[[timing.port]]
name = ["cfg_req", "cfg_write", "cfg_addr*", "cfg_wdata*", "cfg_ack", "cfg_rdata*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Neighbours' drivers and loads, every port and mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Each rail 2% at 1.25 times peak power, 1.0% of it in the top; drop is linear in current
[limits]
ir_drop_pct = 0.80

# TopMetal2 belongs to the chip
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# Throughput and lane latency, from the bench's workload run
[[goal]]
figure = "bench_lane_block_cycles"      # mean cycles between blocks accepted by a lane with blocks waiting
max = 4.0
[[goal]]
figure = "bench_scale1_row_cycles"      # mean cycles per 16-sample row over scale-1 predictions
max = 1.0
[[goal]]
figure = "bench_lane_latency_cycles"    # longest, block accepted at a lane to its last row written
max = 8

# Outline at RTL freeze: 6061.44 x 1145.34 um, from 63% utilization in the lanes and 62% in the
# top centre, within the 7 mm2 limit
[[goal]]
figure = "die_area_um2"
max = 6943000
