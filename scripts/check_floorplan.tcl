# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

set ::failures 0

proc rule {name ok detail} {
  puts [format "%s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc give_up {name detail} {
  rule $name 0 $detail
  puts "check_floorplan: stopped, $::failures rule(s) failed"
  exit 1
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Two boxes {x0 y0 x1 y1} that share more than an edge
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_text {box} {
  return [format "%.3f %.3f %.3f %.3f" [microns [$box xMin]] [microns [$box yMin]] \
                                      [microns [$box xMax]] [microns [$box yMax]]]
}

# ============================================================================
# Inputs
# ============================================================================

foreach name {FLOORPLAN_DB FLOORPLAN_RULES} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    give_up "input $name" "missing or unreadable: [expr {[info exists ::env($name)] ? $::env($name) : {not set}}]"
  }
}

# Rules
if {[catch {source $::env(FLOORPLAN_RULES)} message]} {
  give_up "input rules" $message
}
foreach key {config utilization_min utilization_max pin_sides pin_free_edges top_layer supply_pin_layer} {
  if {![info exists rules($key)]} {
    give_up "input rules" "[file tail $::env(FLOORPLAN_RULES)] sets no rules($key)"
  }
}

# Flow settings: the exported variables of the level's configuration
if {![file readable $rules(config)]} {
  give_up "input config" "missing or unreadable: $rules(config)"
}
set channel [open $rules(config)]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    set config($name) $value
  }
}
close $channel

# Database
set database $::env(FLOORPLAN_DB)
if {[file extension $database] eq ".def"} {
  if {![info exists ::env(FLOORPLAN_LEFS)]} {
    give_up "input database" "a DEF needs its LEF files in FLOORPLAN_LEFS"
  }
  set read_error [catch {
    foreach lef $::env(FLOORPLAN_LEFS) {
      read_lef $lef
    }
    read_def $database
  } message]
} else {
  set read_error [catch {read_db $database} message]
}
if {$read_error} {
  give_up "input database" $message
}
set block [ord::get_db_block]
if {$block eq "NULL" || ![llength [$block getInsts]]} {
  give_up "input database" "$database holds no placed design"
}
puts "check_floorplan: [file tail $database] against [file tail $::env(FLOORPLAN_RULES)]"

# ============================================================================
# Outline and utilization
# ============================================================================

set die  [$block getDieArea]
set core [$block getCoreArea]

foreach {name box key} [list die $die DIE_AREA core $core CORE_AREA] {
  if {![info exists config($key)]} {
    rule "outline $name" 0 "$rules(config) sets no $key"
    continue
  }
  set ok 1
  foreach have [box_text $box] want $config($key) {
    if {$want eq "" || abs($have - $want) > 0.0005} {
      set ok 0
    }
  }
  rule "outline $name" $ok "database {[box_text $box]}, configuration {$config($key)}"
}

set cell_area  0.0
set macro_area 0.0
set outside    {}
set unplaced   {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
    continue
  }
  set box [$inst getBBox]
  if {![$master isBlock] && ([$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
                            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax])} {
    lappend outside [$inst getName]
  }
}
set core_area   [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
rule "utilization" [expr {$utilization >= $rules(utilization_min) && $utilization <= $rules(utilization_max)}] \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %.1f%% to %.1f%%" \
     $utilization $cell_area $macro_area $core_area $rules(utilization_min) $rules(utilization_max)]
rule "cells placed" [expr {![llength $unplaced]}] \
  [expr {[llength $unplaced] ? "[llength $unplaced] unplaced, first [lrange $unplaced 0 4]" : "every instance placed"}]
rule "cells inside core" [expr {![llength $outside]}] \
  [expr {[llength $outside] ? "[llength $outside] outside, first [lrange $outside 0 4]" : "every cell within {[box_text $core]}"}]

# ============================================================================
# Pins
# ============================================================================

proc pin_side {bterm} {
  set die  [[ord::get_db_block] getDieArea]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    return none
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_ports $bterm
  }
}

# Pin sides by port group
set covered {}
foreach {pattern side} $rules(pin_sides) {
  set matched 0
  set wrong   {}
  foreach bterm $signal_ports {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    incr matched
    lappend covered [$bterm getName]
    set have [pin_side $bterm]
    if {$have ne $side} {
      lappend wrong "[$bterm getName] ($have)"
    }
  }
  if {!$matched} {
    rule "pins $pattern" 0 "no port matches"
  } else {
    rule "pins $pattern" [expr {![llength $wrong]}] \
      [expr {[llength $wrong] ? "[llength $wrong] of $matched not on the $side edge, first [lrange $wrong 0 3]" : "$matched on the $side edge"}]
  }
}

