# ============================================================================
# synth_lane.tcl : lane synthesis at the slow corner
# ============================================================================

lassign $argv netlist stages_dir report_dir

set_thread_count $::env(SYNTH_THREADS)

# Libraries
# LVT comes first, as in the layout flow. DFFHQx4 is barred because it has no
# scan twin: the scan swap after the floorplan needs DFFHQN flops.
read_liberty {*}$::env(SYNTH_LIBS)
set_dont_use [concat $::env(SYNTH_DONT_USE) {DFFHQx4_ASAP7_75t_*}]

# Design
read_rtl -top scrx_lane {*}$::env(LANE_RTL)

# Registers
# Keep every register of the RTL by name and polarity, so that the sign-off
# RTL check and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
read_sdc -read_dir /opt/signoff $::env(LANE_SDC)

synthesize -stages $stages_dir

# Reports
report_results                > $report_dir/results.rpt
report_design_area            > $report_dir/area.rpt
report_cell_usage -flat       > $report_dir/cells.rpt
report_estimate -path_count 4 > $report_dir/estimate.rpt
report_checks -group_path_count 20 -format end > $report_dir/worst.rpt

write_netlist $netlist
