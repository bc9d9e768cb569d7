# ============================================================================
# report_timing.tcl : lane slack by clock at the slow corner
# ============================================================================

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(LANE_DB)
read_sdc $::env(LANE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Slack by clock
puts [format "%-10s %10s %12s %9s" Clock "WNS (ps)" "TNS (ps)" Failing]
foreach clock {clk_core clk_h clk_q} {
  set worst [find_timing_paths -path_group $clock -group_path_count 1]
  set wns   [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
  set tns   0.0
  set count 0
  foreach path [find_timing_paths -path_group $clock -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set tns [expr {$tns + [get_property $path slack]}]
    incr count
  }
  puts [format "%-10s %10s %12.1f %9d" $clock $wns $tns $count]
}

# Hold before the tree, for reference only
puts ""
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Utilization
puts ""
report_design_area

# Worst path of each clock
foreach clock {clk_core clk_h clk_q} {
  puts ""
  report_checks -path_group $clock -format full_clock_expanded -fields {fanout capacitance slew} -digits 1
}