set loose {}
foreach bterm $signal_ports {
  if {[$bterm getName] ni $covered} {
    lappend loose [$bterm getName]
  }
}
rule "pins assigned" [expr {![llength $loose]}] \
  [expr {[llength $loose] ? "no side rule for [lrange $loose 0 9]" : "every signal port has a side rule"}]

set on_free {}
foreach bterm $signal_ports {
  if {[pin_side $bterm] in $rules(pin_free_edges)} {
    lappend on_free [$bterm getName]
  }
}
rule "pin-free edges" [expr {![llength $on_free]}] \
  [expr {[llength $on_free] ? "pins on $rules(pin_free_edges): [lrange $on_free 0 9]" : "nothing on the [join $rules(pin_free_edges) { or }] edges"}]

# Clock pins at the middle of an edge
if {[info exists rules(clock_pins)]} {
  set middle [expr {([microns [$die xMin]] + [microns [$die xMax]]) / 2.0}]
  set far {}
  foreach name $rules(clock_pins) {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
      lappend far "$name (missing)"
      continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x   [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}]
    if {abs($x - $middle) > $rules(clock_pin_reach)} {
      lappend far [format "%s at %.2f" $name $x]
    }
  }
  rule "clock pins" [expr {![llength $far]}] \
    [expr {[llength $far] ? "beyond $rules(clock_pin_reach) um of the middle ([format %.2f $middle]): $far"
                          : "$rules(clock_pins) within $rules(clock_pin_reach) um of x = [format %.2f $middle]"}]
}

# ============================================================================
# Routing layers
# ============================================================================

set tech [ord::get_db_tech]
set top_level [[$tech findLayer $rules(top_layer)] getRoutingLevel]

rule "layer limit setting" [expr {[info exists config(MAX_ROUTING_LAYER)] && $config(MAX_ROUTING_LAYER) eq $rules(top_layer)}] \
  "MAX_ROUTING_LAYER [expr {[info exists config(MAX_ROUTING_LAYER)] ? $config(MAX_ROUTING_LAYER) : {unset}}], target $rules(top_layer)"

# Supply wires may rise to rules(supply_top_layer) where the rules give one
set supply_level $top_level
if {[info exists rules(supply_top_layer)]} {
  set supply_level [[$tech findLayer $rules(supply_top_layer)] getRoutingLevel]
}

set high {}
foreach net [$block getNets] {
  set limit [expr {[$net getSigType] in {POWER GROUND} ? $supply_level : $top_level}]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $limit} {
        lappend high "[$net getName] on [$layer getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        lappend high "[$net getName] on [$layer getName]"
        break
      }
    }
  }
}
set high [lsort -unique $high]
set supply_text [expr {[info exists rules(supply_top_layer)] ? ", supply above $rules(supply_top_layer)" : ""}]
rule "layers used" [expr {![llength $high]}] \
  [expr {[llength $high] ? "signal above $rules(top_layer)$supply_text: [lrange $high 0 5]"
                         : "no signal wire above $rules(top_layer)$supply_text"}]

