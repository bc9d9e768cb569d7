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

# Results of the top flow
[files]
synth = "$top/synth/scrx.v"
def = "$top/final/scrx.def"
gds = "$top/final/scrx.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/scrx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scrx_shift.sdc"]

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

# Port cases beyond the design's twelve runs: a lane whose writes meet the
# reference's read, and every lane one clk_h cycle later, so that each
# lane's delay through the buffer takes both parities; an access taken
# again after a short rst_n; the clk_reg side across a scan exit and at
# power-up; the divided-clock phase outputs; and a SLIP_CNT read cut by
# rst_reg_n after the DSP side has acknowledged it
[[extra_bench]]
top = "scrx_tb"
files = ["model/scrx_arith_pkg.sv", "model/scrx_lane_model_pkg.sv", "model/scrx_top_model_pkg.sv",
         "tb/scrx_channel_pkg.sv", "tb/scrx_output_checker_pkg.sv", "tb/scrx_combiner_checker_pkg.sv",
         "tb/scrx_reg_master.sv", "tb/scrx_tb.sv"]
plusargs = ["+test=frame_phase", "+test=frame_phase_late", "+test=reset_retake", "+test=scan_exit_port",
            "+test=divided_phase", "+test=reset_cut_read"]

# Status and event counts across rst_n in mid-traffic, with the lanes
# slipping at every pilot
[[extra_bench]]
top = "scrx_survivor_tb"
files = ["model/scrx_arith_pkg.sv", "model/scrx_top_model_pkg.sv", "tb/scrx_channel_pkg.sv",
         "tb/scrx_reg_master.sv", "tests/scrx_survivor_tb.sv"]
plusargs = ["+test=stale_slips"]

# Register port crossings between clk_reg and clk_q. The register port's
# inputs are timed against clk_reg and are no crossing.
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.acknowledge", "u_register_port.busy"]
reason = "acknowledge of each tag and busy into clk_reg through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request"]
gated_by = ["u_clock_generator.u_clock_cell_top.rst_q_n"]
reason = "request level of each tag into clk_q through two-flop synchronizers, cleared by the clk_q domain reset"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.request_address", "u_register_port.request_wdata", "u_register_port.request_write"]
reason = "address, data and direction loaded on the clk_reg edge that raises a request level, held under that level, and read by clk_q only on the edge that takes the level from its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.read_data"]
reason = "read data held under the acknowledge and taken by clk_reg once the synchronized acknowledge is seen"

# Scan
[[crossing]]
scheme = "other"
from = ["scan_in"]
reason = "scan inputs, which the constraints of the functional mode leave untimed: scan_en holds them off every flop there, and shift mode times them against clk_core"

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
name = "phase_*"
output_ns = [0.0, 0.4]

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

# scan_en is left free in shift mode, so that capture paths are timed
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 4.0]

