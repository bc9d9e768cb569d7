# ============================================================================
# late_lane_start.tcl : top netlist whose lane 3 divider starts late
# ============================================================================
# The start flop of lane 3's clock cell gets a second flop and an inverter
# behind it, so that lane's divider leaves its hold one clk_core edge after
# the other eight. Run as tclsh late_lane_start.tcl INPUT OUTPUT.

lassign $argv input_path output_path
set file [open $input_path r]
set text [read $file]
close $file

set pattern {( DFFHQNx1_ASAP7_75t_[A-Z]+ \\u_clock_generator\.g_lane\[3\]\.u_clock_cell\.start_local\S*\s+\(\.CLK\(([^()]+)\),\s*\.D\([^()]+\),\s*\.QN\()([^()]+)(\)\);)}
if {![regexp -indices $pattern $text whole]} {
  puts stderr "late_lane_start: no start flop of lane 3 in $input_path"
  exit 1
}
regexp $pattern $text -> head clock start_n tail

set late_stage [join [list \
  " wire late_start_n;" \
  " wire late_start;" \
  "${head}late_start_n$tail" \
  " DFFHQNx1_ASAP7_75t_L late_start_stage (.CLK($clock)," \
  "    .D(late_start_n)," \
  "    .QN(late_start));" \
  " INVx1_ASAP7_75t_L late_start_invert (.A(late_start)," \
  "    .Y($start_n));"] "\n"]

set file [open $output_path w]
puts -nonewline $file [string replace $text {*}$whole $late_stage]
close $file
