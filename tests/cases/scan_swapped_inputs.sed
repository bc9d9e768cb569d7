# ============================================================================
# scan_swapped_inputs.sed : netlist with scan inputs 0 and 1 swapped
# ============================================================================
# Chains 0 and 1 of the lane have the same length and domain, so only the
# patterns of each chain tell them apart.
s/(scan_in\[0\])/(scan_in[SWAPPED])/
s/(scan_in\[1\])/(scan_in[0])/
s/(scan_in\[SWAPPED\])/(scan_in[1])/
