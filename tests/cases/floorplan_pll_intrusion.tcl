# ============================================================================
# floorplan_pll_intrusion.tcl : top layout with a cell in the PLL keep-out
# ============================================================================

# A copy of the top's placed database with two faults that the floorplan
# check must report: one cell inside the PLL keep-out at the south-west
# corner, and reg_ack on the east edge. The cell is a logic cell outside
# every region and not a port buffer, so that no other rule is touched.
read_db $::env(CASE_INPUT_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Cell into the keep-out
set moved ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [$inst getGroup] ne "NULL" || [$inst isDoNotTouch]} {
    continue
  }
  set moved $inst
  break
}
if {$moved eq ""} {
  puts "floorplan_pll_intrusion: no cell outside the regions"
  exit 1
}
$moved setLocation [expr {[$die xMin] + 20 * $dbu}] [expr {[$die yMin] + 20 * $dbu}]
$moved setPlacementStatus PLACED
puts "floorplan_pll_intrusion: [$moved getName] moved to 20 um, 20 um"

# Register port pin onto the east edge, at the same height
set pin [lindex [[$block findBTerm reg_ack] getBPins] 0]
set y   [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2.0 / $dbu}]
place_pin -pin_name reg_ack -layer M4 -location [list [expr {double([$die xMax]) / $dbu}] $y] \
  -pin_size {0.24 0.024} -force_to_die_boundary
puts "floorplan_pll_intrusion: reg_ack moved to the east edge"

write_db $::env(CASE_OUTPUT_DB)
