# ============================================================================
# equivalence_netlist.tcl : lane netlist copy for the equivalence check
# ============================================================================

read_db $::env(LANE_DB)
set block [ord::get_db_block]

# Open scan inputs
# Until the chains are stitched, the scan inputs are open, and the checker
# refuses an open input. This copy ties them low with one tie cell. With
# scan_en held at 0 for the check, SI selects nothing, so the tie hides no
# function.
set open_inputs {}
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si ne "NULL" && [$si getNet] eq "NULL"} {
    lappend open_inputs $si
  }
}
if {[llength $open_inputs]} {
  set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]
  set tie        [odb::dbInst_create $block $tie_master scan_in_tie]
  set tie_net    [odb::dbNet_create $block scan_in_tied]
  [$tie findITerm L] connect $tie_net
  foreach si $open_inputs {
    $si connect $tie_net
  }
}
puts "equivalence_netlist: [llength $open_inputs] open scan inputs tied low"

write_verilog -remove_cells {TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_SL} $::env(LANE_NETLIST)
