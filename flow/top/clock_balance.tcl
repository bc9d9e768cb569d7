# ============================================================================
# clock_balance.tcl : memories on the tree, leaf delays, timing repair
# ============================================================================

# The flow sources this file inside a procedure.
global memory_clock_pins delay_master

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set delay_master BUFx4f_ASAP7_75t_L

# ============================================================================
# Spare flops
# ============================================================================

# Held from here on like the rest of their groups. Held before the tree,
# they would have stopped the tree builder.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Clock pins of the registers below a net, through the tree's buffers and,
# unless told not to, through the clock gates and their own trees
proc register_pins {net {through_gates 1}} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]] ||
                ($through_gates && [string match ICG* [$master getName]])} {
        lappend queue [[[$iterm getInst] getFirstOutput] getNet]
      }
    }
  }
  return $found
}

# ============================================================================
# Memories
# ============================================================================

# Each memory clock pin joins the net that clocks the register nearest to
# it, so that it sits at the register tree's arrival. A memory clock pin
# loads 25 fF, as much as a dozen flops, so that net's driver becomes a
# BUFx16f: on the tree's BUFx4f the flops beside the memory read 130 ps of
# clock slew at the typical corner, against the limit of 60.
#
# A memory's clock gate joins the net one level up, the input of that
# register's leaf buffer, so that the gated pin arrives with the leaf and
# not one gate delay after it.
#
# Only registers on the free tree count. The valid maps' gates have trees
# of their own, and in run top-r14 lane 0's write gate joined one of them,
# so that delay buffer 0 wrote only while map group 7 was open.
set strong_master [$db findMaster BUFx16f_ASAP7_75t_L]
set memory_gates  {}
foreach entry $memory_clock_pins {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [centre [$iterm getBBox]] x y
  set best ""
  foreach register [register_pins [$block findNet $net_name] 0] {
    lassign [centre [$register getBBox]] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $register
      set best_distance $distance
    }
  }
  set leaf [[[$best getNet] getFirstOutput] getInst]
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    set net [[$leaf findITerm A] getNet]
    lappend memory_gates [list [$iterm getInst] [$best getNet]]
  } else {
    set net [$best getNet]
    $leaf swapMaster $strong_master
  }
  $iterm connect $net
  utl::info FLW 410 "$inst_name/$pin_name on [$net getName], [format %.1f [expr {double($best_distance) / $dbu}]] um away"
}


# ============================================================================
# Tree buffers beside the memories
# ============================================================================

# The tree builder puts its upper buffers where their loads centre, often
# over a memory. The alignment regions fill the band between the memories
# but for a column of about 1.5 um at each memory's side, so legalizing
# leaves such a buffer at the end of a row beside the memory, where the
# rails are fed from one end. In run top-r29 the clk_h tree's BUFx16f there,
# beside lane 5's delay buffer, read 13.0 mV of drop at TT (1.86%, top-s9),
# against about 5.5 mV 10 um further along the row. Every upper tree buffer
# of BUFx12f or more moves 10.8 um, two strap pitches, clear of a memory's
# side, joins the region that it then stands in, and the detailed placement
# below legalizes it. Moved without joining, as in run top-r30, the
# legalizer put each one back beside the memory.
set large_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clearance     [expr {round(10.8 * $dbu)}]
set memory_boxes  {}
foreach inst [$block getInsts] {
  if {[string match fake* [[$inst getMaster] getName]]} {
    lappend memory_boxes [$inst getBBox]
  }
}

# Group of the region that holds a point, if any
proc region_group {x y} {
  foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return $group
      }
    }
  }
  return "NULL"
}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [string match clkbuf_leaf_* [$inst getName]] ||
      [[$inst getMaster] getName] ni $large_buffers} {
    continue
  }
  foreach memory $memory_boxes {
    set box [$inst getBBox]
    if {[$box yMax] <= [$memory yMin] || [$box yMin] >= [$memory yMax]} {
      continue
    }
    lassign [$inst getLocation] x y
    set east_gap [expr {[$box xMin] - [$memory xMax]}]
    set west_gap [expr {[$memory xMin] - [$box xMax]}]
    if {$east_gap >= 0 && $east_gap < $clearance} {
      $inst setLocation [expr {$x + $clearance - $east_gap}] $y
    } elseif {$west_gap >= 0 && $west_gap < $clearance} {
      $inst setLocation [expr {$x - $clearance + $west_gap}] $y
    } else {
      continue
    }
    set box   [$inst getBBox]
    set group [region_group [$box xMin] [$box yMin]]
    if {$group ne "NULL" && [$inst getGroup] eq "NULL"} {
      $group addInst $inst
    }
    utl::info FLW 411 "[$inst getName] moved [format %.2f [expr {double([lindex [$inst getLocation] 0] - $x) / $dbu}]] um from a memory's side"
  }
}

