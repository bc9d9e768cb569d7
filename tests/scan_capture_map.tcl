# ============================================================================
# scan_capture_map.tcl : chain positions and gate cones for the capture bench
# ============================================================================

# The include is generated at run time and never committed. It holds the
# flops behind three clock gates, the flops of their enable and D cones,
# the chain position of each, and probes of their outputs and of the gates'
# enable pins.

if {[llength $argv] != 5} {
  puts stderr "usage: scan_capture_map.tcl LANE_NETLIST LANE_CHAINS TOP_NETLIST TOP_CHAINS OUTPUT"
  exit 2
}
lassign $argv lane_netlist lane_report top_netlist top_report output_path

set lane_count  8
set lane_chains 32
set top_chains  266
set map_group   5

# Gate, level and instance. The top gate is one valid-map group of each
# lane buffer, so it has one copy per lane as the lane gates do.
set gates [list \
  a lane u_lms_capture.u_hold_gate.u_icg \
  b lane u_nco.u_freq_word_gate.u_icg \
  c top  "u_output_alignment.g_lane\[%d\].u_buffer.g_map\[$map_group\].u_map_gate.u_icg"]

proc fail {text} {
  puts stderr "scan_capture_map: $text"
  exit 1
}

# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------
# Per netlist: cell and pin nets of every instance, the driver and loads of
# every net, port directions and assigns. Bus pins of a submodule instance
# are split into one pin per bit, most significant first as written.

proc read_netlist {path prefix} {
  upvar #0 $prefix netlist
  set file [open $path r]
  set text [read $file]
  close $file

  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)$} $statement -> direction high low port]} {
      if {$high eq ""} {
        set netlist(dir,$port) $direction
      } else {
        set netlist(width,$port) [list $high $low]
        for {set bit $low} {$bit <= $high} {incr bit} {
          set netlist(dir,$port\[$bit\]) $direction
        }
      }
      continue
    }
    if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> target source]} {
      set netlist(driver,$target) [list = $source]
      lappend netlist(load,$source) [list = $target]
      continue
    }
    if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$} \
            $statement -> cell name body]} {
      continue
    }
    if {$cell in {module wire}} {
      continue
    }
    set netlist(cell,$name) $cell
    set pins {}
    foreach {-> pin connection} [regexp -all -inline {\.([A-Za-z0-9_]+)\(([^()]*)\)} $body] {
      set connection [string trim $connection]
      if {[string index $connection 0] eq "\{"} {
        set nets [lmap net [split [string trim $connection "\{\}"] ","] {string trim $net}]
        set bit [llength $nets]
        foreach net $nets {
          incr bit -1
          lappend pins "$pin\[$bit\]" $net
        }
      } elseif {$connection ne ""} {
        lappend pins $pin $connection
      }
    }
    set netlist(pins,$name) $pins
    lappend netlist(instances) $name
  }
}

# Output pins of the kit's cells, and of the lane for its instances in the top
proc is_output {cell pin} {
  if {$cell eq "scrx_lane"} {
    return [expr {[info exists ::lane(dir,$pin)] && $::lane(dir,$pin) eq "output"}]
  }
  return [expr {$pin in {Y QN Q GCLK CON SN H L}}]
}

proc index_nets {prefix} {
  upvar #0 $prefix netlist
  foreach name $netlist(instances) {
    set cell $netlist(cell,$name)
    foreach {pin net} $netlist(pins,$name) {
      if {[is_output $cell $pin]} {
        set netlist(driver,$net) [list $name $pin]
      } else {
        lappend netlist(load,$net) [list $name $pin]
      }
    }
  }
}

proc pin_net {prefix name pin} {
  upvar #0 $prefix netlist
  foreach {key net} $netlist(pins,$name) {
    if {$key eq $pin} {
      return $net
    }
  }
  return ""
}

proc is_flop {cell} {
  return [regexp {^(SDF|DFF|ASYNC_DFF)} $cell]
}

