# ============================================================================
# floorplan_rules_final.tcl : targets of the routed lane
# ============================================================================

source [file join [file dirname [info script]] floorplan_rules.tcl]

# Scan
# The chains are stitched by place after the first global placement.
set rules(scan_stitched)    1
