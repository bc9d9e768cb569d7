# ============================================================================
# pins.tcl : top pin placement by edge and lane
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Pins sit on tracks: vertical ones at 0.012 + 0.048n, horizontal ones alike.
proc on_track {value} {
  expr {0.012 + round(($value - 0.012) / 0.048) * 0.048}
}

proc south_pin {name x} {
  place_pin -pin_name $name -layer M5 -location [list [on_track $x] 0] -pin_size {0.024 0.24} -force_to_die_boundary
}

proc north_pin {name x} {
  set block [ord::get_db_block]
  set top [expr {double([[$block getDieArea] yMax]) / [$block getDbUnitsPerMicron]}]
  place_pin -pin_name $name -layer M5 -location [list [on_track $x] $top] -pin_size {0.024 0.24} -force_to_die_boundary
}

proc west_pin {name y} {
  place_pin -pin_name $name -layer M4 -location [list 0 [on_track $y]] -pin_size {0.24 0.024} -force_to_die_boundary
}

proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}

# Evenly over a span, at least two tracks apart
proc spread {names low high edge} {
  set step [expr {max(0.096, ($high - $low) / ([llength $names] + 1))}]
  set position [expr {$low + $step}]
  foreach name $names {
    $edge $name $position
    set position [expr {$position + $step}]
  }
}

# ============================================================================
# Lanes
# ============================================================================

# Lane k is the instance that port fe_data[160k] feeds, and each fe_data port
# stands right under the lane pin that it feeds.
set lanes {}
foreach port [$block getBTerms] {
  if {![regexp {^fe_data\[(\d+)\]$} [$port getName] -> bit]} continue
  foreach iterm [[$port getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "scrx_lane"} continue
    set box [$iterm getBBox]
    south_pin [$port getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {$bit % 160 == 0} { dict set lanes [expr {$bit / 160}] [$iterm getInst] }
  }
}

# ============================================================================
# South edge
# ============================================================================

# Coarse offset and the copy of clk_q between the PLL halo and lane 0
set keepout_right [expr {[lindex $::env(FLOORPLAN_PLL_KEEPOUT) 0] + $::env(FLOORPLAN_PLL_HALO)}]
set lane0_left    [expr {double([[[dict get $lanes 0] getBBox] xMin]) / $dbu}]
spread [list phase_q {*}[bus_bits fe_offset 24]] $keepout_right $lane0_left south_pin

# ============================================================================
# North edge
# ============================================================================

# Each lane's FEC word and valid bit above the lane, the frame start in the
# middle of the die
dict for {index lane} $lanes {
  set box [$lane getBBox]
  set names [lrange [bus_bits fec_data 512] [expr {64 * $index}] [expr {64 * $index + 63}]]
  lappend names "fec_valid\[$index\]"
  spread $names [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] north_pin
}
north_pin fec_sof [expr {$die_width / 2}]

# The copy of clk_h over the west column, the nearest point of the north
# edge to the clock generator that launches it
north_pin phase_h [expr {$::env(FLOORPLAN_WEST_COLUMN) - 5}]

# ============================================================================
# West edge
# ============================================================================

# clk_core right above the PLL halo, next to the clock generator; then
# resets, test control, the register port and the scan chains, all below the
# pilot memory.
set keepout_top [expr {[lindex $::env(FLOORPLAN_PLL_KEEPOUT) 1] + $::env(FLOORPLAN_PLL_HALO)}]
west_pin clk_core [expr {$keepout_top + 1}]

set memory_bottom $die_height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    set memory_bottom [expr {double([[$inst getBBox] yMin]) / $dbu}]
  }
}

set names {rst_n test_mode scan_en clk_reg rst_reg_n reg_req reg_we reg_ack}
lappend names {*}[bus_bits reg_addr 16] {*}[bus_bits reg_wdata 32] {*}[bus_bits reg_rdata 32]
lappend names {*}[bus_bits scan_in 266] {*}[bus_bits scan_out 266]
spread $names [expr {$keepout_top + 2}] [expr {$memory_bottom - 2 * $::env(FLOORPLAN_CHANNEL)}] west_pin
