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

# Endpoints under the hold margin. An output port is listed by the input
# of its port buffer, with its slack less its clock's extra margin, so that
# the ECO pads it that much further. ECO_PORT_HOLD_EXTRA pairs a clock name
# pattern with its extra, the first match counting.
set margin $::env(ECO_HOLD_MARGIN)
set extras $::env(ECO_PORT_HOLD_EXTRA)
set largest 0
foreach {pattern extra} $extras {
  set largest [expr {max($largest, $extra)}]
}

proc port_extra {clock} {
  foreach {pattern extra} $::extras {
    if {[string match $pattern $clock]} {
      return $extra
    }
  }
  error "no extra hold margin for output ports of clock $clock"
}

set holds 0
foreach path [find_timing_paths -path_delay min -slack_max [expr {$margin + $largest}] -group_path_count 5000 -endpoint_path_count 1] {
  set name  [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set port  [get_ports -quiet $name]
  if {$port ne ""} {
    set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "output port $name has no single driver"
    }
    set name  [get_full_name [get_pins [get_full_name [get_cells -of_objects $driver]]/A]]
    set slack [expr {$slack - [port_extra [get_name [get_property $path endpoint_clock]]]}]
  }
  if {$slack < $margin} {
    puts $channel "hold $name [format %.1f $slack]"
    incr holds
  }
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
