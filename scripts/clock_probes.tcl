# ============================================================================
# clock_probes.tcl : clock pins and divider flops for the phase bench
# ============================================================================

# The include is generated at run time and never committed. Registers behind
# the LMS clock gate are left out, because that clock need not run after
# reset.

if {[llength $argv] != 3} {
  puts stderr "usage: clock_probes.tcl LANE_NETLIST TOP_NETLIST OUTPUT"
  exit 2
}
lassign $argv lane_netlist top_netlist output_path

set registers_per_domain 4
set lane_count           8

# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------
# Every instance becomes cell, name and pin list. Each net keeps the
# instance pins that it feeds.

proc read_netlist {path array_name} {
  upvar $array_name netlist
  set file [open $path r]
  set text [read $file]
  close $file

  set netlist(instances) {}
  foreach statement [split $text ";"] {
    set statement [string trimleft $statement]
    if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$} \
            $statement -> cell name body]} {
      continue
    }
    if {$cell in {module input output inout wire assign}} {
      continue
    }
    set pins {}
    foreach {-> pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\(([^()]*)\)} $body] {
      set net [string trim $net]
      lappend pins $pin $net
      lappend netlist(load,$net) [list $name $cell $pin]
    }
    set netlist(cell,$name) $cell
    set netlist(pins,$name) $pins
    lappend netlist(instances) $name
  }
}

