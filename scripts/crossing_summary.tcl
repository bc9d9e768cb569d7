# ============================================================================
# crossing_summary.tcl : crossing report of both corners for hand-off
# ============================================================================

set ::check_name crossing_summary
source [file join [file dirname [info script]] check_rules.tcl]

require_settings {CROSSING_INPUT CROSSING_OUTPUT CROSSING_CORNERS}

set input   $::env(CROSSING_INPUT)
set output  $::env(CROSSING_OUTPUT)
set corners $::env(CROSSING_CORNERS)
set routed  [expr {[info exists ::env(CROSSING_ROUTED)] && $::env(CROSSING_ROUTED)}]

set columns {corner lane clock launch_clock clk_core_pin divided_pin clk_core_arrival_ps divided_arrival_ps difference_ps}

proc register_of {pin} {
  regsub {/[^/]+$} $pin {} register
  return $register
}

# Lines of a file, without its comment lines
proc read_lines {name path} {
  if {![file readable $path]} {
    give_up "input $name" "missing or unreadable: $path"
  }
  set channel [open $path]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  return [lsearch -all -inline -not -glob $lines #*]
}

# ============================================================================
# Each corner's log and pair list
# ============================================================================

set tables   [dict create]
set origins  [dict create]
foreach corner $corners {
  set log_lines [read_lines "log $corner" [file join $input crossings_$corner.log]]
  set tsv_lines [read_lines "pairs $corner" [file join $input crossings_$corner.tsv]]

  # The report's session must have run to its verdict.
  set ending [lindex $log_lines end]
  if {![regexp {^clock_report: (all rules pass|\d+ rule\(s\) failed)$} $ending]} {
    give_up "log $corner" "no verdict at the end: $ending"
  }

  # Layouts behind the parasitics
  foreach line $log_lines {
    if {[regexp {^clock_report: parasitics (\S+): (.*)$} $line -> level text]} {
      dict set origins $corner $level $text
    }
  }
  if {$routed} {
    foreach level {scrx scrx_lane} {
      set text [expr {[dict exists $origins $corner $level] ? [dict get $origins $corner $level] : "not given"}]
      rule "layouts $level $corner" [string match "extracted from the routing*" $text] $text
    }
  }

  # Pairs by group, worst first as the report sorts them
  if {[lindex $tsv_lines 0] ne [join $columns \t]} {
    give_up "pairs $corner" "unexpected header: [lindex $tsv_lines 0]"
  }
  set counts [dict create]
  set worst  [dict create]
  foreach line [lrange $tsv_lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != [llength $columns] || [lindex $fields 0] ne $corner} {
      give_up "pairs $corner" "malformed row: $line"
    }
    set key [list [lindex $fields 1] [lindex $fields 2]]
    dict incr counts $key
    if {![dict exists $worst $key]} {
      dict set worst $key $fields
    }
  }

  # Each rule line of the report against its group
  set rows {}
  set seen {}
  foreach line $log_lines {
    if {![regexp {^(PASS|FAIL) crossing (lane \d+|top) (clk_h|clk_q) (\S+): (.*)$} $line -> result where clock line_corner detail]} {
      continue
    }
    set lane [expr {$where eq "top" ? "top" : [lindex $where 1]}]
    set key  [list $lane $clock]
    lappend seen $key
    if {$line_corner ne $corner} {
      rule "rows $where $clock $corner" 0 "log line of corner $line_corner"
      continue
    }
    if {$result eq "FAIL"} {
      rule "crossing $where $clock $corner" 0 $detail
    }
    if {[regexp {^no crossing register pair found} $detail]} {
      lappend rows [list $lane $clock 0 -- -- -- -- $result]
      continue
    }
    if {![regexp {^(\d+) pairs, worst (-?[0-9.]+) ps between (\S+) and (\S+), limit ([0-9.]+) ps$} $detail -> count difference core other limit]} {
      rule "rows $where $clock $corner" 0 "unread detail: $detail"
      continue
    }
    set listed [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
    set first  [expr {[dict exists $worst $key] ? [dict get $worst $key] : {}}]
    if {$listed != $count} {
      rule "rows $where $clock $corner" 0 "$count pairs in the log, $listed in the list"
      continue
    }
    if {[lindex $first 4] ne $core || [lindex $first 5] ne $other || [lindex $first 8] != $difference} {
      rule "rows $where $clock $corner" 0 "worst pair in the list differs from the log's"
      continue
    }
    lappend rows [list $lane $clock $count $difference $limit [register_of $core] [register_of $other] $result]
  }
  foreach key [dict keys $counts] {
    if {$key ni $seen} {
      rule "rows lane [lindex $key 0] [lindex $key 1] $corner" 0 "pairs listed without a rule line"
    }
  }
  if {![llength $rows]} {
    give_up "rows $corner" "no crossing rule line in the log"
  }
  dict set tables $corner $rows
  note "$corner: [llength $rows] groups, [expr {[llength $tsv_lines] - 1}] pairs"
}

# ============================================================================
# Hand-off table and pair lists
# ============================================================================

# A reStructuredText simple table, columns as wide as their widest cell
proc simple_table {channel header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule_line [join [lmap width $widths {string repeat = $width}] "  "]
  set format    [join [lmap width $widths {string cat %- $width s}] "  "]
  puts $channel $rule_line
  puts $channel [string trimright [format $format {*}$header]]
  puts $channel $rule_line
  foreach row $rows {
    puts $channel [string trimright [format $format {*}$row]]
  }
  puts $channel $rule_line
}

file mkdir $output
set rst [open [file join $output crossings.rst] w]
puts $rst ".. [string repeat = 75]"
puts $rst ".. crossings.rst : clock arrivals at crossing register pairs"
puts $rst ".. [string repeat = 75]"
puts $rst ""
puts $rst "======================="
puts $rst "SCRX Crossing Registers"
puts $rst "======================="
puts $rst ""
puts $rst "1 Method"
puts $rst "========"
puts $rst ""
puts $rst "A crossing register pair is a clk_core register and a clk_h or clk_q"
puts $rst "register with a timing path between them, in either direction. Its"
puts $rst "difference is the divided clock's arrival at its register minus the"
puts $rst "arrival of clk_core at the other, both from the clk_core port, in flat"
puts $rst "timing of the top with its eight lanes in the functional mode. Pairs"
puts $rst "within the top's own logic are filed under the top. The worst pair of a"
puts $rst "group is the one of largest magnitude. Every pair is listed with both"
puts $rst "arrivals in [join [lmap corner $corners {string cat crossings_ $corner .tsv}] { and }]."
puts $rst ""
puts $rst "The parasitics of each corner were taken as follows."
puts $rst ""
set origin_rows {}
foreach corner $corners {
  dict for {level text} [dict get $origins $corner] {
    lappend origin_rows [list [string toupper $corner] $level $text]
  }
}
simple_table $rst {Corner Level Parasitics} $origin_rows
set section 2
foreach corner $corners {
  set title "$section [string toupper $corner] Corner"
  puts $rst ""
  puts $rst $title
  puts $rst [string repeat = [string length $title]]
  puts $rst ""
  puts $rst "The following table gives the pairs of each lane and clock at the"
  puts $rst "[string toupper $corner] corner, with the worst pair and the limit of the specification."
  puts $rst ""
  simple_table $rst {Lane Clock Pairs "Worst (ps)" "Limit (ps)" "clk_core register" "Divided-clock register" Result} \
    [dict get $tables $corner]
  incr section
}
close $rst

foreach corner $corners {
  set source [file join $input crossings_$corner.tsv]
  set target [file join $output crossings_$corner.tsv]
  if {[file normalize $source] ne [file normalize $target]} {
    file copy -force $source $target
  }
}
note "summary in [file join $output crossings.rst]"

verdict
