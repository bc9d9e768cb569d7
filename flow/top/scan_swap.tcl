# ============================================================================
# scan_swap.tcl : top flops swapped for scan flops
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# The clock generator stays off the chains: its dividers, the reset
# sequencer, and the start, domain-reset and sync_phase registers of each
# clock cell. Shift mode holds them in reset, so that leaving shift starts
# every divider on one clk_core edge, and a scanned divider would clock the
# lanes from shift data.
set unscanned {u_clock_generator.*}

set scan_enable [$block findNet scan_en]

# ============================================================================
# Swap
# ============================================================================

# SDFH has only QN, like DFFHQN, so each flop keeps its name and stored
# polarity. The new cell takes the old one's region, since the floorplan
# fences are groups of instances.
set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      utl::error FLW 301 "[$inst getName] is a $master_name, which has no scan twin."
    }
    continue
  }
  set name [$inst getName]
  set listed 0
  foreach pattern $unscanned {
    if {[string match $pattern $name]} {
      set listed 1
    }
  }
  if {$listed} {
    incr kept
    continue
  }

  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
  set scan_inst   [odb::dbInst_create $block $scan_master "${name}__scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}

utl::info FLW 302 "scan swap: $swapped flops now scan flops, $kept left in the clock generator"
