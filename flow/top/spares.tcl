# ============================================================================
# spares.tcl : top spare groups in the west column and bands
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]

proc to_um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Extent {left bottom right top} in um of the fences whose names match
proc fence_extent {pattern} {
  set extent {}
  foreach region [[ord::get_db_block] getRegions] {
    if {![string match $pattern [$region getName]]} {
      continue
    }
    foreach box [$region getBoundaries] {
      set edges [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
      if {![llength $extent]} {
        set extent $edges
      }
      lassign $extent left bottom right top
      set extent [list [expr {min($left, [lindex $edges 0])}] [expr {min($bottom, [lindex $edges 1])}] \
                       [expr {max($right, [lindex $edges 2])}] [expr {max($top, [lindex $edges 3])}]]
    }
  }
  if {![llength $extent]} {
    utl::error FLW 952 "No fence matches $pattern."
  }
  return $extent
}

# Points every pitch um along a line from start to end, centred on it
proc along {label start end pitch y} {
  set count  [expr {int(($end - $start) / $pitch)}]
  set first  [expr {$start + ($end - $start - ($count - 1) * $pitch) / 2.0}]
  set points {}
  for {set index 0} {$index < $count} {incr index} {
    lappend points [list $label [expr {$first + $index * $pitch}] $y]
  }
  return $points
}

set spare_points {}

# ----------------------------------------------------------------------------
# West column
# ----------------------------------------------------------------------------
# From the PLL keep-out to the core top, over the clock generator, combiner,
# register port and pilot memory, three columns and rows of about 20 um

set pitch 20.0
set column_bottom [lindex [fence_extent clock_generator] 1]
set column_left   [lindex [fence_extent register_port] 0]
set column_right  [lindex [fence_extent register_port] 2]
set column_top [to_um [$core yMax]]
set columns    3
set rows       [expr {max(1, round(($column_top - $column_bottom) / $pitch))}]
set pitch_x    [expr {($column_right - $column_left) / $columns}]
set pitch_y    [expr {($column_top - $column_bottom) / $rows}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend spare_points [list west_column \
      [expr {$column_left + ($column + 0.5) * $pitch_x}] [expr {$column_bottom + ($row + 0.5) * $pitch_y}]]
  }
}

# ----------------------------------------------------------------------------
# Lanes' south edge
# ----------------------------------------------------------------------------

set lane_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "scrx_lane"} {
    set box [$inst getBBox]
    lappend lane_boxes [list [$box xMin] [$box yMin] [$box xMax]]
  }
}
set lanes_bottom [tcl::mathfunc::min {*}[lmap box $lane_boxes {lindex $box 1}]]

# The groups take the top two rows that run under the lanes. The short rows
# in the channel mouths reach higher.
set strip_top ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $lanes_bottom || ($strip_top ne "" && [$box yMax] <= $strip_top)} {
    continue
  }
  foreach lane $lane_boxes {
    if {[$box xMin] < [lindex $lane 2] && [$box xMax] > [lindex $lane 0]} {
      set strip_top  [$box yMax]
      set row_height [$box dy]
    }
  }
}
# Two groups a lane, 12.5 um either side of its clock pins. The lane's
# clock cell stands under those pins, and a group on top of it, as in run
# top-r21, moved its divider away from the tap and left 60.6 ps of clock
# slew at the divider at TT, over sign-off's 60 ps.
set south_y [to_um [expr {$strip_top - 2 * $row_height}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "scrx_lane"} {
    continue
  }
  set box [[$inst findITerm clk_core] getBBox]
  set tap_x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  lappend spare_points [list south_edge [expr {$tap_x - 12.5}] $south_y] [list south_edge [expr {$tap_x + 12.5}] $south_y]
}

# ----------------------------------------------------------------------------
# North band
# ----------------------------------------------------------------------------
# Along the middle of the output alignment fences

lassign [fence_extent alignment_*] band_left band_bottom band_right band_top
lappend spare_points {*}[along north_band $band_left $band_right 25.0 [expr {($band_bottom + $band_top) / 2}]]

set spare_report $::env(TOP_BUILD)/reports/spares.rpt
source [file join [file dirname [info script]] .. .. scripts spares.tcl]
