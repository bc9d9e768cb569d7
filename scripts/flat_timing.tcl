# ============================================================================
# flat_timing.tcl : setup and hold across the hierarchy by clock
# ============================================================================

set ::check_name flat_timing
source [file join [file dirname [info script]] flat_session.tcl]

# Register port crossings bounded by set_max_delay form the group "path
# delay". It has no hold paths, since those crossings have no hold check.
set groups [list clk_core clk_h clk_q clk_reg {path delay}]

foreach {check delay} {setup max hold min} {
  foreach group $groups {
    set worst [find_timing_paths -path_group [list $group] -path_delay $delay]
    if {![llength $worst]} {
      if {$group ni {clk_core clk_h clk_q clk_reg}} {
        continue
      }
      rule "$check $mode $corner $group" 0 "no timed path"
      continue
    }
    set worst [lindex $worst 0]
    set wns   [get_property $worst slack]

    set tns     0.0
    set failing 0
    foreach path [find_timing_paths -path_group [list $group] -path_delay $delay \
                    -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0] {
      set slack [get_property $path slack]
      if {$slack < 0} {
        set tns [expr {$tns + $slack}]
        incr failing
      }
    }

    rule "$check $mode $corner $group" [expr {$wns >= 0}] \
      [format "WNS %.1f ps, TNS %.1f ps, %d failing endpoints, worst at %s" \
         $wns $tns $failing [get_full_name [get_property $worst endpoint]]]
  }
}

verdict
