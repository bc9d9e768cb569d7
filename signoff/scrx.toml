# ============================================================================
# scrx.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/scrx.limits.toml"
design = "design.json"
patience = 4

# clk_h and clk_q are divided from clk_core on the block
related_clocks = [["clk_core", "clk_h", "clk_q"]]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/scrx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scrx_shift.sdc"]

# Results of the top flow
[files]
synth = "build/top/synth/scrx.v"
def = "build/top/final/scrx.def"
gds = "build/top/final/scrx.gds"

# Memories and the hardened lane
[[macro]]
name = "fakeram7_256x32"
model = ["model/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.v"]

[[macro]]
name = "scrx_lane"
lef = "build/lane/abstract/scrx_lane.lef"
gds = "build/lane/final/scrx_lane.gds"
lib = { slow = "build/lane/abstract/scrx_lane_slow.lib", fast = "build/lane/abstract/scrx_lane_fast.lib", typical = "build/lane/abstract/scrx_lane_typical.lib" }

# Register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["reg_req", "reg_we", "reg_addr", "reg_wdata"]
reason = "register port inputs on the asynchronous clk_reg"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# Budgets of the ports that the specification leaves to the project
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.4]

[[timing.port]]
name = "rst_reg_n"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.2]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.2]

# The functional budgets, held in scan shift as well
[[timing.port]]
name = "fe_data*"
modes = ["shift"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = "fe_offset*"
modes = ["shift"]
output_ns = [0.0, 1.6]

[[timing.port]]
name = "fec_*"
modes = ["shift"]
output_ns = [0.0, 0.9]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
