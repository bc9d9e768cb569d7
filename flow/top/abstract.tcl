# ============================================================================
# abstract.tcl : routed top LEF or one corner's timing view
# ============================================================================

# LEF
if {[info exists ::env(TOP_LEF)]} {
  read_db $::env(TOP_DB)
  write_abstract_lef -bloat_occupied_layers $::env(TOP_LEF)
  exit
}

# Timing view of one corner
# The lanes and memories enter by their Liberty, this corner's alone.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(TOP_DB)
read_spef $::env(TOP_SPEF)

# The port budgets count from the mean register arrival, so the parasitics
# are read before the constraints, and again after them for the SDC's loads.
set ::clock_tree_built 1
read_sdc $::env(TOP_VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)

# The chip applies its own derates to the view's arcs.
unset_timing_derate

write_timing_model -library_name scrx_$::env(SIGNOFF_ROLE) $::env(TOP_VIEW)
