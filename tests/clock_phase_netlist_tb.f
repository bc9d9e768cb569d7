// ============================================================================
// clock_phase_netlist_tb.f : netlist clock phase bench file list
// ============================================================================
tests/clock_phase_netlist_tb.sv
model/macros/fakeram7_256x32.v
model/macros/fakeregfile_128x64.v
