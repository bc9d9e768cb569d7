# ============================================================================
# scan_stitch.tcl : top scan chains stitched by placement
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set max_length    300
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

# Domain of a flop: the port or bypass mux found behind its clock pin,
# through buffers, inverters and clock gates
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {[string match *u_mux_h* [$cell getName]]} {
      return clk_h
    }
    if {[string match *u_mux_q* [$cell getName]]} {
      return clk_q
    }
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      set input [$cell findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  utl::error FLW 311 "[$inst getName] has no clock port or divider behind its clock pin."
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ============================================================================
# Chain ports
# ============================================================================

# The top's chains use the scan inputs that no lane reads, and the scan
# outputs of the same bits, which the RTL ties low.
set ports {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]]} {
    lappend ports $bit
  }
}
set ports [lsort -integer $ports]
if {![llength $ports]} {
  utl::error FLW 312 "no free scan input for the top's chains"
}

# ============================================================================
# Flops by domain
# ============================================================================

set domains {clk_core clk_h clk_q clk_reg}
foreach domain $domains {
  set flops($domain) {}
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops([clock_domain $inst]) $inst
  }
}
set filled {}
foreach domain $domains {
  if {[llength $flops($domain)]} {
    lappend filled $domain
  }
}
set domains $filled

# ============================================================================
# Chains per domain
# ============================================================================

# One chain a domain, and each further chain to the domain whose chains are
# then the longest
proc longest {flops chains} {
  expr {($flops + $chains - 1) / $chains}
}

foreach domain $domains {
  set chains($domain) 1
}
for {set given [llength $domains]} {$given < [llength $ports]} {incr given} {
  set worst [lindex $domains 0]
  foreach domain $domains {
    if {[longest [llength $flops($domain)] $chains($domain)] > [longest [llength $flops($worst)] $chains($worst)]} {
      set worst $domain
    }
  }
  incr chains($worst)
}

# A chain over the limit is stitched all the same, so that the layout goes
# on, and the floorplan check fails it.
foreach domain $domains {
  set length [longest [llength $flops($domain)] $chains($domain)]
  if {$length > $max_length} {
    utl::warn FLW 313 "$domain: [llength $flops($domain)] flops in $chains($domain) chains of up to $length, over the limit of $max_length"
  }
}

# ============================================================================
# Order by clock leaf, then place
# ============================================================================

# Hold repair buffers each hop between two clock leaves that arrive apart,
# so a chain takes one leaf after another. The flops of a clock gate form
# their own tree and stay together in one chain. The tree builder's
# clusters of the free flops (12 flops within 20 um) are not known yet, and
# squares of 15 um stand in for them. Gates and squares are walked by their
# centres in columns along the domain's longer side, up and down in turn,
# and the flops of each in stripes of four rows.
set square [expr {15 * [$block getDbUnitsPerMicron]}]
set stripe [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell   [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      return [$cell getName]
    }
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      break
    }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

proc serpentine {insts stripe} {
  set rows {}
  foreach inst $insts {
    lassign [centre $inst] x y
    dict lappend rows [expr {$y / $stripe}] [list $x $inst]
  }
  set order {}
  set turn 0
  foreach row [lsort -integer [dict keys $rows]] {
    set sorted [lsort -integer -index 0 [dict get $rows $row]]
    if {$turn} {
      set sorted [lreverse $sorted]
    }
    foreach item $sorted {
      lappend order [lindex $item 1]
    }
    set turn [expr {!$turn}]
  }
  return $order
}

# Leaf groups of a domain in walking order, each a gate flag and its flops
proc leaf_groups {insts square stripe} {
  set points [lmap inst $insts {centre $inst}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]

  set members {}
  foreach inst $insts point $points {
    set gate [clock_gate $inst]
    if {$gate eq ""} {
      set key [list square [expr {[lindex $point 0] / $square}] [expr {[lindex $point 1] / $square}]]
    } else {
      set key [list gate $gate]
    }
    dict lappend members $key $inst
  }

  set columns {}
  dict for {key group} $members {
    set along 0
    set across 0
    foreach inst $group {
      set point [centre $inst]
      incr along  [lindex $point $axis]
      incr across [lindex $point [expr {1 - $axis}]]
    }
    set count [llength $group]
    set gated [expr {[lindex $key 0] eq "gate"}]
    dict lappend columns [expr {$along / $count / $square}] [list [expr {$across / $count}] $gated $group]
  }

  set order {}
  set turn 0
  foreach column [lsort -integer [dict keys $columns]] {
    set sorted [lsort -integer -index 0 [dict get $columns $column]]
    if {$turn} {
      set sorted [lreverse $sorted]
    }
    foreach item $sorted {
      lappend order [list [lindex $item 1] [serpentine [lindex $item 2] $stripe]]
    }
    set turn [expr {!$turn}]
  }
  return $order
}

