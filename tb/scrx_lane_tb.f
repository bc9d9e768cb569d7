// ============================================================================
// scrx_lane_tb.f : lane testbench file list
// ============================================================================
tests/cells/ICGx2_ASAP7_75t_L.v
tests/cells/AO22x2_ASAP7_75t_L.v
rtl/lane/scrx_lane.v
-y rtl/common
-y rtl/lane
+libext+.v
tb/scrx_channel_pkg.sv
tb/scrx_pilot_checker.sv
tb/scrx_lane_tb.sv
