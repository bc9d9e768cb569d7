# ============================================================================
# spares.tcl : lane spare groups on a 3 x 7 grid
# ============================================================================

# One group at the centre of each cell of a grid over the core
set block   [ord::get_db_block]
set core    [$block getCoreArea]
set dbu     [$block getDbUnitsPerMicron]
set columns 3
set rows    7

set left   [expr {double([$core xMin]) / $dbu}]
set bottom [expr {double([$core yMin]) / $dbu}]
set pitch_x [expr {double([$core dx]) / $dbu / $columns}]
set pitch_y [expr {double([$core dy]) / $dbu / $rows}]

set spare_points {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend spare_points [list core \
      [expr {$left + ($column + 0.5) * $pitch_x}] [expr {$bottom + ($row + 0.5) * $pitch_y}]]
  }
}

set spare_report $::env(LANE_BUILD)/reports/spares.rpt
source [file join [file dirname [info script]] .. .. scripts spares.tcl]