# Supply pins
set supply_pins 0
set wrong_layer {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr supply_pins
      if {[[$box getTechLayer] getName] ne $rules(supply_pin_layer)} {
        lappend wrong_layer "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
rule "supply pins" [expr {$supply_pins && ![llength $wrong_layer]}] \
  [expr {!$supply_pins ? "no supply pin" : [llength $wrong_layer] ? [lrange [lsort -unique $wrong_layer] 0 5]
                                          : "$supply_pins shapes, all on $rules(supply_pin_layer)"}]

# ============================================================================
# Macros
# ============================================================================

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set expected_macros [expr {[info exists rules(macro_count)] ? $rules(macro_count) : 0}]
rule "macro count" [expr {[llength $macros] == $expected_macros}] "[llength $macros], target $expected_macros"

set grid    [$tech getManufacturingGrid]
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  if {![$inst isFixed]} {
    lappend illegal "[$inst getName] not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "[$inst getName] outside the core"
  }
  if {$x % $grid || $y % $grid} {
    lappend illegal "[$inst getName] off the manufacturing grid"
  }
  foreach other $macros {
    if {[string compare [$inst getName] [$other getName]] < 0 && [overlap [box_list $box] [box_list [$other getBBox]]]} {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
}
if {[llength $macros]} {
  rule "macros legal" [expr {![llength $illegal]}] \
    [expr {[llength $illegal] ? [lrange $illegal 0 5] : "[llength $macros] fixed, on grid, inside the core, apart"}]
}

# Orientations by master: rules(macro_orient) {pattern {orientations} ..}
if {[info exists rules(macro_orient)]} {
  foreach {pattern orients} $rules(macro_orient) {
    set matched 0
    set wrong   {}
    foreach inst $macros {
      if {[string match $pattern [[$inst getMaster] getName]]} {
        incr matched
        if {[$inst getOrient] ni $orients} {
          lappend wrong "[$inst getName] [$inst getOrient]"
        }
      }
    }
    rule "macro orientation $pattern" [expr {$matched && ![llength $wrong]}] \
      [expr {!$matched ? "no macro matches" : [llength $wrong] ? "not in {$orients}: [lrange $wrong 0 3]" : "$matched in {$orients}"}]
  }
}

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
# Each rule runs only where the rules file sets its key, in microns.

# Keep-outs: rules(keepouts) {name {x0 y0 x1 y1} ..}. No instance and no row
# in them, and every signal layer up to the top layer blocked over them.
if {[info exists rules(keepouts)]} {
  set dbu [$block getDbUnitsPerMicron]
  foreach {name area} $rules(keepouts) {
    set keepout [lmap value $area {expr {round($value * $dbu)}}]
    set inside {}
    foreach inst [$block getInsts] {
      if {[$inst isPlaced] && [overlap [box_list [$inst getBBox]] $keepout]} {
        lappend inside [$inst getName]
      }
    }
    rule "keep-out $name" [expr {![llength $inside]}] \
      [expr {[llength $inside] ? "[llength $inside] cells inside, first [lrange $inside 0 4]" : "empty {$area}"}]

    set rows {}
    foreach row [$block getRows] {
      if {[overlap [box_list [$row getBBox]] $keepout]} {
        lappend rows [$row getName]
      }
    }
    rule "keep-out $name rows" [expr {![llength $rows]}] \
      [expr {[llength $rows] ? "[llength $rows] rows reach in, first [lrange $rows 0 2]" : "no row"}]

    set blocked {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      lassign [box_list $box] ox0 oy0 ox1 oy1
      lassign $keepout kx0 ky0 kx1 ky1
      if {[$box getTechLayer] ne "NULL" && $ox0 <= $kx0 && $oy0 <= $ky0 && $ox1 >= $kx1 && $oy1 >= $ky1} {
        lappend blocked [[$box getTechLayer] getName]
      }
    }
    set open {}
    foreach layer [$tech getLayers] {
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level && [$layer getName] ni $blocked} {
        lappend open [$layer getName]
      }
    }
    rule "keep-out $name routing" [expr {![llength $open]}] \
      [expr {[llength $open] ? "no blockage on $open" : "blocked up to $rules(top_layer)"}]
  }
}

# Macros of one master in one row: rules(macro_row) {master count orientation
# lowest_bottom widest_channel}. Equal pitch, bottom edges on one line.
if {[info exists rules(macro_row)]} {
  lassign $rules(macro_row) master count orient lowest widest
  set row {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master} {
      lappend row $inst
    }
  }
  set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
  set bottoms  [lsort -unique [lmap inst $row {[$inst getBBox] yMin}]]
  set orients  [lsort -unique [lmap inst $row {$inst getOrient}]]
  set pitches  {}
  set channels {}
  for {set k 1} {$k < [llength $row]} {incr k} {
    set left  [[lindex $row [expr {$k - 1}]] getBBox]
    set right [[lindex $row $k] getBBox]
    lappend pitches  [format %.3f [microns [expr {[$right xMin] - [$left xMin]}]]]
    lappend channels [format %.3f [microns [expr {[$right xMin] - [$left xMax]}]]]
  }
  set pitches  [lsort -unique $pitches]
  set channels [lsort -unique -real $channels]
  set ok [expr {[llength $row] == $count && [llength $bottoms] == 1 && $orients eq $orient
                && [llength $pitches] == 1 && [microns [lindex $bottoms 0]] >= $lowest
                && [lindex $channels end] <= $widest}]
  rule "macro row $master" $ok \
    [format "%d in %s, bottom edges {%s} um, pitches {%s} um, channels {%s} um; target %d in %s above %g um, channels at most %g um" \
       [llength $row] $orients [lmap value $bottoms {microns $value}] $pitches $channels $count $orient $lowest $widest]

  # Channels between neighbours: the gap between facing edges over their
  # common height, with no other macro in it
  set widest_gap  ""
  set widest_pair ""
  set faults      {}
  for {set k 1} {$k < [llength $row]} {incr k} {
    set left  [lindex $row [expr {$k - 1}]]
    set right [lindex $row $k]
    lassign [box_list [$left getBBox]]  lx0 ly0 lx1 ly1
    lassign [box_list [$right getBBox]] rx0 ry0 rx1 ry1
    set pair   "[$left getName] and [$right getName]"
    set bottom [expr {max($ly0, $ry0)}]
    set top    [expr {min($ly1, $ry1)}]
    if {$top <= $bottom || $rx0 <= $lx1} {
      lappend faults "no channel between $pair"
      continue
    }
    foreach other $macros {
      if {$other ne $left && $other ne $right && [overlap [box_list [$other getBBox]] [list $lx1 $bottom $rx0 $top]]} {
        lappend faults "[$other getName] between $pair"
      }
    }
    set gap [microns [expr {$rx0 - $lx1}]]
    if {$widest_gap eq "" || $gap > $widest_gap} {
      set widest_gap  $gap
      set widest_pair $pair
    }
  }
  rule "channels $master" [expr {$widest_gap ne "" && ![llength $faults] && $widest_gap <= $widest}] \
    [expr {[llength $faults] ? [lrange $faults 0 2] : $widest_gap eq "" ? "no pair of neighbours"
         : [format "%d plain channels, widest %.3f um between %s, limit %g um" [expr {[llength $row] - 1}] $widest_gap $widest_pair $widest]}]
}

# Macro places: rules(macro_places) {master {x0 y0 x1 y1} ..}, each instance
# inside its area
if {[info exists rules(macro_places)]} {
  set dbu [$block getDbUnitsPerMicron]
  foreach {master area} $rules(macro_places) {
    lassign [lmap value $area {expr {round($value * $dbu)}}] ax0 ay0 ax1 ay1
    set matched 0
    set outside {}
    foreach inst $macros {
      if {[[$inst getMaster] getName] ne $master} {
        continue
      }
      incr matched
      lassign [box_list [$inst getBBox]] x0 y0 x1 y1
      if {$x0 < $ax0 || $y0 < $ay0 || $x1 > $ax1 || $y1 > $ay1} {
        lappend outside "[$inst getName] at {[box_text [$inst getBBox]]}"
      }
    }
    rule "macro place $master" [expr {$matched && ![llength $outside]}] \
      [expr {!$matched ? "no macro matches" : [llength $outside] ? "outside {$area}: [lrange $outside 0 1]" : "$matched within {$area}"}]
  }
}

# Macros stacked on others: rules(macro_above) {upper lower}, each upper
# macro within the x span of exactly one lower one and above it, and one
# upper macro over each lower one
if {[info exists rules(macro_above)]} {
  lassign $rules(macro_above) upper lower
  set uppers {}
  set lowers {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $upper} {
      lappend uppers $inst
    } elseif {[[$inst getMaster] getName] eq $lower} {
      lappend lowers $inst
    }
  }
  set astray {}
  set served {}
  foreach inst $uppers {
    lassign [box_list [$inst getBBox]] ux0 uy0 ux1 uy1
    set under {}
    foreach other $lowers {
      lassign [box_list [$other getBBox]] lx0 ly0 lx1 ly1
      if {$ux0 >= $lx0 && $ux1 <= $lx1 && $uy0 >= $ly1} {
        lappend under [$other getName]
      }
    }
    if {[llength $under] != 1} {
      lappend astray [$inst getName]
    }
    lappend served {*}$under
  }
  set ok [expr {[llength $uppers] && ![llength $astray] && [llength [lsort -unique $served]] == [llength $lowers]}]
  rule "macros $upper above $lower" $ok \
    "[llength $uppers] above [llength [lsort -unique $served]] of [llength $lowers], [llength $astray] astray [lrange $astray 0 1]"
}

