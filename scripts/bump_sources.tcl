# ============================================================================
# bump_sources.tcl : power bump feed points from the top's M9 straps
# ============================================================================

# Each rail's bumps stand on every other M9 strap of that rail, from the west
# edge, plus its last strap where the array leaves it open, in rows 50 um
# apart. Each bump is fed at five points 3 um apart along its strap.

if {[llength $argv] != 1} {
  puts stderr "usage: tclsh bump_sources.tcl DEF"
  exit 2
}

set channel [open [lindex $argv 0]]
set text [read $channel]
close $channel

regexp {UNITS DISTANCE MICRONS (\d+)} $text -> dbu
if {![regexp {DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $text -> x0 y0 x1 y1]} {
  puts stderr "no DIEAREA in the DEF"
  exit 1
}
set die_height [expr {double($y1 - $y0) / $dbu}]

# M9 stripes of each supply net
set start [string first "\nSPECIALNETS" $text]
set stop  [string first "\nEND SPECIALNETS" $text]
if {$start < 0 || $stop < 0} {
  puts stderr "no SPECIALNETS section in the DEF"
  exit 1
}
set net ""
foreach line [split [string range $text $start $stop] \n] {
  if {[regexp {^\s*- (\S+)} $line -> name]} {
    set net $name
  }
  if {[regexp {M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\d+) \)} $line -> x ya same yb] && $same in [list $x *]} {
    dict lappend straps $net [expr {double($x) / $dbu}]
  }
}

# Rows of each rail
set first_row {VDD 35.0 VSS 10.0}
set row_pitch 50.0
set feed_span 6.0

foreach rail {VDD VSS} {
  if {![dict exists $straps $rail]} {
    puts stderr "no M9 strap on $rail"
    exit 1
  }
  set xs [lsort -real -unique [dict get $straps $rail]]
  set columns {}
  for {set index [expr {$rail eq "VDD" ? 0 : 1}]} {$index < [llength $xs]} {incr index 2} {
    lappend columns [lindex $xs $index]
  }
  if {$rail eq "VSS"} {
    set columns [linsert $columns 0 [lindex $xs 0]]
  } elseif {[lindex $columns end] != [lindex $xs end]} {
    lappend columns [lindex $xs end]
  }
  set points {}
  for {set y [dict get $first_row $rail]} {$y + $feed_span / 2 < $die_height} {set y [expr {$y + $row_pitch}]} {
    foreach x $columns {
      set row {}
      for {set step -2} {$step <= 2} {incr step} {
        lappend row [format {["M9", %.3f, %.1f]} $x [expr {$y + 3.0 * $step}]]
      }
      lappend points [join $row ", "]
    }
  }
  puts "sources.$rail = \["
  puts "  [join $points ",\n  "]"
  puts "\]"
  puts stderr "$rail: [llength $columns] columns, [expr {[llength $points] / [llength $columns]}] rows, [llength $points] bumps"
}
