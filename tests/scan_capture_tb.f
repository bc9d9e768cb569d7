// ============================================================================
// scan_capture_tb.f : netlist capture bench file list
// ============================================================================
tests/scan_capture_tb.sv
model/macros/fakeram7_256x32.v
model/macros/fakeregfile_128x64.v
