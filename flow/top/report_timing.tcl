# ============================================================================
# report_timing.tcl : top slack by clock at one corner
# ============================================================================

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(TOP_DB)

# Behind the tree the port budgets count from the registers' mean arrival,
# and the clocks are propagated.
set built [expr {[info exists ::env(TOP_TREE)] && $::env(TOP_TREE)}]
set ::clock_tree_built $built
read_sdc $::env(TOP_SDC)
if {$built} {
  set_propagated_clock [all_clocks]
}

# Extracted parasitics where the flow wrote them, else estimates
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(TOP_SPEF)]} {
  read_spef $::env(TOP_SPEF)
} else {
  estimate_parasitics -placement
}

# Slack by clock
set clocks {clk_core clk_h clk_q clk_reg}
puts [format "%-10s %10s %12s %9s" Clock "WNS (ps)" "TNS (ps)" Failing]
foreach clock $clocks {
  set worst [find_timing_paths -path_group $clock -group_path_count 1]
  set wns   [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
  set tns   0.0
  set count 0
  foreach path [find_timing_paths -path_group $clock -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set tns [expr {$tns + [get_property $path slack]}]
    incr count
  }
  puts [format "%-10s %10s %12.1f %9d" $clock $wns $tns $count]
}

# Hold, for reference only before the tree
puts ""
report_worst_slack -min -digits 1
report_tns -min -digits 1
if {$built} {
  puts ""
  report_clock_latency -include_internal_latency -digits 1
}

# Cells and utilization: standard cells against the rows between the macros
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set count 0
set area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr count
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows [expr {$rows + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
puts ""
puts [format "standard cells %d, %.0f um2, %.1f%% of %.0f um2 of rows" $count $area [expr {100 * $area / $rows}] $rows]
report_design_area

# Worst paths of each clock
foreach clock $clocks {
  puts ""
  report_checks -path_group $clock -group_path_count 3 -format end -digits 1
  report_checks -path_group $clock -format full_clock_expanded -fields {fanout capacitance slew} -digits 1
}