# Pins under the macro they feed: rules(pins_under) {pattern master bits}.
# Bit b of the ports lies within the x span of the (b / bits)-th macro of
# that master from the west.
if {[info exists rules(pins_under)]} {
  foreach {pattern master bits} $rules(pins_under) {
    set row {}
    foreach inst $macros {
      if {[[$inst getMaster] getName] eq $master} {
        lappend row $inst
      }
    }
    set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
    set astray {}
    set matched 0
    foreach bterm $signal_ports {
      if {![string match $pattern [$bterm getName]] || ![regexp {\[(\d+)\]$} [$bterm getName] -> bit]} {
        continue
      }
      incr matched
      set owner [lindex $row [expr {$bit / $bits}]]
      set box   [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      if {$owner eq "" || [$box xMin] < [[$owner getBBox] xMin] || [$box xMax] > [[$owner getBBox] xMax]} {
        lappend astray [$bterm getName]
      }
    }
    rule "pins $pattern under $master" [expr {$matched && ![llength $astray]}] \
      [expr {!$matched ? "no port matches" : [llength $astray] ? "[llength $astray] of $matched astray, first [lrange $astray 0 3]" : "$matched each under its own $master"}]
  }
}

# Pin places: rules(pin_places) {port {x0 y0 x1 y1} ..}
if {[info exists rules(pin_places)]} {
  set dbu [$block getDbUnitsPerMicron]
  foreach {name area} $rules(pin_places) {
    lassign [lmap value $area {expr {round($value * $dbu)}}] ax0 ay0 ax1 ay1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
      rule "pin place $name" 0 "no placed pin"
      continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    rule "pin place $name" [expr {[$box xMin] >= $ax0 && [$box yMin] >= $ay0 && [$box xMax] <= $ax1 && [$box yMax] <= $ay1}] \
      "at {[box_text $box]}, target within {$area}"
  }
}

# Placement regions: every cell of a region's groups inside the region
foreach region [$block getRegions] {
  set boxes   [$region getBoundaries]
  set count   0
  set outside {}
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      incr count
      set within 0
      foreach box $boxes {
        set cell [$inst getBBox]
        if {[$cell xMin] >= [$box xMin] && [$cell yMin] >= [$box yMin] && [$cell xMax] <= [$box xMax] && [$cell yMax] <= [$box yMax]} {
          set within 1
        }
      }
      if {!$within} {
        lappend outside [$inst getName]
      }
    }
  }
  rule "region [$region getName]" [expr {![llength $outside]}] \
    [expr {[llength $outside] ? "[llength $outside] of $count cells outside, first [lrange $outside 0 2]" : "$count cells inside"}]
}

