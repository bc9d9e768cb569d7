# ============================================================================
# top_eco.tcl : laypnr ECO of the routed and filled top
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
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# One buffer ahead of each input pin of the list, halfway from the net's
# driver or where the tool chooses. The lane scan nets and the test control
# trees are held from the flow's repair, so the hold is lifted for the
# edit. Returns the new cells and the nets whose pins changed.
proc buffer_inputs {names master prefix halfway} {
  set block [ord::get_db_block]
  set added {}
  set touched {}
  foreach name $names {
    set pin [get_pins $name]
    lassign [sta::sta_to_db_pin $pin] iterm bterm
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
      utl::warn FLW 604 "eco: $name is not a cell input, left to sign-off"
      continue
    }
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    set place {}
    if {$halfway && $driver ne "NULL"} {
      lassign [centre $driver] x0 y0
      lassign [centre $iterm] x1 y1
      set place [list -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]]
    }
    set load [$iterm getInst]
    set held [$net isDoNotTouch]
    set load_held [$load isDoNotTouch]
    $net setDoNotTouch 0
    $load setDoNotTouch 0
    set buffer [insert_buffer -buffer_cell $master -load_pins [list $pin] {*}$place \
      -buffer_name $prefix -net_name ${prefix}_net]
    set inst [$block findInst [get_full_name $buffer]]
    $net setDoNotTouch $held
    $load setDoNotTouch $load_held
    [[$inst findITerm Y] getNet] setDoNotTouch $held
    lappend added $inst
    lappend touched $net [[$inst findITerm Y] getNet]
  }
  return [list $added [lsort -unique $touched]]
}

# Only the new cells move, and only the touched nets are routed again
proc place_and_route {added touched} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement

  # Only the cells locked here are released, so the macros keep the status
  # that the floorplan gave them.
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route
  filler_placement $::env(FILL_CELLS)
  global_connect
}

# ============================================================================
# Edits from the judgement
# ============================================================================

# The lists come from the routed layout extracted and timed as sign-off
# does it, one corner and mode a session. On run top-r8 this tool's own
# extraction read the clk_core trunk up to 23 ps faster at the fast corner
# than that, and left hold at the lane clock cells 5 ps short.
set limit_pins {}
set hold_slack {}
foreach list $::env(ECO_LISTS) {
  set channel [open $list]
  foreach line [split [read $channel] "\n"] {
    if {[llength $line] != 3} {
      continue
    }
    lassign $line kind name slack
    if {$kind eq "limit"} {
      lappend limit_pins $name
    } elseif {$kind eq "hold"} {
      if {![dict exists $hold_slack $name] || $slack < [dict get $hold_slack $name]} {
        dict set hold_slack $name $slack
      }
    } else {
      error "unknown line in $list: $line"
    }
  }
  close $channel
}
set limit_pins [lsort -unique $limit_pins]
utl::info FLW 601 "eco: [llength $limit_pins] pins over a limit, [dict size $hold_slack] endpoints under the hold margin"

if {![llength $limit_pins] && ![dict size $hold_slack]} {
  utl::info FLW 602 "eco: nothing to mend, the layout is unchanged"
} else {
  remove_fillers
  global_route -start_incremental

  # A repeater halfway along the wire ahead of each input over its limit
  # quarters the wire's delay.
  lassign [buffer_inputs $limit_pins BUFx4f_ASAP7_75t_L eco_repeater 1] repeaters touched

  # Delay buffers ahead of each hold endpoint, one for each 10 ps short of
  # the margin
  set delays {}
  dict for {name slack} $hold_slack {
    set count [expr {max(1, int(ceil(($::env(ECO_HOLD_MARGIN) - $slack) / 10.0)))}]
    for {set index 0} {$index < $count} {incr index} {
      lassign [buffer_inputs [list $name] BUFx2_ASAP7_75t_L eco_hold 0] added nets
      lappend delays {*}$added
      lappend touched {*}$nets
    }
  }

  place_and_route [concat $repeaters $delays] [lsort -unique $touched]
  utl::info FLW 603 "eco: [llength $repeaters] repeaters, [llength $delays] delay buffers, [llength [lsort -unique $touched]] nets routed again"
}

write_db $::env(ECO_OUTPUT)
write_def $::env(ECO_OUTPUT_DEF)
