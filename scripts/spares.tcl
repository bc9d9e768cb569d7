# ============================================================================
# spares.tcl : spare cell groups at a level's grid points
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------------------
# Two rows a group: the gates in the first, the flop, hold buffer, buffer
# and tie cells in the row above. NAND inputs are tied high, their
# non-controlling level, so that an ECO can take one input and leave the
# other tied. Every other input is tied low, the flop's clock too, so that
# the tree builder and the scan stitch pass the flop by.

set group_rows {
  {
    nand2_1  NAND2xp5_ASAP7_75t_L  {A high B high}
    nand2_2  NAND2xp5_ASAP7_75t_L  {A high B high}
    nand2_3  NAND2xp5_ASAP7_75t_L  {A high B high}
    nor2_1   NOR2xp33_ASAP7_75t_L  {A low B low}
    nor2_2   NOR2xp33_ASAP7_75t_L  {A low B low}
    nor2_3   NOR2xp33_ASAP7_75t_L  {A low B low}
    inv_1    INVx1_ASAP7_75t_L     {A low}
    inv_2    INVx1_ASAP7_75t_L     {A low}
    inv_3    INVx1_ASAP7_75t_L     {A low}
    inv_4    INVx1_ASAP7_75t_L     {A low}
    aoi21_1  AOI21xp5_ASAP7_75t_L  {A1 low A2 low B low}
    aoi21_2  AOI21xp5_ASAP7_75t_L  {A1 low A2 low B low}
    oai21_1  OAI21xp5_ASAP7_75t_L  {A1 low A2 low B low}
    oai21_2  OAI21xp5_ASAP7_75t_L  {A1 low A2 low B low}
    xor2_1   XOR2xp5_ASAP7_75t_L   {A low B low}
  }
  {
    tiehi_1  TIEHIx1_ASAP7_75t_L   {}
    flop_1   SDFHx1_ASAP7_75t_L    {D low SI low SE low CLK low}
    hold_1   HB4xp67_ASAP7_75t_R   {A low}
    hold_2   HB4xp67_ASAP7_75t_R   {A low}
    buf_1    BUFx2_ASAP7_75t_L     {A low}
    tielo_1  TIELOx1_ASAP7_75t_L   {}
  }
}

# ----------------------------------------------------------------------------
# Sites, obstacles and regions
# ----------------------------------------------------------------------------

set ::spare_rows    {}
set ::spare_rows_at {}
foreach row [$block getRows] {
  set box  [$row getBBox]
  set step [[$row getSite] getWidth]
  lappend ::spare_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $step [$row getOrient]]
  dict lappend ::spare_rows_at [$box yMin] [list [$box xMin] [$box xMax] $step [$row getOrient]]
}

