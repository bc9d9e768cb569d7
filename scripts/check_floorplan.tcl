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
  set box [[lindex [[lindex $pins 0] getBoxes] 0] getBox]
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
    set box [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getBox]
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

set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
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
rule "layers used" [expr {![llength $high]}] \
  [expr {[llength $high] ? "above $rules(top_layer): [lrange $high 0 5]" : "no wire above $rules(top_layer)"}]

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
    if {[string compare [$inst getName] [$other getName]] < 0 && [[$box getBox] overlaps [[$other getBBox] getBox]]} {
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
# Top level: to be completed by the top's floorplan owner
# ----------------------------------------------------------------------------
# Keep-outs: rules(keepouts) {name {x0 y0 x1 y1} ..} in microns, with no
# instance overlapping. The placement of the pilot memory at the top of the
# west column and of a delay buffer above each lane belong here as well.

if {[info exists rules(keepouts)]} {
  set dbu [$block getDbUnitsPerMicron]
  foreach {name area} $rules(keepouts) {
    lassign $area x0 y0 x1 y1
    set keepout [odb::Rect]
    $keepout init [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set inside {}
    foreach inst [$block getInsts] {
      if {[$inst isPlaced] && [[[$inst getBBox] getBox] overlaps $keepout]} {
        lappend inside [$inst getName]
      }
    }
    rule "keep-out $name" [expr {![llength $inside]}] \
      [expr {[llength $inside] ? "[llength $inside] cells inside, first [lrange $inside 0 4]" : "empty {$area}"}]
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

set stitched 0
foreach inst $flops {
  set si [$inst findITerm SI]
  if {$si ne "NULL" && [$si getNet] ne "NULL"} {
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
    if {![string match $rules(chain_inputs) [$bterm getName]]} {
      continue
    }
    set length 0
    set domains {}
    set net [$bterm getNet]
    set end ""
    while {$net ne "NULL" && $length <= $rules(chain_max_flops) + 1} {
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
    if {$end eq ""} {
      lappend faults "[$bterm getName] reaches no scan output"
    } elseif {$length > $rules(chain_max_flops)} {
      lappend faults "[$bterm getName] holds $length flops"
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
