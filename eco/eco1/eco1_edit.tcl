# ============================================================================
# eco1_edit.tcl : ECO 1 gates on the released top layout
# ============================================================================

# Views at both corners
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_INPUT)

set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set db    [ord::get_db]
set block [ord::get_db_block]

# ============================================================================
# Registers and pins that the edit joins
# ============================================================================

# Registers by their RTL name, the part of the instance name before '$',
# and the lanes by theirs. The database keeps the brackets escaped.
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set cut [string first "\$" $name]
  if {$cut > 0} {
    dict set registers [string range $name 0 [expr {$cut - 1}]] $inst
  } elseif {[[$inst getMaster] getName] eq "scrx_lane"} {
    dict set registers $name $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco1: no register $name in the layout"
  }
  return [dict get $::registers $name]
}

# Synthesis keeps every register in its RTL polarity and the flops have
# only QN, so a QN net carries the complement of the RTL register.
proc complement_of {name} {
  set net [[[register $name] findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "eco1: QN of $name drives nothing"
  }
  return $net
}

proc next_state_of {name} {
  set iterm [[register $name] findITerm D]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "eco1: D of $name is open"
  }
  return [list $iterm $net]
}

proc lane_output {lane pin} {
  set inst [register "g_lane\[$lane\].u_lane"]
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco1: $pin of lane $lane drives nothing"
  }
  return $net
}

# ============================================================================
# Cells, nets and places
# ============================================================================

set added   {}
set touched {}

proc centre_of {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $iterms]
  return [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
}

# A new cell placed at a point, its inputs on existing nets and its output
# on a new net. Returns the output net.
proc gate {name master inputs place} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco1: no cell $master"
  }
  set inst [odb::dbInst_create $::block $cell "eco1_$name"]
  lassign $place x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach {pin net} $inputs {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco1: $master has no pin $pin"
    }
    $iterm connect $net
    lappend ::touched $net
  }
  set output [odb::dbNet_create $::block "eco1_${name}_net"]
  [$inst findITerm Y] connect $output
  lappend ::added $inst
  lappend ::touched $output
  return $output
}

# Nets of the buffer and inverter tree below a net that carry its value
# true, each with the place of its driver
proc true_taps {net inverted} {
  set taps {}
  set frontier [list [list $net $inverted]]
  while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
      lassign $entry net inverted
      if {!$inverted} {
        lappend taps [list $net [centre_of [list [$net getFirstOutput]]]]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master_name [[[$iterm getInst] getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master_name]} {
          continue
        }
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend next [list $output [expr {[string match INV* $master_name] ? !$inverted : $inverted}]]
        }
      }
    }
    set frontier $next
  }
  return $taps
}

proc nearest {taps place} {
  lassign $place x y
  set best {}
  foreach tap $taps {
    lassign $tap net point
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {![llength $best] || $distance < [lindex $best 2]} {
      set best [list $net $point $distance]
    }
  }
  return $best
}

# A net carried from one place to another, with a repeater every 90 um on
# the way. Single gates that drove branches of up to 260 um broke the slew
# limit at the slow corner by up to 1.2 ns.
set repeater_spacing 90.0

proc carry {name net from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([$::block getDbUnitsPerMicron])}]
  set count [expr {int(ceil($length / $::repeater_spacing)) - 1}]
  for {set index 1} {$index <= $count} {incr index} {
    set share [expr {double($index) / ($count + 1)}]
    set place [list [expr {int($x0 + ($x1 - $x0) * $share)}] [expr {int($y0 + ($y1 - $y0) * $share)}]]
    set net [gate "${name}_repeater$index" BUFx4f_ASAP7_75t_L [list A $net] $place]
  }
  return $net
}

# The fill gives way to the new cells and is put back after them, and the
# router works only on the nets that the edit touches.
remove_fillers
global_route -start_incremental

