// ============================================================================
// scrx_tb.f : top testbench file list
// ============================================================================
tests/cells/ICGx2_ASAP7_75t_L.v
tests/cells/AO22x2_ASAP7_75t_L.v
model/macros/fakeram7_256x32.v
model/macros/fakeregfile_128x64.v
rtl/top/scrx.v
-y rtl/common
-y rtl/lane
-y rtl/top
+libext+.v
model/scrx_arith_pkg.sv
model/scrx_lane_model_pkg.sv
model/scrx_top_model_pkg.sv
tb/scrx_channel_pkg.sv
tb/scrx_output_checker_pkg.sv
tb/scrx_combiner_checker_pkg.sv
tb/scrx_reg_master.sv
tb/scrx_tb.sv
