# ============================================================================
# pdn.tcl : top power grid, M8 and M9 mesh with M7 into the lanes
# ============================================================================

set block [ord::get_db_block]

# ============================================================================
# Nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Macros by the layer of their supply pins
# ============================================================================

# The lanes bring their supplies up on M6, the memories on M4.
set lane_masters   {}
set memory_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "POWER"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {$layer eq "M6"} { lappend lane_masters [$master getName] }
        if {$layer eq "M4"} { lappend memory_masters [$master getName] }
      }
    }
  }
}
set lane_masters   [lsort -unique $lane_masters]
set memory_masters [lsort -unique $memory_masters]

# ============================================================================
# Standard cells and mesh
# ============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches keep the stacked vias apart: pdngen's own V6 and V8 arrays break
# the spacing rules of the kit's deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Lanes
# ============================================================================

# M7 straps drop onto the lane's M6 supply straps.
define_pdn_grid -name lanes -macro -cells $lane_masters -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# ============================================================================
# Memories
# ============================================================================

# M5 straps over each memory reach its M4 supply pins. The halo is narrow
# above and below, so that the core straps still reach the rails of the rows
# next to the memory, and wide at the sides, where the pins are.
define_pdn_grid -name memories -macro -cells $memory_masters -voltage_domains CORE -halo {1.08 0.27 1.08 0.27}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