# Each chain ends at the cut nearest its share of the domain that falls
# outside a gate's flops.
proc cut_chains {groups count} {
  set flops {}
  set open {}
  foreach group $groups {
    lassign $group gated insts
    foreach inst $insts index [lsearch -all $insts *] {
      lappend flops $inst
      lappend open [expr {!$gated || $index == 0}]
    }
  }
  set total [llength $flops]
  set parts {}
  set start 0
  for {set part 1} {$part <= $count} {incr part} {
    set end $total
    if {$part < $count} {
      set aim [expr {($part * $total) / $count}]
      for {set offset 0} {$offset < $total} {incr offset} {
        if {$aim - $offset > $start && [lindex $open [expr {$aim - $offset}]]} {
          set end [expr {$aim - $offset}]
          break
        }
        if {$aim + $offset < $total && [lindex $open [expr {$aim + $offset}]]} {
          set end [expr {$aim + $offset}]
          break
        }
      }
    }
    lappend parts [lrange $flops $start [expr {$end - 1}]]
    set start $end
  }
  return $parts
}

# A synchronizer's second stage follows its first, so that the first stage
# drives only the second, and no chain ends on a first stage.
proc keep_synchronizers {order} {
  foreach inst $order {
    if {![regexp {^(.*)\.stage1\$} [$inst getName] -> prefix]} {
      continue
    }
    set second ""
    foreach other $order {
      if {[string first "$prefix.stage2\$" [$other getName]] == 0} {
        set second $other
      }
    }
    if {$second ne ""} {
      set order [lsearch -all -inline -not -exact $order $second]
      set order [linsert $order [expr {[lsearch -exact $order $inst] + 1}] $second]
    }
  }
  if {[regexp {\.stage1\$} [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
  }
  return $order
}

set plan {}
foreach domain $domains {
  foreach order [cut_chains [leaf_groups $flops($domain) $square $stripe] $chains($domain)] {
    if {[llength $order] > $max_length} {
      utl::warn FLW 317 "$domain: a chain of [llength $order] flops after the cuts at clock gates, over the limit of $max_length"
    }
    lappend plan $domain [keep_synchronizers $order]
  }
}

# ============================================================================
# Stitching
# ============================================================================

# Each flop's SI takes the QN of the flop before it, so every other bit
# shifts inverted. A new buffer at each chain's pins drives the chain from
# its scan input and its scan output from the last flop. The tie cell that
# held the scan output low in the RTL goes, with any buffer behind it.
proc region_at {x y} {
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
  return NULL
}

proc port_buffer {port master inside} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set bterm [$block findBTerm $port]
  set box   [[lindex [$bterm getBPins] 0] getBBox]
  set x     [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$box xMin]))}]
  set y     [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$box yMin]))}]
  set name  [string map {[ _ ] {}} $port]
  set outer [$bterm getNet]
  if {$outer eq "NULL"} {
    set outer [odb::dbNet_create $block $name]
    $bterm connect $outer
  }
  set cell  [odb::dbInst_create $block $master ${name}_buffer]
  if {[$bterm getIoType] eq "INPUT"} {
    set inside [odb::dbNet_create $block ${name}_buffered]
    [$cell findITerm A] connect $outer
    [$cell findITerm Y] connect $inside
  } else {
    [$cell findITerm A] connect $inside
    [$cell findITerm Y] connect $outer
  }
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  $cell setDoNotTouch 1
  set group [region_at $x $y]
  if {$group ne "NULL"} {
    $group addInst $cell
  }
  return $inside
}

proc remove_tie {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net   [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {![regexp {^(TIE|BUF)} $master]} {
      utl::error FLW 314 "$port is driven by [$cell getName] ($master), not a tie."
    }
    set input [$cell findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    set net $next
  }
}

# The top's chains start on clk_h and clk_q registers whose tree is built
# to the lanes' late arrival, while the scan inputs count from the earlier
# mean of clk_core in shift mode, where the flow does no repair. Ten
# buffers behind each input buffer hold the first flop's hold time.
#
# At the other end, shift mode clocks the top's clk_h and clk_q registers
# through the bypass muxes, about 115 ps before the mean of clk_core at FF,
# and a scan output driven from one missed its hold by 47 ps in flat
# timing. Ten buffers ahead of each output buffer hold it.
set delay_master [$db findMaster BUFx2_ASAP7_75t_L]
set delay_count  10

proc delay_chain {net master count name} {
  set block [ord::get_db_block]
  set driver [[$net getFirstOutput] getInst]
  set box [$driver getBBox]
  for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create $block $master ${name}_delay_${index}_buffer]
    set next [odb::dbNet_create $block ${name}_delay_$index]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $next
    $inst setLocation [$box xMax] [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    set net $next
  }
  return $net
}

