# ============================================================================
# clock_trunk.tcl : clk_core trunk, lane taps and leaf nets before CTS
# ============================================================================

# The flow sources this file inside a procedure.
global segment trunk_master tap_xs tap_nets clock_trunk_nets trunk_route_nets memory_clock_pins strip_y

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Trunk buffers stand at most one segment apart: 110 um of M6 between
# BUFx16f stages took less delay than 60 um between BUFx12f.
set root_master  [$db findMaster BUFx6f_ASAP7_75t_L]
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_L]
set delay_master [$db findMaster BUFx4f_ASAP7_75t_L]
set segment      110.0

proc to_um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A buffer at x, y in um, driving a new net from the given one. The flow's
# detailed placement puts it on a legal site, and dont_touch keeps repair
# from sizing or removing it. Trunk nets are held too, once wired. The net
# takes the name, and the buffer the name with _buffer: SPEF readers lose
# the parasitics of a net that shares its name with an instance.
proc clock_buffer {name master input x y} {
  set block [ord::get_db_block]
  set inst  [odb::dbInst_create $block $master ${name}_buffer]
  set dbu   [$block getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setDoNotTouch 1
  lappend ::clock_trunk_nets $output
  return $output
}

# The bypass muxes are dont_touch, so they are freed for the move.
proc move_sinks {iterms net} {
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $held
  }
}

# Buffers every segment um at most along a path of points, the last one at
# the path's end; returns the net of the last buffer
proc buffer_path {name input points} {
  set length 0.0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  set count [expr {max(1, int(ceil($length / $::segment - 0.25)))}]
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set walk [expr {$length * $index / $count}]
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
      set step [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
      if {$walk <= $step + 1e-6} {
        set share [expr {$step > 0 ? $walk / $step : 0}]
        set x [expr {[lindex $a 0] + $share * ([lindex $b 0] - [lindex $a 0])}]
        set y [expr {[lindex $a 1] + $share * ([lindex $b 1] - [lindex $a 1])}]
        break
      }
      set walk [expr {$walk - $step}]
    }
    set net [clock_buffer ${name}_$index $::trunk_master $net $x $y]
  }
  return $net
}

set clock_trunk_nets {}

# ============================================================================
# Sinks of clk_core
# ============================================================================

# Each lane's clock cell is found from the bypass mux on its clk_h pin. Its
# divider and the lane's own clk_core pin hang on the lane's tap at the end
# of the trunk. The cell's start, domain-reset and sync_phase registers, the
# reset sequencer and the top cell's registers are the top's own clk_core
# registers, and go on leaf nets of their own that are later delayed to the
# lanes' register arrival.
set clock_port [$block findBTerm clk_core]
set port_net   [$clock_port getNet]

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "scrx_lane"} {
    lappend lanes [list [lindex [pin_centre [$inst findITerm clk_core]] 0] $inst]
  }
}
set lanes [lmap item [lsort -real -index 0 $lanes] {lindex $item 1}]

set cells {}
foreach lane $lanes {
  set mux [[[$lane findITerm clk_h] getNet] getFirstOutput]
  regexp {^(.*)\.u_divider\.} [[$mux getInst] getName] -> cell
  lappend cells $cell
}

set top_cell ""
foreach iterm [$port_net getITerms] {
  if {[regexp {^(.*)\.u_divider\.} [[$iterm getInst] getName] -> cell] && $cell ni $cells} {
    set top_cell $cell
  }
}

set early {}
set registers {}
foreach index [lsearch -all $lanes *] {
  dict set taps $index {}
  dict set lane_registers $index {}
}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  set name [$inst getName]
  set index [lsearch -exact $lanes $inst]
  if {$index >= 0} {
    dict lappend taps $index $iterm
    continue
  }
  set found 0
  foreach cell $cells index [lsearch -all $cells *] {
    if {[string first "$cell.u_divider." $name] == 0} {
      dict lappend taps $index $iterm
      set found 1
    } elseif {[string first "$cell." $name] == 0} {
      dict lappend lane_registers $index $iterm
      set found 1
    }
  }
  if {$found} {
    continue
  }
  if {[string first "$top_cell.u_divider." $name] == 0} {
    lappend early $iterm
  } else {
    lappend registers $iterm
  }
}

