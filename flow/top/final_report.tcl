# ============================================================================
# final_report.tcl : M8 and M9 resistance for the grid analysis
# ============================================================================

# The platform gives M8 and M9 no resistance, and the final report's grid
# analysis stops on the mesh without it. The values are the extraction
# rules' own, in ohm per um.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
