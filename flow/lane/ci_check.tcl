# ============================================================================
# ci_check.tcl : placed-lane checks that stop integration
# ============================================================================

set ::failures {}

proc check {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    lappend ::failures $name
  }
}

# Design
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(LANE_DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------
# Each object query of the SDC is wrapped, so that a pattern that finds
# nothing is counted even where its neighbours in the same list find ports.

set ::empty_queries {}

proc query_patterns {query arguments} {
  set options  {}
  set patterns {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if {$word in {-filter -of_objects -hierarchical -hsc}} {
      lappend options $word [lindex $arguments [incr i]]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  set found [::sdc_$query {*}$arguments]
  if {"-quiet" in $options} {
    return $found
  }
  if {"-of_objects" in $options} {
    if {![llength $found]} {
      lappend ::empty_queries "$query $arguments"
    }
    return $found
  }
  foreach pattern $patterns {
    if {![llength [::sdc_$query {*}$options [list $pattern]]]} {
      lappend ::empty_queries "$query $pattern"
    }
  }
  return $found
}

foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::sdc_$query
  proc ::$query {args} "query_patterns $query \$args"
}

read_sdc $::env(LANE_SDC)
check "constraints match" [expr {![llength $::empty_queries]}] \
  [expr {[llength $::empty_queries] ? [join $::empty_queries "; "] : "every query of [file tail $::env(LANE_SDC)] finds objects"}]

# ----------------------------------------------------------------------------
# Unconstrained endpoints and other gaps
# ----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The scan inputs of the flops stay open until the chains are stitched after
# a first global placement. Those are counted apart, and any other finding
# fails.
set report [file join [file dirname $::env(LANE_DB)] ci_check_setup.rpt]
check_setup -verbose > $report
set channel [open $report]
set lines [split [string trim [read $channel]] \n]
close $channel

set findings {}
set open_scan_inputs 0
set section ""
foreach line $lines {
  if {[regexp {^Warning: (.*)} $line -> section]} {
    continue
  }
  set pin [string trim $line]
  if {$pin eq ""} {
    continue
  }
  set slash [string last / $pin]
  set inst  [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {[string match "*unconstrained endpoints*" $section] && [string range $pin [expr {$slash + 1}] end] eq "SI"
      && $inst ne "NULL" && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr open_scan_inputs
    continue
  }
  lappend findings "$section $pin"
}
check "constrained" [expr {![llength $findings]}] \
  [expr {[llength $findings] ? "[llength $findings] findings, first [lrange $findings 0 9]"
                             : "no unconstrained endpoint, clock or delay gap ($open_scan_inputs scan inputs open until stitching)"}]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core   [$block getCoreArea]
set grid   [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  set x   [lindex [$inst getOrigin] 0]
  set y   [lindex [$inst getOrigin] 1]
  if {![$inst isFixed]
      || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
      || $x % $grid || $y % $grid
      || [$inst getOrient] ni {R0 R180 MX MY}} {
    lappend illegal [$inst getName]
  }
}
check "macros" [expr {![llength $illegal]}] \
  [expr {[llength $illegal] ? "illegal: [lrange $illegal 0 9]" : "[llength $macros] placed, fixed and inside the core"}]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check "supply pins" [expr {![llength $open_supplies]}] \
  [expr {[llength $open_supplies] ? "[llength $open_supplies] open, first [lrange $open_supplies 0 4]" : "every cell's VDD and VSS on its supply net"}]

foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net -floorplanning} message]}]
  check "grid $net" $ok [expr {$ok ? "shapes connected to the M6 pins" : $message}]
}

if {[llength $::failures]} {
  puts "ci-lane: [llength $::failures] check(s) failed: $::failures"
  exit 1
}
puts "ci-lane: all checks passed"