# ============================================================================
# Root
# ============================================================================

# The port's buffer stands at the pin. It drives the top's divider, the
# trunk and the leaf of the generator's registers.
lassign [pin_centre [lindex [$clock_port getBPins] 0]] pin_x pin_y
set core       [$block getCoreArea]
set root_x     [expr {[to_um [$core xMin]] + 1.0}]
set root_y     $pin_y
set root_inst  [odb::dbInst_create $block $root_master clock_root_buffer]
set root_net   [odb::dbNet_create $block clock_root]
$root_net setSigType CLOCK
[$root_inst findITerm A] connect $port_net
[$root_inst findITerm Y] connect $root_net
$root_inst setLocation [expr {round($root_x * $dbu)}] [expr {round($root_y * $dbu)}]
$root_inst setPlacementStatus PLACED
$root_inst setDoNotTouch 1
lappend clock_trunk_nets $root_net

move_sinks $early $root_net

# The root joins the generator's region in the west column. Outside it,
# the legalizer put the root buffer 50 to 60 um east of the pin, beyond the
# column, and in run top-r10 the port's net reached it through 67 um of
# wire at 86 ps of slew.
set generator_group [$block findGroup clock_generator]
$generator_group addInst $root_inst

# ============================================================================
# Trunk
# ============================================================================

# From the root east to the channel west of lane 0, south into the strip,
# and east to the middle of the lane row, with no branch. The trunk's last
# leg runs 4.32 um north of the strip's middle, above the branches' lines.
# On their line, as in run top-r6, the west branches detoured round it and
# reached lanes 0 to 3 about 20 ps after lanes 4 to 7 at the slow corner.
set lane_left   [to_um [[[lindex $lanes 0] getBBox] xMin]]
set lane_bottom [to_um [[[lindex $lanes 0] getBBox] yMin]]
set strip_y     [expr {([to_um [$core yMin]] + $lane_bottom) / 2}]
set channel_x   [expr {$lane_left - $::env(FLOORPLAN_CHANNEL) / 2.0}]
set tap_xs      [lmap lane $lanes {lindex [pin_centre [$lane findITerm clk_core]] 0}]
set middle_x    [expr {([lindex $tap_xs 0] + [lindex $tap_xs end]) / 2}]

set trunk_y     [expr {$strip_y + 4.32}]

set trunk_end [buffer_path clock_trunk $root_net \
  [list [list $root_x $root_y] [list $channel_x $root_y] [list $channel_x $trunk_y] [list $middle_x $trunk_y]]]

# ============================================================================
# Branches
# ============================================================================

