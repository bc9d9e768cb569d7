# ============================================================================
# pdn.tcl : lane power grid from M1 rails to M6 supply pins
# ============================================================================

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Grid
# The supply pins are the M6 straps. They run east to west across the whole
# lane, so the top's M7 straps meet them wherever the lane is placed.
define_pdn_grid -name lane -voltage_domains CORE -pins M6

# Rails
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps
# M5 straps every 5.4 um keep each cell within 2.7 um of a strap along its
# rail, for the lane's 1% share of the IR budget. M6 straps every 5.4 um give
# the top a feed point on every 20 rows.
add_pdn_stripe -grid lane -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Vias
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}
