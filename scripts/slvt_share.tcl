# ============================================================================
# slvt_share.tcl : share of SLVT cells in one level's netlist
# ============================================================================

source [file join [file dirname [info script]] check_rules.tcl]
set ::check_name slvt_share

require_files    {SLVT_NETLIST SLVT_LIBS}
require_settings {SLVT_DESIGN}

# Limit in percent of standard cells
set limit 32.0

set design  $::env(SLVT_DESIGN)
set netlist $::env(SLVT_NETLIST)

foreach lib $::env(SLVT_LIBS) {
  read_liberty $lib
}
if {[file extension $netlist] eq ".odb"} {
  set read_error [catch {read_db $netlist} message]
} else {
  set read_error [catch {
    read_verilog $netlist
    link_design $design
  } message]
}
if {$read_error} {
  give_up "input SLVT_NETLIST" $message
}

# ============================================================================
# Count
# ============================================================================

# Standard cells carry the kit's threshold suffix (_R, _L or _SL). Cells
# without a Liberty view (taps, fill, hardened lanes, memories) are left out.
set standard 0
set slvt     0
set left_out [dict create]
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  set library_cell [get_property $cell liberty_cell]
  set name [expr {$library_cell in {"" NULL} ? "" : [get_name $library_cell]}]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> threshold]} {
    dict incr left_out [get_property $cell ref_name]
    continue
  }
  incr standard
  if {$threshold eq "SL"} {
    incr slvt
  }
}

if {!$standard} {
  give_up "slvt share $design" "no standard cell in [file tail $netlist]"
}
if {[dict size $left_out]} {
  set types [lsort -decreasing -integer -stride 2 -index 1 $left_out]
  note "left out [tcl::mathop::+ {*}[dict values $left_out]] cells of [dict size $left_out] types without a standard-cell view, most [lrange $types 0 5]"
}

set share [expr {100.0 * $slvt / $standard}]
rule "slvt share $design" [expr {$share <= $limit}] \
  [format "%.1f%% (%d of %d standard cells), limit %.0f%%" $share $slvt $standard $limit]

verdict