set report {}
foreach {domain order} $plan bit $ports {
  set previous [port_buffer "scan_in\[$bit\]" $buffer_master ""]
  set previous [delay_chain $previous $delay_master $delay_count [$previous getName]]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  remove_tie "scan_out\[$bit\]"
  set previous [delay_chain $previous $delay_master $delay_count scanout${bit}_tail]
  port_buffer "scan_out\[$bit\]" $buffer_master $previous

  lappend report [list $bit $domain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# ============================================================================
# Scan routes
# ============================================================================

# The lanes' scan pins sit on their south edges and the scan ports on the
# west edge. Each lane scan net is led from its port buffer east to the
# channel west of lane 0, down the channel to the strip and along the strip
# to its lane's pin. Repeaters stand on that way at most one segment apart,
# and the nets are held from repair, whose buffers at the shortest places
# had pulled the routes into the north band, which they crowded.
#
# The segment is 75 um, so that no wire between repeaters exceeds 94 um.
# At 150 um, wires of up to 152 um between repeaters ran on M2 to M4 at
# 36 to 46 ohm/um and read up to 427 ps of slew at the slow corner against
# the limit of 320 ps (run top-s1). Slew grows with the square of the
# length, so 94 um reads about 165 ps.
set repeater_master [$db findMaster BUFx4f_ASAP7_75t_L]
set scan_segment    75.0

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc path_length {points} {
  set length 0.0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  return $length
}

# Points every segment um at most along a path, from its first point on
proc path_stops {points segment} {
  set length [path_length $points]
  set count [expr {max(1, int(ceil($length / $segment - 0.25)))}]
  set stops {}
  for {set index 0} {$index < $count} {incr index} {
    set walk [expr {$length * $index / $count}]
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
      set step [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
      if {$walk <= $step + 1e-6} {
        set share [expr {$step > 0 ? $walk / $step : 0}]
        lappend stops [list [expr {[lindex $a 0] + $share * ([lindex $b 0] - [lindex $a 0])}] \
                            [expr {[lindex $a 1] + $share * ([lindex $b 1] - [lindex $a 1])}]]
        break
      }
      set walk [expr {$walk - $step}]
    }
  }
  return $stops
}

# Repeaters at the given stops, in signal order, between the driver of a
# two-pin net and its load
proc repeat_net {net stops master} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  $net setDoNotTouch 0
  set load  ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set load $iterm
    }
  }
  set held [[$load getInst] isDoNotTouch]
  [$load getInst] setDoNotTouch 0
  $load disconnect
  set name [string map {[ _ ] {} . _ \\ {}} [$net getName]]
  set previous $net
  foreach stop $stops index [lsearch -all $stops *] {
    set inst [odb::dbInst_create $block $master ${name}_repeater_$index]
    set next [odb::dbNet_create $block ${name}_repeated_$index]
    [$inst findITerm A] connect $previous
    [$inst findITerm Y] connect $next
    $inst setLocation [expr {round([lindex $stop 0] * $dbu)}] [expr {round([lindex $stop 1] * $dbu)}]
    $inst setPlacementStatus PLACED
    $previous setDoNotTouch 1
    set previous $next
  }
  $load connect $previous
  [$load getInst] setDoNotTouch $held
  $previous setDoNotTouch 1
}

set repeated 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "scrx_lane"} {
    continue
  }
  set lane_box  [$inst getBBox]
  set strip_y   [expr {([um [[$block getCoreArea] yMin]] + [um [$lane_box yMin]]) / 2}]
  set channel_x [expr {$::env(FLOORPLAN_WEST_COLUMN) + $::env(FLOORPLAN_WEST_CHANNEL) / 2.0}]
  foreach iterm [$inst getITerms] {
    if {![regexp {^scan_(in|out)\[} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set port_buffer ""
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        set port_buffer [$other getInst]
      }
    }
    set pin_x  [um [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]]
    set buffer [centre $port_buffer]
    set buffer_x [um [lindex $buffer 0]]
    set buffer_y [um [lindex $buffer 1]]
    set points [list [list $pin_x $strip_y] [list $channel_x $strip_y] [list $channel_x $buffer_y] [list $buffer_x $buffer_y]]
    set stops  [path_stops $points $scan_segment]
    if {[$iterm isInputSignal]} {
      set stops [lreverse $stops]
    }
    repeat_net $net $stops $repeater_master
    incr repeated
  }
}
utl::info FLW 316 "scan: $repeated lane scan nets led through the strip"

