# ============================================================================
# scrx_flow.sdc : functional constraints as the layout flow reads them
# ============================================================================

# The flow reads a copy of this file from its results folder, so the mode's
# constraints are found by the path that the flow's settings give.
source $::env(TOP_MODE_SDC)

# ============================================================================
# Scan ports
# ============================================================================

# Sign-off finds no path from a scan input or to a scan output in this
# mode, since scan_en is held low and the lane views time their scan pins
# only when it is high. The layout tools time them all the same, and their
# repairs cannot reach the lanes' scan nets, which are held.
set_false_path -from [get_ports scan_in*]
# Same reason, for the scan outputs.
set_false_path -to [get_ports scan_out*]