# ============================================================================
# Arrivals
# ============================================================================

set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Clock tree delay inside the lane behind one of its clock pins, from the
# lane's slow Liberty at the slew that the pin sees
proc lane_insertion {pin slew} {
  set channel [open $::env(LANE_LIB)]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  set body  [string range $text $start [string first "pin(" $text [expr {$start + 1}]]]
  if {![regexp {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"} $body -> template values]} {
    return 0.0
  }
  set values [split $values ,]
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  set at [string first "lu_table_template($template)" $text]
  regexp {index_1\("([^"]+)"\)} [string range $text $at [string first "\}" $text $at]] -> slews
  set slews [split $slews ,]
  foreach low [lrange $slews 0 end-1] high [lrange $slews 1 end] a [lrange $values 0 end-1] b [lrange $values 1 end] {
    if {$slew <= $high} {
      return [expr {$a + ($b - $a) * max(0.0, $slew - $low) / ($high - $low)}]
    }
  }
  return [lindex $values end]
}

proc arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  get_property $pin arrival_max_rise
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [arrival $iterm]}]
  }
  expr {$total / [llength $iterms]}
}

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "scrx_lane"} {
    lappend lanes $inst
  }
}

foreach clock {clk_core clk_h clk_q} {
  set pins($clock) [lmap lane $lanes {$lane findITerm $clock}]
  set slew [get_property [get_pins [[lindex $lanes 0] getName]/$clock] slew_max_rise]
  set inside($clock) [lane_insertion $clock $slew]
}

# ============================================================================
# Leaf delays
# ============================================================================

# A leaf whose registers arrive early gets buffers in front of its loads
# until its mean arrival is within one buffer below its target. Rounded to
# the nearest buffer, the lane clock cells' leaves ended 8 ps past their
# target, and their latest register reached 601 ps at the slow corner,
# against the insertion limit of 595 ps. A lane clock cell's delay line
# joins the cell's clock window, which holds its leaf buffer, so that the
# legalizer keeps the line beside it.
proc delay_leaf {net target} {
  set block    [ord::get_db_block]
  set dbu      [$block getDbUnitsPerMicron]
  set tail     $net
  set added    {}
  set step     20.0
  set driver   [[$net getFirstOutput] getInst]
  set window   [$driver getGroup]
  lassign [centre [$driver getBBox]] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  $driver setDoNotTouch 0
  $net setDoNotTouch 0
  for {set round 0} {$round < 6} {incr round} {
    set registers [register_pins $net]
    set before [mean_arrival $registers]
    set count [expr {min(40, int(floor(($target - $before) / $step)))}]
    if {$count <= 0} {
      break
    }
    for {set index 0} {$index < $count} {incr index} {
      set buffer [insert_buffer -buffer_cell $::delay_master -net [$tail getName] -location $location \
                    -buffer_name [$net getName]_delay -net_name [$net getName]_delayed]
      set inst [$block findInst [get_full_name $buffer]]
      if {$window ne "NULL" && [string match lane_clock_* [$window getName]]} {
        $window addInst $inst
      }
      lappend added $inst
      set tail [[$inst findITerm Y] getNet]
    }
    estimate_parasitics -placement
    set step [expr {max(5.0, ([mean_arrival $registers] - $before) / $count)}]
  }
  foreach inst [concat $driver $added] {
    $inst setDoNotTouch 1
  }
  set registers [register_pins $net]
  return [list [mean_arrival $registers] [llength $registers] [llength $added]]
}

set report {}

