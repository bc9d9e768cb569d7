# ============================================================================
# scrx_lane.toml : sign-off configuration of the lane partition
# ============================================================================

include = "signoff/scrx_lane.limits.toml"
design = "designs/scrx_lane.json"
patience = 3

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
