# ============================================================================
# check_floorplan_top.tcl : top floorplan rules on a placed database
# ============================================================================

set failures 0

proc rule {name ok detail} {
  global failures
  if {$ok} {
    puts [format "PASS %-28s %s" $name $detail]
  } else {
    puts [format "FAIL %-28s %s" $name $detail]
    incr failures
  }
}

if {![info exists ::env(TOP_DB)] || [catch {read_db $::env(TOP_DB)} message]} {
  puts "FAIL database                     cannot read [expr {[info exists ::env(TOP_DB)] ? $::env(TOP_DB) : {TOP_DB (not set)}}]"
  exit 1
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc inside {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 >= $bx0 - 1e-6 && $ay0 >= $by0 - 1e-6 && $ax1 <= $bx1 + 1e-6 && $ay1 <= $by1 + 1e-6}
}

proc instances_of {master_name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return $found
}

# Edge of the die that a port's pin lies on
proc pin_edge {bterm} {
  global die
  lassign $die x0 y0 x1 y1
  set pins [$bterm getBPins]
  if {![llength $pins]} { return none }
  lassign [box_um [[lindex $pins 0] getBBox]] px0 py0 px1 py1
  if {$py0 <= $y0 + 1e-6} { return south }
  if {$py1 >= $y1 - 1e-6} { return north }
  if {$px0 <= $x0 + 1e-6} { return west }
  if {$px1 >= $x1 - 1e-6} { return east }
  return inside
}

# Specification figures, in um
set pll_keepout  {45 40}
set pll_halo     5
set west_column  50
set south_strip  10
set max_channel  12
set aspect_range {1.9 2.5}
set utilization  0.58
set top_layer    7

# ============================================================================
# Outline
# ============================================================================

set die    [box_um [$block getDieArea]]
set width  [lindex $die 2]
set height [lindex $die 3]
set aspect [expr {$width / $height}]
rule outline [expr {$aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1]}] \
  [format "%.3f x %.3f um, %.2f:1" $width $height $aspect]

# ============================================================================
# PLL keep-out
# ============================================================================

set keepout [list 0 0 [expr {[lindex $pll_keepout 0] + $pll_halo}] [expr {[lindex $pll_keepout 1] + $pll_halo}]]

set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [box_um [$inst getBBox]] $keepout]} { lappend intruders [$inst getName] }
}
rule "keep-out cells" [expr {![llength $intruders]}] "[llength $intruders] instances over {$keepout} [lrange $intruders 0 2]"

set rows {}
foreach row [$block getRows] {
  if {[overlaps [box_um [$row getBBox]] $keepout]} { lappend rows [$row getName] }
}
rule "keep-out rows" [expr {![llength $rows]}] "[llength $rows] rows over the keep-out"

set blocked {}
foreach obstruction [$block getObstructions] {
  set layer [[$obstruction getBBox] getTechLayer]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
  if {[inside $keepout [box_um [$obstruction getBBox]]]} { lappend blocked [$layer getRoutingLevel] }
}
set missing {}
for {set level 1} {$level <= $top_layer} {incr level} {
  if {$level ni $blocked} { lappend missing "M$level" }
}
rule "keep-out routing" [expr {![llength $missing]}] "signal layers without a blockage: {$missing}"

set wires {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach box [$wire getGeometry] {
    if {[overlaps [box_um $box] $keepout]} { lappend wires [$net getName]; break }
  }
}
rule "keep-out wires" [expr {![llength $wires]}] "[llength $wires] signal nets routed over the keep-out"

# ============================================================================
# Lanes
# ============================================================================

set lanes [instances_of scrx_lane]
set lanes [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $lanes]
rule "lane count" [expr {[llength $lanes] == 8}] "[llength $lanes] instances of scrx_lane"

set orients [lsort -unique [lmap lane $lanes {$lane getOrient}]]
rule "lane orientation" [expr {$orients eq "R0"}] "orientations {$orients}"

