# Sign-off configuration of the lane after a metal-only ECO, judged against the routed lane it started from
include = "signoff/lane.limits.toml"
design = "designs/lane.json"

# Folder of the lane's build that holds the ECO's results (tools/metal_only.mk)
[vars]
lane = "build/lane"

[files]
synth = "$lane/synth/synth.v"
def = "$lane/metal_only.def"
gds = "$lane/metal_only.gds"

# Spare cells are wired in and their nets routed again; no cell, fill or pin may change.
[frozen]
start = "$lane/metal_only_start.def"
keep = ["logic", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "a metal-only fix uses the spare cells that the layout already holds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/lane_func.sdc"]
[[mode]]
name = "shift"
sdc = ["constraints/lane_shift.sdc"]

# Data transitions, as the constraints set them
[timing]
max_slew_ns = 1.0

# Port budgets, derived in the constraints document from the top's period and the longest wire
[[timing.port]]
name = ["disp_*", "res_*", "fwd_res_*"]
modes = ["func", "shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
[[timing.port]]
name = ["outer_*"]
modes = ["func", "shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

# Top-level drivers and loads, every port and mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Line-buffer SRAMs
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Cache SRAMs of the top, for the top's RTL that the bench runs around the lane
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# The forwarded mask is shifted down, so its upper bit is always 0
[[allow]]
what = "constant_output"
names = ["outer_disp_mask[1]"]
reason = "an outer lane takes a beat on bit 0 alone, so the inner lane forwards the mask shifted down with bit 1 tied low"

# Reset
[[crossing]]
scheme = "other"
from = ["rst_n"]
reason = "already synchronised at the top and released there on clk, or passed straight from the port in test mode; here it only drives asynchronous clears"

# Synthesis numbers the resampler's unpacked arrays by their declared index (the pipeline
# flags emit_p[2:9], the filters' history and the output rows), where the RTL reader numbers
# them from 0, so these registers find no partner by name. The project's equivalence check
# proves the placed netlist equal to the RTL with them included.
[[retimed]]
registers = ["u_resampler.emit_p*", "u_resampler.final_p*", "u_resampler.valid_p*", "u_resampler.pass_p*",
             "u_resampler.last_p*", "u_resampler.g_unit*", "u_resampler.u_output.*", "u_resampler.u_window.*"]
reason = "unpacked arrays are numbered from their declared index in the netlist and from 0 by the RTL reader; equivalence of the placed netlist to the RTL is proved by the project's own check"

# Scan is stitched in the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched by location after global placement"

# Power from the top's workload run, in the instance that design names
[power]
workload = "test=workload"
from_ns = "power_start_ns"
to_ns = "power_end_ns"

# 165 MHz speed grade: clk at 6.060 ns, within the specification's longest period of 6.666 ns
[[goal]]
figure = "period_ns"
max = 6.060
