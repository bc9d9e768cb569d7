# ============================================================================
# scrx.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/scrx.limits.toml"
design = "design.json"
patience = 4

# clk_h and clk_q are divided from clk_core on the block
related_clocks = [["clk_core", "clk_h", "clk_q"]]

# The routed lane's views (continuous integration gives the placed lane's)
# and the results of the top flow (-D top=FOLDER judges a copy of them)
[vars]
lane_views = "build/lane/abstract"
top = "build/top"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/scrx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scrx_shift.sdc"]

# Results of the top flow
[files]
synth = "$top/synth/scrx.v"
def = "$top/final/scrx.def"
gds = "$top/final/scrx.gds"

# Memories and the hardened lane
[[macro]]
name = "fakeram7_256x32"
model = ["model/macros/fakeram7_256x32.v"]

# The flow's copy of the platform abstract, with the obstruction clear of
# the pins (flow/top/top.mk)
[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.v"]
lef = "$top/views/fakeregfile_128x64.lef"

[[macro]]
name = "scrx_lane"
lef = "$lane_views/scrx_lane.lef"
gds = "build/lane/final/scrx_lane.gds"
lib = { slow = "$lane_views/scrx_lane_slow.lib", fast = "$lane_views/scrx_lane_fast.lib", typical = "$lane_views/scrx_lane_typical.lib" }

# Register port crossings between clk_reg and clk_q. The register port's
# inputs are timed against clk_reg and are no crossing.
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.acknowledge", "u_register_port.busy"]
reason = "acknowledge and busy into clk_reg through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request"]
gated_by = ["u_clock_generator.u_clock_cell_top.rst_q_n"]
reason = "request into clk_q through a two-flop synchronizer, cleared by the clk_q domain reset"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.request_address", "u_register_port.request_wdata", "u_register_port.request_write"]
reason = "address, data and direction held under the request and taken by clk_q once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.read_data"]
reason = "read data held under the acknowledge and taken by clk_reg once the synchronized acknowledge is seen"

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

