# ============================================================================
# post_cts.tcl : clock roots balanced, then repair in every mode
# ============================================================================

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Spare flops
# ----------------------------------------------------------------------------
# Held from here on like the rest of their groups. Held before the tree,
# they would have stopped the tree builder.

foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# ----------------------------------------------------------------------------
# Input buffers
# ----------------------------------------------------------------------------
# Placement repair can leave a gate on an input's net beside the port's
# buffer, which sign-off counts as a port without one. Such an input gets a
# new buffer at its pin, ahead of all its loads.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in {clk_core clk_h clk_q}} {
    continue
  }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] == 1 && [regexp {^(BUF|INV)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set pin  [[lindex [$bterm getBPins] 0] getBBox]
  set name [string map {[ _ ] {}} [$bterm getName]]
  insert_buffer -net [get_nets -of_objects [get_ports [$bterm getName]]] -buffer_cell BUFx2_ASAP7_75t_L \
    -location [list [expr {double([$pin xMin]) / $dbu}] [expr {double([$pin yMin]) / $dbu}]] \
    -buffer_name ${name}_pin_buffer -net_name ${name}_pin_buffered
  utl::info FLW 945 "[$bterm getName]: new pin buffer ahead of [llength $loads] loads."
}

# ----------------------------------------------------------------------------
# Root delays
# ----------------------------------------------------------------------------
# At the top, clk_h and clk_q leave the divider one clock-to-output after
# clk_core reaches it, and the SDC gives that as source latency. Here the
# mean register arrival of each clock, source latency included, is brought
# near that of the latest clock at the slow corner, by buffers between the
# clock pin and the root of its tree. Usually clk_core gets them.
#
# clk_core stops 50 ps short of the divided clocks, half the crossing limit
# of 100 ps. Brought level with them, its registers would sit about 605 ps
# from the top's clk_core port at SS, past the insertion limit of 595 ps,
# because the divider takes 108 to 119 ps there.

proc mean_arrivals {} {
  set means {}
  foreach clock {clk_core clk_h clk_q} {
    dict set means $clock [mean_clock_arrival $clock slow]
  }
  return $means
}

proc delay_buffer {clock cell_name count} {
  set block [ord::get_db_block]
  set pin   [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set core  [$block getCoreArea]
  set dbu   [$block getDbUnitsPerMicron]
  set x     [expr {double([$pin xMin]) / $dbu}]
  set y     [expr {double([$core yMin]) / $dbu + 0.27 * $count}]
  insert_buffer -net [get_nets -of_objects [get_ports $clock]] -buffer_cell $cell_name \
    -location [list $x $y] -buffer_name ${clock}_root_delay_$count -net_name ${clock}_root_delayed_$count
}

set means  [mean_arrivals]
set latest [tcl::mathfunc::max {*}[dict values $means]]
set allowance [dict create clk_core 50.0 clk_h 0.0 clk_q 0.0]
utl::info FLW 940 "Mean arrivals before root delays (ps): $means"

# A buffer is added while the clock lacks more than half of the smallest
# buffer's delay. Each new buffer then takes the size that brings the clock
# nearest the target.
set smallest_delay 20.0
set delay_cells    {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
foreach clock {clk_core clk_h clk_q} {
  set count  0
  set target [expr {$latest - [dict get $allowance $clock]}]
  while {$target - [dict get $means $clock] > $smallest_delay / 2} {
    set cell  [delay_buffer $clock [lindex $delay_cells 0] $count]
    unset_dont_touch $cell
    set error ""
    foreach cell_name $delay_cells {
      replace_cell $cell $cell_name
      estimate_parasitics -placement
      set after [mean_clock_arrival $clock slow]
      if {$error eq "" || abs($target - $after) < $error} {
        set error [expr {abs($target - $after)}]
        set best  $cell_name
      }
    }
    replace_cell $cell $best
    set_dont_touch $cell
    estimate_parasitics -placement
    dict set means $clock [mean_clock_arrival $clock slow]
    incr count
  }
  utl::info FLW 942 "$clock: $count root delay buffers."
}
utl::info FLW 943 "Mean arrivals after root delays (ps): $means"

# Every signal port's net is kept as it now is, so that later repairs
# neither add loads to it nor take its buffer away. The supply nets stay
# free, or filler cells could not be connected to them.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    [$bterm getNet] setDoNotTouch 1
  }
}

# ----------------------------------------------------------------------------
# Repair in every mode and corner
# ----------------------------------------------------------------------------
# Port budgets count from the mean arrival, which the tree has just set, so
# the SDC is read again, once per mode and corner.

source [file join [file dirname [info script]] scenes.tcl]
estimate_parasitics -placement

repair_timing_helper -setup

# Hold is repaired with the kit's hold buffers, which give about twice the
# delay of a BUFx2 for each um2 at FF. They are barred again afterwards,
# so that no other repair takes them as buffers.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
repair_timing_helper -hold
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
