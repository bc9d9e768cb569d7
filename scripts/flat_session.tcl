# ============================================================================
# flat_session.tcl : top and eight lanes linked flat, one corner
# ============================================================================

source [file join [file dirname [info script]] check_rules.tcl]

require_settings {FLAT_MODE FLAT_CORNER}
require_files    {FLAT_LIBS FLAT_TOP_NET FLAT_LANE_NET FLAT_TOP_SPEF FLAT_LANE_SPEF FLAT_SDC}

set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set clocks  [expr {[info exists ::env(FLAT_CLOCKS)] ? $::env(FLAT_CLOCKS) : "auto"}]

note "mode $mode, corner $corner"

set top_design  scrx
set lane_design scrx_lane

# ============================================================================
# Netlists
# ============================================================================

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# The lane's netlist defines its module, so every lane instance of the top
# is linked as a hierarchical instance rather than as a macro.
foreach name {FLAT_LANE_NET FLAT_TOP_NET} {
  if {[catch {read_verilog $::env($name)} message]} {
    give_up "input $name" $message
  }
}
if {[catch {link_design -hier $top_design} message]} {
  give_up "link $top_design" $message
}

set lanes    [get_cells -quiet -filter "ref_name == $lane_design" *]
set unlinked {}
foreach inst $lanes {
  if {![get_property $inst is_hierarchical]} {
    lappend unlinked [get_full_name $inst]
  }
}
rule "lanes linked" [expr {[llength $lanes] && ![llength $unlinked]}] \
  [expr {![llength $lanes] ? "no instance of $lane_design in $top_design"
       : [llength $unlinked] ? "[llength $unlinked] of [llength $lanes] left as boxes, first [lindex $unlinked 0]"
       : "[llength $lanes] instances of $lane_design, each with its netlist"}]
if {![llength $lanes] || [llength $unlinked]} {
  give_up "flat netlist" "cannot time the hierarchy"
}

# ============================================================================
# Parasitics and clocks
# ============================================================================

# Each level's views may carry a note from their export: how the parasitics
# were made, and whether the level has its clock tree.
set tree_levels 0
foreach {level spef} [list $top_design $::env(FLAT_TOP_SPEF) $lane_design $::env(FLAT_LANE_SPEF)] {
  set origin "read from $spef"
  set tree   1
  set record [file rootname $spef].note
  if {[file readable $record]} {
    set channel [open $record]
    foreach line [split [read $channel] \n] {
      if {[regexp {^parasitics (.*)$} $line -> text]} {
        set origin $text
      } elseif {[regexp {^clock_tree ([01])$} $line -> value]} {
        set tree $value
      }
    }
    close $channel
  }
  incr tree_levels $tree
  note "parasitics $level: $origin"
}

# Clocks are propagated only where both levels have their trees, since an
# untreed clock net reaching thousands of pins gives arrivals of many
# nanoseconds that mean nothing.
if {$clocks eq "auto"} {
  set clocks [expr {$tree_levels == 2 ? "propagated" : "ideal"}]
  note "clocks $clocks, [expr {$tree_levels == 2 ? {both levels have their clock trees} : {a level has no clock tree yet}}]"
} elseif {$clocks in {ideal propagated}} {
  note "clocks $clocks, as set by FLAT_CLOCKS"
} else {
  give_up "input FLAT_CLOCKS" "$clocks, expected auto, ideal or propagated"
}

proc read_parasitics {} {
  if {[catch {read_spef $::env(FLAT_TOP_SPEF)} message]} {
    give_up "input FLAT_TOP_SPEF" $message
  }
  foreach inst $::lanes {
    if {[catch {read_spef -path [get_full_name $inst] $::env(FLAT_LANE_SPEF)} message]} {
      give_up "input FLAT_LANE_SPEF" $message
    }
  }
}

# ============================================================================
# Constraints
# ============================================================================

# With clocks propagated, the port budgets of the SDC count from the mean
# register arrival, which needs the parasitics in place. The SDC's set_load
# is only timed right once the SPEF is read again after it.
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
  read_parasitics
}
if {[catch {read_sdc $::env(FLAT_SDC)} message]} {
  give_up "input FLAT_SDC" $message
}
if {[info exists ::env(FLAT_CASE)] && $::env(FLAT_CASE) ne ""} {
  note "case [file tail $::env(FLAT_CASE)] applied after the constraints"
  source $::env(FLAT_CASE)
}
read_parasitics
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Annotation
# ============================================================================

# Drivers left without parasitics, other than tie cells and pins or ports
# whose net has no load, are a fault of the views.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set counted 0
set missing {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {[regexp {^Found (\d+) unannotated drivers} $name -> count]} {
    set counted $count
    continue
  }
  if {[regexp {^Found \d+ partially unannotated drivers} $name]} {
    continue
  }
  set pin  [get_pins -quiet $name]
  set port [get_ports -quiet $name]
  if {$pin ne ""} {
    set net [get_property $pin net]
    if {[string match TIE* [get_property [get_property $pin instance] ref_name]]} {
      continue
    }
  } elseif {$port ne ""} {
    set net [get_nets -quiet $name]
  } else {
    give_up "parasitics" "cannot read the annotation report line '$name'"
  }
  if {$net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    continue
  }
  lappend missing $name
}
rule "parasitics $corner" [expr {![llength $missing]}] \
  [expr {[llength $missing] ? "[llength $missing] loaded nets without parasitics, first [lrange $missing 0 2]"
                            : "every loaded net annotated ($counted drivers without, all tie cells or unloaded)"}]
