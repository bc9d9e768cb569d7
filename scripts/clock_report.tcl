# ============================================================================
# clock_report.tcl : skew, insertion delay and crossing-pair arrivals
# ============================================================================

set ::check_name clock_report
source [file join [file dirname [info script]] flat_session.tcl]

set parts [expr {[info exists ::env(CLOCK_REPORT_PARTS)] ? $::env(CLOCK_REPORT_PARTS) : "clocks crossings"}]
note "parts $parts"
if {$clocks eq "ideal"} {
  note "arrivals are ideal, so skew and crossing differences come from the constraints alone"
}

# Limits in ps
set skew_limit      100.0
set crossing_limit  100.0
array set insertion_limit {
  clk_core 595.0
  clk_h    714.0
  clk_q    714.0
}
set divided {clk_h clk_q}

# ============================================================================
# Register clock pins
# ============================================================================

# Lane of each instance path, from the top's lane instances
set lane_of [dict create]
foreach inst $lanes {
  regexp {\[(\d+)\]} [get_full_name $inst] -> index
  dict set lane_of [get_full_name $inst] $index
}

proc lane_label {name} {
  set head [lindex [split $name /] 0]
  if {[dict exists $::lane_of $head]} {
    return [dict get $::lane_of $head]
  }
  return top
}

# Divider flops are clock-generation cells: their outputs are the divided
# clocks, and they are clocked at the generator ahead of every tree.
set divider_pattern *.u_divider.*
set divider_reason  "divider flop (scrx_divider), a clock-generation cell that launches clk_h and clk_q"

# Late arrival of a clock's rising edge at a register clock pin, from the
# timer's own report. Every clock of both modes rises at time 0.
proc clock_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    give_up "arrival [get_full_name $pin]" "no rising $clock arrival in: [string map {\n { }} $text]"
  }
  return $late
}

set falling [all_registers -fall_clock [all_clocks] -clock_pins]
if {[llength $falling]} {
  give_up "active edges" "[llength $falling] registers on a falling edge, first [get_full_name [lindex $falling 0]]"
}

# Register clock pins, and the write clocks of the memories, which the
# timer counts as checks only
set clock_pins [all_registers -clock_pins]
foreach memory [get_cells -quiet -hierarchical -filter "is_memory == 1" *] {
  foreach pin [get_pins -of_objects $memory -filter "direction == input"] {
    if {[get_property $pin is_clock] && ![get_property $pin is_register_clock]} {
      lappend clock_pins $pin
    }
  }
}

# clock pin -> {clock arrival lane instance memory}, and instance -> its pins
set sinks     [dict create]
set pins_of   [dict create]
set excluded  {}
foreach pin $clock_pins {
  set inst [get_property $pin instance]
  set name [get_full_name $inst]
  if {[string match $divider_pattern $name]} {
    lappend excluded $name
    continue
  }
  set names [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $names] != 1 || [lindex $names 0] ni {clk_core clk_h clk_q}} {
    continue
  }
  set clock [lindex $names 0]
  set pin_name [get_full_name $pin]
  dict set sinks $pin_name [list $clock [clock_arrival $pin $clock] [lane_label $name] $name [get_property $inst is_memory]]
  dict lappend pins_of $name $pin_name
}

if {![llength $excluded]} {
  give_up "divider flops" "no register matches $divider_pattern"
}
if {![dict size $sinks]} {
  give_up "register clock pins" "no register on clk_core, clk_h or clk_q"
}

# ============================================================================
# Skew and insertion delay
# ============================================================================

# Late arrivals of the active edge, block-wide: every lane and the top's own
# registers and memories together
if {"clocks" in $parts} {
  foreach name $excluded {
    note "left out of the skew population: $name, $divider_reason"
  }

  foreach clock {clk_core clk_h clk_q} {
    set count    0
    set memories 0
    set early    ""
    set late     ""
    dict for {pin record} $sinks {
      lassign $record sink_clock arrival lane inst memory
      if {$sink_clock ne $clock} {
        continue
      }
      incr count
      incr memories $memory
      if {$early eq "" || $arrival < [lindex $early 0]} {
        set early [list $arrival $pin]
      }
      if {$late eq "" || $arrival > [lindex $late 0]} {
        set late [list $arrival $pin]
      }
    }
    if {!$count} {
      rule "skew $clock $corner" 0 "no register clock pin"
      rule "insertion $clock $corner" 0 "no register clock pin"
      continue
    }
    set skew [expr {[lindex $late 0] - [lindex $early 0]}]
    rule "skew $clock $corner" [expr {$skew <= $skew_limit}] \
      [format "%.1f ps over %d clock pins (%d of memories), earliest %.1f ps at %s, latest %.1f ps at %s, limit %.0f ps" \
         $skew $count $memories [lindex $early 0] [lindex $early 1] [lindex $late 0] [lindex $late 1] $skew_limit]
    rule "insertion $clock $corner" [expr {[lindex $late 0] <= $insertion_limit($clock)}] \
      [format "%.1f ps from the clk_core port at %s, limit %.0f ps" \
         [lindex $late 0] [lindex $late 1] $insertion_limit($clock)]
  }
}

