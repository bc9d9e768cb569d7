# ============================================================================
# handoff_sdc.tcl : one corner's hand-off SDC with port delays resolved
# ============================================================================

source [file join [file dirname [info script]] check_rules.tcl]
set ::check_name handoff_sdc

require_files    {SDC_SOURCE SDC_LIBS SDC_LEFS SDC_DEF SDC_SPEF SDC_HELPER}
require_settings {SDC_OUTPUT SDC_MODE SDC_CORNER SDC_ROLE}

set source_sdc $::env(SDC_SOURCE)
set output     $::env(SDC_OUTPUT)
set corner     $::env(SDC_CORNER)
set role       $::env(SDC_ROLE)
set mode       $::env(SDC_MODE)

# ============================================================================
# Session as sign-off times one corner
# ============================================================================

foreach lib $::env(SDC_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SDC_LEFS) {
  read_lef $lef
}
read_def $::env(SDC_DEF)
read_spef $::env(SDC_SPEF)

# The constraints read the corner's Liberty role from the environment.
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE $role] {
  set ::env($name) $value
  set ::$name $value
}
source $::env(SDC_HELPER)
set ::clock_tree_built 1

# ============================================================================
# Port delays as the constraints give them
# ============================================================================

# Each call is kept with the line of the constraints that made it.
set ::port_delays {}

proc record_delay {command line arguments} {
  set clock ""
  set reference ""
  set sides {}
  set values {}
  set objects {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -clock         { set clock [lindex $arguments [incr index]] }
      -reference_pin { set reference [lindex $arguments [incr index]] }
      -max - -min    { lappend sides [string range $word 1 end] }
      default        {
        if {[string is double -strict $word]} {
          lappend values $word
        } else {
          lappend objects $word
        }
      }
    }
  }
  if {[llength $values] != 1 || [llength $sides] != 1 || [llength $objects] != 1} {
    give_up "delay $command line $line" "one -max or -min, one value and one port list expected: $arguments"
  }
  lappend ::port_delays [list $command $line $clock $reference [lindex $sides 0] [lindex $values 0] [lindex $objects 0]]
}

foreach command {set_input_delay set_output_delay} {
  rename $command constraint_$command
  proc $command {args} [format {
    set frame [info frame -1]
    set line  -1
    if {[dict exists $frame file] && [file normalize [dict get $frame file]] eq [file normalize $::source_sdc]} {
      set line [dict get $frame line]
    }
    record_delay %1$s $line $args
    uplevel 1 [list constraint_%1$s {*}$args]
  } $command]
}

source $source_sdc

foreach clock [all_clocks] {
  set_propagated_clock $clock
}
# An arrival asked for in the constraints keeps each net's reduced model,
# which the constraints' later set_load does not reach, so the parasitics
# are read again.
read_spef $::env(SDC_SPEF)

# Search once before the arrivals are read
sta::worst_slack_cmd max

# ============================================================================
# Clock delay at each reference register
# ============================================================================

# Latest and earliest arrival of the clock's rising edge at a register clock
# pin, in ps from the clock's ideal edge
proc reference_arrival {pin clock side} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {\s(\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> name] && $name eq $clock} {
      lappend found [$path arrival]
    }
  }
  $paths finish
  if {![llength $found]} {
    give_up "reference [get_full_name $pin]" "no arrival of $clock ($side)"
  }
  set edge [[lindex [get_clocks $clock] 0] time rise]
  set time [expr {$side eq "max" ? [tcl::mathfunc::max {*}$found] : [tcl::mathfunc::min {*}$found]}]
  sta::time_sta_ui [expr {$time - $edge}]
}

# Clock delay at the reference register that the timer takes for an output
# port's check, from the worst path to the ports of one call. For a setup
# check it takes the late network delay with the early source latency, and
# for hold the reverse. None where an exception removes every path, and the
# delay is then not timed.
proc output_clock_delay {ports clock side} {
  foreach end [find_timing_paths -path_delay $side -to $ports -group_path_count 1 -sort_by_slack] {
    if {[$end is_output_delay] && [get_name [$end target_clk]] eq $clock} {
      return [sta::time_sta_ui [$end target_clk_delay]]
    }
  }
  return ""
}

