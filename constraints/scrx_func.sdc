# ============================================================================
# scrx_func.sdc : top-level constraints, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Mode
# ============================================================================

# The dividers run, so the bypass muxes pass the divided clocks.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off outside the shift mode.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# clk_core
# ============================================================================

create_clock -name clk_core -period 888.889 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# ============================================================================
# clk_h and clk_q
# ============================================================================

# Bypass mux outputs of the nine dividers
set mux_h_pins [get_pins -filter "direction == output" *u_divider*u_mux_h*/*]
set mux_q_pins [get_pins -filter "direction == output" *u_divider*u_mux_q*/*]

# clk_h on the h bypass mux of every divider, one name for the nine copies.
# A generated clock on the divider flop output crashes the tree builder.
create_generated_clock -name clk_h -source [get_ports clk_core] -divide_by 2 $mux_h_pins
# clk_q on the q bypass mux of every divider, rising with clk_h
create_generated_clock -name clk_q -source [get_ports clk_core] -divide_by 4 $mux_q_pins

set_clock_uncertainty -setup 53  [get_clocks clk_h]
set_clock_uncertainty -hold  8   [get_clocks clk_h]
set_clock_uncertainty -setup 107 [get_clocks clk_q]
set_clock_uncertainty -hold  8   [get_clocks clk_q]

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
set_max_delay -ignore_clock_latency 3555.556 -from [get_clocks clk_reg] -to [get_clocks clk_q]
# Same crossing: the request synchronizer has no hold requirement.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_q]

# Register port, clk_q to clk_reg: the acknowledge and busy synchronizers
# (u_acknowledge_sync, u_busy_sync) and the read data held under the
# acknowledge, bounded alike.
set_max_delay -ignore_clock_latency 3555.556 -from [get_clocks clk_q] -to [get_clocks clk_reg]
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
# Clock and reset ports
# ============================================================================

set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 400 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0   [get_ports rst_n]

# Copies of clk_q and clk_h for the neighbours, launched on clk_core
set_output_delay {*}$core_outside -max 400 [get_ports {phase_q phase_h}]
set_output_delay {*}$core_outside -min 0   [get_ports {phase_q phase_h}]

set reg_outside [at_mean_arrival clk_reg]
set_input_delay {*}$reg_outside -max 4000 [get_ports rst_reg_n]
set_input_delay {*}$reg_outside -min 0    [get_ports rst_reg_n]

# ============================================================================
# Front end
# ============================================================================

set q_outside [at_mean_arrival clk_q]
set_input_delay  {*}$q_outside -max 1600 [get_ports fe_data*]
set_input_delay  {*}$q_outside -min 0    [get_ports fe_data*]
set_output_delay {*}$q_outside -max 1600 [get_ports fe_offset*]
set_output_delay {*}$q_outside -min 0    [get_ports fe_offset*]

# ============================================================================
# FEC
# ============================================================================

set h_outside [at_mean_arrival clk_h]
set_output_delay {*}$h_outside -max 900 [get_ports fec_*]
set_output_delay {*}$h_outside -min 0   [get_ports fec_*]

# ============================================================================
# Register port
# ============================================================================

set_input_delay  {*}$reg_outside -max 4000 [get_ports reg_* -filter "direction == input"]
set_input_delay  {*}$reg_outside -min 0    [get_ports reg_* -filter "direction == input"]
set_output_delay {*}$reg_outside -max 4000 [get_ports reg_* -filter "direction == output"]
set_output_delay {*}$reg_outside -min 0    [get_ports reg_* -filter "direction == output"]

# ============================================================================
# Scan ports
# ============================================================================

# The lanes' scan ports and the top's own share the lane's budget of 200 ps.
# The top's last chain holds the register port's clk_reg flops and counts on
# clk_reg, the rest on clk_core.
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
set_input_delay  {*}$core_outside -max 200 $core_scan_in
set_input_delay  {*}$core_outside -min 0   $core_scan_in
set_output_delay {*}$core_outside -max 200 $core_scan_out
set_output_delay {*}$core_outside -min 0   $core_scan_out

set_input_delay  {*}$reg_outside -max 200 [get_ports {scan_in[265]}]
set_input_delay  {*}$reg_outside -min 0   [get_ports {scan_in[265]}]
set_output_delay {*}$reg_outside -max 200 [get_ports {scan_out[265]}]
set_output_delay {*}$reg_outside -min 0   [get_ports {scan_out[265]}]

# scan_en is held low in this mode, so no flop takes a scan input. The
# lanes' chains run from the west edge to the lanes' south edges, which
# only the shift mode's 10 ns has to cover.
set_false_path -from [get_ports scan_in*]
# Same reason: no scan output is read in this mode.
set_false_path -to [get_ports scan_out*]
