# ============================================================================
# floorplan_wrong_side.tcl : lane rules with a wrong side and utilization
# ============================================================================

# The lane's own rules, with fe_data expected on the north edge, a
# utilization window that no lane of this outline meets, and the clocked
# status registers listed as unscanned like spares. The floorplan check must
# fail on all three.
source flow/lane/floorplan_rules.tcl

set rules(utilization_min) 20.0
set rules(utilization_max) 30.0

set rules(pin_sides) [string map {{fe_data*        south} {fe_data*        north}} $rules(pin_sides)]

set rules(unscanned) {spare_* u_status.*}