# An input arrives at the reference's latest arrival plus its -max budget
# and at the earliest plus its -min budget. An output is required at the
# timer's clock delay at the reference less its budget.
set resolved [dict create]
foreach call $::port_delays {
  lassign $call command line clock reference side value ports
  if {$line < 0} {
    give_up "delay $command" "called from no line of $source_sdc"
  }
  if {$reference eq ""} {
    dict set resolved $line [list $command $clock "" $side $value $value "" ""]
    continue
  }
  if {$command eq "set_input_delay"} {
    set time   [reference_arrival $reference $clock $side]
    set number [expr {$value + $time}]
    set basis  "arrival"
  } else {
    set time [output_clock_delay $ports $clock $side]
    set basis "check"
    if {$time eq ""} {
      set time  [reference_arrival $reference $clock $side]
      set basis "untimed"
    }
    set number [expr {$value - $time}]
  }
  set entry [list $command $clock [get_full_name $reference] $side $value [format %.3f $number] [format %.3f $time] $basis]
  if {[dict exists $resolved $line] && [lrange [dict get $resolved $line] 0 5] ne [lrange $entry 0 5]} {
    give_up "delay line $line" "calls of one line resolve to different values"
  }
  dict set resolved $line $entry
}
note "[dict size $resolved] port delay lines resolved at $corner"

# ============================================================================
# Hand-off text
# ============================================================================

set channel [open $source_sdc]
set lines [split [string trimright [read $channel] \n] \n]
close $channel

# Blocks that sign-off's session skips or takes whole, each with the
# comment lines right above it
proc drop_comment_above {kept} {
  while {[llength $kept] && [string match "#*" [string trim [lindex $kept end]]]} {
    set kept [lrange $kept 0 end-1]
  }
  return $kept
}