# ============================================================================
# Crossing register pairs
# ============================================================================

# A pair is a clk_core register and a clk_h or clk_q register with a timing
# path between them, in either direction. Each data pin is walked back to
# the register clock pins that launch into it.
if {"crossings" in $parts} {
  require_settings {CLOCK_REPORT_DIR}

  # The capture pin of a data pin is its register's clock pin, or on a
  # memory the clock pin that checks it.
  set pairs [dict create]
  foreach pin [all_registers -data_pins] {
    set inst [get_full_name [get_property $pin instance]]
    if {![dict exists $pins_of $inst]} {
      continue
    }
    set capture ""
    foreach candidate [dict get $pins_of $inst] {
      if {[llength [dict get $pins_of $inst]] == 1
          || [llength [get_timing_edges -from [get_pins $candidate] -to $pin]]} {
        set capture $candidate
        break
      }
    }
    if {$capture eq ""} {
      continue
    }
    set capture_clock [lindex [dict get $sinks $capture] 0]
    foreach start [get_fanin -to $pin -startpoints_only] {
      set launch [get_full_name $start]
      if {![dict exists $sinks $launch]} {
        continue
      }
      set launch_clock [lindex [dict get $sinks $launch] 0]
      if {$launch_clock ne $capture_clock && "clk_core" in [list $launch_clock $capture_clock]} {
        dict set pairs [list $launch $capture] 1
      }
    }
  }

  # One row per pair, filed under the lane of its divided-clock register,
  # else of its clk_core register, else the top
  set rows {}
  foreach pair [dict keys $pairs] {
    lassign $pair launch capture
    if {[lindex [dict get $sinks $launch] 0] eq "clk_core"} {
      set core $launch
      set other $capture
    } else {
      set core $capture
      set other $launch
    }
    lassign [dict get $sinks $core]  core_clock  core_arrival  core_lane
    lassign [dict get $sinks $other] clock other_arrival other_lane
    set lane [expr {$other_lane ne "top" ? $other_lane : $core_lane}]
    set difference [expr {$other_arrival - $core_arrival}]
    lappend rows [list $lane $clock [lindex [dict get $sinks $launch] 0] $core $other $core_arrival $other_arrival $difference]
  }

  set labels [lsort -integer [dict values $lane_of]]
  lappend labels top
  set tsv_name [file join $::env(CLOCK_REPORT_DIR) crossings_$corner.tsv]
  set rst_name [file join $::env(CLOCK_REPORT_DIR) crossings_$corner.rst]
  file mkdir $::env(CLOCK_REPORT_DIR)

  set tsv [open $tsv_name w]
  puts $tsv [join {corner lane clock launch_clock clk_core_pin divided_pin clk_core_arrival_ps divided_arrival_ps difference_ps} \t]
  set summary {}
  foreach label $labels {
    foreach clock $divided {
      set group {}
      foreach row $rows {
        if {[lindex $row 0] eq $label && [lindex $row 1] eq $clock} {
          lappend group $row
        }
      }
      set group [lmap row $group {list [expr {abs([lindex $row 7])}] $row}]
      set group [lmap entry [lsort -real -decreasing -index 0 $group] {lindex $entry 1}]
      foreach row $group {
        lassign $row lane row_clock launch_clock core other core_arrival other_arrival difference
        puts $tsv [join [list $corner $lane $row_clock $launch_clock $core $other \
                           [format %.1f $core_arrival] [format %.1f $other_arrival] [format %.1f $difference]] \t]
      }
      set where [expr {$label eq "top" ? "top" : "lane $label"}]
      if {![llength $group]} {
        rule "crossing $where $clock $corner" 0 "no crossing register pair found"
        lappend summary [list $label $clock 0 "--" fail]
        continue
      }
      lassign [lindex $group 0] lane row_clock launch_clock core other core_arrival other_arrival difference
      set ok [expr {abs($difference) <= $crossing_limit}]
      rule "crossing $where $clock $corner" $ok \
        [format "%d pairs, worst %.1f ps between %s and %s, limit %.0f ps" \
           [llength $group] $difference $core $other $crossing_limit]
      lappend summary [list $label $clock [llength $group] [format %.1f $difference] [expr {$ok ? "pass" : "fail"}]]
    }
  }
  close $tsv

  # Summary for the documents, as a reStructuredText table
  set rst [open $rst_name w]
  puts $rst "The following table gives the crossing register pairs of each lane at the [string toupper $corner]"
  puts $rst "corner, with the worst clock arrival difference (divided clock minus"
  puts $rst "clk_core) against the limit of [format %.0f $crossing_limit] ps."
  puts $rst ""
  set rule_line "======  ========  ======  ==========  ======"
  puts $rst $rule_line
  puts $rst [format "%-6s  %-8s  %-6s  %-10s  %s" Lane Clock Pairs "Worst (ps)" Result]
  puts $rst $rule_line
  foreach entry $summary {
    puts $rst [string trimright [format "%-6s  %-8s  %-6s  %-10s  %s" {*}$entry]]
  }
  puts $rst $rule_line
  close $rst
  note "[llength $rows] crossing pairs in $tsv_name, summary in $rst_name"
}

verdict
