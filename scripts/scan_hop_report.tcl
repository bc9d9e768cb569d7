# ============================================================================
# scan_hop_report.tcl : buffers and clock leaves on the top's scan hops
# ============================================================================

set ::failures 0
if {[info exists ::env(SCAN_HOP_REPORT)]} {
  file delete $::env(SCAN_HOP_REPORT)
}

proc fail {detail} {
  puts "FAIL scan hops: $detail"
  incr ::failures
}

proc give_up {detail} {
  fail $detail
  puts "scan_hops: stopped, $::failures fault(s)"
  exit 1
}

# ============================================================================
# Inputs
# ============================================================================

# A routed database, or a DEF with the LEF files in SCAN_HOP_LEFS
if {![info exists ::env(SCAN_HOP_DB)] || ![file readable $::env(SCAN_HOP_DB)]} {
  give_up "input SCAN_HOP_DB missing or unreadable: [expr {[info exists ::env(SCAN_HOP_DB)] ? $::env(SCAN_HOP_DB) : {not set}}]"
}
if {[file extension $::env(SCAN_HOP_DB)] eq ".def"} {
  foreach lef [split [string trim [expr {[info exists ::env(SCAN_HOP_LEFS)] ? $::env(SCAN_HOP_LEFS) : ""}]]] {
    if {$lef ne ""} {
      read_lef $lef
    }
  }
  read_def $::env(SCAN_HOP_DB)
} else {
  read_db $::env(SCAN_HOP_DB)
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "no block in $::env(SCAN_HOP_DB)"
}
set dbu [$block getDbUnitsPerMicron]

# ============================================================================
# Cells
# ============================================================================

proc area {inst} {
  set master [$inst getMaster]
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# Hold cells: the kit's hold buffers, and the buffers that hold repair and
# the routed ECO name after hold
proc kind {inst} {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  if {[string match HB* $master] || [regexp {^(eco_)?hold[0-9]+$} $name]} {
    return hold
  }
  if {[regexp {(_delay_[0-9]+_buffer|_repeater_[0-9]+|^scan_(in|out)_[0-9]+_buffer)$} $name]} {
    return stitch
  }
  return other
}

# The pin, port or undriven end behind a load, and the buffers and
# inverters passed on the way, load first
proc source_of {net} {
  set passed {}
  for {set depth 0} {$depth < 256 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $passed]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      return [list pin $driver $passed]
    }
    lappend passed $inst
    set net [[$inst findITerm A] getNet]
  }
  return [list none "" $passed]
}

# ============================================================================
# Hops
# ============================================================================

# Every scan flop's SI pin back to the flop or port that drives it. Spare
# flops, whose SI stands on a tie cell, are on no chain.
set flops {}
set spares 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set si_net [[$inst findITerm SI] getNet]
  set driver [expr {$si_net eq "NULL" ? "NULL" : [$si_net getFirstOutput]}]
  if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    incr spares
    continue
  }
  lappend flops $inst
}
if {![llength $flops]} {
  give_up "no scan flop in $::env(SCAN_HOP_DB)"
}

set unstitched 0
foreach inst $flops {
  set net [[$inst findITerm SI] getNet]
  lassign [source_of $net] type from passed
  if {$type eq "pin" && [string match SDF* [[[$from getInst] getMaster] getName]] && [[$from getMTerm] getName] eq "QN"} {
    set previous [$from getInst]
    if {[info exists next($previous)]} {
      fail "[$previous getName] drives two scan inputs"
    }
    set next($previous) $inst
    set hop($inst) $passed
  } elseif {$type eq "port"} {
    lappend starts [list $from $inst]
    set hop($inst) $passed
  } else {
    incr unstitched
  }
}
if {$unstitched} {
  fail "$unstitched scan flops whose SI is driven by neither a scan flop nor a port"
}
if {![info exists starts]} {
  give_up "no chain found: no scan flop reads a scan input port"
}

# Each scan output back to the last flop of its chain
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || ![regexp {^scan_out\[} [$bterm getName]]} {
    continue
  }
  lassign [source_of [$bterm getNet]] type from passed
  if {$type eq "pin" && [string match SDF* [[[$from getInst] getMaster] getName]]} {
    set tail([$from getInst]) [list [$bterm getName] $passed]
  }
}

# ============================================================================
# Chains
# ============================================================================

proc leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  expr {$net eq "NULL" ? "" : [$net getName]}
}

proc tally {insts} {
  set counts [dict create hold 0 stitch 0 other 0]
  set areas  [dict create hold 0.0 stitch 0.0 other 0.0]
  foreach inst $insts {
    set kind [kind $inst]
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + [area $inst]}]
  }
  list $counts $areas
}

set chains {}
set visited 0
foreach start [lsort -dictionary -index 0 $starts] {
  lassign $start port inst
  set legs   $hop($inst)
  set inner  {}
  set length 0
  set leaves 0
  set leaf_list {}
  while 1 {
    incr length
    incr visited
    if {[leaf $inst] ni $leaf_list} {
      lappend leaf_list [leaf $inst]
    }
    if {![info exists next($inst)]} {
      break
    }
    set following $next($inst)
    lappend inner {*}$hop($following)
    if {[leaf $following] ne [leaf $inst]} {
      incr leaves
    }
    set inst $following
    if {$length > [llength $flops]} {
      give_up "$port loops"
    }
  }
  if {[info exists tail($inst)]} {
    lassign $tail($inst) end passed
    lappend legs {*}$passed
  } else {
    fail "$port ends on [$inst getName], which drives no scan output"
    set end none
  }
  lappend chains [list $port $end $length $leaves [llength $leaf_list] {*}[tally $inner] {*}[tally $legs]]
}
if {$visited != [llength $flops] - $unstitched} {
  fail "[expr {[llength $flops] - $unstitched - $visited}] stitched scan flops on no chain from a port"
}

