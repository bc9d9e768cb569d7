# ============================================================================
# scrx_lane_shift.sdc : lane constraints, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

set role slow
if {[info exists ::env(SIGNOFF_ROLE)]} {
  set role $::env(SIGNOFF_ROLE)
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_h    -period 10000 [get_ports clk_h]
create_clock -name clk_q    -period 10000 [get_ports clk_q]

set_clock_uncertainty -setup 300 [get_clocks {clk_core clk_h clk_q}]
set_clock_uncertainty -hold  8   [get_clocks {clk_core clk_h clk_q}]

# With the dividers bypassed, clk_h and clk_q are clk_core through the bypass
# mux alone. Estimates until the mux is measured, widened by 5% as in func.
#
#   Role      Early (ps)  Late (ps)
#   slow      18          22
#   typical   13          17
#   fast      9           11
array set bypass_latency {
  slow    {18 22}
  typical {13 17}
  fast    {9 11}
}
lassign $bypass_latency($role) bypass_early bypass_late
set_clock_latency -source -early $bypass_early [get_clocks {clk_h clk_q}]
set_clock_latency -source -late  $bypass_late  [get_clocks {clk_h clk_q}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift: the top holds test_mode high. scan_en stays free, so that both
# shift and capture paths are timed.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drive, load and derates
# ----------------------------------------------------------------------------

set_load 5 [all_outputs]

# Timing views for the top leave the driver out (LANE_TIMING_VIEW), because
# the view would count the driver's delay into every arc.
if {![info exists ::env(LANE_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every port gets a fifth of the 10 ns period on its own domain's clock. The
# scan ports and scan_en count on clk_core, since the tester drives them
# from the clk_core pin's clock.

# Scan
set_input_delay  {*}[at_mean_arrival clk_core] -max 2000 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}[at_mean_arrival clk_core] -min 0    [get_ports {scan_en scan_in[*]}]
set_output_delay {*}[at_mean_arrival clk_core] -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival clk_core] -min 0    [get_ports {scan_out[*]}]

# clk_core domain, with the domain resets launched beside the divider
set_input_delay {*}[at_mean_arrival clk_core] -max 2000 [get_ports {sync_phase[*] rst_core_n rst_h_n rst_q_n}]
set_input_delay {*}[at_mean_arrival clk_core] -min 0    [get_ports {sync_phase[*] rst_core_n rst_h_n rst_q_n}]

# clk_h domain
set_output_delay {*}[at_mean_arrival clk_h] -max 2000 [get_ports {out_data[*] out_valid out_sof}]
set_output_delay {*}[at_mean_arrival clk_h] -min 0    [get_ports {out_data[*] out_valid out_sof}]

# clk_q domain
set clk_q_inputs  [get_ports {fe_data[*] pilot_ack pilot_data[*] cfg_kp_shift[*] cfg_ki_shift[*] cfg_mu_shift[*] cfg_kf_shift[*] cfg_lms_enable}]
set clk_q_outputs [get_ports {pilot_req pilot_word[*] freq_word[*] lock_state[*] locked lock_event slip_event pilot_position[*] pilot_index[*]}]
set_input_delay  {*}[at_mean_arrival clk_q] -max 2000 $clk_q_inputs
set_input_delay  {*}[at_mean_arrival clk_q] -min 0    $clk_q_inputs
set_output_delay {*}[at_mean_arrival clk_q] -max 2000 $clk_q_outputs
set_output_delay {*}[at_mean_arrival clk_q] -min 0    $clk_q_outputs