# ============================================================================
# Test control trees
# ============================================================================

# scan_en and test_mode are held by case analysis, so repair leaves their
# nets whole: one buffer drove every scan enable and bypass mux, at a slew
# of 2 ns. Each gets a tree here: its loads are cut in halves across their
# longer side until a group holds at most 16 pins within 60 um, and each
# group gets a buffer at its middle, level by level up to the driver.
set tree_master [$db findMaster BUFx4f_ASAP7_75t_L]

proc spread {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [centre_of [$iterm getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

proc centre_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc groups {iterms limit reach} {
  lassign [spread $iterms] x0 y0 x1 y1
  set wide [expr {$x1 - $x0 >= $y1 - $y0}]
  if {[llength $iterms] <= $limit && max($x1 - $x0, $y1 - $y0) <= $reach} {
    return [list $iterms]
  }
  set keyed [lmap iterm $iterms {list [lindex [centre_of [$iterm getBBox]] [expr {$wide ? 0 : 1}]] $iterm}]
  set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set half [expr {[llength $sorted] / 2}]
  concat [groups [lrange $sorted 0 [expr {$half - 1}]] $limit $reach] [groups [lrange $sorted $half end] $limit $reach]
}

proc control_tree {net master} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  $net setDoNotTouch 0
  set reach [expr {60 * $dbu}]
  set level 0
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set cut [groups $loads 16 $reach]
    if {[llength $cut] <= 1} {
      break
    }
    foreach group $cut index [lsearch -all $cut *] {
      lassign [spread $group] x0 y0 x1 y1
      set pins [lmap iterm $group {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
      set name [$net getName]_tree_${level}_$index
      # The bypass muxes are dont_touch, so they are freed for the move.
      set held [lmap iterm $group {[$iterm getInst] isDoNotTouch}]
      foreach iterm $group {
        [$iterm getInst] setDoNotTouch 0
      }
      set buffer [insert_buffer -buffer_cell [$master getName] -load_pins $pins \
                    -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
                    -buffer_name ${name}_buffer -net_name $name]
      foreach iterm $group flag $held {
        [$iterm getInst] setDoNotTouch $flag
      }
      [$block findInst [get_full_name $buffer]] setDoNotTouch 1
    }
    incr level
    set reach [expr {2 * $reach}]
  }

  # A strong buffer at the driver takes the long wire to the top level.
  set driver [[$net getFirstOutput] getInst]
  set box    [$driver getBBox]
  set held   [$driver isDoNotTouch]
  $driver setDoNotTouch 0
  set buffer [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net [$net getName] \
                -location [list [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
                -buffer_name [$net getName]_root_buffer -net_name [$net getName]_root]
  $driver setDoNotTouch $held
  [$block findInst [get_full_name $buffer]] setDoNotTouch 1
}

# The nets behind the ports' buffers, and behind every buffer and inverter
# they drive, such as the bypass muxes' inverted select
set control_nets {}
set queue {}
foreach port {scan_en test_mode} {
  lappend queue [[$block findBTerm $port] getNet]
}
while {[llength $queue]} {
  set net   [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set next [[[$iterm getInst] getFirstOutput] getNet]
    if {$next ni $control_nets} {
      lappend control_nets $next
      lappend queue $next
    }
  }
}
foreach net $control_nets {
  control_tree $net $tree_master
}

# ============================================================================
# Report
# ============================================================================

file mkdir $::env(TOP_BUILD)/reports
set channel [open $::env(TOP_BUILD)/reports/scan_chains.rpt w]
puts $channel [format "%-6s %-9s %7s  %-60s %s" Chain Domain Length "First flop" "Last flop"]
foreach row $report {
  lassign $row bit domain length first last
  puts $channel [format "%-6d %-9s %7d  %-60s %s" $bit $domain $length $first $last]
}
puts $channel ""
foreach domain $domains {
  set lengths [lmap row $report {expr {[lindex $row 1] eq $domain ? [lindex $row 2] : 0}}]
  puts $channel [format "%-9s %5d flops in %d chains of up to %d (limit %d)" $domain [llength $flops($domain)] \
    $chains($domain) [tcl::mathfunc::max {*}$lengths] $max_length]
}
close $channel

utl::info FLW 315 "scan: [llength $report] chains stitched, [join [lmap domain $domains {format "%s %d" $domain $chains($domain)}] {, }]"