# ============================================================================
# Lane scan nets
# ============================================================================

# The nets between the scan ports and the lanes' scan pins
set lane_cells {}
set lane_nets  0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![regexp {^scan_in\[} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [source_of [$iterm getNet]] type from passed
    lappend lane_cells {*}$passed
    incr lane_nets
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || ![regexp {^scan_out\[} [$bterm getName]]} {
    continue
  }
  lassign [source_of [$bterm getNet]] type from passed
  if {$type eq "pin" && [[[$from getInst] getMaster] isBlock]} {
    lappend lane_cells {*}$passed
    incr lane_nets
  }
}

# ============================================================================
# Whole level
# ============================================================================

set hold_count 0
set hold_area  0.0
set cell_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [area $inst]}]
  if {[kind $inst] eq "hold"} {
    incr hold_count
    set hold_area [expr {$hold_area + [area $inst]}]
  }
}

# ============================================================================
# Report
# ============================================================================

proc figure {counts areas kind} {
  format "%5d %7.1f" [dict get $counts $kind] [dict get $areas $kind]
}

set lines {}
lappend lines "Scan hops of $::env(SCAN_HOP_DB)"
lappend lines "Spare flops with a tied scan input, on no chain: $spares"
lappend lines ""
lappend lines "Hops run from a flop's QN to the next flop's SI. Legs run from the scan input port to the"
lappend lines "first flop and from the last flop to the scan output port. Areas in um2."
lappend lines ""
lappend lines [format "%-14s %-15s %6s %7s %6s  %-13s  %-13s  %-13s  %-13s  %-13s" \
  Input Output Flops "Leaf" Leaves "Hop hold" "Hop stitch" "Hop other" "Leg hold" "Leg stitch"]
lappend lines [format "%-14s %-15s %6s %7s %6s  %-13s  %-13s  %-13s  %-13s  %-13s" \
  "" "" "" changes "" "cells area" "cells area" "cells area" "cells area" "cells area"]
set sums [dict create]
foreach chain $chains {
  lassign $chain port end length leaves leaf_count hop_counts hop_areas leg_counts leg_areas
  lappend lines [format "%-14s %-15s %6d %7d %6d  %s  %s  %s  %s  %s" $port $end $length $leaves $leaf_count \
    [figure $hop_counts $hop_areas hold] [figure $hop_counts $hop_areas stitch] [figure $hop_counts $hop_areas other] \
    [figure $leg_counts $leg_areas hold] [figure $leg_counts $leg_areas stitch]]
  foreach {key value} [list flops $length leaves $leaves \
                            hop_hold [dict get $hop_counts hold] hop_hold_area [dict get $hop_areas hold] \
                            hop_other [dict get $hop_counts other] hop_other_area [dict get $hop_areas other] \
                            hop_stitch [dict get $hop_counts stitch] hop_stitch_area [dict get $hop_areas stitch] \
                            leg_hold [dict get $leg_counts hold] leg_hold_area [dict get $leg_areas hold] \
                            leg_stitch [dict get $leg_counts stitch] leg_stitch_area [dict get $leg_areas stitch]] {
    dict set sums $key [expr {([dict exists $sums $key] ? [dict get $sums $key] : 0) + $value}]
  }
}
lassign [tally $lane_cells] lane_counts lane_areas
lappend lines ""
lappend lines [format "%-42s %7d" "Chains" [llength $chains]]
lappend lines [format "%-42s %7d" "Flops in chains" [dict get $sums flops]]
lappend lines [format "%-42s %7d" "Hops between clock leaves" [dict get $sums leaves]]
lappend lines [format "%-42s %7d %9.1f" "Hold cells on hops" [dict get $sums hop_hold] [dict get $sums hop_hold_area]]
lappend lines [format "%-42s %7d %9.1f" "Other buffers on hops" [dict get $sums hop_other] [dict get $sums hop_other_area]]
lappend lines [format "%-42s %7d %9.1f" "Hold cells on chain legs" [dict get $sums leg_hold] [dict get $sums leg_hold_area]]
lappend lines [format "%-42s %7d %9.1f" "Stitch buffers on chain legs" [dict get $sums leg_stitch] [dict get $sums leg_stitch_area]]
lappend lines [format "%-42s %7d" "Lane scan nets" $lane_nets]
lappend lines [format "%-42s %7d %9.1f" "Stitch repeaters on lane scan nets" [dict get $lane_counts stitch] [dict get $lane_areas stitch]]
lappend lines [format "%-42s %7d %9.1f" "Hold cells on lane scan nets" [dict get $lane_counts hold] [dict get $lane_areas hold]]
lappend lines [format "%-42s %7d %9.1f" "Other buffers on lane scan nets" [dict get $lane_counts other] [dict get $lane_areas other]]
lappend lines [format "%-42s %7d %9.1f" "Hold cells of the level" $hold_count $hold_area]
lappend lines [format "%-42s %17.1f" "Standard cell area of the level" $cell_area]

set text [join $lines \n]
puts $text
if {$::failures} {
  puts "scan_hops: $::failures fault(s)"
  exit 1
}
if {[info exists ::env(SCAN_HOP_REPORT)]} {
  file mkdir [file dirname $::env(SCAN_HOP_REPORT)]
  set channel [open $::env(SCAN_HOP_REPORT) w]
  puts $channel $text
  close $channel
}
puts [format "scan_hops: %d chains, %d flops, %d hold cells of %.1f um2 on hops, %d of %.1f um2 in the level" \
  [llength $chains] [dict get $sums flops] [dict get $sums hop_hold] [dict get $sums hop_hold_area] $hold_count $hold_area]