set kept {}
set skip_to_brace 0
set unwrap 0
set number 0
set group {}
set groups {}
foreach text $lines {
  incr number
  set trimmed [string trim $text]

  if {$skip_to_brace} {
    if {$trimmed eq "\}"} {
      set skip_to_brace 0
    }
    continue
  }
  if {$unwrap} {
    if {$trimmed eq "\}"} {
      set unwrap 0
    } else {
      lappend kept [regsub {^  } $text {}]
    }
    continue
  }

  # Banner
  if {$number <= 3} {
    continue
  }

  # The helper, the corner's role and the blocks on the environment
  if {[regexp {^source\s} $trimmed]} {
    continue
  }
  if {[regexp {^set role slow$} $trimmed]} {
    lappend kept "set role $role"
    continue
  }
  if {[regexp {^if \{\[info exists ::env\(SIGNOFF_ROLE\)\]\} \{$} $trimmed]} {
    set skip_to_brace 1
    continue
  }
  if {[regexp {^if \{!\[info exists ::env\((\w+)\)\]\} \{$} $trimmed -> name]} {
    if {[info exists ::env($name)]} {
      give_up "line $number" "$name is set in this session"
    }
    set kept [drop_comment_above $kept]
    set unwrap 1
    continue
  }
  if {[regexp {^if \{!\[info exists ::clock_tree_built\]} $trimmed]} {
    set kept [drop_comment_above $kept]
    set skip_to_brace 1
    continue
  }
  if {[regexp {^set \w+\s+\[at_mean_arrival \w+\]$} $trimmed]} {
    continue
  }

  # Port delays
  if {[dict exists $resolved $number]} {
    lassign [dict get $resolved $number] command clock reference side value result time basis
    set pattern {^(\s*set_(?:input|output)_delay\s+)\{\*\}(?:\[at_mean_arrival \w+\]|\$\w+)(\s+-(?:max|min)\s+)(-?[0-9.]+)(\s+.*)$}
    if {![regexp $pattern $text -> head middle budget tail]} {
      give_up "line $number" "not a port delay of the expected form: $trimmed"
    }
    if {$budget != $value} {
      give_up "line $number" "budget $budget in the text, $value in the call"
    }
    if {$reference eq ""} {
      lappend kept "$head-clock $clock$middle$value$tail"
      continue
    }
    lappend kept "$head-clock $clock -source_latency_included$middle[format %-9s $result][string trimleft $tail]"
    lappend group [list [expr {[llength $kept] - 1}] $command $clock $reference $side $value $time $basis]
    continue
  }
  if {[string match "*at_mean_arrival*" $text] || [string match "*mean_clock_arrival*" $text]} {
    give_up "line $number" "arrival query that made no port delay: $trimmed"
  }

  if {[llength $group]} {
    lappend groups $group
    set group {}
  }
  lappend kept $text
}
if {[llength $group]} {
  lappend groups $group
}

# Reasons above each block of resolved delays, one for each clock and
# reference register
proc wrap_comment {text} {
  set lines {}
  set line "#"
  foreach word [split [string map {" ps" "\u00a0ps"} $text] " "] {
    set word [string map {"\u00a0" " "} $word]
    if {[string length "$line $word"] > 78 && $line ne "#"} {
      lappend lines $line
      set line "#"
    }
    append line " $word"
  }
  lappend lines $line
  return $lines
}

set insertions {}
foreach group $groups {
  set first [lindex $group 0 0]
  set directions {}
  set times {}
  foreach item $group {
    lassign $item index command clock reference side value time basis
    set key [list $clock $reference]
    set direction [expr {$command eq "set_input_delay" ? "input" : "output"}]
    dict set directions $key $direction 1
    set text "$time ps ($direction -$side[expr {$basis eq "untimed" ? ", not timed in this mode" : ""}])"
    if {![dict exists $times $key] || $text ni [dict get $times $key]} {
      dict lappend times $key $text
    }
  }
  set comment {}
  dict for {key found} $directions {
    lassign $key clock reference
    set inputs  [dict exists $found input]
    set outputs [dict exists $found output]
    set verb [expr {$inputs && $outputs ? "Input budgets plus, output budgets less," : ($inputs ? "Input budgets plus" : "Output budgets less")}]
    lappend comment {*}[wrap_comment "$verb the $clock delay at $reference at $corner, as sign-off's timer takes it: [join [dict get $times $key] {, }]"]
  }
  dict set insertions $first $comment
}

set body {}
set index 0
foreach text $kept {
  if {[dict exists $insertions $index]} {
    lappend body {*}[dict get $insertions $index]
  }
  lappend body $text
  incr index
}

# Nothing of the session may be left in the text.
foreach pattern {{::env} {^\s*source\s} {at_mean_arrival} {mean_clock_arrival} {clock_tree_built} {-reference_pin} {info exists}} {
  foreach text $body {
    if {![string match "#*" [string trim $text]] && [regexp -- $pattern $text]} {
      rule "text $pattern" 0 "still in: [string trim $text]"
      break
    }
  }
}
if {$::failures} {
  verdict
}

# ============================================================================
# File
# ============================================================================

set collapsed {}
foreach text $body {
  if {$text eq "" && [llength $collapsed] && [lindex $collapsed end] eq ""} {
    continue
  }
  lappend collapsed $text
}
set body $collapsed
if {[lindex $body 0] eq ""} {
  set body [lrange $body 1 end]
}

set name   [file tail $output]
set rule   "# [string repeat = 76]"
set header [list $rule \
  "# $name : hand-off constraints, $mode mode, $corner" \
  $rule \
  "" \
  {*}[wrap_comment "Generated by scripts/handoff_sdc.tcl from $source_sdc on the routed layout ([file tail $::env(SDC_DEF)], [file tail $::env(SDC_SPEF)]) with the $corner Liberty and propagated clocks. Each port delay counts from the clock's ideal edge and holds the clock delay at the reference register that the constraints choose, as sign-off's timer takes it for the check."] \
  ""]

set footer [list "" \
  "# Routed views: every clock propagated" \
  "set_propagated_clock \[all_clocks\]"]

file mkdir [file dirname $output]
set channel [open $output.new w]
puts $channel [join [concat $header $body $footer] \n]
close $channel
file rename -force $output.new $output

note "$name written, [llength $groups] block(s) of resolved delays"
verdict
