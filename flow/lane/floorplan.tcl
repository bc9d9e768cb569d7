# ============================================================================
# floorplan.tcl : lane outline and rows, then pins and scan cells
# ============================================================================

set block [ord::get_db_block]

proc microns {value} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Outline
# Snapping to sites and rows must not move the outline off the figures of
# the configuration, or the lane no longer fits its slot in the top.
set die  [box_microns [$block getDieArea]]
set core [box_microns [$block getCoreArea]]
foreach {name have want} [list die $die $::env(DIE_AREA) core $core $::env(CORE_AREA)] {
  foreach h $have w $want {
    if {abs($h - $w) > 0.0005} {
      utl::error FLW 901 "Lane $name is {$have}, the configuration asks for {$want}."
    }
  }
  utl::info FLW 902 "Lane $name {$have} um."
}

# Rows
# Every row must span the whole core width, and the rows must stack without
# a gap, so that the taps and rails are continuous.
set rows      [$block getRows]
set row_count [llength $rows]
set core_box  [$block getCoreArea]
set row_top   [$core_box yMin]
foreach row [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $rows] {
  set box [$row getBBox]
  if {[$box xMin] != [$core_box xMin] || [$box xMax] != [$core_box xMax] || [$box yMin] != $row_top} {
    utl::error FLW 903 "Row [$row getName] at {[box_microns $box]} does not fill the core."
  }
  set row_top [$box yMax]
}
if {$row_top != [$core_box yMax]} {
  utl::error FLW 904 "Rows end at [microns $row_top] um, below the core top."
}
utl::info FLW 905 "Lane rows: $row_count of [[lindex $rows 0] getSiteCount] sites."

# Pins
source [file join [file dirname [info script]] pins.tcl]

# Scan cells
source [file join [file dirname [info script]] scan_swap.tcl]