# Macros with their halos, and every placement blockage, soft ones too:
# the soft blockages keep the lane channels for wires.
set ::spare_obstacles {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box  [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend ::spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend ::spare_obstacles [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                                 [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# A cell inside a fence must join its group, or legalization moves it out,
# and a cell across a fence edge can stand on neither side.
set ::spare_fences {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} {
    continue
  }
  foreach box [$region getBoundaries] {
    lappend ::spare_fences [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc contains {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  expr {$ix0 >= $ox0 && $iy0 >= $oy0 && $ix1 <= $ox1 && $iy1 <= $oy1}
}

# The fence group of a cell box, "" outside every fence, or NULL when the
# box crosses a fence edge
proc fence_of {box} {
  set found ""
  foreach fence $::spare_fences {
    set edges [lrange $fence 1 end]
    if {[contains $edges $box]} {
      set found [lindex $fence 0]
    } elseif {[overlaps $edges $box]} {
      return NULL
    }
  }
  return $found
}

proc site_free {box} {
  foreach obstacle $::spare_obstacles {
    if {[overlaps $obstacle $box]} {
      return 0
    }
  }
  expr {[fence_of $box] ne "NULL"}
}

# Orientation of the row that holds {left bottom right} in dbu, or ""
proc row_under {left bottom right} {
  if {![dict exists $::spare_rows_at $bottom]} {
    return ""
  }
  foreach span [dict get $::spare_rows_at $bottom] {
    lassign $span x0 x1 step orient
    if {$left >= $x0 && $right <= $x1 && ($left - $x0) % $step == 0} {
      return $orient
    }
  }
  return ""
}

# Nearest legal place to a target lower-left corner, in dbu, for a block of
# the given width over the given number of rows, as {x y}. Other standard
# cells are not avoided, since detailed placement legalizes the group among
# them.
proc spare_site {width rows x y} {
  set best ""
  set best_distance 0
  set candidates {}
  foreach row $::spare_rows {
    lappend candidates [list [expr {abs([lindex $row 1] - $y)}] $row]
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate dy row
    if {$best ne "" && $dy >= $best_distance} {
      break
    }
    lassign $row x0 y0 x1 y1 step orient
    if {$x1 - $x0 < $width} {
      continue
    }
    set top   [expr {$y0 + $rows * ($y1 - $y0)}]
    set first [expr {round(double($x - $x0) / $step)}]
    set last  [expr {($x1 - $x0 - $width) / $step}]
    set first [expr {max(0, min($last, $first))}]
    set found ""
    for {set offset 0} {$offset <= $last} {incr offset} {
      if {$best ne "" && $offset * $step + $dy >= $best_distance} {
        break
      }
      foreach index [list [expr {$first + $offset}] [expr {$first - $offset}]] {
        if {$index < 0 || $index > $last} {
          continue
        }
        set left  [expr {$x0 + $index * $step}]
        set right [expr {$left + $width}]
        if {![site_free [list $left $y0 $right $top]]} {
          continue
        }
        set covered 1
        for {set level 1} {$level < $rows} {incr level} {
          if {[row_under $left [expr {$y0 + $level * ($y1 - $y0)}] $right] eq ""} {
            set covered 0
          }
        }
        if {$covered} {
          set found $left
          break
        }
      }
      if {$found ne ""} {
        break
      }
    }
    if {$found ne ""} {
      set distance [expr {abs($found - $x) + $dy}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $found $y0]
        set best_distance $distance
      }
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# The level's hook gives spare_points, as {label x y} in um, and
# spare_report.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set summary {}
set index 0
foreach point $spare_points {
  lassign $point label x y
  set prefix [format spare_g%02d $index]

  set ties [dict create \
    low  [odb::dbNet_create $block ${prefix}_low] \
    high [odb::dbNet_create $block ${prefix}_high]]

  # The group's block, as wide as its widest row, goes to the nearest
  # place where every row is free of obstacles and in one fence or none.
  set row_widths {}
  foreach group_row $group_rows {
    set width 0
    foreach {name master_name inputs} $group_row {
      incr width [[$db findMaster $master_name] getWidth]
    }
    lappend row_widths $width
  }
  set block_width [tcl::mathfunc::max {*}$row_widths]
  set site [spare_site $block_width [llength $group_rows] \
              [expr {round($x * $dbu) - $block_width / 2}] [expr {round($y * $dbu)}]]
  if {$site eq ""} {
    utl::error FLW 950 "$prefix: no legal place near ($x, $y) um."
  }
  lassign $site block_left bottom

  set placed_cells {}
  foreach group_row $group_rows {
    set left   $block_left
    set orient [row_under $left $bottom [expr {$left + $block_width}]]
    foreach {name master_name inputs} $group_row {
      set master [$db findMaster $master_name]
      set inst   [odb::dbInst_create $block $master ${prefix}_$name]
      $inst setOrient $orient
      $inst setLocation $left $bottom
      $inst setPlacementStatus PLACED
      set group [fence_of [list $left $bottom [expr {$left + [$master getWidth]}] [expr {$bottom + [$master getHeight]}]]]
      if {$group ne ""} {
        $group addInst $inst
      }

      foreach {pin level} $inputs {
        [$inst findITerm $pin] connect [dict get $ties $level]
      }
      switch -glob $master_name {
        TIEHI* { [$inst findITerm H] connect [dict get $ties high] }
        TIELO* { [$inst findITerm L] connect [dict get $ties low] }
      }

      # The flop stays free until the clock tree is built: a dont_touch
      # register stops the tree builder.
      if {![string match SDF* $master_name]} {
        $inst setDoNotTouch 1
      }
      lappend placed_cells $inst
      incr left [$master getWidth]
    }
    incr bottom $row_height
  }

  # Tie nets are held last, since a held net takes no new pin.
  dict for {level net} $ties {
    $net setDoNotTouch 1
  }

  set area 0.0
  foreach inst $placed_cells {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set first [[lindex $placed_cells 0] getBBox]
  lappend summary [list $prefix $label $x $y [expr {double([$first xMin]) / $dbu}] \
                     [expr {double([$first yMin]) / $dbu}] [llength $placed_cells] $area]
  incr index
}

# Supplies of the new cells
global_connect

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

file mkdir [file dirname $spare_report]
set channel [open $spare_report w]
puts $channel [format "%-10s %-14s %9s %9s %9s %9s %6s %10s" \
  Group Place "Grid x" "Grid y" "First x" "First y" Cells "Area (um2)"]
set total_cells 0
set total_area  0.0
foreach row $summary {
  puts $channel [format "%-10s %-14s %9.3f %9.3f %9.3f %9.3f %6d %10.4f" {*}$row]
  incr total_cells [lindex $row 6]
  set total_area [expr {$total_area + [lindex $row 7]}]
}
puts $channel ""
puts $channel [format "%d groups, %d cells, %.4f um2" [llength $summary] $total_cells $total_area]
close $channel

utl::info FLW 951 [format "Spares: %d groups, %d cells, %.2f um2." [llength $summary] $total_cells $total_area]
