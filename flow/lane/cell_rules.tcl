# ============================================================================
# cell_rules.tcl : cells barred from every repair of the lane
# ============================================================================

# The flow's floorplan step repairs timing before it reads the list itself,
# and would otherwise move flops to RVT and SLVT.
set_dont_use $::env(DONT_USE_CELLS)