proc pin_net {array_name name pin} {
  upvar $array_name netlist
  foreach {key net} $netlist(pins,$name) {
    if {$key eq $pin} {
      return $net
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Clock tracing
# ----------------------------------------------------------------------------
# Returns {name depth} of every rising-edge register reached from net with
# no inversion and no clock gate on the way.

proc trace_clock {array_name root} {
  upvar $array_name netlist
  set found {}
  set queue [list [list $root 0 0 0]]
  set seen($root) 1
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net depth inverted gated
    if {![info exists netlist(load,$net)]} {
      continue
    }
    foreach load $netlist(load,$net) {
      lassign $load name cell pin
      set next ""
      set flip $inverted
      set gate $gated
      if {[regexp {^(BUF|HB)} $cell] && $pin eq "A"} {
        set next [pin_net netlist $name Y]
      } elseif {[regexp {^(INV|CKINV)} $cell] && $pin eq "A"} {
        set next [pin_net netlist $name Y]
        set flip [expr {!$inverted}]
      } elseif {[regexp {^ICG} $cell] && $pin eq "CLK"} {
        set next [pin_net netlist $name GCLK]
        set gate 1
      } elseif {[regexp {^(DFFH|SDFH)} $cell] && $pin eq "CLK"} {
        if {!$inverted && !$gated} {
          lappend found [list $name $depth]
        }
      }
      if {$next ne "" && ![info exists seen($next)]} {
        set seen($next) 1
        lappend queue [list $next [expr {$depth + 1}] $flip $gate]
      }
    }
  }
  return $found
}

# Spread over the tree, shallowest to deepest
proc pick_registers {registers count root} {
  set sorted [lsort -integer -index 1 [lsort -index 0 $registers]]
  set total [llength $sorted]
  if {$total < $count} {
    puts stderr "clock_probes: $total registers on $root, $count needed"
    exit 1
  }
  set picked {}
  for {set i 0} {$i < $count} {incr i} {
    set index [expr {round(double($i) * ($total - 1) / ($count - 1))}]
    lappend picked [lindex $sorted $index]
  }
  return $picked
}

# Escaped names need the trailing space
proc sv_name {name} {
  if {[string index $name 0] eq "\\"} {
    return "$name "
  }
  return $name
}

# ----------------------------------------------------------------------------
# Lane registers
# ----------------------------------------------------------------------------

read_netlist $lane_netlist lane
set domains {clk_core 0 clk_h 1 clk_q 2}
set lane_probes {}
foreach {root domain} $domains {
  set registers [trace_clock lane $root]
  foreach item [pick_registers $registers $registers_per_domain $root] {
    lassign $item name depth
    lappend lane_probes [list $domain $name "$root at [string trimleft $name \\] (depth $depth)"]
  }
}
array unset lane

# ----------------------------------------------------------------------------
# Top: lane instances, divider flops and the generator copy
# ----------------------------------------------------------------------------

read_netlist $top_netlist top

for {set k 0} {$k < $lane_count} {incr k} {
  set lane_instance($k) ""
}
set generator_h ""
set generator_q ""
foreach name $top(instances) {
  set cell $top(cell,$name)
  if {$cell eq "scrx_lane" && [regexp {g_lane\[([0-9]+)\]\.u_lane$} $name -> k]} {
    set lane_instance($k) $name
  } elseif {[regexp {u_clock_generator\.g_lane\[([0-9]+)\]\.u_clock_cell\.u_divider\.divided_(h|q)\$} $name -> k which]} {
    set divider($k,$which) $name
  } elseif {[regexp {u_clock_generator\.u_clock_cell_top\.u_divider\.divided_(h|q)\$} $name -> which]} {
    set divider(8,$which) $name
  } elseif {[regexp {u_clock_generator\.u_clock_cell_top\.u_divider\.u_mux_(h|q)\.u_and_or$} $name -> which]} {
    set generator_mux($which) $name
    set generator_$which [pin_net top $name Y]
  }
}

for {set k 0} {$k < $lane_count} {incr k} {
  if {$lane_instance($k) eq ""} {
    puts stderr "clock_probes: no instance of lane $k in $top_netlist"
    exit 1
  }
}
for {set k 0} {$k <= $lane_count} {incr k} {
  foreach which {h q} {
    if {![info exists divider($k,$which)]} {
      puts stderr "clock_probes: no divider flop $which of copy $k in $top_netlist"
      exit 1
    }
  }
}
if {$generator_h eq "" || $generator_q eq ""} {
  puts stderr "clock_probes: no bypass mux output of the generator copy"
  exit 1
}

set generator_probes {}
foreach {root domain net} [list clk_h 1 $generator_h clk_q 2 $generator_q] {
  set registers [trace_clock top $net]
  foreach item [pick_registers $registers $registers_per_domain "top $root"] {
    lassign $item name depth
    lappend generator_probes [list $domain $name "$root at [string trimleft $name \\] (depth $depth)"]
  }
}

# ----------------------------------------------------------------------------
# Include
# ----------------------------------------------------------------------------

set lines {}
set probes {}
for {set k 0} {$k < $lane_count} {incr k} {
  set prefix "dut.[sv_name $lane_instance($k)]"
  lappend probes [list $k 1 0 "$prefix.clk_h" "clk_h pin"]
  lappend probes [list $k 2 0 "$prefix.clk_q" "clk_q pin"]
  foreach item $lane_probes {
    lassign $item domain name label
    lappend probes [list $k $domain 1 "$prefix.[sv_name $name].CLK" $label]
  }
}
foreach which {h q} domain {1 2} {
  lappend probes [list 8 $domain 0 "dut.[sv_name $generator_mux($which)].Y" "clk_$which mux"]
}
foreach item $generator_probes {
  lassign $item domain name label
  lappend probes [list 8 $domain 1 "dut.[sv_name $name].CLK" $label]
}

lappend lines "// Generated by scripts/clock_probes.tcl from $lane_netlist and $top_netlist"
lappend lines ""
lappend lines "localparam int PROBES = [llength $probes];"
lappend lines ""
lappend lines "wire \[PROBES-1:0\] probe;"
lappend lines "int               probe_copy   \[PROBES\];"
lappend lines "int               probe_domain \[PROBES\];"
lappend lines "bit               probe_register \[PROBES\];"
lappend lines "string            probe_label  \[PROBES\];"
lappend lines ""
set index 0
foreach item $probes {
  lassign $item copy domain register path label
  lappend lines "assign probe\[$index\] = $path;"
  incr index
}
lappend lines ""
lappend lines "initial begin"
set index 0
foreach item $probes {
  lassign $item copy domain register path label
  lappend lines "  probe_copy\[$index\] = $copy; probe_domain\[$index\] = $domain; probe_register\[$index\] = $register; probe_label\[$index\] = \"$label\";"
  incr index
}
lappend lines "end"
lappend lines ""

# Divider flops hold the inverse of D, and an inverter follows each one,
# so D carries the next divider state. The forced values are static
# arrays, because a force may not name an automatic variable.
lappend lines "bit divider_h \[[expr {$lane_count + 1}]\];"
lappend lines "bit divider_q \[[expr {$lane_count + 1}]\];"
lappend lines ""
lappend lines "task force_dividers;"
for {set k 0} {$k <= $lane_count} {incr k} {
  lappend lines "  force dut.[sv_name $divider($k,h)].D = divider_h\[$k\];"
  lappend lines "  force dut.[sv_name $divider($k,q)].D = divider_q\[$k\];"
}
lappend lines "endtask"
lappend lines ""
lappend lines "task release_dividers;"
for {set k 0} {$k <= $lane_count} {incr k} {
  lappend lines "  release dut.[sv_name $divider($k,h)].D;"
  lappend lines "  release dut.[sv_name $divider($k,q)].D;"
}
lappend lines "endtask"

set file [open $output_path w]
puts $file [join $lines "\n"]
close $file
puts "clock_probes: [llength $probes] clock pins, [expr {2 * ($lane_count + 1)}] divider flops, in $output_path"