set bottoms [lsort -unique [lmap lane $lanes {[$lane getBBox] yMin}]]
set lane_bottom [um [lindex $bottoms 0]]
rule "lane row" [expr {[llength $bottoms] == 1 && $lane_bottom >= $south_strip}] \
  [format "%d bottom edges, lowest at %.3f um above a %g um strip" [llength $bottoms] $lane_bottom $south_strip]

set gaps {}
set pitches {}
for {set k 1} {$k < [llength $lanes]} {incr k} {
  set left  [box_um [[lindex $lanes [expr {$k - 1}]] getBBox]]
  set right [box_um [[lindex $lanes $k] getBBox]]
  lappend gaps    [format %.3f [expr {[lindex $right 0] - [lindex $left 2]}]]
  lappend pitches [format %.3f [expr {[lindex $right 0] - [lindex $left 0]}]]
}
set pitches [lsort -unique $pitches]
set widest  [tcl::mathfunc::max {*}$gaps]
rule "lane pitch" [expr {[llength $pitches] == 1}] "pitches {$pitches} um"
rule "lane channels" [expr {$widest <= $max_channel}] "channels {[lsort -unique $gaps]} um, at most $max_channel"

set first [box_um [[lindex $lanes 0] getBBox]]
rule "lane row west" [expr {[lindex $first 0] >= $west_column}] \
  [format "lane 0 at x = %.3f um, west column to %g um" [lindex $first 0] $west_column]

# ============================================================================
# Memories
# ============================================================================

set memories [instances_of fakeram7_256x32]
if {[llength $memories] == 1} {
  set memory [lindex $memories 0]
  set box [box_um [$memory getBBox]]
  rule "pilot memory place" [expr {[lindex $box 2] <= $west_column && [lindex $box 1] >= [lindex $keepout 3] && [lindex $box 3] >= $height - 10}] \
    [format "at {%.3f %.3f %.3f %.3f}" {*}$box]
  rule "pilot memory orientation" [expr {[$memory getOrient] eq "MY"}] "[$memory getOrient], pins east"
} else {
  rule "pilot memory place" 0 "[llength $memories] instances of fakeram7_256x32"
}

# Each delay buffer lies above one lane, in the band over the lane row, with
# its pins (west edge in R0) turned east by MY toward the logic over its lane.
set buffers [instances_of fakeregfile_128x64]
set misplaced {}
set lane_top [um [[[lindex $lanes 0] getBBox] yMax]]
foreach buffer $buffers {
  set box [box_um [$buffer getBBox]]
  set above 0
  foreach lane $lanes {
    lassign [box_um [$lane getBBox]] lx0 ly0 lx1 ly1
    if {[lindex $box 0] >= $lx0 && [lindex $box 2] <= $lx1} { incr above }
  }
  if {$above != 1 || [lindex $box 1] < $lane_top || [$buffer getOrient] ne "MY"} { lappend misplaced [$buffer getName] }
}
rule "delay buffers" [expr {[llength $buffers] == 8 && ![llength $misplaced]}] \
  "[llength $buffers] instances, [llength $misplaced] not above one lane, in the band or facing east"

# Macros inside the die and apart
set macros [concat $lanes $memories $buffers]
set clashes 0
foreach a $macros {
  if {![inside [box_um [$a getBBox]] $die]} { incr clashes }
  foreach b $macros {
    if {$a ne $b && [overlaps [box_um [$a getBBox]] [box_um [$b getBBox]]]} { incr clashes }
  }
}
rule "macros legal" [expr {$clashes == 0}] "$clashes macros outside the die or overlapping"

# ============================================================================
# Pins
# ============================================================================