# Port buffers below a macro row: rules(buffers_below) {pattern master}. The
# cells on the nets of the matching ports lie below the lowest such macro.
if {[info exists rules(buffers_below)]} {
  foreach {pattern master} $rules(buffers_below) {
    set floor {}
    foreach inst $macros {
      if {[[$inst getMaster] getName] eq $master} {
        lappend floor [[$inst getBBox] yMin]
      }
    }
    set floor [tcl::mathfunc::min {*}$floor]
    set count 0
    set above {}
    foreach bterm $signal_ports {
      if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          continue
        }
        incr count
        if {[[[$iterm getInst] getBBox] yMax] > $floor} {
          lappend above [[$iterm getInst] getName]
        }
      }
    }
    rule "port buffers $pattern" [expr {$count && ![llength $above]}] \
      [expr {!$count ? "no cell on these ports" : [llength $above] ? "[llength $above] of $count above [format %.3f [microns $floor]] um, first [lrange $above 0 2]"
                                               : "$count below [format %.3f [microns $floor]] um"}]
  }
}

# Clock cells under their macro: rules(clock_cells) {master pin ..}. The
# driver of each such pin lies below the macro and within its x span.
if {[info exists rules(clock_cells)]} {
  foreach {master pin} $rules(clock_cells) {
    set count 0
    set astray {}
    foreach inst $macros {
      if {[[$inst getMaster] getName] ne $master} {
        continue
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        lappend astray "[$inst getName]/$pin (open)"
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        lappend astray "[$inst getName]/$pin (no driver)"
        continue
      }
      incr count
      set cell  [[$driver getInst] getBBox]
      set macro [$inst getBBox]
      if {[$cell xMin] < [$macro xMin] || [$cell xMax] > [$macro xMax] || [$cell yMax] > [$macro yMin]} {
        lappend astray [[$driver getInst] getName]
      }
    }
    rule "clock cells $master/$pin" [expr {$count && ![llength $astray]}] \
      [expr {[llength $astray] ? "[llength $astray] away from their macro, first [lrange $astray 0 1]" : "$count drivers each under its macro"}]
  }
}

# ============================================================================
# Scan
# ============================================================================

proc is_flop {master} {
  return [regexp {^(DFF|SDF)} [$master getName]]
}

