# Sign-off configuration of the block, as implemented
include = "signoff/rfc.limits.toml"
design = "design.json"
patience = 4

[vars]
lane = "build/lane"
top = "build/rfc"

[files]
synth = "$top/synth/synth.v"
def = "$top/final.def"
gds = "$top/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rfc_func.sdc"]
[[mode]]
name = "shift"
sdc = ["constraints/rfc_shift.sdc"]

# Kit SRAMs: cache data and tags here, line buffers inside the lanes
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Hardened lane, four instances
[[macro]]
name = "rfc_lane"
lef = "$lane/rfc_lane.lef"
gds = "$lane/final.gds"
lib = { slow = "$lane/rfc_lane_slow.lib", typical = "$lane/rfc_lane_typ.lib", fast = "$lane/rfc_lane_fast.lib" }

# Data transitions, as the constraints set them
[timing]
max_slew_ns = 1.0

# Port budgets beyond the specification's: scan in both modes, every port while shifting
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
[[timing.port]]
name = ["scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 3.0]
# rst_n's release: 1 ns before a clk edge, one period less 1 ns after the one before
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [5.06, 5.06]
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
[[timing.port]]
name = ["mc_*", "pred_*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
[[timing.port]]
name = ["axi_*"]
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
[[timing.port]]
name = ["cfg_req", "cfg_write", "cfg_addr*", "cfg_wdata*", "cfg_ack", "cfg_rdata*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Reads are 16-byte aligned, so the low address bits are tied low
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]"]
reason = "every read is one 16-byte block at an aligned address, so axi_araddr[3:0] is always 0"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset enters its own two-stage synchroniser, which asserts asynchronously and releases on its clock; rst_n also clears the front end's first acknowledge and core_ready synchronisers through one in cfg_clk, and only cfg_ack takes their outputs, while the state machine sees a second pair that only the port reset clears (tests/reset_split gives every front-end flop either value at the edge a reset meets)"

# Register port handshake levels
[[crossing]]
scheme = "synchroniser"
from = ["*register_port.request*"]
reason = "request level from cfg_clk into the two-stage synchroniser of the register file"

[[crossing]]
scheme = "synchroniser"
from = ["*register_file.acknowledge*", "*register_file.core_ready*"]
reason = "acknowledge and core_ready levels from clk into the two-stage synchronisers of the front end"

# Register port data, held while its level crosses
[[crossing]]
scheme = "qualified"
from = ["*register_port.hold_write*", "*register_port.hold_addr*", "*register_port.hold_wdata*"]
reason = "holding registers, loaded with the request and read in clk only after the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["*register_file.read_data*"]
reason = "read data, loaded together with the acknowledge and taken into cfg_rdata only after the synchronised acknowledge"

# Scan is stitched in the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched by location after global placement"

# Power from the workload run's all-miss window, fed at the chip's taps
# Each rail's six TopMetal2 taps land at x = (k + 1/2) W / 6 on its TopMetal1 spines in both
# corridors. The points are the tap centres that the floorplan reports (power_taps.txt in its
# build folder, W = 6061.44 um); scripts/check_taps.py holds them to that file.
[power]
workload = "test=workload"
from_ns = "power_start_ns"
to_ns = "power_end_ns"
sources.VDD = [
  ["TopMetal1", 505.12, 1137.34], ["TopMetal1", 1515.36, 1137.34], ["TopMetal1", 2525.60, 1137.34],
  ["TopMetal1", 3535.84, 1137.34], ["TopMetal1", 4546.08, 1137.34], ["TopMetal1", 5556.32, 1137.34],
  ["TopMetal1", 505.12, 19.00], ["TopMetal1", 1515.36, 19.00], ["TopMetal1", 2533.46, 19.00],
  ["TopMetal1", 3535.84, 19.00], ["TopMetal1", 4546.08, 19.00], ["TopMetal1", 5556.32, 19.00],
]
sources.VSS = [
  ["TopMetal1", 511.02, 1104.00], ["TopMetal1", 1517.34, 1104.00], ["TopMetal1", 2525.60, 1104.00],
  ["TopMetal1", 3529.48, 1104.00], ["TopMetal1", 4543.94, 1104.00], ["TopMetal1", 5550.26, 1104.00],
  ["TopMetal1", 505.12, 7.00], ["TopMetal1", 1515.36, 7.00], ["TopMetal1", 2525.60, 7.00],
  ["TopMetal1", 3535.84, 7.00], ["TopMetal1", 4546.08, 7.00], ["TopMetal1", 5556.32, 7.00],
]

# Aspect of the outline against the planned 5:1 (recorded)
[[goal]]
figure = "aspect_ratio"
value = "die_width_um / die_height_um"

# 165 MHz speed grade: clk at 6.060 ns, within the specification's longest period of 6.666 ns
[[goal]]
figure = "period_ns"
max = 6.060
