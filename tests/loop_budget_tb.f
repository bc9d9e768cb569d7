// ============================================================================
// loop_budget_tb.f : loop budget bench file list
// ============================================================================
tests/cells/ICGx2_ASAP7_75t_L.v
tests/cells/AO22x2_ASAP7_75t_L.v
rtl/lane/scrx_lane.v
-y rtl/common
-y rtl/lane
+libext+.v
tb/scrx_channel_pkg.sv
tests/loop_budget_tb.sv
