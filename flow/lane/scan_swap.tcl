# ============================================================================
# scan_swap.tcl : DFFHQN flops swapped for their SDFH scan twins
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# Scan enable net
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Swap
# SDFH has only QN, like DFFHQN, so each flop keeps its name and its stored
# polarity. SI stays open until the chains are stitched by location after a
# first global placement.
set swapped 0
set skipped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      lappend skipped "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 920 "No scan twin for $master_name."
  }

  set name      [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

utl::info FLW 921 "Scan swap: $swapped flops now scan cells."
if {[llength $skipped]} {
  utl::warn FLW 922 "[llength $skipped] flops or latches left without scan, first: [lrange $skipped 0 4]"
}
