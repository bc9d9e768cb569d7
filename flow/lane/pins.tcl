# ============================================================================
# pins.tcl : lane pins placed by data flow
# ============================================================================

# The flow sources this file inside a procedure, so the layer is global.
set ::pin_layer M5

# Every pin is snapped to its track, and the note for each one is left out.
suppress_message PPL 70

# Ports of a pattern, in bit order
proc lane_ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {![llength $names]} {
    utl::error FLW 910 "No port matches $pattern."
  }
  return [lsort -dictionary $names]
}

# Spread pins evenly over a stretch of one edge, in the order given
proc place_group {names edge from to} {
  set die   [[ord::get_db_block] getDieArea]
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  set y     [expr {$edge eq "south" ? 0.0 : double([$die yMax]) / $dbu}]
  set count [llength $names]
  set step  [expr {($to - $from) / double($count)}]
  set i 0
  foreach name $names {
    set x [expr {$from + ($i + 0.5) * $step}]
    place_pin -pin_name $name -layer $::pin_layer -location [list $x $y] -force_to_die_boundary
    incr i
  }
}

set die_box [[ord::get_db_block] getDieArea]
set width   [expr {double([$die_box dx]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set middle  [expr {$width / 2.0}]

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------

# Clocks at the middle, above the lane clock cell of the top. They stand
# 0.96 um (20 M5 tracks) apart, room for wider, double-spaced clock wires.
place_pin -pin_name clk_h    -layer $::pin_layer -location [list [expr {$middle - 0.96}] 0] -force_to_die_boundary
place_pin -pin_name clk_core -layer $::pin_layer -location [list $middle 0]                  -force_to_die_boundary
place_pin -pin_name clk_q    -layer $::pin_layer -location [list [expr {$middle + 0.96}] 0] -force_to_die_boundary

# Resets and sync_phase beside the clocks, from the registers at the divider
place_group [concat [lane_ports rst_core_n] [lane_ports sync_phase*]] south [expr {$middle - 3.0}] [expr {$middle - 1.5}]
place_group [concat [lane_ports rst_h_n] [lane_ports rst_q_n]]         south [expr {$middle + 1.5}] [expr {$middle + 3.0}]

# Front end, symbols 0 and 1 west of the clocks and 2 and 3 east
set fe_data [lane_ports fe_data*]
place_group [lrange $fe_data 0 79]   south [expr {0.15 * $width}] [expr {$middle - 3.5}]
place_group [lrange $fe_data 80 159] south [expr {$middle + 3.5}] [expr {0.85 * $width}]

# Test control and chain inputs at the west end, chain outputs at the east end
place_group [concat [lane_ports test_mode] [lane_ports scan_en] [lane_ports scan_in*]] south [expr {0.01 * $width}] [expr {0.14 * $width}]
place_group [lane_ports scan_out*] south [expr {0.86 * $width}] [expr {0.99 * $width}]

# ----------------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------------

# Pilot memory and configuration toward the west column
set pilot  [concat [lane_ports pilot_req] [lane_ports pilot_word*] [lane_ports pilot_ack] [lane_ports pilot_data*]]
set config [concat [lane_ports cfg_kp_shift*] [lane_ports cfg_ki_shift*] [lane_ports cfg_mu_shift*] \
                   [lane_ports cfg_kf_shift*] [lane_ports cfg_lms_enable]]
place_group [concat $pilot $config] north [expr {0.01 * $width}] [expr {0.30 * $width}]

# Output words under the lane's delay buffer
place_group [concat [lane_ports out_sof] [lane_ports out_valid] [lane_ports out_data*]] north [expr {0.32 * $width}] [expr {0.80 * $width}]

# Status toward the register port and the counters
set status [concat [lane_ports freq_word*] [lane_ports lock_state*] [lane_ports locked] [lane_ports lock_event] \
                   [lane_ports slip_event] [lane_ports pilot_position*] [lane_ports pilot_index*]]
place_group $status north [expr {0.82 * $width}] [expr {0.99 * $width}]

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------
# The east and west edges face the neighbouring lanes across 5 um channels
# and carry no pins, so every port must have found a place above.

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 911 "Ports without a place: [lrange $unplaced 0 9]"
}
