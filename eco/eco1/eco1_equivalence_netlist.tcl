# ============================================================================
# eco1_equivalence_netlist.tcl : ECO top netlist for the equivalence check
# ============================================================================

read_db $::env(ECO_DB)
set block [ord::get_db_block]

# Scan outputs
# The reference has its scan outputs removed, since the chains are stitched
# in the layout. The copy drops the same ports.
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
puts "eco1_equivalence_netlist: $removed scan output ports removed"

write_verilog -remove_cells {TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_SL} $::env(ECO_NETLIST)