set sides {
  fe_data*   south
  fe_offset* south
  fec_*      north
  reg_*      west
  clk_*      west
  rst_*      west
  test_mode  west
  scan_en    west
  scan_in*   west
  scan_out*  west
}
foreach {pattern side} $sides {
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} continue
    incr count
    if {[pin_edge $bterm] ne $side} { lappend wrong [$bterm getName] }
  }
  rule "pins $pattern" [expr {$count && ![llength $wrong]}] "$count on the $side edge expected, [llength $wrong] elsewhere [lrange $wrong 0 2]"
}

# Front-end words under their own lane
set astray 0
foreach bterm [$block getBTerms] {
  if {![regexp {^fe_data\[(\d+)\]$} [$bterm getName] -> bit]} continue
  lassign [box_um [[lindex [$bterm getBPins] 0] getBBox]] px0 py0 px1 py1
  lassign [box_um [[lindex $lanes [expr {$bit / 160}]] getBBox]] lx0 ly0 lx1 ly1
  if {$px0 < $lx0 || $px1 > $lx1} { incr astray }
}
rule "pins fe_data by lane" [expr {$astray == 0}] "$astray bits outside the span of their lane"

set clock [$block findBTerm clk_core]
lassign [box_um [[lindex [$clock getBPins] 0] getBBox]] cx0 cy0 cx1 cy1
rule "pins clk_core" [expr {[pin_edge $clock] eq "west" && $cy0 >= [lindex $keepout 3] && $cy0 <= [lindex $keepout 3] + 5}] \
  [format "west edge at y = %.3f um, keep-out to %g um" $cy0 [lindex $keepout 3]]

# ============================================================================
# Routing layers
# ============================================================================

set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_layer} { lappend high [$bterm getName] }
    }
  }
}
set max_layer [[$block getTech] findRoutingLayer $top_layer]
rule "routing layers" [expr {![llength $high]}] "[llength $high] signal pins above M$top_layer"

# ============================================================================
# Supplies
# ============================================================================

set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
rule "supply pins" [expr {![llength $open]}] "[llength $open] unconnected [lrange $open 0 2]"

# ============================================================================
# Utilization and regions
# ============================================================================

# Standard cells against the rows left between the macros
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set row_area 0.0
foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] x0 y0 x1 y1
  set row_area [expr {$row_area + ($x1 - $x0) * ($y1 - $y0)}]
}
set used [expr {$row_area > 0 ? $cell_area / $row_area : 1}]
rule utilization [expr {$used <= $utilization}] [format "%.1f%% of %.0f um2 of rows, at most %g%%" [expr {100 * $used}] $row_area [expr {100 * $utilization}]]

foreach region [$block getRegions] {
  set boxes [lmap box [$region getBoundaries] {box_um $box}]
  set outside {}
  set count 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      incr count
      set within 0
      foreach box $boxes {
        if {[inside [box_um [$inst getBBox]] $box]} { set within 1 }
      }
      if {!$within} { lappend outside [$inst getName] }
    }
  }
  rule "region [$region getName]" [expr {$count && ![llength $outside]}] "$count cells, [llength $outside] outside [lrange $outside 0 2]"
}

# Each lane's clock cell right under its clock pins: the driver of the
# lane's clk_h lies in the strip, within the lane's span.
set astray {}
foreach lane $lanes {
  set pin [$lane findITerm clk_h]
  foreach iterm [[$pin getNet] getITerms] {
    if {![$iterm isOutputSignal]} continue
    lassign [box_um [[$iterm getInst] getBBox]] x0 y0 x1 y1
    lassign [box_um [$lane getBBox]] lx0 ly0 lx1 ly1
    if {$x0 < $lx0 || $x1 > $lx1 || $y1 > $ly0} { lappend astray [[$iterm getInst] getName] }
  }
}
rule "lane clock cells" [expr {![llength $astray]}] "[llength $astray] dividers away from their lane [lrange $astray 0 1]"

puts ""
puts [expr {$failures ? "$failures rules failed" : "all rules passed"}]
exit [expr {$failures ? 1 : 0}]