# The top's own clk_core registers: the generator's, and each lane clock
# cell's, at the arrival of the lane registers that they drive.
#
# The sequencer samples rst_n, so sign-off wants it within 5% of the period
# of the domain's mean arrival. Fed through the trunk, the placement
# estimate reads its feed about 25 ps short of the extracted wire: aimed
# 25 ps late, the sequencer stood 74.5 ps after the mean at sign-off in run
# top-r13, so the generator's leaf aims 20 ps early.
set core_target [expr {[mean_arrival $pins(clk_core)] + $inside(clk_core)}]
set generator_target [expr {$core_target - 20.0}]
lassign [delay_leaf [$block findNet clock_generator_registers] $generator_target] mean count added
lappend report [list generator clk_core $count $added $generator_target $mean]

foreach lane $lanes index [lsearch -all $lanes *] {
  set target [expr {[arrival [$lane findITerm clk_core]] + $inside(clk_core)}]
  lassign [delay_leaf [$block findNet clock_lane_registers_$index] $target] mean count added
  lappend report [list "lane cell $index" clk_core $count $added $target $mean]
}

# The top's clk_h and clk_q trees, at the lanes' divided-clock registers
foreach side {h q} {
  set target [expr {[mean_arrival $pins(clk_$side)] + $inside(clk_$side)}]
  set tree_target($side) $target
  lassign [delay_leaf [$block findNet clock_top_$side] $target] mean count added
  lappend report [list "top tree" clk_$side $count $added $target $mean]
}

# ============================================================================
# Clock gates
# ============================================================================

# Each gate's clock pin goes to the tree net, from its own leaf up to two
# levels above it, at which the pins behind the gate arrive nearest the
# mean arrival of the domain's other registers at the slow corner. Left
# where the tree builder put them, the valid maps' flops arrived a gate
# delay late; one level up for every gate, as in run top-r13, they arrived
# early and the memories' write clocks 100 ps late, so clk_h read 129.4 ps
# of skew.
proc tree_levels {net count} {
  set nets [list $net]
  for {set level 0} {$level < $count} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    lappend nets $net
  }
  return $nets
}

