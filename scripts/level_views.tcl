# ============================================================================
# level_views.tcl : netlist and parasitics of one level for flat timing
# ============================================================================

source [file join [file dirname [info script]] check_rules.tcl]
set ::check_name level_views

require_files    {LEVEL_DB LEVEL_LIBS}
require_settings {LEVEL_VIEWS PLATFORM_DIR}

# The Liberty sets the units, without which the wire values of the platform
# are read as SI units and every estimate comes out wrong by orders of
# magnitude.
foreach lib $::env(LEVEL_LIBS) {
  read_liberty $lib
}

if {[catch {read_db $::env(LEVEL_DB)} message]} {
  give_up "input LEVEL_DB" $message
}
set block [ord::get_db_block]
if {$block eq "NULL" || ![llength [$block getInsts]]} {
  give_up "input LEVEL_DB" "$::env(LEVEL_DB) holds no design"
}
set design [$block getName]
set stem   $::env(LEVEL_VIEWS)
file mkdir [file dirname $stem]

# ============================================================================
# Netlist
# ============================================================================

# Taps, fill and decaps have no Liberty view and are left out.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![llength [get_lib_cells -quiet */[$master getName]]]} {
    lappend physical [$master getName]
  }
}
set physical [lsort -unique $physical]
if {[llength $physical]} {
  write_verilog -remove_cells $physical $stem.v
} else {
  write_verilog $stem.v
}

# ============================================================================
# Parasitics
# ============================================================================

# Extracted from the routing where there is one, else estimated from the
# placement. Either way no timing constraint is read here: case analysis
# would leave the nets that it holds constant without parasitics, and the
# shift mode needs them.
if {[design_is_routed]} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $stem.spef
  set parasitics "extracted from the routing of $::env(LEVEL_DB)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $stem.spef
  set parasitics "estimated from the placement of $::env(LEVEL_DB), no SPEF"
}

# ============================================================================
# Clock tree
# ============================================================================

# A level has its tree once no net reaches more register clock pins than a
# leaf buffer of the tree would drive. Before it, each clock net reaches
# thousands.
set leaf_fanout 64
set widest      0
set widest_net  ""
set fanout      [dict create]
foreach pin [all_registers -clock_pins] {
  set net [get_property $pin net]
  if {$net eq ""} {
    continue
  }
  set name [get_full_name $net]
  dict incr fanout $name
  if {[dict get $fanout $name] > $widest} {
    set widest     [dict get $fanout $name]
    set widest_net $name
  }
}
if {!$widest} {
  give_up "clock pins $design" "no register clock pin on a net"
}
set tree [expr {$widest <= $leaf_fanout}]

# ============================================================================
# Record
# ============================================================================

set channel [open $stem.note w]
puts $channel "parasitics $parasitics"
puts $channel "clock_tree $tree"
close $channel

note "$design netlist [file tail $stem.v], [llength $physical] physical cell type(s) left out"
note "$design parasitics $parasitics"
note "$design clock tree [expr {$tree ? {built} : {not built}}], widest register clock net $widest_net with $widest pins"
