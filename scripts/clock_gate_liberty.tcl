# ============================================================================
# clock_gate_liberty.tcl : kit Liberty with the held-open gate condition removed
# ============================================================================

source [file join [file dirname [info script]] check_rules.tcl]
set ::check_name clock_gate_liberty

require_files    {GATE_SOURCE}
require_settings {GATE_OUTPUT GATE_CELLS GATE_WHEN}

set source $::env(GATE_SOURCE)
set output $::env(GATE_OUTPUT)
set cells  $::env(GATE_CELLS)
set when   "when : \"$::env(GATE_WHEN)\";"

# ============================================================================
# Arcs of each gate
# ============================================================================

set channel [open $source]
set lines [split [read $channel] \n]
close $channel

# Each open group is kept as {type name depth}, so that a when line is known
# by its cell, pin and group. Braces are counted, since a statetable opens
# and closes on lines of its own text.
set groups {}
set depth 0
set related ""
set removed {}
set found [dict create]
set number 0
foreach text $lines {
  incr number
  set trimmed [string trim $text]

  set path [lmap group $groups {lindex $group 0}]
  if {[lrange $path end-3 end] eq {library cell pin timing}} {
    regexp {^related_pin\s*:\s*"?(\w+)"?\s*;$} $trimmed -> related
    set cell [lindex $groups end-2 1]
    set pin  [lindex $groups end-1 1]
    if {$cell in $cells && $pin eq "GCLK" && $related eq "CLK" && $trimmed eq $when} {
      lappend removed $number
      dict incr found $cell
    }
  }

  set opens  [regexp -all {\{} $text]
  set closes [regexp -all {\}} $text]
  if {$opens && [regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{} $trimmed -> type name]} {
    lappend groups [list $type $name [expr {$depth + 1}]]
    if {$type eq "timing"} {
      set related ""
    }
  }
  incr depth [expr {$opens - $closes}]
  while {[llength $groups] && [lindex $groups end 2] > $depth} {
    set groups [lrange $groups 0 end-1]
  }
}
if {$depth != 0} {
  give_up "groups [file tail $source]" "braces do not balance ($depth open at the end)"
}

foreach cell $cells {
  set count [expr {[dict exists $found $cell] ? [dict get $found $cell] : 0}]
  rule "arc $cell" [expr {$count == 1}] "$count CLK to GCLK arc(s) with '$when' in [file tail $source]"
}
if {$::failures} {
  verdict
}

# ============================================================================
# Copy
# ============================================================================

set kept {}
set number 0
foreach text $lines {
  incr number
  if {$number ni $removed} {
    lappend kept $text
  }
}

file mkdir [file dirname $output]
set channel [open $output.new w]
puts -nonewline $channel [join $kept \n]
close $channel

# ============================================================================
# Difference from the kit's file
# ============================================================================

# diff reads both files again, so that any other change to the copy fails
# here: only the listed when lines may be gone.
catch {exec diff $source $output.new} difference
set deleted {}
set other {}
foreach line [split $difference \n] {
  if {[regexp {^(\d+)d\d+$} $line -> first]} {
    lappend deleted $first
  } elseif {[regexp {^< (.*)$} $line -> text]} {
    if {[string trim $text] ne $when} {
      lappend other $line
    }
  } elseif {$line ne "" && $line ne "child process exited abnormally"} {
    lappend other $line
  }
}
rule "difference [file tail $output]" [expr {![llength $other] && [lsort -integer $deleted] eq [lsort -integer $removed]}] \
  "lines [join $deleted {, }] deleted, [llength $other] other difference line(s)[expr {[llength $other] ? ": [join [lrange $other 0 3] {; }]" : ""}]"
if {$::failures} {
  file delete $output.new
  verdict
}
file rename -force $output.new $output

note "[file tail $output] written without the condition on line(s) [join $removed {, }]"
verdict
