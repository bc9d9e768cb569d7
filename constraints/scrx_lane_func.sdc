# ============================================================================
# scrx_lane_func.sdc : lane constraints, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

set role slow
if {[info exists ::env(SIGNOFF_ROLE)]} {
  set role $::env(SIGNOFF_ROLE)
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 888.889  [get_ports clk_core]
create_clock -name clk_h    -period 1777.778 [get_ports clk_h]
create_clock -name clk_q    -period 3555.556 [get_ports clk_q]

set_clock_uncertainty -setup 27  [get_clocks clk_core]
set_clock_uncertainty -setup 53  [get_clocks clk_h]
set_clock_uncertainty -setup 107 [get_clocks clk_q]
set_clock_uncertainty -hold  8   [get_clocks {clk_core clk_h clk_q}]

# clk_h and clk_q leave the top's divider one clock-to-output after clk_core
# reaches the lane's clk_core pin. Measured on the routed top (divider flop,
# inverter, bypass mux and wire to the lane's pins, all eight lanes), the
# delay is 108 to 119 ps at SS, 75 to 82 ps at TT and 57 to 61 ps at FF.
# The window below widens that by 5%, the share that flat timing does not
# hold in common with the lane.
#
#   Role      Early (ps)  Late (ps)
#   slow      103         125
#   typical   72          86
#   fast      54          64
array set divider_latency {
  slow    {103 125}
  typical {72 86}
  fast    {54 64}
}
lassign $divider_latency($role) divider_early divider_late
set_clock_latency -source -early $divider_early [get_clocks {clk_h clk_q}]
set_clock_latency -source -late  $divider_late  [get_clocks {clk_h clk_q}]

# The divided trees are built shorter than the clk_core tree by the divider
# delay. Until a tree exists, clk_core gets that delay as ideal latency, so
# that the three clocks reach the registers together as they will after it.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency [expr {($divider_early + $divider_late) / 2.0}] [get_clocks clk_core]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is off in this mode: the top holds test_mode low.
set_case_analysis 0 [get_ports test_mode]

# Scan enable is static and low in this mode. Shift paths are timed in shift.
set_case_analysis 0 [get_ports scan_en]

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
# Delays outside the lane, counted from the mean clock arrival at the lane's
# registers. The top's share is its own budget at the chip port where one
# exists, plus the route to the lane across the floorplan: the south strip is
# 10 um tall, a delay buffer stands in the north band right above each lane,
# and the west column is up to 450 um from the east lane.
#
#   Ports               Clock     Max    Min   Top-level share (ps)
#   fe_data             clk_q     1700   0     front end 1600, strip buffer
#                                              and wire 60, mean-to-mean 40
#   sync_phase,         clk_core  150    0     register beside the divider 60,
#   rst_core_n,                                strip wire 30, margin 60
#   rst_h_n, rst_q_n
#   out_*               clk_h     500    -50   north band wire and buffer 100,
#                                              alignment logic 350, delay
#                                              buffer setup and hold 50
#   pilot_*, cfg_*      clk_q     1200   0     register 60, route to the west
#                                              column 450 um 350, arbiter or
#   status outputs                             decoder logic 500, margin 290
#   scan_in, scan_out   clk_core  200    0     held quiet by scan_en in this
#                                              mode, timed for completeness
#
# The minimum delays are 0 (-50 for the delay buffer's hold), so the lane
# pads its own hold at every port without credit for the top's wires.

# Front end
set_input_delay {*}[at_mean_arrival clk_q] -max 1700 [get_ports {fe_data[*]}]
set_input_delay {*}[at_mean_arrival clk_q] -min 0    [get_ports {fe_data[*]}]

# Clock generator
# The clk_h and clk_q domain resets come from clk_core registers beside the
# divider and fall on any clk_core edge, so their trees inside the lane get
# one clk_core period. Timed from clk_h and clk_q, they took 596 ps of the
# lane's setup at rst_q_n, and the top missed that path by 37 ps.
set_input_delay {*}[at_mean_arrival clk_core] -max 150 [get_ports {sync_phase[*] rst_core_n rst_h_n rst_q_n}]
set_input_delay {*}[at_mean_arrival clk_core] -min 0   [get_ports {sync_phase[*] rst_core_n rst_h_n rst_q_n}]

# Output alignment
set_output_delay {*}[at_mean_arrival clk_h] -max 500 [get_ports {out_data[*] out_valid out_sof}]
set_output_delay {*}[at_mean_arrival clk_h] -min -50 [get_ports {out_data[*] out_valid out_sof}]

# Pilot memory
set_output_delay {*}[at_mean_arrival clk_q] -max 1200 [get_ports {pilot_req pilot_word[*]}]
set_output_delay {*}[at_mean_arrival clk_q] -min 0    [get_ports {pilot_req pilot_word[*]}]
set_input_delay  {*}[at_mean_arrival clk_q] -max 1200 [get_ports {pilot_ack pilot_data[*]}]
set_input_delay  {*}[at_mean_arrival clk_q] -min 0    [get_ports {pilot_ack pilot_data[*]}]

# Status and configuration
set status_ports [get_ports {freq_word[*] lock_state[*] locked lock_event slip_event pilot_position[*] pilot_index[*]}]
set config_ports [get_ports {cfg_kp_shift[*] cfg_ki_shift[*] cfg_mu_shift[*] cfg_kf_shift[*] cfg_lms_enable}]
set_output_delay {*}[at_mean_arrival clk_q] -max 1200 $status_ports
set_output_delay {*}[at_mean_arrival clk_q] -min 0    $status_ports
set_input_delay  {*}[at_mean_arrival clk_q] -max 1200 $config_ports
set_input_delay  {*}[at_mean_arrival clk_q] -min 0    $config_ports

# Scan ports
set_input_delay  {*}[at_mean_arrival clk_core] -max 200 [get_ports {scan_in[*]}]
set_input_delay  {*}[at_mean_arrival clk_core] -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}[at_mean_arrival clk_core] -max 200 [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival clk_core] -min 0   [get_ports {scan_out[*]}]