proc gated_arrival {gate} {
  set output [[$gate findITerm GCLK] getNet]
  set pins {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  set registers [register_pins $output]
  if {[llength $registers]} {
    set pins $registers
  }
  mean_arrival $pins
}

set ungated {}
set root_of {}
foreach root {clock_generator_registers clock_top_h clock_top_q} {
  set free {}
  foreach iterm [register_pins [$block findNet $root]] {
    dict set root_of $iterm $root
  }
  set free [register_pins [$block findNet $root] 0]
  dict set ungated $root [mean_arrival $free]
}

set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  set start [$clock getNet]
  foreach entry $memory_gates {
    if {[lindex $entry 0] eq $inst} {
      set start [lindex $entry 1]
    }
  }
  set root ""
  foreach iterm [concat [register_pins [[$inst findITerm GCLK] getNet]] [register_pins $start]] {
    if {[dict exists $root_of $iterm]} {
      set root [dict get $root_of $iterm]
      break
    }
  }
  if {$root eq ""} {
    continue
  }
  set target [dict get $ungated $root]
  set best ""
  foreach net [tree_levels $start 2] {
    $clock disconnect
    $clock connect $net
    estimate_parasitics -placement
    set error [expr {abs([gated_arrival $inst] - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best ne [$clock getNet]} {
    $clock disconnect
    $clock connect $best
  }
  if {$best ne $start} {
    incr moved
  }
}
estimate_parasitics -placement
utl::info FLW 412 "clock gates: $moved of them moved up the tree towards their domain's mean arrival"

# ============================================================================
# Report
# ============================================================================

file mkdir $::env(TOP_BUILD)/reports
set channel [open $::env(TOP_BUILD)/reports/clock_tree.rpt w]
puts $channel "Lane pins at the slow corner (ps), with each pin's insertion from the lane view"
puts $channel [format "%-6s %10s %10s %10s" Lane clk_core clk_h clk_q]
foreach lane $lanes index [lsearch -all $lanes *] {
  puts $channel [format "%-6d %10.1f %10.1f %10.1f" $index [arrival [$lane findITerm clk_core]] \
    [arrival [$lane findITerm clk_h]] [arrival [$lane findITerm clk_q]]]
}
set core_arrivals [lmap iterm $pins(clk_core) {arrival $iterm}]
puts $channel [format "trunk spread at the lane clk_core pins %.1f ps" \
  [expr {[tcl::mathfunc::max {*}$core_arrivals] - [tcl::mathfunc::min {*}$core_arrivals]}]]
puts $channel [format "insertion inside the lane: clk_core %.1f, clk_h %.1f, clk_q %.1f" \
  $inside(clk_core) $inside(clk_h) $inside(clk_q)]
puts $channel ""
puts $channel "Leaves of the top's own registers"
puts $channel [format "%-12s %-9s %9s %7s %11s %11s" Leaf Clock Registers Delays "Target (ps)" "Mean (ps)"]
foreach row $report {
  puts $channel [format "%-12s %-9s %9d %7d %11.1f %11.1f" {*}$row]
}
close $channel

# ============================================================================
# Timing repair on the built tree
# ============================================================================

# The port budgets count from the registers' mean arrival once the tree is
# built, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hold is repaired once, to the flow's margin of 20 ps. On run top-r6,
# endpoints within 90 ps of hold slack at the fast corner read at most
# 10 ps worse once extracted than on these estimates. Margins of 50 ps here
# and 80 ps after routing left the fe_data inputs with over 80 ps of hold
# slack, and their 7,300 hold buffers filled the south strip. Hold takes
# the kit's hold buffers, which are barred again for every other repair.
repair_timing_helper -setup

# The top clock cell's registers launch the domain resets of the top's
# clk_h and clk_q trees, which arrive after clk_core. They take leaves of
# their own: rst_q_n and start 25 ps late, and rst_h_n 30 ps before the top's
# clk_h tree. On the generator's leaf, as in run top-r14, the pair from
# rst_h_n to a valid map's gated flops read 103.7 ps at the slow corner,
# against the limit of 100 ps. With all three 25 ps late, as in run top-r20,
# that pair read 111.8 ps once the lanes' clk_core came 65 ps earlier than
# their divided clocks, while rst_q_n's path into the register file kept
# only 23 ps of setup.
#
# The leaves are added after the setup repair. Added before it, as in run
# top-r16, the late leaf cut the rst_h_n path into the output alignment
# from 71 ps to 33 ps of setup on these estimates, within what the
# repair's sizing pass keeps in hand, and the repair resized 6,769 cells
# instead of 781 and added 396 um2. The routed repair sees the leaves.
set channel [open $::env(TOP_BUILD)/reports/clock_tree.rpt a]
foreach {leaf pattern target} [list \
    clock_cell_top_registers u_clock_generator.u_clock_cell_top.* [expr {$core_target + 25.0}] \
    clock_cell_top_h_register u_clock_generator.u_clock_cell_top.rst_h_n* [expr {$tree_target(h) - 30.0}]] {
  set cell_pins {}
  foreach iterm [register_pins [$block findNet clock_generator_registers] 0] {
    set name [[$iterm getInst] getName]
    if {[string match $pattern $name] && ($leaf ne "clock_cell_top_registers" || ![string match *rst_h_n* $name])} {
      lappend cell_pins [get_pins $name/[[$iterm getMTerm] getName]]
    }
  }
  set cell_buffer [insert_buffer -buffer_cell $delay_master -load_pins $cell_pins \
                     -buffer_name ${leaf}_buffer -net_name $leaf]
  set cell_net [[[$block findInst [get_full_name $cell_buffer]] findITerm Y] getNet]
  estimate_parasitics -placement
  lassign [delay_leaf $cell_net $target] mean count added
  puts $channel [format "%-12s %-9s %9d %7d %11.1f %11.1f" [expr {$leaf eq "clock_cell_top_registers" ? "top cell" : "top cell h"}] \
    clk_core $count $added $target $mean]
}
close $channel

estimate_parasitics -placement
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
repair_timing_helper -hold
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
detailed_placement

# ============================================================================
# Trunk rule for the router
# ============================================================================

# Spacing alone for the router, once nothing here aims on estimates (see
# clock_trunk.tcl)
set routed_rule [$block findNonDefaultRule clock_trunk_routed]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    $net setNonDefaultRule $routed_rule
  }
}