proc unscanned_allowed {name} {
  if {![info exists ::rules(unscanned)]} {
    return 0
  }
  foreach pattern $::rules(unscanned) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_flop $master]} {
    continue
  }
  lappend flops $inst
  if {![string match SDF* [$master getName]] && ![unscanned_allowed [$inst getName]]} {
    lappend plain [$inst getName]
  }
}
rule "scan cells" [expr {[llength $flops] && ![llength $plain]}] \
  [expr {![llength $flops] ? "no flop found" : [llength $plain] ? "[llength $plain] of [llength $flops] flops without scan, first [lrange $plain 0 4]"
                                              : "[llength $flops] flops, every one a scan cell or listed as unscanned"}]

# A scan cell on the unscanned list stands only while its clock pin is tied,
# as an unused spare's is. Once an ECO clocks it, it must join a chain.
set clocked {}
foreach inst $flops {
  if {![unscanned_allowed [$inst getName]] || [$inst findITerm SI] eq "NULL"} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set driver    [expr {$clock_net eq "NULL" ? "NULL" : [$clock_net getFirstOutput]}]
  if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    lappend clocked [$inst getName]
  }
}
rule "unscanned scan cells" [expr {![llength $clocked]}] \
  [expr {[llength $clocked] ? "[llength $clocked] listed as unscanned but clocked, first [lrange $clocked 0 4]"
                            : "every listed scan cell has its clock tied"}]

# Chains
# Walks each chain from its scan_in port through SI and QN to a scan_out
# port, across buffers and inverters.

proc readers {net} {
  set found {}
  set queue [list $net]
  set seen  {}
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net in $seen} {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {[is_flop [$inst getMaster]] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return unknown
    }
    set cell [$driver getInst]
    set next [$cell findITerm CLK]
    if {$next eq "NULL"} {
      set next [$cell findITerm A]
    }
    if {$next eq "NULL"} {
      return unknown
    }
    set net [$next getNet]
  }
  return unknown
}

# Flops listed as unscanned may have their scan input tied, as the spares do.
set stitched 0
foreach inst $flops {
  set si [$inst findITerm SI]
  if {$si ne "NULL" && [$si getNet] ne "NULL" && ![unscanned_allowed [$inst getName]]} {
    incr stitched
  }
}

if {!$rules(scan_stitched)} {
  rule "scan chains" [expr {$stitched == 0}] \
    [expr {$stitched ? "$stitched scan inputs connected, but the rules expect no chains yet" : "not stitched at this stage, as the rules expect"}]
} else {
  set chains {}
  set faults {}
  foreach bterm [$block getBTerms] {
    set matched 0
    foreach pattern $rules(chain_inputs) {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    set length 0
    set domains {}
    set net [$bterm getNet]
    set end ""
    while {$net ne "NULL" && $length <= [llength $flops]} {
      set next [readers $net]
      set flop [lsearch -inline -index 0 $next flop]
      set port [lsearch -inline -index 0 $next port]
      if {$flop ne ""} {
        set inst [lindex $flop 1]
        incr length
        lappend domains [clock_root $inst]
        set net [[$inst findITerm QN] getNet]
      } elseif {$port ne ""} {
        set end [lindex $port 1]
        break
      } else {
        break
      }
    }
    set domains [lsort -unique $domains]
    lappend chains [list [$bterm getName] $end $length $domains]
    if {$length > $rules(chain_max_flops)} {
      lappend faults "[$bterm getName] holds $length flops"
    } elseif {$end eq ""} {
      lappend faults "[$bterm getName] reaches no scan output"
    } elseif {[llength $domains] != 1} {
      lappend faults "[$bterm getName] mixes $domains"
    }
  }
  set in_chains [tcl::mathop::+ 0 {*}[lmap chain $chains {lindex $chain 2}]]
  set longest   [tcl::mathfunc::max 0 {*}[lmap chain $chains {lindex $chain 2}]]
  rule "scan chain count" [expr {[llength $chains] == $rules(chain_count)}] "[llength $chains], target $rules(chain_count)"
  rule "scan chains" [expr {[llength $chains] && ![llength $faults]}] \
    [expr {[llength $faults] ? [lrange $faults 0 4] : "$in_chains flops, longest $longest (limit $rules(chain_max_flops)), one domain each"}]
  rule "scan coverage" [expr {$in_chains == $stitched}] "$in_chains flops in chains, $stitched with a connected scan input"
}

# ============================================================================
# Verdict
# ============================================================================

if {$::failures} {
  puts "check_floorplan: $::failures rule(s) failed"
  exit 1
}
puts "check_floorplan: all rules pass"