# ============================================================================
# Decode of a clearing read
# ============================================================================
# A read of lane page offset 3 (LOCK_CNT) or 4 (SLIP_CNT), lane in address
# bits 6:4.

set not_valid [complement_of u_register_port.access_valid]
set not_write [complement_of u_register_port.access_write]
for {set bit 0} {$bit < 16} {incr bit} {
  set not_address($bit) [complement_of "u_register_port.access_address\[$bit\]"]
}

set address_pins {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend address_pins [[register "u_register_port.access_address\[$bit\]"] findITerm QN]
}
set decode_place [centre_of $address_pins]

set valid    [gate valid     INVx1_ASAP7_75t_L  [list A $not_valid] $decode_place]
set address8 [gate address8  INVx1_ASAP7_75t_L  [list A $not_address(8)] $decode_place]
set upper    [gate upper     AND4x1_ASAP7_75t_L [list A $not_address(15) B $not_address(14) C $not_address(13) D $not_address(12)] $decode_place]
set middle   [gate middle    AND4x1_ASAP7_75t_L [list A $not_address(11) B $not_address(10) C $not_address(9) D $not_address(7)] $decode_place]
set control  [gate control   AND3x1_ASAP7_75t_L [list A $valid B $not_write C $address8] $decode_place]
set page     [gate page      AND3x1_ASAP7_75t_L [list A $upper B $middle C $control] $decode_place]

foreach bit {0 1 2 4 5 6} {
  set address($bit) [gate "address$bit" INVx1_ASAP7_75t_L [list A $not_address($bit)] $decode_place]
}
set offset3 [gate offset3 AND4x1_ASAP7_75t_L [list A $not_address(3) B $not_address(2) C $address(1) D $address(0)] $decode_place]
set offset4 [gate offset4 AND4x1_ASAP7_75t_L [list A $not_address(3) B $address(2) C $not_address(1) D $not_address(0)] $decode_place]
set lock_page [gate lock_page AND2x4_ASAP7_75t_L [list A $page B $offset3] $decode_place]
set slip_page [gate slip_page AND2x4_ASAP7_75t_L [list A $page B $offset4] $decode_place]

# ============================================================================
# Reset taps
# ============================================================================
# The counters' reset takes priority over their clear. rst_q_n is launched
# on clk_core and has one clk_core cycle to reach them, so each counter
# takes it from the nearest net of its buffer tree that carries it true,
# and not from the register.

set reset_taps [true_taps [complement_of u_clock_generator.u_clock_cell_top.rst_q_n] 1]
if {![llength $reset_taps]} {
  error "eco1: rst_q_n reaches no buffer that carries it true"
}

# ============================================================================
# Counters: a clearing read loads {15'd0, increment}
# ============================================================================
# Bit 0 takes the increment out of reset. The other bits clear, which the
# reset already forces to 0.

set counter_kinds {lock lock_event lock_page slip slip_event slip_page}

