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

proc extract {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -exact -for_timing
}

# Pins over a slew or capacitance limit, as the timer reports them
proc limit_violations {label} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -digits 1
  set text [sta::redirect_string_end]
  puts $text
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  utl::info FLW 601 [format "eco %s: %d pins over a limit, setup %.1f ps, hold %.1f ps" \
    $label [llength $pins] [sta::worst_slack -max] [sta::worst_slack -min]]
  return [lsort -unique $pins]
}

# Endpoints under the hold margin
proc hold_endpoints {margin} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 5000 -endpoint_path_count 1] {
    lappend pins [get_full_name [get_property $path endpoint]]
  }
  return [lsort -unique $pins]
}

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
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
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
  extract
}

# ============================================================================
# Slew and load
# ============================================================================

# The flow's repair on the routed layout leaves an input over its limit
# where the repeater would stand in a full row, or on a held scan net. A
# repeater halfway along its wire quarters the wire's delay.
extract
set violations [limit_violations before]
set round 0
set repeaters 0
while {[llength $violations] && $round < 3} {
  incr round
  remove_fillers
  global_route -start_incremental
  lassign [buffer_inputs $violations BUFx4f_ASAP7_75t_L eco_repeater_$round 1] added touched
  place_and_route $added $touched
  incr repeaters [llength $added]
  utl::info FLW 602 "eco round $round: [llength $added] repeaters, [llength $touched] nets rerouted"
  set violations [limit_violations "after round $round"]
}
if {[llength $violations]} {
  utl::warn FLW 606 "eco: [llength $violations] pins stay over a limit"
}

# ============================================================================
# Hold
# ============================================================================

# The flow's last rounds of repair can stop a few ps short at the lanes'
# fe_data inputs, whose setup slack is over 1 ns. A delay buffer goes
# ahead of each endpoint under the margin.
set margin    $::env(ECO_HOLD_MARGIN)
set endpoints [hold_endpoints $margin]
set hold_round 0
set delays 0
utl::info FLW 607 "eco hold: [llength $endpoints] endpoints under $margin ps"
while {[llength $endpoints] && $hold_round < 3} {
  incr hold_round
  remove_fillers
  global_route -start_incremental
  lassign [buffer_inputs $endpoints BUFx2_ASAP7_75t_L eco_hold_$hold_round 0] added touched
  place_and_route $added $touched
  incr delays [llength $added]
  set endpoints [hold_endpoints $margin]
  utl::info FLW 609 [format "eco hold round %d: %d delay buffers, %d endpoints left, hold %.1f ps" \
    $hold_round [llength $added] [llength $endpoints] [sta::worst_slack -min]]
}
if {[llength $endpoints]} {
  utl::warn FLW 610 "eco: [llength $endpoints] endpoints stay under the hold margin"
}
limit_violations final

utl::info FLW 603 "eco: $repeaters repeaters in $round rounds, $delays delay buffers in $hold_round rounds"
write_db $::env(ECO_OUTPUT)
