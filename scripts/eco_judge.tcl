# ============================================================================
# eco_judge.tcl : ECO pins and endpoints of the routed top
# ============================================================================

# One corner and mode a session, as sign-off times them
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_verilog $::env(ECO_VERILOG)
link_design scrx
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)

set label "$::env(SIGNOFF_MODE) $::env(SIGNOFF_CORNER)"
set channel [open $::env(ECO_LIST) w]

# Endpoints under the hold margin
set margin $::env(ECO_HOLD_MARGIN)
set holds 0
foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 5000 -endpoint_path_count 1] {
  puts $channel "hold [get_full_name [get_property $path endpoint]] [format %.1f [get_property $path slack]]"
  incr holds
}

# Pins over a slew or load limit
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators -digits 1
set text [sta::redirect_string_end]
set limits 0
foreach line [split $text "\n"] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> name slack]} {
    puts $channel "limit $name $slack"
    incr limits
  }
}
close $channel

puts [format "eco judge %s: setup %.1f ps, hold %.1f ps, %d endpoints under %s ps of hold, %d pins over a limit" \
  $label [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] $holds $margin $limits]
