# ============================================================================
# scan_stitch.tcl : scan chains stitched by placement
# ============================================================================

set block [ord::get_db_block]

# Clock port of a flop, traced back through buffers, inverters and the
# clock gate. The LMS flops behind the clock gate fall to clk_q so.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set next [$cell findITerm CLK]
    if {$next eq "NULL"} {
      set next [$cell findITerm A]
    }
    if {$next eq "NULL"} {
      break
    }
    set net [$next getNet]
  }
  utl::error FLW 930 "Flop [$inst getName] has no clock port behind its CLK pin."
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Flops by domain
# ----------------------------------------------------------------------------

set domains {clk_core clk_h clk_q}
foreach domain $domains {
  set flops($domain) {}
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_port $inst]
  if {$domain ni $domains} {
    utl::error FLW 931 "Flop [$inst getName] is clocked from $domain."
  }
  lappend flops($domain) $inst
}

# ----------------------------------------------------------------------------
# Chains per domain
# ----------------------------------------------------------------------------
# Every domain gets one chain, and each further chain goes to the domain
# whose longest chain is then the longest, so lengths stay as even as the
# domain sizes allow.

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
set max_length 300

proc longest {flops chains} {
  expr {($flops + $chains - 1) / $chains}
}

foreach domain $domains {
  set chains($domain) 1
}
for {set given [llength $domains]} {$given < $chain_count} {incr given} {
  set worst [lindex $domains 0]
  foreach domain $domains {
    if {[longest [llength $flops($domain)] $chains($domain)] > [longest [llength $flops($worst)] $chains($worst)]} {
      set worst $domain
    }
  }
  incr chains($worst)
}
foreach domain $domains {
  if {[longest [llength $flops($domain)] $chains($domain)] > $max_length} {
    utl::error FLW 932 "$domain needs chains of over $max_length flops."
  }
}

# ----------------------------------------------------------------------------
# Order by place
# ----------------------------------------------------------------------------
# A domain is cut into bands of rising y, one band per chain. Each band is
# walked in stripes of ten rows, west to east and back, from its south
# edge, where the scan inputs enter.

set stripe [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

proc by_y {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  expr {$ay != $by ? $ay - $by : $ax - $bx}
}

proc serpentine {insts stripe} {
  set rows {}
  foreach inst $insts {
    lassign [centre $inst] x y
    dict lappend rows [expr {$y / $stripe}] [list $x $inst]
  }
  set order {}
  set turn 0
  foreach row [lsort -integer [dict keys $rows]] {
    set sorted [lsort -integer -index 0 [dict get $rows $row]]
    if {$turn} {
      set sorted [lreverse $sorted]
    }
    foreach item $sorted {
      lappend order [lindex $item 1]
    }
    set turn [expr {!$turn}]
  }
  return $order
}

set plan {}
foreach domain $domains {
  set sorted [lsort -command by_y $flops($domain)]
  set total  [llength $sorted]
  set start  0
  for {set i 0} {$i < $chains($domain)} {incr i} {
    set end [expr {(($i + 1) * $total) / $chains($domain)}]
    set order [serpentine [lrange $sorted $start [expr {$end - 1}]] $stripe]

    # A chain that ends on a synchronizer's first stage fails the crossing
    # check, so such a last flop trades places with the one before it.
    if {[regexp {\.stage1\$} [[lindex $order end] getName]]} {
      set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }
    lappend plan $domain $order
    set start $end
  }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# SDFH has only QN, so each flop's SI takes the inverted state of the flop
# before it. The chain still shifts, with every other bit inverted, and the
# test patterns must account for it. Each scan port gets its own LVT buffer at
# its pin, and the tie cells that held the scan outputs low are removed.

set buffer_master BUFx2_ASAP7_75t_L

proc port_buffer {port pin_net inside_net master_name} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set core   [$block getCoreArea]
  set bterm  [$block findBTerm $port]
  set box    [[lindex [$bterm getBPins] 0] getBBox]
  set x      [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$box xMin]))}]
  set y      [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$box yMin]))}]
  set cell   [odb::dbInst_create $block $master "[string map {\[ _ \] {}} $port]_buffer"]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  if {[$bterm getIoType] eq "INPUT"} {
    [$cell findITerm A] connect $pin_net
    [$cell findITerm Y] connect $inside_net
  } else {
    [$cell findITerm A] connect $inside_net
    [$cell findITerm Y] connect $pin_net
  }
}

set report {}
set chain 0
foreach {domain order} $plan {
  set input  [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]

  # Input buffer
  set input_net [$input getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block "scan_in_$chain"]
    $input connect $input_net
  }
  set previous [odb::dbNet_create $block "scan_in_${chain}_buffered"]
  port_buffer "scan_in\[$chain\]" $input_net $previous $buffer_master

  # Chain
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }

  # Output buffer, in place of the tie cell
  set tied [$output getNet]
  $output disconnect
  if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
    foreach iterm [$tied getITerms] {
      set tie [$iterm getInst]
      if {![string match TIE* [[$tie getMaster] getName]]} {
        utl::error FLW 933 "scan_out\[$chain\] is driven by [$tie getName], not a tie cell."
      }
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $tied
  }
  set output_net [odb::dbNet_create $block "scan_out_$chain"]
  $output connect $output_net
  port_buffer "scan_out\[$chain\]" $output_net $previous $buffer_master

  lappend report [list $chain $domain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
  incr chain
}

# ----------------------------------------------------------------------------
# Test control buffers
# ----------------------------------------------------------------------------
# The placer buffers no port under case analysis, so scan_en gets its pin
# buffer here, ahead of its loads. test_mode has no load in the lane: the
# clock gates' test enables take scan_en (design review, finding P7).
foreach port {scan_en} {
  set pin_net    [[$block findBTerm $port] getNet]
  set inside_net [odb::dbNet_create $block "${port}_buffered"]
  foreach iterm [$pin_net getITerms] {
    $iterm disconnect
    $iterm connect $inside_net
  }
  port_buffer $port $pin_net $inside_net $buffer_master
}

# The buffers made here get their supplies
global_connect

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
# The placer's repair has already buffered scan_en by load. The tree is
# counted from the pin buffer, so that the report shows it.

set tree_cells 0
set widest     0
set reached    0
set queue      [list [$block findNet scan_en_buffered]]
while {[llength $queue]} {
  set net   [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set widest [expr {max($widest, [llength [$net getITerms]])}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SE" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr reached
    } elseif {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      incr tree_cells
      lappend queue [[[$iterm getInst] getFirstOutput] getNet]
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

file mkdir $::env(LANE_BUILD)/reports
set channel [open $::env(LANE_BUILD)/reports/scan_chains.rpt w]
puts $channel [format "%-6s %-9s %7s  %-50s %s" Chain Domain Length "First flop" "Last flop"]
foreach row $report {
  lassign $row number domain length first last
  puts $channel [format "%-6d %-9s %7d  %-50s %s" $number $domain $length $first $last]
}
puts $channel ""
foreach domain $domains {
  puts $channel [format "%-9s %5d flops in %2d chains" $domain [llength $flops($domain)] $chains($domain)]
}
puts $channel "scan_en   $reached scan enables behind $tree_cells buffers and inverters, widest net $widest loads"
close $channel

utl::info FLW 934 "Scan: $chain chains stitched, [join [lmap domain $domains {format "%s %d" $domain $chains($domain)}] {, }]."
