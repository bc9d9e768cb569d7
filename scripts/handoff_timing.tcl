# ============================================================================
# handoff_timing.tcl : hand-off views timed against sign-off's slack
# ============================================================================

source [file join [file dirname [info script]] check_rules.tcl]
set ::check_name handoff_timing

require_files    {TIMING_LIBS TIMING_NETLIST TIMING_SPEF TIMING_SDC}
require_settings {TIMING_DESIGN TIMING_REPORT TIMING_MODE TIMING_CORNER TIMING_SIDES TIMING_TOLERANCE_PS}

set mode      $::env(TIMING_MODE)
set corner    $::env(TIMING_CORNER)
set tolerance $::env(TIMING_TOLERANCE_PS)
set label     "$::env(TIMING_DESIGN) $mode $corner"

# ============================================================================
# Sign-off figures
# ============================================================================

# setup_slack_MODE_CORNER_ns and hold_slack_MODE_CORNER_ns, the worst slack
# of every check of that side in one mode and corner
if {![file readable $::env(TIMING_REPORT)]} {
  give_up "report $label" "missing: $::env(TIMING_REPORT)"
}
package require json
set channel [open $::env(TIMING_REPORT)]
if {[catch {::json::json2dict [read $channel]} report]} {
  close $channel
  give_up "report $label" "not JSON: $::env(TIMING_REPORT)"
}
close $channel
if {![dict exists $report figures]} {
  give_up "report $label" "no figures in $::env(TIMING_REPORT)"
}

# The slack check's items output_setup/MODE/CORNER and output_hold/MODE/CORNER
# give the worst path to an output port, as "0.20211 ns (at least 0), A to B".
proc item_slack {report name} {
  if {![dict exists $report checks slack items]} {
    return ""
  }
  foreach item [dict get $report checks slack items] {
    if {[dict get $item name] ne $name} {
      continue
    }
    if {![regexp {^(-?[0-9.]+(?:e-?[0-9]+)?) ns } [dict get $item text] -> value]} {
      rule "item $name" 0 "unparsed line: [dict get $item text]"
      return ""
    }
    return [expr {$value * 1000.0}]
  }
  return ""
}

set expected {}
set outputs {}
foreach side $::env(TIMING_SIDES) {
  set item [item_slack $report output_$side/$mode/$corner]
  if {$item eq ""} {
    rule "item output_$side/$mode/$corner" 0 "not in the slack check of $::env(TIMING_REPORT)"
  } else {
    dict set outputs $side $item
  }
  set figure ${side}_slack_${mode}_${corner}_ns
  if {![dict exists $report figures $figure] || ![string is double -strict [dict get $report figures $figure]]} {
    rule "figure $figure" 0 "not in $::env(TIMING_REPORT)"
    continue
  }
  dict set expected $side [expr {[dict get $report figures $figure] * 1000.0}]
}
if {$::failures} {
  verdict
}

# ============================================================================
# Hand-off views alone
# ============================================================================

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_verilog $::env(TIMING_NETLIST)
link_design $::env(TIMING_DESIGN)
read_sdc $::env(TIMING_SDC)
read_spef $::env(TIMING_SPEF)

# Sign-off also times recovery, removal and clock gating checks.
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Every driver with a load has parasitics. Unused outputs (the carry-out
# of an adder, say) have no wire and are not counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set lines [split [string trim $text] \n]
if {![regexp {^Found (\d+) unannotated drivers} [lindex $lines 0] -> listed]} {
  give_up "parasitics $label" "unparsed annotation report: [lindex $lines 0]"
}
set loaded {}
foreach line [lrange $lines 1 $listed] {
  set pin [get_pins -quiet [string trim $line]]
  if {![llength $pin]} {
    set pin [get_ports -quiet [string trim $line]]
  }
  if {![llength $pin]} {
    give_up "parasitics $label" "unparsed annotation line: $line"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend loaded [get_full_name $pin]
  }
}
rule "parasitics $label" [expr {![llength $loaded]}] \
  "[llength $loaded] of $listed unannotated drivers have a load[expr {[llength $loaded] ? ": [lrange $loaded 0 4]" : ""}]"

# ============================================================================
# Worst slack against sign-off
# ============================================================================

foreach side $::env(TIMING_SIDES) {
  set limit [expr {$side eq "setup" ? "max" : "min"}]
  sta::redirect_string_begin
  report_worst_slack -$limit -digits 3
  set text [string trim [sta::redirect_string_end]]
  if {![regexp {^worst slack (?:max |min )?(-?[0-9.]+)$} $text -> slack]} {
    rule "$side $label" 0 "unparsed line: $text"
    continue
  }
  set signoff    [dict get $expected $side]
  set difference [expr {$slack - $signoff}]
  rule "$side $label" [expr {abs($difference) <= $tolerance}] \
    [format "%.3f ps, sign-off %.3f ps, difference %+.3f ps" $slack $signoff $difference]

  # Worst path to an output port, where the resolved output delays bind
  set ends [find_timing_paths -path_delay $limit -to [all_outputs] -sort_by_slack -group_path_count 1]
  if {![llength $ends]} {
    rule "output $side $label" 0 "no path to an output port"
    continue
  }
  set slack      [get_property [lindex $ends 0] slack]
  set signoff    [dict get $outputs $side]
  set difference [expr {$slack - $signoff}]
  rule "output $side $label" [expr {abs($difference) <= $tolerance}] \
    [format "%.3f ps, sign-off %.3f ps, difference %+.3f ps" $slack $signoff $difference]
}

verdict