proc is_scan_flop {cell} {
  return [regexp {^SDF} $cell]
}

proc is_buffer {cell} {
  return [regexp {^(BUF|HB|INV|CKINV)} $cell]
}

proc is_inverter {cell} {
  return [regexp {^(INV|CKINV)} $cell]
}

# Register bit of a flop: the name without its escape and cell suffix
proc register_name {name} {
  set name [string trimleft $name "\\"]
  regsub {\$.*$} $name "" name
  return $name
}

# Escaped names need the trailing space in a hierarchical path
proc sv_name {name} {
  if {[string index $name 0] eq "\\"} {
    return "$name "
  }
  return $name
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# From a net, through buffers and inverters, to the next element of a chain:
# a scan input pin, a lane instance's scan input, or an output port. Returns
# {kind instance pin parity}.

proc next_element {prefix net} {
  upvar #0 $prefix netlist
  set found {}
  set queue [list [list $net 0]]
  set seen($net) 1
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net parity
    if {[string match "scan_out\\\[*" $net]} {
      lappend found [list port $net "" $parity]
    }
    if {![info exists netlist(load,$net)]} {
      continue
    }
    foreach load $netlist(load,$net) {
      lassign $load name pin
      set next ""
      set flip $parity
      if {$name eq "="} {
        set next $pin
      } else {
        set cell $netlist(cell,$name)
        if {[is_scan_flop $cell] && $pin eq "SI"} {
          lappend found [list si $name $pin $parity]
        } elseif {$cell eq "scrx_lane" && [string match "scan_in\\\[*" $pin]} {
          lappend found [list lane $name $pin $parity]
        } elseif {[is_buffer $cell] && $pin eq "A"} {
          set next [pin_net $prefix $name Y]
          if {[is_inverter $cell]} {
            set flip [expr {!$parity}]
          }
        }
      }
      if {$next ne "" && ![info exists seen($next)]} {
        set seen($next) 1
        lappend queue [list $next $flip]
      }
    }
  }
  if {[llength $found] != 1} {
    fail "$prefix net $net reaches [llength $found] chain elements: $found"
  }
  return [lindex $found 0]
}

# Follows one chain from a scan input net through the flops of one netlist.
# A flop stores the bit at its SI and drives the complement on QN. Returns
# {flops exit}, with {name parity} per flop (parity from the start net to
# the stored bit) and the element that ends the chain.
proc follow_chain {prefix net} {
  upvar #0 $prefix netlist
  set flops {}
  set parity 0
  while {1} {
    lassign [next_element $prefix $net] kind name pin step
    set parity [expr {$parity ^ $step}]
    if {$kind ne "si"} {
      return [list $flops [list $kind $name $pin $parity]]
    }
    lappend flops [list $name $parity]
    set net [pin_net $prefix $name QN]
    set parity [expr {!$parity}]
    if {[llength $flops] > 1000} {
      fail "$prefix chain from $net does not end"
    }
  }
}

proc read_report {path} {
  set file [open $path r]
  set rows {}
  while {[gets $file line] >= 0} {
    if {[regexp {^(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)} $line -> number domain length first last]} {
      lappend rows $number [list $length [string map {\\ ""} $first] [string map {\\ ""} $last]]
    }
  }
  close $file
  return $rows
}

# Length, first and last flop of a traced chain against its report row
proc check_row {rows number flops label} {
  if {![dict exists $rows $number]} {
    fail "$label: no row in the chain report"
  }
  lassign [dict get $rows $number] length first last
  set traced_first [string trimleft [lindex $flops 0 0] "\\"]
  set traced_last  [string trimleft [lindex $flops end 0] "\\"]
  if {$length != [llength $flops] || $first ne $traced_first || $last ne $traced_last} {
    fail "$label: traced [llength $flops] flops from $traced_first to $traced_last, report has $length from $first to $last"
  }
}

read_netlist $lane_netlist lane
index_nets lane
read_netlist $top_netlist top
index_nets top