# Equal-length binary branches: each half of the lanes is reached at its
# middle, down to a single lane, whose last buffer is its tap. Each level
# runs on a line of its own, 2.16 um south of the one before, and turns
# onto it at its split. With every level on the strip's middle line, as in
# run top-r7, the leg into a split and the inner leg out of it shared the
# line, so one of them detoured, and lanes 0 to 3 received clk_core up to
# 17 ps after lanes 4 to 7 at the slow corner.
proc branch {name net x y indices depth} {
  set half [expr {[llength $indices] / 2}]
  set line [expr {$::strip_y + 2.16 * (1 - $depth)}]
  foreach part [list [lrange $indices 0 [expr {$half - 1}]] [lrange $indices $half end]] side {west east} {
    set xs [lmap index $part {lindex $::tap_xs $index}]
    set centre [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
    set end [buffer_path ${name}_$side $net [list [list $x $y] [list $x $line] [list $centre $line]]]
    if {[llength $part] == 1} {
      dict set ::tap_nets [lindex $part 0] $end
    } else {
      branch ${name}_$side $end $centre $line $part [expr {$depth + 1}]
    }
  }
}

set tap_nets {}
branch clock_branch $trunk_end $middle_x $trunk_y [lsearch -all $lanes *] 0

# Lane taps: the divider and the lane pin directly, the clock cell's
# registers behind a buffer that starts their delay line. The tap buffer and
# that buffer join the lane's clock window and stand 3 um below the lane
# pin, so that the strip-to-lane leg is on the branch net, whose only load
# is the tap. Left on the strip's line, the legalizer put each tap at the
# window's edge, 7 um east of the pin, and 12 um of M5 and 6 um of M6 after
# it gave the divider up to 60.1 ps of clock slew at TT in run top-r26,
# against the limit of 60.
set tap_y [expr {$lane_bottom - 3.0}]
dict for {index net} $tap_nets {
  set window "NULL"
  foreach iterm [dict get $taps $index] {
    if {[[$iterm getInst] getGroup] ne "NULL"} {
      set window [[$iterm getInst] getGroup]
    }
  }
  if {$window eq "NULL"} {
    utl::error FLW 402 "lane tap $index: no divider in a clock window"
  }
  dict set windows $index $window
  set x   [lindex $tap_xs $index]
  set tap [[$net getFirstOutput] getInst]
  $tap setLocation [expr {round($x * $dbu)}] [expr {round($tap_y * $dbu)}]
  $window addInst $tap
  move_sinks [dict get $taps $index] $net
  set leaf [clock_buffer clock_lane_registers_$index $delay_master $net [expr {$x + 2.0}] $tap_y]
  $window addInst [[$leaf getFirstOutput] getInst]
  move_sinks [dict get $lane_registers $index] $leaf
}

# The generator's registers take clk_core from lane 0's tap, so that their
# clock passes the trunk and branch wire that the lanes' clocks pass, and
# is led back west along the strip and up the channel to the column. Fed
# from the root, as in release 1.1, their leaf needed 24 delay buffers,
# whose delay scales with the corner while wire does not: 89.3 ps of skew
# at FF against 61.8 ps at SS.
#
# The feed starts with a buffer beside lane 0's tap, so that the tap drives
# one buffer input more than the others and no wire. With the feed's first
# 115 um of wire on the tap, lane 0's clk_core pin stood 5.5 ps after the
# other lanes' in the estimates of run top-r28.
set feed_start [clock_buffer clock_generator_tap $trunk_master [dict get $tap_nets 0] \
  [expr {[lindex $tap_xs 0] + 4.0}] $tap_y]
[dict get $windows 0] addInst [[$feed_start getFirstOutput] getInst]
set feed_y [expr {$strip_y - 6.48}]
set feed [buffer_path clock_generator_feed $feed_start \
  [list [list [expr {[lindex $tap_xs 0] + 4.0}] $tap_y] [list [expr {[lindex $tap_xs 0] + 4.0}] $feed_y] \
        [list [expr {$channel_x - 2.16}] $feed_y] [list [expr {$channel_x - 2.16}] $root_y] [list $root_x $root_y]]]
set generator_leaf [clock_buffer clock_generator_registers $delay_master $feed $root_x [expr {$root_y + 2.0}]]
move_sinks $registers $generator_leaf
$generator_group addInst [[$generator_leaf getFirstOutput] getInst]

# ============================================================================
# Divided clocks of the top
# ============================================================================

# The top's clk_q leaves its bypass mux through a buffer that starts its
# delay line. Most clk_h registers stand in the north band, so clk_h runs on
# a trunk of its own, north through the west column and east along the band
# to its middle: grown from the mux, its tree reached them 140 ps after the
# lanes' clk_h registers. A small buffer at the mux keeps the trunk's load
# off the mux. The tree builder then builds only the leaf nets at the ends
# of these and behind clk_reg.
set drive_master [$db findMaster BUFx4f_ASAP7_75t_L]
set band_y       [expr {$lane_bottom + [to_um [[[lindex $lanes 0] getMaster] getHeight]] + 2.0}]
set leaf_nets    {}
foreach side {h q} {
  set mux   [$block findInst "$top_cell.u_divider.u_mux_$side.u_and_or"]
  set net   [[$mux findITerm Y] getNet]
  set loads [lsearch -all -inline -not [$net getITerms] [$mux findITerm Y]]
  lassign [pin_centre [$mux findITerm Y]] x y
  if {$side eq "h"} {
    set drive [clock_buffer clock_top_h_drive $drive_master $net $x [expr {$y + 1.0}]]
    set leaf  [buffer_path clock_top_h_trunk $drive [list [list $x $y] [list $x $band_y] [list $middle_x $band_y]]]
    $leaf rename clock_top_h
  } else {
    set leaf [clock_buffer clock_top_q $delay_master $net $x [expr {$y + 1.0}]]
  }
  move_sinks $loads $leaf
  lappend leaf_nets [$leaf getName]
}
lappend leaf_nets [[[$block findBTerm clk_reg] getNet] getName]

# A register clock gate drives a tree of its own: on the gate's own drive,
# the 16 flops of a valid-map group read up to 71 ps of clock slew at TT
# in run top-r13, against the limit of 60.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      lappend leaf_nets [$gated getName]
      break
    }
  }
}

