# ============================================================================
# scrx_lane.toml : sign-off configuration of the lane partition
# ============================================================================

include = "signoff/scrx_lane.limits.toml"
design = "designs/scrx_lane.json"
patience = 3

# clk_h and clk_q come from one divider at the lane's clock entry and keep a
# fixed phase to clk_core.
related_clocks = [["clk_core", "clk_h", "clk_q"]]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/scrx_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scrx_lane_shift.sdc"]

# Results of the lane flow
[files]
synth = "build/lane/synth/scrx_lane.v"
def = "build/lane/final/scrx_lane.def"
gds = "build/lane/final/scrx_lane.gds"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# test_mode stays a lane port, held by the top, but nothing in the lane
# reads it: the clock gates' test enables take scan_en (design review,
# finding P7).
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the clock gates' test enables take scan_en since release 1.3, and the lane keeps the port of its earlier releases"

# Lane port budgets, derived from the top's budgets and the floorplan in
# constraints/scrx_lane_func.sdc
[[timing.port]]
name = "fe_data*"
modes = ["func"]
input_ns = [0.0, 1.7]

[[timing.port]]
name = "sync_phase*"
modes = ["func"]
input_ns = [0.0, 0.15]

[[timing.port]]
name = "rst_*"
modes = ["func"]
input_ns = [0.0, 0.15]

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [-0.05, 0.5]

[[timing.port]]
name = "pilot_*"
modes = ["func"]
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 1.2]

[[timing.port]]
name = "freq_word*"
modes = ["func"]
output_ns = [0.0, 1.2]

[[timing.port]]
name = "lock*"
modes = ["func"]
output_ns = [0.0, 1.2]

[[timing.port]]
name = "slip_event"
modes = ["func"]
output_ns = [0.0, 1.2]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# The lane's own bench, which sees the pilot word handshake at its ports
[[extra_bench]]
top = "scrx_lane_tb"
files = ["tb/scrx_channel_pkg.sv", "tb/scrx_pilot_checker.sv", "tb/scrx_lane_tb.sv"]
plusargs = ["+test=pilot_fetch", "+test=reset_mid_fetch"]

# Pilot request spacing at every acknowledge wait, and the equalizer driven
# past its output limit with large taps, against the lane model
[[extra_bench]]
top = "scrx_lane_survivor_tb"
files = ["model/scrx_arith_pkg.sv", "model/scrx_lane_model_pkg.sv", "tb/scrx_channel_pkg.sv",
         "tb/scrx_pilot_checker.sv", "tests/scrx_lane_survivor_tb.sv"]
plusargs = ["+test=fetch_waits", "+test=overdrive"]

# Memories of the top, which the lane's bench simulates around it
[[macro]]
name = "fakeram7_256x32"
model = ["model/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.v"]

# Goals of release 1.3 (Release 1.3 ECO Readiness Plan, section 7). The area
# counts the spare cells. The functional cells' own goal of 3,980 um2 is held
# by the project's cell report.
[[goal]]
figure = "power_mw"
max = 5.55

[[goal]]
figure = "cell_area_um2"
max = 4000