set lane_rows [read_report $lane_report]
set top_rows  [read_report $top_report]

# Lane chains, as seen from the lane's own ports
for {set chain 0} {$chain < $lane_chains} {incr chain} {
  lassign [follow_chain lane "scan_in\[$chain\]"] flops exit
  lassign $exit kind name pin parity
  if {$kind ne "port" || $name ne "scan_out\[$chain\]"} {
    fail "lane chain $chain ends at $kind $name"
  }
  check_row $lane_rows $chain $flops "lane chain $chain"
  set position 0
  foreach item $flops {
    lassign $item flop flop_parity
    set lane_place($flop) [list $chain $position $flop_parity]
    incr position
  }
  set lane_length($chain) [llength $flops]
  set lane_exit($chain) $parity
}

# Top chains: lane k holds chains 32k to 32k+31, the top its own
for {set chain 0} {$chain < $top_chains} {incr chain} {
  lassign [follow_chain top "scan_in\[$chain\]"] flops exit
  lassign $exit kind name pin parity
  if {$kind eq "lane"} {
    if {[llength $flops] > 0 || ![regexp {g_lane\[(\d+)\]\.u_lane$} $name -> copy]
        || ![regexp {^scan_in\[(\d+)\]$} $pin -> lane_chain]} {
      fail "top chain $chain enters $name $pin after [llength $flops] top flops"
    }
    if {$chain != $lane_chains * $copy + $lane_chain} {
      fail "top chain $chain enters lane $copy at chain $lane_chain"
    }
    set entry_parity $parity
    lassign [next_element top [pin_net top $name "scan_out\[$lane_chain\]"]] kind port - parity
    if {$kind ne "port" || $port ne "scan_out\[$chain\]"} {
      fail "lane $copy chain $lane_chain leaves to $kind $port, not scan_out\[$chain\]"
    }
    set chain_length($chain) $lane_length($lane_chain)
    set chain_entry($chain) $entry_parity
    set chain_exit($chain) [expr {$entry_parity ^ $lane_exit($lane_chain) ^ $parity}]
    set lane_instance($copy) $name
  } else {
    if {$kind ne "port" || $name ne "scan_out\[$chain\]"} {
      fail "top chain $chain ends at $kind $name"
    }
    check_row $top_rows $chain $flops "top chain $chain"
    set position 0
    foreach item $flops {
      lassign $item flop flop_parity
      set top_place($flop) [list $chain $position $flop_parity]
      incr position
    }
    set chain_length($chain) [llength $flops]
    set chain_entry($chain) 0
    set chain_exit($chain) $parity
  }
}
for {set copy 0} {$copy < $lane_count} {incr copy} {
  if {![info exists lane_instance($copy)]} {
    fail "no chain enters lane $copy"
  }
}

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------
# Flops clocked by a gate's output, through the clock buffers
proc gated_flops {prefix icg} {
  upvar #0 $prefix netlist
  set found {}
  set queue [list [pin_net $prefix $icg GCLK]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {![info exists netlist(load,$net)]} {
      continue
    }
    foreach load $netlist(load,$net) {
      lassign $load name pin
      if {$name eq "="} {
        lappend queue $pin
        continue
      }
      set cell $netlist(cell,$name)
      if {[is_flop $cell] && $pin eq "CLK"} {
        lappend found $name
      } elseif {[is_buffer $cell] && $pin eq "A"} {
        if {[is_inverter $cell]} {
          fail "$prefix gate $icg drives an inverted clock at $name"
        }
        lappend queue [pin_net $prefix $name Y]
      } else {
        fail "$prefix gate $icg drives $cell $name pin $pin"
      }
    }
  }
  return $found
}

