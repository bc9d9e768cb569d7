# ============================================================================
# floorplan_wrong_side.tcl : lane rules with a wrong side and utilization
# ============================================================================

# The lane's own rules, with fe_data expected on the north edge and a
# utilization window that no lane of this outline meets. The floorplan check
# must fail on both.
source flow/lane/floorplan_rules.tcl

set rules(utilization_min) 20.0
set rules(utilization_max) 30.0

set rules(pin_sides) [string map {{fe_data*        south} {fe_data*        north}} $rules(pin_sides)]
