# ============================================================================
# late_lane_clock.tcl : lane 3 clk_q registers clocked 400 ps late
# ============================================================================

# Ideal latency on the register clock pins themselves, since the timer does
# not pass latency from a hierarchical pin down to the registers. With every
# other clock ideal, lane 3 alone must fail its clk_q crossings and hold on
# the paths into its clk_q registers, and the block-wide clk_q skew must
# fail with it.
set late_pins {}
foreach pin [all_registers -clock clk_q -clock_pins] {
  if {[string match {g_lane\[3\].u_lane/*} [get_full_name $pin]]} {
    lappend late_pins $pin
  }
}
set_clock_latency 400 $late_pins