# ============================================================================
# Routing of the trunk
# ============================================================================

# Trunk and branches on M6, and on M5 where they turn north. The leaf nets
# are left to the tree builder's own rules.
#
# The trunk has two rules. Double width is not in the M5 and M6 width
# tables, so the router wrote every trunk wire at the least width and
# without the rule's spacing (TAPER), and the trunk's load followed whatever
# it routed on the next tracks: in run top-r16 the first stage read 22.5 fF
# against 16.4 fF in top-r15, on the same 96.5 um of M6. The router gets
# double spacing alone, which keeps the next track on either side free. The
# balance step aims its leaves on estimates that price double width, and
# swaps the rules at its end: priced at the least width, the lanes' clock
# pins read 52 ps later and the top's clk_q reset pair reached 103.7 ps.
create_ndr -name clock_trunk -width {M5:M6 *2} -spacing {M5:M6 *2}
create_ndr -name clock_trunk_routed -spacing {M5:M6 *2}
set trunk_route_nets {}
foreach net $clock_trunk_nets {
  if {[regexp {^clock_(.*registers.*|top_h|top_q)$} [$net getName]]} {
    continue
  }
  assign_ndr -ndr clock_trunk -net [$net getName]
  $net setDoNotTouch 1
  lappend trunk_route_nets $net
}
source $::env(TOP_TRUNK_LAYERS_TCL)

# The memories' clock pins are taken off before the tree is built, and
# join the register tree next to them afterwards. Given to the tree builder,
# they went onto a separate macro tree clocked well before the registers.
# A pin behind its own clock gate stays on the gate, and the gate's clock
# pin is taken off in its place.
set memory_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set iterm [[$driver getInst] findITerm CLK]
    }
    lappend memory_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# The register trees are built of LVT buffers, as the flops are. The slew
# aim of TOP_CTS_LIMITS and the small leaf clusters leave room for the extracted wires: with
# clusters of up to 40 flops, the typical corner read up to 80 ps against
# the limit of 60 at register clock pins.
set tree_buffers {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set ::env(CTS_ARGS) [list -clk_nets $leaf_nets -apply_ndr none {*}$::env(TOP_CTS_LIMITS) \
                       -sink_clustering_size 12 -sink_clustering_max_diameter 20 \
                       -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_L]
utl::info FLW 401 "clock trunk: [llength $clock_trunk_nets] nets, [dict size $tap_nets] lane taps, tree on [join $leaf_nets {, }]"
