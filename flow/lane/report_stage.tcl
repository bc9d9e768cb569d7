# ============================================================================
# report_stage.tcl : lane timing, clocks and cells after the tree
# ============================================================================

source /opt/signoff/sdc.tcl

define_corners slow fast
foreach lib $::env(LIBS_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LIBS_FAST) {
  read_liberty -corner fast $lib
}
read_db $::env(LANE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] scenes.tcl]

# Parasitics of the stage
switch $::env(LANE_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    read_guides $::env(LANE_GUIDES)
    estimate_parasitics -global_routing
  }
  extracted {
    set spef [file join $::env(LANE_BUILD) reports stage.spef]
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
  }
}

set scenes {func_slow func_fast shift_slow shift_fast}
set clocks {clk_core clk_h clk_q}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Taps, fill and decaps are left out of the counts.

set block [ord::get_db_block]
set cells 0
array set by_vt {L 0 R 0 SL 0}
set other_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    incr by_vt($vt)
    if {$vt ne "L" && [regexp {^(SDF|DFF|ICG)} $master]} {
      lappend other_flops [$inst getName]
    }
  }
}

# Clock tree cells, from each clock pin forward to the registers
set clock_cells {}
set queue [lmap clock $clocks {[$block findBTerm $clock] getNet}]
while {[llength $queue]} {
  set net   [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    lappend clock_cells [[$inst getMaster] getName]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}
set clock_not_lvt [llength [lsearch -all -inline -not -regexp $clock_cells {_L$}]]

puts [format "%-26s %d" "Cells" $cells]
puts [format "%-26s %d LVT, %d RVT, %d SLVT (%.1f%% SLVT)" "Threshold voltage" \
        $by_vt(L) $by_vt(R) $by_vt(SL) [expr {100.0 * $by_vt(SL) / $cells}]]
puts [format "%-26s %d, not LVT %d" "Clock tree cells" [llength $clock_cells] $clock_not_lvt]
puts [format "%-26s %d%s" "Flops and gates not LVT" [llength $other_flops] \
        [expr {[llength $other_flops] ? ", first [lrange $other_flops 0 4]" : ""}]]
report_design_area

# ----------------------------------------------------------------------------
# Slack by mode, corner and clock
# ----------------------------------------------------------------------------

proc slack_sum {scene delay group} {
  set paths [find_timing_paths -scene $scene -path_delay $delay -path_group $group \
               -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [get_property $path slack]}]
  }
  list $total [llength $paths]
}

proc worst {scene delay group} {
  set path [lindex [find_timing_paths -scene $scene -path_delay $delay -path_group $group] 0]
  expr {[llength $path] ? [format %.1f [get_property $path slack]] : "none"}
}

puts ""
puts [format "%-11s %-9s %9s %10s %6s %9s %10s %6s" Scene Clock "WNS (ps)" "TNS (ps)" Ends "Hold" "Hold TNS" Ends]
foreach scene $scenes {
  foreach clock $clocks {
    lassign [slack_sum $scene max $clock] setup_total setup_count
    lassign [slack_sum $scene min $clock] hold_total hold_count
    puts [format "%-11s %-9s %9s %10.1f %6d %9s %10.1f %6d" $scene $clock \
            [worst $scene max $clock] $setup_total $setup_count [worst $scene min $clock] $hold_total $hold_count]
  }
}

# ----------------------------------------------------------------------------
# Clock insertion and the offset that the top sees
# ----------------------------------------------------------------------------
# Arrivals are midway between early and late at each register clock pin.
# The lane's own insertion leaves out the divider's source latency. At the
# top, a divided register is clocked that source latency after clk_core
# reaches the lane, so the offset of a crossing pair is the difference of
# the two arrivals with the source latency in.

proc arrivals {scene clock} {
  set head "([get_name [get_clocks $clock]] ^) r "
  set found {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {1 in [lmap out [get_pins -of_objects [$pin instance] -filter "direction == output"] {sta::is_clock $out}]} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
      dict set found [get_full_name $pin] [expr {($early + $late) / 2}]
    }
  }
  return $found
}

array set source_latency {func_slow,clk_core 0 func_slow,clk_h 75 func_slow,clk_q 75
                          func_fast,clk_core 0 func_fast,clk_h 35 func_fast,clk_q 35}

puts ""
puts [format "%-10s %-9s %9s %9s %9s %9s %15s" Scene Clock "Mean (ps)" "Min" "Max" "Skew" "Lane tree mean"]
foreach scene {func_slow func_fast} {
  set_scene $scene
  foreach clock $clocks {
    set times [dict values [set arrival($scene,$clock) [arrivals $scene $clock]]]
    set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low   [tcl::mathfunc::min {*}$times]
    set high  [tcl::mathfunc::max {*}$times]
    set means($scene,$clock) $mean
    puts [format "%-10s %-9s %9.1f %9.1f %9.1f %9.1f %15.1f" $scene $clock $mean $low $high \
            [expr {$high - $low}] [expr {$mean - $source_latency($scene,$clock)}]]
  }
}

# Crossing pairs: the worst path into each register from the other clock,
# both ways, gives a pair of registers.
puts ""
puts [format "%-10s %-9s %7s %17s %17s" Scene Divided Pairs "Mean offset (ps)" "Worst pair (ps)"]
foreach scene {func_slow func_fast} {
  set_scene $scene
  foreach divided {clk_h clk_q} {
    set worst 0.0
    set total 0.0
    set count 0
    foreach {from to} [list clk_core $divided $divided clk_core] {
      foreach path [find_timing_paths -scene $scene -path_delay max -from [get_clocks $from] -to [get_clocks $to] \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        set start [get_full_name [get_property $path startpoint]]
        set end   [get_full_name [get_property $path endpoint]]
        regsub {/[A-Z]+$} $end /CLK end
        regsub {/[A-Z]+$} $start /CLK start
        if {![dict exists $arrival($scene,$from) $start] || ![dict exists $arrival($scene,$to) $end]} {
          continue
        }
        set core_time    [dict get $arrival($scene,clk_core) [expr {$from eq "clk_core" ? $start : $end}]]
        set divided_time [dict get $arrival($scene,$divided) [expr {$from eq "clk_core" ? $end : $start}]]
        set offset [expr {$core_time - $divided_time}]
        set total  [expr {$total + $offset}]
        incr count
        if {abs($offset) > abs($worst)} {
          set worst $offset
        }
      }
    }
    puts [format "%-10s %-9s %7d %17.1f %17.1f" $scene $divided $count \
            [expr {$count ? $total / $count : 0}] $worst]
  }
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

foreach scene $scenes {
  foreach delay {max min} {
    puts ""
    puts "Worst $delay path, $scene"
    report_checks -scene $scene -path_delay $delay -format full_clock_expanded -fields {fanout capacitance slew} -digits 1
  }
}