# Power: the bumps of the integration notes, section 8.1, each fed as five
# points along the M9 strap under its 16 um pad. The sources are written by
# scripts/bump_sources.tcl from the top's final DEF.
[power]
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeram7_256x32 = 0.5
sources.VDD = [
  ["M9", 8.064, 29.0], ["M9", 8.064, 32.0], ["M9", 8.064, 35.0], ["M9", 8.064, 38.0], ["M9", 8.064, 41.0],
  ["M9", 51.264, 29.0], ["M9", 51.264, 32.0], ["M9", 51.264, 35.0], ["M9", 51.264, 38.0], ["M9", 51.264, 41.0],
  ["M9", 94.464, 29.0], ["M9", 94.464, 32.0], ["M9", 94.464, 35.0], ["M9", 94.464, 38.0], ["M9", 94.464, 41.0],
  ["M9", 137.664, 29.0], ["M9", 137.664, 32.0], ["M9", 137.664, 35.0], ["M9", 137.664, 38.0], ["M9", 137.664, 41.0],
  ["M9", 180.864, 29.0], ["M9", 180.864, 32.0], ["M9", 180.864, 35.0], ["M9", 180.864, 38.0], ["M9", 180.864, 41.0],
  ["M9", 224.064, 29.0], ["M9", 224.064, 32.0], ["M9", 224.064, 35.0], ["M9", 224.064, 38.0], ["M9", 224.064, 41.0],
  ["M9", 267.264, 29.0], ["M9", 267.264, 32.0], ["M9", 267.264, 35.0], ["M9", 267.264, 38.0], ["M9", 267.264, 41.0],
  ["M9", 310.464, 29.0], ["M9", 310.464, 32.0], ["M9", 310.464, 35.0], ["M9", 310.464, 38.0], ["M9", 310.464, 41.0],
  ["M9", 353.664, 29.0], ["M9", 353.664, 32.0], ["M9", 353.664, 35.0], ["M9", 353.664, 38.0], ["M9", 353.664, 41.0],
  ["M9", 396.864, 29.0], ["M9", 396.864, 32.0], ["M9", 396.864, 35.0], ["M9", 396.864, 38.0], ["M9", 396.864, 41.0],
  ["M9", 440.064, 29.0], ["M9", 440.064, 32.0], ["M9", 440.064, 35.0], ["M9", 440.064, 38.0], ["M9", 440.064, 41.0],
  ["M9", 461.664, 29.0], ["M9", 461.664, 32.0], ["M9", 461.664, 35.0], ["M9", 461.664, 38.0], ["M9", 461.664, 41.0],
  ["M9", 8.064, 79.0], ["M9", 8.064, 82.0], ["M9", 8.064, 85.0], ["M9", 8.064, 88.0], ["M9", 8.064, 91.0],
  ["M9", 51.264, 79.0], ["M9", 51.264, 82.0], ["M9", 51.264, 85.0], ["M9", 51.264, 88.0], ["M9", 51.264, 91.0],
  ["M9", 94.464, 79.0], ["M9", 94.464, 82.0], ["M9", 94.464, 85.0], ["M9", 94.464, 88.0], ["M9", 94.464, 91.0],
  ["M9", 137.664, 79.0], ["M9", 137.664, 82.0], ["M9", 137.664, 85.0], ["M9", 137.664, 88.0], ["M9", 137.664, 91.0],
  ["M9", 180.864, 79.0], ["M9", 180.864, 82.0], ["M9", 180.864, 85.0], ["M9", 180.864, 88.0], ["M9", 180.864, 91.0],
  ["M9", 224.064, 79.0], ["M9", 224.064, 82.0], ["M9", 224.064, 85.0], ["M9", 224.064, 88.0], ["M9", 224.064, 91.0],
  ["M9", 267.264, 79.0], ["M9", 267.264, 82.0], ["M9", 267.264, 85.0], ["M9", 267.264, 88.0], ["M9", 267.264, 91.0],
  ["M9", 310.464, 79.0], ["M9", 310.464, 82.0], ["M9", 310.464, 85.0], ["M9", 310.464, 88.0], ["M9", 310.464, 91.0],
  ["M9", 353.664, 79.0], ["M9", 353.664, 82.0], ["M9", 353.664, 85.0], ["M9", 353.664, 88.0], ["M9", 353.664, 91.0],
  ["M9", 396.864, 79.0], ["M9", 396.864, 82.0], ["M9", 396.864, 85.0], ["M9", 396.864, 88.0], ["M9", 396.864, 91.0],
  ["M9", 440.064, 79.0], ["M9", 440.064, 82.0], ["M9", 440.064, 85.0], ["M9", 440.064, 88.0], ["M9", 440.064, 91.0],
  ["M9", 461.664, 79.0], ["M9", 461.664, 82.0], ["M9", 461.664, 85.0], ["M9", 461.664, 88.0], ["M9", 461.664, 91.0],
  ["M9", 8.064, 129.0], ["M9", 8.064, 132.0], ["M9", 8.064, 135.0], ["M9", 8.064, 138.0], ["M9", 8.064, 141.0],
  ["M9", 51.264, 129.0], ["M9", 51.264, 132.0], ["M9", 51.264, 135.0], ["M9", 51.264, 138.0], ["M9", 51.264, 141.0],
  ["M9", 94.464, 129.0], ["M9", 94.464, 132.0], ["M9", 94.464, 135.0], ["M9", 94.464, 138.0], ["M9", 94.464, 141.0],
  ["M9", 137.664, 129.0], ["M9", 137.664, 132.0], ["M9", 137.664, 135.0], ["M9", 137.664, 138.0], ["M9", 137.664, 141.0],
  ["M9", 180.864, 129.0], ["M9", 180.864, 132.0], ["M9", 180.864, 135.0], ["M9", 180.864, 138.0], ["M9", 180.864, 141.0],
  ["M9", 224.064, 129.0], ["M9", 224.064, 132.0], ["M9", 224.064, 135.0], ["M9", 224.064, 138.0], ["M9", 224.064, 141.0],
  ["M9", 267.264, 129.0], ["M9", 267.264, 132.0], ["M9", 267.264, 135.0], ["M9", 267.264, 138.0], ["M9", 267.264, 141.0],
  ["M9", 310.464, 129.0], ["M9", 310.464, 132.0], ["M9", 310.464, 135.0], ["M9", 310.464, 138.0], ["M9", 310.464, 141.0],
  ["M9", 353.664, 129.0], ["M9", 353.664, 132.0], ["M9", 353.664, 135.0], ["M9", 353.664, 138.0], ["M9", 353.664, 141.0],
  ["M9", 396.864, 129.0], ["M9", 396.864, 132.0], ["M9", 396.864, 135.0], ["M9", 396.864, 138.0], ["M9", 396.864, 141.0],
  ["M9", 440.064, 129.0], ["M9", 440.064, 132.0], ["M9", 440.064, 135.0], ["M9", 440.064, 138.0], ["M9", 440.064, 141.0],
  ["M9", 461.664, 129.0], ["M9", 461.664, 132.0], ["M9", 461.664, 135.0], ["M9", 461.664, 138.0], ["M9", 461.664, 141.0],
  ["M9", 8.064, 179.0], ["M9", 8.064, 182.0], ["M9", 8.064, 185.0], ["M9", 8.064, 188.0], ["M9", 8.064, 191.0],
  ["M9", 51.264, 179.0], ["M9", 51.264, 182.0], ["M9", 51.264, 185.0], ["M9", 51.264, 188.0], ["M9", 51.264, 191.0],
  ["M9", 94.464, 179.0], ["M9", 94.464, 182.0], ["M9", 94.464, 185.0], ["M9", 94.464, 188.0], ["M9", 94.464, 191.0],
  ["M9", 137.664, 179.0], ["M9", 137.664, 182.0], ["M9", 137.664, 185.0], ["M9", 137.664, 188.0], ["M9", 137.664, 191.0],
  ["M9", 180.864, 179.0], ["M9", 180.864, 182.0], ["M9", 180.864, 185.0], ["M9", 180.864, 188.0], ["M9", 180.864, 191.0],
  ["M9", 224.064, 179.0], ["M9", 224.064, 182.0], ["M9", 224.064, 185.0], ["M9", 224.064, 188.0], ["M9", 224.064, 191.0],
  ["M9", 267.264, 179.0], ["M9", 267.264, 182.0], ["M9", 267.264, 185.0], ["M9", 267.264, 188.0], ["M9", 267.264, 191.0],
  ["M9", 310.464, 179.0], ["M9", 310.464, 182.0], ["M9", 310.464, 185.0], ["M9", 310.464, 188.0], ["M9", 310.464, 191.0],
  ["M9", 353.664, 179.0], ["M9", 353.664, 182.0], ["M9", 353.664, 185.0], ["M9", 353.664, 188.0], ["M9", 353.664, 191.0],
  ["M9", 396.864, 179.0], ["M9", 396.864, 182.0], ["M9", 396.864, 185.0], ["M9", 396.864, 188.0], ["M9", 396.864, 191.0],
  ["M9", 440.064, 179.0], ["M9", 440.064, 182.0], ["M9", 440.064, 185.0], ["M9", 440.064, 188.0], ["M9", 440.064, 191.0],
  ["M9", 461.664, 179.0], ["M9", 461.664, 182.0], ["M9", 461.664, 185.0], ["M9", 461.664, 188.0], ["M9", 461.664, 191.0]
]
sources.VSS = [
  ["M9", 4.864, 4.0], ["M9", 4.864, 7.0], ["M9", 4.864, 10.0], ["M9", 4.864, 13.0], ["M9", 4.864, 16.0],
  ["M9", 26.464, 4.0], ["M9", 26.464, 7.0], ["M9", 26.464, 10.0], ["M9", 26.464, 13.0], ["M9", 26.464, 16.0],
  ["M9", 69.664, 4.0], ["M9", 69.664, 7.0], ["M9", 69.664, 10.0], ["M9", 69.664, 13.0], ["M9", 69.664, 16.0],
  ["M9", 112.864, 4.0], ["M9", 112.864, 7.0], ["M9", 112.864, 10.0], ["M9", 112.864, 13.0], ["M9", 112.864, 16.0],
  ["M9", 156.064, 4.0], ["M9", 156.064, 7.0], ["M9", 156.064, 10.0], ["M9", 156.064, 13.0], ["M9", 156.064, 16.0],
  ["M9", 199.264, 4.0], ["M9", 199.264, 7.0], ["M9", 199.264, 10.0], ["M9", 199.264, 13.0], ["M9", 199.264, 16.0],
  ["M9", 242.464, 4.0], ["M9", 242.464, 7.0], ["M9", 242.464, 10.0], ["M9", 242.464, 13.0], ["M9", 242.464, 16.0],
  ["M9", 285.664, 4.0], ["M9", 285.664, 7.0], ["M9", 285.664, 10.0], ["M9", 285.664, 13.0], ["M9", 285.664, 16.0],
  ["M9", 328.864, 4.0], ["M9", 328.864, 7.0], ["M9", 328.864, 10.0], ["M9", 328.864, 13.0], ["M9", 328.864, 16.0],
  ["M9", 372.064, 4.0], ["M9", 372.064, 7.0], ["M9", 372.064, 10.0], ["M9", 372.064, 13.0], ["M9", 372.064, 16.0],
  ["M9", 415.264, 4.0], ["M9", 415.264, 7.0], ["M9", 415.264, 10.0], ["M9", 415.264, 13.0], ["M9", 415.264, 16.0],
  ["M9", 458.464, 4.0], ["M9", 458.464, 7.0], ["M9", 458.464, 10.0], ["M9", 458.464, 13.0], ["M9", 458.464, 16.0],
  ["M9", 4.864, 54.0], ["M9", 4.864, 57.0], ["M9", 4.864, 60.0], ["M9", 4.864, 63.0], ["M9", 4.864, 66.0],
  ["M9", 26.464, 54.0], ["M9", 26.464, 57.0], ["M9", 26.464, 60.0], ["M9", 26.464, 63.0], ["M9", 26.464, 66.0],
  ["M9", 69.664, 54.0], ["M9", 69.664, 57.0], ["M9", 69.664, 60.0], ["M9", 69.664, 63.0], ["M9", 69.664, 66.0],
  ["M9", 112.864, 54.0], ["M9", 112.864, 57.0], ["M9", 112.864, 60.0], ["M9", 112.864, 63.0], ["M9", 112.864, 66.0],
  ["M9", 156.064, 54.0], ["M9", 156.064, 57.0], ["M9", 156.064, 60.0], ["M9", 156.064, 63.0], ["M9", 156.064, 66.0],
  ["M9", 199.264, 54.0], ["M9", 199.264, 57.0], ["M9", 199.264, 60.0], ["M9", 199.264, 63.0], ["M9", 199.264, 66.0],
  ["M9", 242.464, 54.0], ["M9", 242.464, 57.0], ["M9", 242.464, 60.0], ["M9", 242.464, 63.0], ["M9", 242.464, 66.0],
  ["M9", 285.664, 54.0], ["M9", 285.664, 57.0], ["M9", 285.664, 60.0], ["M9", 285.664, 63.0], ["M9", 285.664, 66.0],
  ["M9", 328.864, 54.0], ["M9", 328.864, 57.0], ["M9", 328.864, 60.0], ["M9", 328.864, 63.0], ["M9", 328.864, 66.0],
  ["M9", 372.064, 54.0], ["M9", 372.064, 57.0], ["M9", 372.064, 60.0], ["M9", 372.064, 63.0], ["M9", 372.064, 66.0],
  ["M9", 415.264, 54.0], ["M9", 415.264, 57.0], ["M9", 415.264, 60.0], ["M9", 415.264, 63.0], ["M9", 415.264, 66.0],
  ["M9", 458.464, 54.0], ["M9", 458.464, 57.0], ["M9", 458.464, 60.0], ["M9", 458.464, 63.0], ["M9", 458.464, 66.0],
  ["M9", 4.864, 104.0], ["M9", 4.864, 107.0], ["M9", 4.864, 110.0], ["M9", 4.864, 113.0], ["M9", 4.864, 116.0],
  ["M9", 26.464, 104.0], ["M9", 26.464, 107.0], ["M9", 26.464, 110.0], ["M9", 26.464, 113.0], ["M9", 26.464, 116.0],
  ["M9", 69.664, 104.0], ["M9", 69.664, 107.0], ["M9", 69.664, 110.0], ["M9", 69.664, 113.0], ["M9", 69.664, 116.0],
  ["M9", 112.864, 104.0], ["M9", 112.864, 107.0], ["M9", 112.864, 110.0], ["M9", 112.864, 113.0], ["M9", 112.864, 116.0],
  ["M9", 156.064, 104.0], ["M9", 156.064, 107.0], ["M9", 156.064, 110.0], ["M9", 156.064, 113.0], ["M9", 156.064, 116.0],
  ["M9", 199.264, 104.0], ["M9", 199.264, 107.0], ["M9", 199.264, 110.0], ["M9", 199.264, 113.0], ["M9", 199.264, 116.0],
  ["M9", 242.464, 104.0], ["M9", 242.464, 107.0], ["M9", 242.464, 110.0], ["M9", 242.464, 113.0], ["M9", 242.464, 116.0],
  ["M9", 285.664, 104.0], ["M9", 285.664, 107.0], ["M9", 285.664, 110.0], ["M9", 285.664, 113.0], ["M9", 285.664, 116.0],
  ["M9", 328.864, 104.0], ["M9", 328.864, 107.0], ["M9", 328.864, 110.0], ["M9", 328.864, 113.0], ["M9", 328.864, 116.0],
  ["M9", 372.064, 104.0], ["M9", 372.064, 107.0], ["M9", 372.064, 110.0], ["M9", 372.064, 113.0], ["M9", 372.064, 116.0],
  ["M9", 415.264, 104.0], ["M9", 415.264, 107.0], ["M9", 415.264, 110.0], ["M9", 415.264, 113.0], ["M9", 415.264, 116.0],
  ["M9", 458.464, 104.0], ["M9", 458.464, 107.0], ["M9", 458.464, 110.0], ["M9", 458.464, 113.0], ["M9", 458.464, 116.0],
  ["M9", 4.864, 154.0], ["M9", 4.864, 157.0], ["M9", 4.864, 160.0], ["M9", 4.864, 163.0], ["M9", 4.864, 166.0],
  ["M9", 26.464, 154.0], ["M9", 26.464, 157.0], ["M9", 26.464, 160.0], ["M9", 26.464, 163.0], ["M9", 26.464, 166.0],
  ["M9", 69.664, 154.0], ["M9", 69.664, 157.0], ["M9", 69.664, 160.0], ["M9", 69.664, 163.0], ["M9", 69.664, 166.0],
  ["M9", 112.864, 154.0], ["M9", 112.864, 157.0], ["M9", 112.864, 160.0], ["M9", 112.864, 163.0], ["M9", 112.864, 166.0],
  ["M9", 156.064, 154.0], ["M9", 156.064, 157.0], ["M9", 156.064, 160.0], ["M9", 156.064, 163.0], ["M9", 156.064, 166.0],
  ["M9", 199.264, 154.0], ["M9", 199.264, 157.0], ["M9", 199.264, 160.0], ["M9", 199.264, 163.0], ["M9", 199.264, 166.0],
  ["M9", 242.464, 154.0], ["M9", 242.464, 157.0], ["M9", 242.464, 160.0], ["M9", 242.464, 163.0], ["M9", 242.464, 166.0],
  ["M9", 285.664, 154.0], ["M9", 285.664, 157.0], ["M9", 285.664, 160.0], ["M9", 285.664, 163.0], ["M9", 285.664, 166.0],
  ["M9", 328.864, 154.0], ["M9", 328.864, 157.0], ["M9", 328.864, 160.0], ["M9", 328.864, 163.0], ["M9", 328.864, 166.0],
  ["M9", 372.064, 154.0], ["M9", 372.064, 157.0], ["M9", 372.064, 160.0], ["M9", 372.064, 163.0], ["M9", 372.064, 166.0],
  ["M9", 415.264, 154.0], ["M9", 415.264, 157.0], ["M9", 415.264, 160.0], ["M9", 415.264, 163.0], ["M9", 415.264, 166.0],
  ["M9", 458.464, 154.0], ["M9", 458.464, 157.0], ["M9", 458.464, 160.0], ["M9", 458.464, 163.0], ["M9", 458.464, 166.0],
  ["M9", 4.864, 204.0], ["M9", 4.864, 207.0], ["M9", 4.864, 210.0], ["M9", 4.864, 213.0], ["M9", 4.864, 216.0],
  ["M9", 26.464, 204.0], ["M9", 26.464, 207.0], ["M9", 26.464, 210.0], ["M9", 26.464, 213.0], ["M9", 26.464, 216.0],
  ["M9", 69.664, 204.0], ["M9", 69.664, 207.0], ["M9", 69.664, 210.0], ["M9", 69.664, 213.0], ["M9", 69.664, 216.0],
  ["M9", 112.864, 204.0], ["M9", 112.864, 207.0], ["M9", 112.864, 210.0], ["M9", 112.864, 213.0], ["M9", 112.864, 216.0],
  ["M9", 156.064, 204.0], ["M9", 156.064, 207.0], ["M9", 156.064, 210.0], ["M9", 156.064, 213.0], ["M9", 156.064, 216.0],
  ["M9", 199.264, 204.0], ["M9", 199.264, 207.0], ["M9", 199.264, 210.0], ["M9", 199.264, 213.0], ["M9", 199.264, 216.0],
  ["M9", 242.464, 204.0], ["M9", 242.464, 207.0], ["M9", 242.464, 210.0], ["M9", 242.464, 213.0], ["M9", 242.464, 216.0],
  ["M9", 285.664, 204.0], ["M9", 285.664, 207.0], ["M9", 285.664, 210.0], ["M9", 285.664, 213.0], ["M9", 285.664, 216.0],
  ["M9", 328.864, 204.0], ["M9", 328.864, 207.0], ["M9", 328.864, 210.0], ["M9", 328.864, 213.0], ["M9", 328.864, 216.0],
  ["M9", 372.064, 204.0], ["M9", 372.064, 207.0], ["M9", 372.064, 210.0], ["M9", 372.064, 213.0], ["M9", 372.064, 216.0],
  ["M9", 415.264, 204.0], ["M9", 415.264, 207.0], ["M9", 415.264, 210.0], ["M9", 415.264, 213.0], ["M9", 415.264, 216.0],
  ["M9", 458.464, 204.0], ["M9", 458.464, 207.0], ["M9", 458.464, 210.0], ["M9", 458.464, 213.0], ["M9", 458.464, 216.0]
]

# Goals of release 1.3 (Release 1.3 ECO Readiness Plan, section 7). Power is
# that of the whole workload run. The 86.5 mW of release 1.2 less the memory
# gates' 10.46 mW, which the sustained window does not save, gives 76.0 mW.
[[goal]]
figure = "power_mw"
max = 76.0

[[goal]]
figure = "cell_area_um2"
max = 3600
