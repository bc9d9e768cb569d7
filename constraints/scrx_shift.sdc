# ============================================================================
# scrx_shift.sdc : top-level constraints, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Mode
# ============================================================================

# Shift and capture: the dividers are held and the bypass muxes pass
# clk_core. scan_en stays free, so that shift paths and capture paths
# through the clock gates' enables are both timed at the test clock.
set_case_analysis 1 [get_ports test_mode]

# ============================================================================
# clk_core
# ============================================================================

create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_core]
set_clock_uncertainty -hold  8   [get_clocks clk_core]

# ============================================================================
# clk_h and clk_q
# ============================================================================

# Bypass mux outputs of the nine dividers
set mux_h_pins [get_pins -filter "direction == output" *u_divider*u_mux_h*/*]
set mux_q_pins [get_pins -filter "direction == output" *u_divider*u_mux_q*/*]

# clk_h as a copy of clk_core through the h bypass muxes, on the same pins
# and under the same name as in the functional mode, so that the tree is
# built once for both modes.
create_generated_clock -name clk_h -source [get_ports clk_core] -divide_by 1 $mux_h_pins
# clk_q as a copy of clk_core through the q bypass muxes, as above
create_generated_clock -name clk_q -source [get_ports clk_core] -divide_by 1 $mux_q_pins

set_clock_uncertainty -setup 300 [get_clocks {clk_h clk_q}]
set_clock_uncertainty -hold  8   [get_clocks {clk_h clk_q}]

# ============================================================================
# clk_reg
# ============================================================================

create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 300 [get_clocks clk_reg]
set_clock_uncertainty -hold  8   [get_clocks clk_reg]

# Register port, clk_reg to clk_q: the request synchronizer (u_request_sync)
# and the address, data and direction held under the request. Every path is
# bounded by one clk_q period, so the held fields settle before the request
# leaves the synchronizer.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_reg] -to [get_clocks clk_q]
# Same crossing: the request synchronizer has no hold requirement.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_q]

# Register port, clk_q to clk_reg: the acknowledge and busy synchronizers
# (u_acknowledge_sync, u_busy_sync) and the read data held under the
# acknowledge, bounded alike.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_q] -to [get_clocks clk_reg]
# Same crossing: the acknowledge and busy synchronizers have no hold requirement.
set_false_path -hold -from [get_clocks clk_q] -to [get_clocks clk_reg]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAMs have a typical view only, so their arcs get 10% either way.
set typical_only [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $typical_only
set_timing_derate -cell_delay -late  1.10 $typical_only

# ============================================================================
# Drive and load
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ============================================================================
# Scan ports
# ============================================================================

# The top's last chain holds the register port's clk_reg flops and counts
# on clk_reg, the rest on clk_core.
set core_outside  [at_mean_arrival clk_core]
set reg_outside   [at_mean_arrival clk_reg]
set core_scan_in {}
foreach port [get_ports scan_in*] {
  if {[get_full_name $port] ne "scan_in\[265\]"} {
    lappend core_scan_in $port
  }
}
set core_scan_out {}
foreach port [get_ports scan_out*] {
  if {[get_full_name $port] ne "scan_out\[265\]"} {
    lappend core_scan_out $port
  }
}
set_input_delay  {*}$core_outside -max 4000 $core_scan_in
set_input_delay  {*}$core_outside -min 0    $core_scan_in
set_output_delay {*}$core_outside -max 4000 $core_scan_out
set_output_delay {*}$core_outside -min 0    $core_scan_out

set_input_delay  {*}$core_outside -max 4000 [get_ports scan_en]
set_input_delay  {*}$core_outside -min 0    [get_ports scan_en]

set_input_delay  {*}$reg_outside -max 4000 [get_ports {scan_in[265]}]
set_input_delay  {*}$reg_outside -min 0    [get_ports {scan_in[265]}]
set_output_delay {*}$reg_outside -max 4000 [get_ports {scan_out[265]}]
set_output_delay {*}$reg_outside -min 0    [get_ports {scan_out[265]}]

# ============================================================================
# Functional ports
# ============================================================================

# The functional budgets, now at the shift clocks
set_input_delay {*}$core_outside -max 400 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0   [get_ports rst_n]
set_output_delay {*}$core_outside -max 400 [get_ports {phase_q phase_h}]
set_output_delay {*}$core_outside -min 0   [get_ports {phase_q phase_h}]

set q_outside [at_mean_arrival clk_q]
set_input_delay  {*}$q_outside -max 1600 [get_ports fe_data*]
set_input_delay  {*}$q_outside -min 0    [get_ports fe_data*]
set_output_delay {*}$q_outside -max 1600 [get_ports fe_offset*]
set_output_delay {*}$q_outside -min 0    [get_ports fe_offset*]

set h_outside [at_mean_arrival clk_h]
set_output_delay {*}$h_outside -max 900 [get_ports fec_*]
set_output_delay {*}$h_outside -min 0   [get_ports fec_*]

set_input_delay  {*}$reg_outside -max 4000 [get_ports {rst_reg_n reg_*} -filter "direction == input"]
set_input_delay  {*}$reg_outside -min 0    [get_ports {rst_reg_n reg_*} -filter "direction == input"]
set_output_delay {*}$reg_outside -max 4000 [get_ports reg_* -filter "direction == output"]
set_output_delay {*}$reg_outside -min 0    [get_ports reg_* -filter "direction == output"]