# Power: the bumps of doc/integration.rst, section 2, each fed as five
# points along the M9 strap under its 16 um pad
[power]
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeram7_256x32 = 0.5
sources.VDD = [
  ["M9", 8.064, 19.0], ["M9", 8.064, 22.0], ["M9", 8.064, 25.0], ["M9", 8.064, 28.0], ["M9", 8.064, 31.0],
  ["M9", 51.264, 19.0], ["M9", 51.264, 22.0], ["M9", 51.264, 25.0], ["M9", 51.264, 28.0], ["M9", 51.264, 31.0],
  ["M9", 94.464, 19.0], ["M9", 94.464, 22.0], ["M9", 94.464, 25.0], ["M9", 94.464, 28.0], ["M9", 94.464, 31.0],
  ["M9", 137.664, 19.0], ["M9", 137.664, 22.0], ["M9", 137.664, 25.0], ["M9", 137.664, 28.0], ["M9", 137.664, 31.0],
  ["M9", 180.864, 19.0], ["M9", 180.864, 22.0], ["M9", 180.864, 25.0], ["M9", 180.864, 28.0], ["M9", 180.864, 31.0],
  ["M9", 224.064, 19.0], ["M9", 224.064, 22.0], ["M9", 224.064, 25.0], ["M9", 224.064, 28.0], ["M9", 224.064, 31.0],
  ["M9", 267.264, 19.0], ["M9", 267.264, 22.0], ["M9", 267.264, 25.0], ["M9", 267.264, 28.0], ["M9", 267.264, 31.0],
  ["M9", 310.464, 19.0], ["M9", 310.464, 22.0], ["M9", 310.464, 25.0], ["M9", 310.464, 28.0], ["M9", 310.464, 31.0],
  ["M9", 353.664, 19.0], ["M9", 353.664, 22.0], ["M9", 353.664, 25.0], ["M9", 353.664, 28.0], ["M9", 353.664, 31.0],
  ["M9", 396.864, 19.0], ["M9", 396.864, 22.0], ["M9", 396.864, 25.0], ["M9", 396.864, 28.0], ["M9", 396.864, 31.0],
  ["M9", 440.064, 19.0], ["M9", 440.064, 22.0], ["M9", 440.064, 25.0], ["M9", 440.064, 28.0], ["M9", 440.064, 31.0],
  ["M9", 483.264, 19.0], ["M9", 483.264, 22.0], ["M9", 483.264, 25.0], ["M9", 483.264, 28.0], ["M9", 483.264, 31.0],
  ["M9", 8.064, 69.0], ["M9", 8.064, 72.0], ["M9", 8.064, 75.0], ["M9", 8.064, 78.0], ["M9", 8.064, 81.0],
  ["M9", 51.264, 69.0], ["M9", 51.264, 72.0], ["M9", 51.264, 75.0], ["M9", 51.264, 78.0], ["M9", 51.264, 81.0],
  ["M9", 94.464, 69.0], ["M9", 94.464, 72.0], ["M9", 94.464, 75.0], ["M9", 94.464, 78.0], ["M9", 94.464, 81.0],
  ["M9", 137.664, 69.0], ["M9", 137.664, 72.0], ["M9", 137.664, 75.0], ["M9", 137.664, 78.0], ["M9", 137.664, 81.0],
  ["M9", 180.864, 69.0], ["M9", 180.864, 72.0], ["M9", 180.864, 75.0], ["M9", 180.864, 78.0], ["M9", 180.864, 81.0],
  ["M9", 224.064, 69.0], ["M9", 224.064, 72.0], ["M9", 224.064, 75.0], ["M9", 224.064, 78.0], ["M9", 224.064, 81.0],
  ["M9", 267.264, 69.0], ["M9", 267.264, 72.0], ["M9", 267.264, 75.0], ["M9", 267.264, 78.0], ["M9", 267.264, 81.0],
  ["M9", 310.464, 69.0], ["M9", 310.464, 72.0], ["M9", 310.464, 75.0], ["M9", 310.464, 78.0], ["M9", 310.464, 81.0],
  ["M9", 353.664, 69.0], ["M9", 353.664, 72.0], ["M9", 353.664, 75.0], ["M9", 353.664, 78.0], ["M9", 353.664, 81.0],
  ["M9", 396.864, 69.0], ["M9", 396.864, 72.0], ["M9", 396.864, 75.0], ["M9", 396.864, 78.0], ["M9", 396.864, 81.0],
  ["M9", 440.064, 69.0], ["M9", 440.064, 72.0], ["M9", 440.064, 75.0], ["M9", 440.064, 78.0], ["M9", 440.064, 81.0],
  ["M9", 483.264, 69.0], ["M9", 483.264, 72.0], ["M9", 483.264, 75.0], ["M9", 483.264, 78.0], ["M9", 483.264, 81.0],
  ["M9", 8.064, 119.0], ["M9", 8.064, 122.0], ["M9", 8.064, 125.0], ["M9", 8.064, 128.0], ["M9", 8.064, 131.0],
  ["M9", 51.264, 119.0], ["M9", 51.264, 122.0], ["M9", 51.264, 125.0], ["M9", 51.264, 128.0], ["M9", 51.264, 131.0],
  ["M9", 94.464, 119.0], ["M9", 94.464, 122.0], ["M9", 94.464, 125.0], ["M9", 94.464, 128.0], ["M9", 94.464, 131.0],
  ["M9", 137.664, 119.0], ["M9", 137.664, 122.0], ["M9", 137.664, 125.0], ["M9", 137.664, 128.0], ["M9", 137.664, 131.0],
  ["M9", 180.864, 119.0], ["M9", 180.864, 122.0], ["M9", 180.864, 125.0], ["M9", 180.864, 128.0], ["M9", 180.864, 131.0],
  ["M9", 224.064, 119.0], ["M9", 224.064, 122.0], ["M9", 224.064, 125.0], ["M9", 224.064, 128.0], ["M9", 224.064, 131.0],
  ["M9", 267.264, 119.0], ["M9", 267.264, 122.0], ["M9", 267.264, 125.0], ["M9", 267.264, 128.0], ["M9", 267.264, 131.0],
  ["M9", 310.464, 119.0], ["M9", 310.464, 122.0], ["M9", 310.464, 125.0], ["M9", 310.464, 128.0], ["M9", 310.464, 131.0],
  ["M9", 353.664, 119.0], ["M9", 353.664, 122.0], ["M9", 353.664, 125.0], ["M9", 353.664, 128.0], ["M9", 353.664, 131.0],
  ["M9", 396.864, 119.0], ["M9", 396.864, 122.0], ["M9", 396.864, 125.0], ["M9", 396.864, 128.0], ["M9", 396.864, 131.0],
  ["M9", 440.064, 119.0], ["M9", 440.064, 122.0], ["M9", 440.064, 125.0], ["M9", 440.064, 128.0], ["M9", 440.064, 131.0],
  ["M9", 483.264, 119.0], ["M9", 483.264, 122.0], ["M9", 483.264, 125.0], ["M9", 483.264, 128.0], ["M9", 483.264, 131.0],
  ["M9", 8.064, 169.0], ["M9", 8.064, 172.0], ["M9", 8.064, 175.0], ["M9", 8.064, 178.0], ["M9", 8.064, 181.0],
  ["M9", 51.264, 169.0], ["M9", 51.264, 172.0], ["M9", 51.264, 175.0], ["M9", 51.264, 178.0], ["M9", 51.264, 181.0],
  ["M9", 94.464, 169.0], ["M9", 94.464, 172.0], ["M9", 94.464, 175.0], ["M9", 94.464, 178.0], ["M9", 94.464, 181.0],
  ["M9", 137.664, 169.0], ["M9", 137.664, 172.0], ["M9", 137.664, 175.0], ["M9", 137.664, 178.0], ["M9", 137.664, 181.0],
  ["M9", 180.864, 169.0], ["M9", 180.864, 172.0], ["M9", 180.864, 175.0], ["M9", 180.864, 178.0], ["M9", 180.864, 181.0],
  ["M9", 224.064, 169.0], ["M9", 224.064, 172.0], ["M9", 224.064, 175.0], ["M9", 224.064, 178.0], ["M9", 224.064, 181.0],
  ["M9", 267.264, 169.0], ["M9", 267.264, 172.0], ["M9", 267.264, 175.0], ["M9", 267.264, 178.0], ["M9", 267.264, 181.0],
  ["M9", 310.464, 169.0], ["M9", 310.464, 172.0], ["M9", 310.464, 175.0], ["M9", 310.464, 178.0], ["M9", 310.464, 181.0],
  ["M9", 353.664, 169.0], ["M9", 353.664, 172.0], ["M9", 353.664, 175.0], ["M9", 353.664, 178.0], ["M9", 353.664, 181.0],
  ["M9", 396.864, 169.0], ["M9", 396.864, 172.0], ["M9", 396.864, 175.0], ["M9", 396.864, 178.0], ["M9", 396.864, 181.0],
  ["M9", 440.064, 169.0], ["M9", 440.064, 172.0], ["M9", 440.064, 175.0], ["M9", 440.064, 178.0], ["M9", 440.064, 181.0],
  ["M9", 483.264, 169.0], ["M9", 483.264, 172.0], ["M9", 483.264, 175.0], ["M9", 483.264, 178.0], ["M9", 483.264, 181.0],
  ["M9", 8.064, 219.0], ["M9", 8.064, 222.0], ["M9", 8.064, 225.0], ["M9", 8.064, 228.0], ["M9", 8.064, 231.0],
  ["M9", 51.264, 219.0], ["M9", 51.264, 222.0], ["M9", 51.264, 225.0], ["M9", 51.264, 228.0], ["M9", 51.264, 231.0],
  ["M9", 94.464, 219.0], ["M9", 94.464, 222.0], ["M9", 94.464, 225.0], ["M9", 94.464, 228.0], ["M9", 94.464, 231.0],
  ["M9", 137.664, 219.0], ["M9", 137.664, 222.0], ["M9", 137.664, 225.0], ["M9", 137.664, 228.0], ["M9", 137.664, 231.0],
  ["M9", 180.864, 219.0], ["M9", 180.864, 222.0], ["M9", 180.864, 225.0], ["M9", 180.864, 228.0], ["M9", 180.864, 231.0],
  ["M9", 224.064, 219.0], ["M9", 224.064, 222.0], ["M9", 224.064, 225.0], ["M9", 224.064, 228.0], ["M9", 224.064, 231.0],
  ["M9", 267.264, 219.0], ["M9", 267.264, 222.0], ["M9", 267.264, 225.0], ["M9", 267.264, 228.0], ["M9", 267.264, 231.0],
  ["M9", 310.464, 219.0], ["M9", 310.464, 222.0], ["M9", 310.464, 225.0], ["M9", 310.464, 228.0], ["M9", 310.464, 231.0],
  ["M9", 353.664, 219.0], ["M9", 353.664, 222.0], ["M9", 353.664, 225.0], ["M9", 353.664, 228.0], ["M9", 353.664, 231.0],
  ["M9", 396.864, 219.0], ["M9", 396.864, 222.0], ["M9", 396.864, 225.0], ["M9", 396.864, 228.0], ["M9", 396.864, 231.0],
  ["M9", 440.064, 219.0], ["M9", 440.064, 222.0], ["M9", 440.064, 225.0], ["M9", 440.064, 228.0], ["M9", 440.064, 231.0],
  ["M9", 483.264, 219.0], ["M9", 483.264, 222.0], ["M9", 483.264, 225.0], ["M9", 483.264, 228.0], ["M9", 483.264, 231.0]
]
sources.VSS = [
  ["M9", 26.464, 44.0], ["M9", 26.464, 47.0], ["M9", 26.464, 50.0], ["M9", 26.464, 53.0], ["M9", 26.464, 56.0],
  ["M9", 69.664, 44.0], ["M9", 69.664, 47.0], ["M9", 69.664, 50.0], ["M9", 69.664, 53.0], ["M9", 69.664, 56.0],
  ["M9", 112.864, 44.0], ["M9", 112.864, 47.0], ["M9", 112.864, 50.0], ["M9", 112.864, 53.0], ["M9", 112.864, 56.0],
  ["M9", 156.064, 44.0], ["M9", 156.064, 47.0], ["M9", 156.064, 50.0], ["M9", 156.064, 53.0], ["M9", 156.064, 56.0],
  ["M9", 199.264, 44.0], ["M9", 199.264, 47.0], ["M9", 199.264, 50.0], ["M9", 199.264, 53.0], ["M9", 199.264, 56.0],
  ["M9", 242.464, 44.0], ["M9", 242.464, 47.0], ["M9", 242.464, 50.0], ["M9", 242.464, 53.0], ["M9", 242.464, 56.0],
  ["M9", 285.664, 44.0], ["M9", 285.664, 47.0], ["M9", 285.664, 50.0], ["M9", 285.664, 53.0], ["M9", 285.664, 56.0],
  ["M9", 328.864, 44.0], ["M9", 328.864, 47.0], ["M9", 328.864, 50.0], ["M9", 328.864, 53.0], ["M9", 328.864, 56.0],
  ["M9", 372.064, 44.0], ["M9", 372.064, 47.0], ["M9", 372.064, 50.0], ["M9", 372.064, 53.0], ["M9", 372.064, 56.0],
  ["M9", 415.264, 44.0], ["M9", 415.264, 47.0], ["M9", 415.264, 50.0], ["M9", 415.264, 53.0], ["M9", 415.264, 56.0],
  ["M9", 458.464, 44.0], ["M9", 458.464, 47.0], ["M9", 458.464, 50.0], ["M9", 458.464, 53.0], ["M9", 458.464, 56.0],
  ["M9", 501.664, 44.0], ["M9", 501.664, 47.0], ["M9", 501.664, 50.0], ["M9", 501.664, 53.0], ["M9", 501.664, 56.0],
  ["M9", 26.464, 94.0], ["M9", 26.464, 97.0], ["M9", 26.464, 100.0], ["M9", 26.464, 103.0], ["M9", 26.464, 106.0],
  ["M9", 69.664, 94.0], ["M9", 69.664, 97.0], ["M9", 69.664, 100.0], ["M9", 69.664, 103.0], ["M9", 69.664, 106.0],
  ["M9", 112.864, 94.0], ["M9", 112.864, 97.0], ["M9", 112.864, 100.0], ["M9", 112.864, 103.0], ["M9", 112.864, 106.0],
  ["M9", 156.064, 94.0], ["M9", 156.064, 97.0], ["M9", 156.064, 100.0], ["M9", 156.064, 103.0], ["M9", 156.064, 106.0],
  ["M9", 199.264, 94.0], ["M9", 199.264, 97.0], ["M9", 199.264, 100.0], ["M9", 199.264, 103.0], ["M9", 199.264, 106.0],
  ["M9", 242.464, 94.0], ["M9", 242.464, 97.0], ["M9", 242.464, 100.0], ["M9", 242.464, 103.0], ["M9", 242.464, 106.0],
  ["M9", 285.664, 94.0], ["M9", 285.664, 97.0], ["M9", 285.664, 100.0], ["M9", 285.664, 103.0], ["M9", 285.664, 106.0],
  ["M9", 328.864, 94.0], ["M9", 328.864, 97.0], ["M9", 328.864, 100.0], ["M9", 328.864, 103.0], ["M9", 328.864, 106.0],
  ["M9", 372.064, 94.0], ["M9", 372.064, 97.0], ["M9", 372.064, 100.0], ["M9", 372.064, 103.0], ["M9", 372.064, 106.0],
  ["M9", 415.264, 94.0], ["M9", 415.264, 97.0], ["M9", 415.264, 100.0], ["M9", 415.264, 103.0], ["M9", 415.264, 106.0],
  ["M9", 458.464, 94.0], ["M9", 458.464, 97.0], ["M9", 458.464, 100.0], ["M9", 458.464, 103.0], ["M9", 458.464, 106.0],
  ["M9", 501.664, 94.0], ["M9", 501.664, 97.0], ["M9", 501.664, 100.0], ["M9", 501.664, 103.0], ["M9", 501.664, 106.0],
  ["M9", 26.464, 144.0], ["M9", 26.464, 147.0], ["M9", 26.464, 150.0], ["M9", 26.464, 153.0], ["M9", 26.464, 156.0],
  ["M9", 69.664, 144.0], ["M9", 69.664, 147.0], ["M9", 69.664, 150.0], ["M9", 69.664, 153.0], ["M9", 69.664, 156.0],
  ["M9", 112.864, 144.0], ["M9", 112.864, 147.0], ["M9", 112.864, 150.0], ["M9", 112.864, 153.0], ["M9", 112.864, 156.0],
  ["M9", 156.064, 144.0], ["M9", 156.064, 147.0], ["M9", 156.064, 150.0], ["M9", 156.064, 153.0], ["M9", 156.064, 156.0],
  ["M9", 199.264, 144.0], ["M9", 199.264, 147.0], ["M9", 199.264, 150.0], ["M9", 199.264, 153.0], ["M9", 199.264, 156.0],
  ["M9", 242.464, 144.0], ["M9", 242.464, 147.0], ["M9", 242.464, 150.0], ["M9", 242.464, 153.0], ["M9", 242.464, 156.0],
  ["M9", 285.664, 144.0], ["M9", 285.664, 147.0], ["M9", 285.664, 150.0], ["M9", 285.664, 153.0], ["M9", 285.664, 156.0],
  ["M9", 328.864, 144.0], ["M9", 328.864, 147.0], ["M9", 328.864, 150.0], ["M9", 328.864, 153.0], ["M9", 328.864, 156.0],
  ["M9", 372.064, 144.0], ["M9", 372.064, 147.0], ["M9", 372.064, 150.0], ["M9", 372.064, 153.0], ["M9", 372.064, 156.0],
  ["M9", 415.264, 144.0], ["M9", 415.264, 147.0], ["M9", 415.264, 150.0], ["M9", 415.264, 153.0], ["M9", 415.264, 156.0],
  ["M9", 458.464, 144.0], ["M9", 458.464, 147.0], ["M9", 458.464, 150.0], ["M9", 458.464, 153.0], ["M9", 458.464, 156.0],
  ["M9", 501.664, 144.0], ["M9", 501.664, 147.0], ["M9", 501.664, 150.0], ["M9", 501.664, 153.0], ["M9", 501.664, 156.0],
  ["M9", 26.464, 194.0], ["M9", 26.464, 197.0], ["M9", 26.464, 200.0], ["M9", 26.464, 203.0], ["M9", 26.464, 206.0],
  ["M9", 69.664, 194.0], ["M9", 69.664, 197.0], ["M9", 69.664, 200.0], ["M9", 69.664, 203.0], ["M9", 69.664, 206.0],
  ["M9", 112.864, 194.0], ["M9", 112.864, 197.0], ["M9", 112.864, 200.0], ["M9", 112.864, 203.0], ["M9", 112.864, 206.0],
  ["M9", 156.064, 194.0], ["M9", 156.064, 197.0], ["M9", 156.064, 200.0], ["M9", 156.064, 203.0], ["M9", 156.064, 206.0],
  ["M9", 199.264, 194.0], ["M9", 199.264, 197.0], ["M9", 199.264, 200.0], ["M9", 199.264, 203.0], ["M9", 199.264, 206.0],
  ["M9", 242.464, 194.0], ["M9", 242.464, 197.0], ["M9", 242.464, 200.0], ["M9", 242.464, 203.0], ["M9", 242.464, 206.0],
  ["M9", 285.664, 194.0], ["M9", 285.664, 197.0], ["M9", 285.664, 200.0], ["M9", 285.664, 203.0], ["M9", 285.664, 206.0],
  ["M9", 328.864, 194.0], ["M9", 328.864, 197.0], ["M9", 328.864, 200.0], ["M9", 328.864, 203.0], ["M9", 328.864, 206.0],
  ["M9", 372.064, 194.0], ["M9", 372.064, 197.0], ["M9", 372.064, 200.0], ["M9", 372.064, 203.0], ["M9", 372.064, 206.0],
  ["M9", 415.264, 194.0], ["M9", 415.264, 197.0], ["M9", 415.264, 200.0], ["M9", 415.264, 203.0], ["M9", 415.264, 206.0],
  ["M9", 458.464, 194.0], ["M9", 458.464, 197.0], ["M9", 458.464, 200.0], ["M9", 458.464, 203.0], ["M9", 458.464, 206.0],
  ["M9", 501.664, 194.0], ["M9", 501.664, 197.0], ["M9", 501.664, 200.0], ["M9", 501.664, 203.0], ["M9", 501.664, 206.0]
]
