// ============================================================================
// clock_start_tb.f : clock start bench file list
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
tests/clock_start_tb.sv