for {set lane 0} {$lane < 8} {incr lane} {
  set lane_bits {}
  foreach bit {6 5 4} {
    lappend lane_bits [expr {($lane >> ($bit - 4)) & 1 ? $address($bit) : $not_address($bit)}]
  }
  foreach {kind event kind_page} $counter_kinds {
    set counter "g_lane\[$lane\].u_${kind}_counter"
    set prefix "${kind}${lane}"
    set flops {}
    for {set bit 0} {$bit < 16} {incr bit} {
      lappend flops [lindex [next_state_of "$counter.count\[$bit\]"] 0]
    }
    set place [centre_of $flops]

    # Select decoded centrally and carried to the counter. An AND4x1 was
    # 8.3 ps over the slew limit at SS on a first leg of 90 um.
    set select [gate "${prefix}_select" AND4x2_ASAP7_75t_L \
      [list A [set $kind_page] B [lindex $lane_bits 0] C [lindex $lane_bits 1] D [lindex $lane_bits 2]] $decode_place]
    set select [carry "${prefix}_select" $select $decode_place $place]
    set keep [gate "${prefix}_keep" INVx3_ASAP7_75t_L [list A $select] $place]

    # Bit 0 takes the increment out of reset
    lassign [next_state_of "$counter.count\[0\]"] d_pin old
    set bit_place [centre_of [list $d_pin]]
    lassign [nearest $reset_taps $bit_place] running running_place
    set running [carry "${prefix}_running" $running $running_place $bit_place]
    lassign [nearest [true_taps [lane_output $lane $event] 0] $bit_place] increment increment_place
    set increment [carry "${prefix}_increment" $increment $increment_place $bit_place]
    set select0 [carry "${prefix}_select0" $select $place $bit_place]
    set load [gate "${prefix}_load" AND2x2_ASAP7_75t_L [list A $select0 B $running] $bit_place]
    set hold [gate "${prefix}_hold" NAND2x1_ASAP7_75t_L [list A $select0 B $running] $bit_place]
    $d_pin disconnect
    set new [gate "${prefix}_count0" AO22x1_ASAP7_75t_L [list A1 $old A2 $hold B1 $increment B2 $load] $bit_place]
    $d_pin connect $new

    # The other bits clear, which the reset already forces to 0
    for {set bit 1} {$bit < 16} {incr bit} {
      lassign [next_state_of "$counter.count\[$bit\]"] d_pin old
      set bit_place [centre_of [list $d_pin]]
      set keep_here [carry "${prefix}_keep$bit" $keep $place $bit_place]
      $d_pin disconnect
      set new [gate "${prefix}_count$bit" AND2x2_ASAP7_75t_L [list A $old B $keep_here] $bit_place]
      $d_pin connect $new
    }
  }
}

# ============================================================================
# ID revision 2: bit 0 falls and bit 1 rises
# ============================================================================

set id_pins {}
foreach bit {0 1} {
  lappend id_pins [lindex [next_state_of "u_register_file.read_result\[$bit\]"] 0]
}
set id_place [centre_of $id_pins]
set low    [gate id_low   AND4x1_ASAP7_75t_L [list A $not_address(3) B $not_address(2) C $not_address(1) D $not_address(0)] $id_place]
set high   [gate id_high  AND4x1_ASAP7_75t_L [list A $not_address(8) B $not_address(6) C $not_address(5) D $not_address(4)] $id_place]
set id_read [gate id_read AND5x1_ASAP7_75t_L [list A $upper B $middle C $high D $low E $valid] $id_place]
set id_keep [gate id_keep INVx1_ASAP7_75t_L  [list A $id_read] $id_place]

lassign [next_state_of "u_register_file.read_result\[0\]"] d_pin old
$d_pin disconnect
$d_pin connect [gate id_bit0 AND2x2_ASAP7_75t_L [list A $old B $id_keep] [centre_of [list $d_pin]]]
lassign [next_state_of "u_register_file.read_result\[1\]"] d_pin old
$d_pin disconnect
$d_pin connect [gate id_bit1 OR2x2_ASAP7_75t_L [list A $old B $id_read] [centre_of [list $d_pin]]]

set touched [lsort -unique $touched]
utl::info FLW 611 "eco1: [llength $added] cells added, [llength $touched] nets touched"

# ============================================================================
# Placement and routing of the edit
# ============================================================================

# Every base cell is locked, so only the new cells move to legal sites
set new_cells [dict create]
foreach inst $added {
  dict set new_cells [$inst getName] 1
}
set base {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend base $inst
  }
}
detailed_placement
foreach inst $base {
  $inst setPlacementStatus PLACED
}

# The lanes and memories are fixed again. Release 1.0's ECO rounds unlock
# every locked cell after their placement, and left these macros PLACED,
# which the floorplan rules refuse.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC_REPORT)
filler_placement $::env(FILL_CELLS)
global_connect

write_db $::env(ECO_OUTPUT)
write_def $::env(ECO_OUTPUT_DEF)