# Sources of a net, back through logic: scan flops as {level copy name},
# and the rest (ports, other registers, macros) as text. A cone of the top
# passes into a lane through the lane's output pins, and a lane's cone back
# out through its input ports.
proc cone {level copy net} {
  global lane top
  set flops {}
  set others {}
  set queue [list [list $level $copy $net]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item level copy net
    if {[info exists seen($level,$copy,$net)] || [regexp {^\d+'[bh]} $net]} {
      continue
    }
    set seen($level,$copy,$net) 1
    if {[info exists ${level}(dir,$net)] && [set ${level}(dir,$net)] eq "input"} {
      if {$level eq "lane"} {
        lappend queue [list top 8 [pin_net top $::lane_instance($copy) $net]]
        lappend others "lane port $net"
      } else {
        lappend others "top port $net"
      }
      continue
    }
    if {![info exists ${level}(driver,$net)]} {
      lappend others "$level undriven net $net"
      continue
    }
    lassign [set ${level}(driver,$net)] name pin
    if {$name eq "="} {
      lappend queue [list $level $copy $pin]
      continue
    }
    set cell [set ${level}(cell,$name)]
    if {[is_scan_flop $cell]} {
      lappend flops [list $level $copy $name]
    } elseif {[is_flop $cell]} {
      regsub {g_lane\[\d+\]} [string trimleft $name \\] {g_lane[k]} register
      lappend others "$level register $register"
    } elseif {$cell eq "scrx_lane"} {
      regexp {g_lane\[(\d+)\]\.u_lane$} $name -> inner
      lappend queue [list lane $inner $pin]
    } elseif {[regexp {^TIE} $cell]} {
      continue
    } elseif {[regexp {^(AND|OR|NAND|NOR|XOR|XNOR|AO|OA|AOI|OAI|FA|HA|MAJ|INV|BUF|HB|CKINV|A2O|O2A|NOR|NAND)} $cell]} {
      foreach {input input_net} [set ${level}(pins,$name)] {
        if {![is_output $cell $input]} {
          lappend queue [list $level $copy $input_net]
        }
      }
    } else {
      lappend others "$level $cell [string trimleft $name \\]"
    }
  }
  return [list $flops $others]
}

# Entries of the include: flop key -> {level copy name gate gate_copy role}
set wanted {}
set ports {}
set enable_paths {}

proc want {level copy name gate gate_copy role} {
  global wanted
  set key "$level,$copy,$name"
  if {[dict exists $wanted $key]} {
    lassign [dict get $wanted $key] - - - old_gate old_copy old_role
    if {$old_gate ne "-" && $gate ne "-" && $old_gate ne $gate} {
      fail "$name is behind gates $old_gate and $gate"
    }
    if {$gate eq "-"} {
      set gate $old_gate
      set gate_copy $old_copy
    }
    set role [expr {$old_role | $role}]
  }
  dict set wanted $key [list $level $copy $name $gate $gate_copy $role]
}

set gate_labels {}
foreach {gate level pattern} $gates {
  for {set copy 0} {$copy < $lane_count} {incr copy} {
    if {$level eq "lane"} {
      set icg "\\$pattern"
      set flop_copy $copy
      set path "dut.[sv_name $lane_instance($copy)].[sv_name $icg].ENA"
    } else {
      set icg "\\[format $pattern $copy]"
      set flop_copy 8
      set path "dut.[sv_name $icg].ENA"
    }
    if {![info exists ${level}(cell,$icg)] || ![string match ICG* [set ${level}(cell,$icg)]]} {
      fail "no clock gate $icg in the $level netlist"
    }
    lappend enable_paths $path
    if {$copy == 0} {
      lappend gate_labels [string map [list .u_icg "" {[0]} {[k]}] [string trimleft $icg "\\"]]
    }

    set behind [gated_flops $level $icg]
    if {[llength $behind] == 0} {
      fail "$level gate $icg clocks no flop"
    }
    foreach flop $behind {
      want $level $flop_copy $flop $gate $copy 0
      lassign [cone $level $flop_copy [pin_net $level $flop D]] flops others
      foreach item $flops {
        lassign $item source_level source_copy name
        want $source_level $source_copy $name - - 2
      }
      foreach other $others {
        dict set ports "$gate $other" 1
      }
    }
    lassign [cone $level $flop_copy [pin_net $level $icg ENA]] flops others
    foreach item $flops {
      lassign $item source_level source_copy name
      want $source_level $source_copy $name - - 1
    }
    foreach other $others {
      dict set ports "$gate $other" 1
    }
  }
}

# ----------------------------------------------------------------------------
# Include
# ----------------------------------------------------------------------------
# A lane flop at lane position p of lane chain j sits at position p of top
# chain 32k + j, behind the top's own entry buffers.

set lines {}
lappend lines "// Generated by tests/scan_capture_map.tcl from $lane_netlist and $top_netlist"
lappend lines ""
lappend lines "localparam int MAP_FLOPS   = [dict size $wanted];"
lappend lines "localparam int MAP_GATES   = [expr {[llength $gates] / 3}];"
lappend lines "localparam int MAP_SOURCES = [expr {max(1, [dict size $ports])}];"
lappend lines "localparam int MAP_GROUP   = $map_group;"
lappend lines ""
lappend lines "wire \[MAP_FLOPS-1:0\] flop_qn;"
lappend lines "wire \[MAP_GATES*8-1:0\] enable_pin;"
lappend lines "wire \[3*8-1:0\]         lane_reset;"
lappend lines ""

set index 0
set records {}
foreach key [lsort [dict keys $wanted]] {
  lassign [dict get $wanted $key] level copy name gate gate_copy role
  if {![is_scan_flop [set ${level}(cell,$name)]]} {
    fail "$level flop $name in a cone is not on a chain"
  }
  if {$level eq "lane"} {
    lassign $lane_place($name) lane_chain position parity
    set chain [expr {$lane_chains * $copy + $lane_chain}]
    set path "dut.[sv_name $lane_instance($copy)].[sv_name $name].QN"
  } else {
    lassign $top_place($name) chain position parity
    set path "dut.[sv_name $name].QN"
  }
  set in_parity  [expr {$chain_entry($chain) ^ $parity}]
  set out_parity [expr {$chain_exit($chain) ^ $in_parity}]
  set gate_index [expr {$gate eq "-" ? -1 : [lsearch -exact {a b c} $gate]}]
  set gate_copy  [expr {$gate eq "-" ? -1 : $gate_copy}]
  lappend lines "assign flop_qn\[$index\] = $path;"
  lappend records "  map_flop($index, $copy, \"[register_name $name]\", $chain, $position, $in_parity, $out_parity, $gate_index, $gate_copy, $role);"
  incr index
}
set index 0
foreach path $enable_paths {
  lappend lines "assign enable_pin\[$index\] = $path;"
  incr index
}
for {set copy 0} {$copy < $lane_count} {incr copy} {
  set index [expr {3 * $copy}]
  foreach reset {rst_core_n rst_h_n rst_q_n} {
    lappend lines "assign lane_reset\[$index\] = dut.[sv_name $lane_instance($copy)].$reset;"
    incr index
  }
}
set sources [lsort [dict keys $ports]]
if {[llength $sources] == 0} {
  set sources {""}
}
lappend lines ""
lappend lines "string gate_label \[MAP_GATES\] = '{[join [lmap label $gate_labels {format {"%s"} $label}] {, }]};"
lappend lines "string cone_source \[MAP_SOURCES\] = '{[join [lmap source $sources {format {"%s"} $source}] {, }]};"
lappend lines ""
lappend lines "function automatic void load_map();"
for {set chain 0} {$chain < $top_chains} {incr chain} {
  lappend lines "  map_chain($chain, $chain_length($chain));"
}
set lines [concat $lines $records]
lappend lines "endfunction"
lappend lines ""

set file [open $output_path w]
puts $file [join $lines "\n"]
close $file
puts "scan_capture_map: $top_chains chains traced, [dict size $wanted] flops, [llength $enable_paths] gate copies, in $output_path"
foreach source [lsort [dict keys $ports]] {
  puts "scan_capture_map: gate $source"
}
