# ============================================================================
# floorplan.tcl : top macros, PLL keep-out and placement regions
# ============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# The flow sources this file inside a procedure, so the procedures below
# take the block from the database rather than from variables.
proc to_um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc to_dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Round to a grid, in um
proc snap {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

# Instance that drives a net, if any
proc net_driver {net} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Instances within depth cells of a port, following signal direction
proc near_port {bterm depth} {
  set found {}
  set nets [list [$bterm getNet]]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          lappend found $inst
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal]} { lappend next [$out getNet] }
          }
        }
      } else {
        set inst [net_driver $net]
        if {$inst eq ""} continue
        lappend found $inst
        foreach in [$inst getITerms] {
          if {[$in isInputSignal]} { lappend next [$in getNet] }
        }
      }
    }
    set nets $next
  }
  return $found
}

proc master_name {inst} {
  [$inst getMaster] getName
}

# The floorplan step repairs timing before it reads the flow's dont-use
# list, and would otherwise move flops off LVT and gates onto SLVT.
set_dont_use $::env(DONT_USE_CELLS)

# ============================================================================
# Plan
# ============================================================================

set die          [$block getDieArea]
set die_width    [to_um [$die xMax]]
set die_height   [to_um [$die yMax]]
set core         [$block getCoreArea]
set core_bottom  [to_um [$core yMin]]
set core_left    [to_um [$core xMin]]

set west_column  $::env(FLOORPLAN_WEST_COLUMN)
set south_strip  $::env(FLOORPLAN_SOUTH_STRIP)
set channel      $::env(FLOORPLAN_CHANNEL)
set west_channel $::env(FLOORPLAN_WEST_CHANNEL)
set north_margin $::env(FLOORPLAN_NORTH_MARGIN)
lassign $::env(FLOORPLAN_PLL_KEEPOUT) pll_width pll_height
set pll_halo     $::env(FLOORPLAN_PLL_HALO)

# ============================================================================
# Lanes
# ============================================================================

# Lane k is the instance that port fe_data[160k] feeds.
set lanes {}
foreach inst [$block getInsts] {
  if {[master_name $inst] ne "scrx_lane"} continue
  set index ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ne "fe_data\[0\]"} continue
    foreach port [[$iterm getNet] getBTerms] {
      regexp {^fe_data\[(\d+)\]$} [$port getName] -> bit
      set index [expr {$bit / 160}]
    }
  }
  if {$index eq ""} { utl::error FLW 101 "[$inst getName] has no fe_data port" }
  dict set lanes $index $inst
}
if {[dict size $lanes] != 8} { utl::error FLW 102 "found [dict size $lanes] lanes, not 8" }

set lane_master [[dict get $lanes 0] getMaster]
set lane_width  [to_um [$lane_master getWidth]]
set lane_height [to_um [$lane_master getHeight]]

# One row, R0, at equal pitch with the spare width shared by the channels
set lane_left   [snap_up [expr {$west_column + $west_channel}] 0.432]
set lane_pitch  [snap [expr {($die_width - $channel - $lane_left - $lane_width) / 7}] 0.432]
set lane_bottom $south_strip
utl::info FLW 103 [format "lanes %.3f x %.3f um at pitch %.3f um, channels %.3f um" \
  $lane_width $lane_height $lane_pitch [expr {$lane_pitch - $lane_width}]]

dict for {index inst} $lanes {
  set x [expr {$lane_left + $index * $lane_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $lane_bottom] -orientation R0
}

# ============================================================================
# Delay buffers
# ============================================================================

# The buffer of lane k is the one whose read data reach fec_data[64k]. It
# stands at the east end of the band above its lane, its pins facing west
# toward the alignment logic. At the west end, lane 0's buffer would block
# M2 and M4 right where the west column's nets turn east into the band.
set buffer_bottom [snap_up [expr {$lane_bottom + $lane_height + $north_margin}] 2.16]
for {set index 0} {$index < 8} {incr index} {
  set port [$block findBTerm "fec_data\[[expr {64 * $index}]\]"]
  set buffer ""
  foreach inst [near_port $port 6] {
    if {[master_name $inst] eq "fakeregfile_128x64"} { set buffer $inst; break }
  }
  if {$buffer eq ""} { utl::error FLW 104 "no delay buffer reaches fec_data of lane $index" }
  dict set buffers $index $buffer
  set buffer_width [to_um [[$buffer getMaster] getWidth]]
  set x [expr {$lane_left + $index * $lane_pitch + [snap [expr {$lane_width - $buffer_width}] 0.432]}]
  place_macro -macro_name [$buffer getName] -location [list $x $buffer_bottom] -orientation R0
}

# ============================================================================
# Pilot memory
# ============================================================================

# Top of the west column, mirrored so that its pins face east
set memory ""
foreach inst [$block getInsts] {
  if {[master_name $inst] eq "fakeram7_256x32"} { set memory $inst }
}
set memory_height [to_um [[$memory getMaster] getHeight]]
set memory_bottom [snap [expr {$die_height - $north_margin - $memory_height}] 2.16]
set memory_left   [snap $channel 0.432]
place_macro -macro_name [$memory getName] -location [list $memory_left $memory_bottom] -orientation MY

# ============================================================================
# Lane channels
# ============================================================================

# The channels between lanes are kept for wires: logic placed there crowded
# their mouths at the north band. The blockages are soft, so that repair
# buffers on the nets through a channel can still stand in it.
for {set index 1} {$index < 8} {incr index} {
  set left [expr {$lane_left + ($index - 1) * $lane_pitch + $lane_width}]
  set right [expr {$lane_left + $index * $lane_pitch}]
  set blockage [odb::dbBlockage_create $block [to_dbu $left] [to_dbu $lane_bottom] \
                  [to_dbu $right] [to_dbu [expr {$lane_bottom + $lane_height}]]]
  $blockage setSoft
}

# ============================================================================
# PLL keep-out
# ============================================================================

# Nothing is placed and no signal is routed over the PLL and its halo.
set keepout_right [expr {$pll_width + $pll_halo}]
set keepout_top   [expr {$pll_height + $pll_halo}]
create_blockage -region [list 0 0 $keepout_right $keepout_top]

# The rows start east of the keep-out, so that no tap or end cap lands in it.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [to_dbu $keepout_top] || [$box xMin] >= [to_dbu $keepout_right]} continue
  set site  [$row getSite]
  set step  [$site getWidth]
  set left  [expr {int(ceil(double([to_dbu $keepout_right]) / $step)) * $step}]
  set sites [expr {([$box xMax] - $left) / $step}]
  set name  [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $left [$box yMin] $orient HORIZONTAL $sites $step
}

set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
  set obstruction [odb::dbObstruction_create $block $layer 0 0 [to_dbu $keepout_right] [to_dbu $keepout_top]]
  $obstruction setExceptPGNetsObstruction
}

# ============================================================================
# Placement regions
# ============================================================================

# A region of one or more boxes {left bottom right top}, in um, holding a
# group of cells that must stay inside it
proc fence {name boxes insts} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  set area 0.0
  foreach box $boxes {
    lassign $box left bottom right top
    odb::dbBox_create $region [to_dbu $left] [to_dbu $bottom] [to_dbu $right] [to_dbu $top]
    set area [expr {$area + ($right - $left) * ($top - $bottom)}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    if {[[$inst getMaster] getType] eq "CORE"} { $group addInst $inst }
  }
  utl::info FLW 105 [format "region %s: %d cells in %.0f um2" $name [llength [$group getInsts]] $area]
}

# The cells from a pin's driver back to the register behind it, through at
# most a few inverters and buffers
proc source_chain {net} {
  set chain {}
  for {set level 0} {$level < 4} {incr level} {
    set driver [net_driver $net]
    if {$driver eq ""} break
    lappend chain $driver
    if {[[$driver getMaster] isSequential]} break
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    if {[llength $inputs] != 1} break
    set net [[lindex $inputs 0] getNet]
  }
  return $chain
}

# Cells of one module instance share the leading levels of their flat names.
proc module_path {inst levels} {
  lrange [split [$inst getName] "./"] 0 end-$levels
}

proc common_path {paths} {
  set common [lindex $paths 0]
  foreach path $paths {
    set length 0
    while {$length < [llength $common] && [lindex $common $length] eq [lindex $path $length]} { incr length }
    set common [lrange $common 0 [expr {$length - 1}]]
  }
  return $common
}

proc inside {inst path} {
  set name [lrange [split [$inst getName] "./"] 0 [expr {[llength $path] - 1}]]
  expr {[llength $path] > 0 && $name eq $path}
}

proc with_path {path} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[inside $inst $path]} { lappend found $inst }
  }
  return $found
}

# Gates whose every load lies in a group join it: the logic in front of the
# group's registers, which carries no module path in the flat netlist.
proc absorb {insts} {
  set members {}
  foreach inst $insts { dict set members [$inst getName] 1 }
  for {set pass 0} {$pass < 8} {incr pass} {
    set added 0
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || [$master isSequential]} continue
      if {[dict exists $members [$inst getName]] || [$inst getGroup] ne "NULL"} continue
      set loads 0
      set inside 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[llength [[$iterm getNet] getBTerms]]} { set inside 0 }
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isOutputSignal]} continue
          incr loads
          if {![dict exists $members [[$load getInst] getName]]} { set inside 0 }
        }
      }
      if {$inside && $loads} {
        dict set members [$inst getName] 1
        lappend insts $inst
        incr added
      }
    }
    if {!$added} break
  }
  return $insts
}

# Lane clock cells: each divider with its bypass muxes, found from the lane's
# clock pins, and the module of the reset and sync_phase registers that drive
# the lane, which also holds the start register, when it lies below the
# generator's own module.
set divider_paths {}
dict for {index lane} $lanes {
  set mux [net_driver [[$lane findITerm clk_h] getNet]]
  dict set dividers $index [module_path $mux 2]
  lappend divider_paths [module_path $mux 2]
}
set generator_path [common_path $divider_paths]

set clock_cells {}
dict for {index lane} $lanes {
  set cells [with_path [dict get $dividers $index]]
  foreach iterm [$lane getITerms] {
    if {![regexp {^(rst_core_n|rst_h_n|rst_q_n|sync_phase)} [[$iterm getMTerm] getName]]} continue
    set chain [source_chain [$iterm getNet]]
    lappend cells {*}$chain
    set module [module_path [lindex $chain end] 1]
    if {[llength $module] > [llength $generator_path] && [inside [lindex $chain end] $generator_path]} {
      lappend cells {*}[with_path $module]
    }
  }
  dict set clock_cells $index [lsort -unique $cells]
}

# The bypass muxes carry the generated clocks, so repair must not resize or
# remove them.
foreach clock {clk_h clk_q} {
  foreach pin [get_property [get_clocks $clock] sources] {
    [$block findInst [get_full_name [get_cells -of_objects $pin]]] setDoNotTouch 1
  }
}

# Each lane's clock cells in a window of the south strip right under the
# lane's clock pins. The rest of the strip stays open for the front-end port
# buffers, which their pins and the lane pins above them hold in place, and
# for the repair buffers, which join no region.
set clock_window 8
set strip_cells {}
dict for {index lane} $lanes {
  set pin    [$lane findITerm clk_h]
  set middle [snap [to_um [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]] 0.054]
  set cells  [absorb [dict get $clock_cells $index]]
  lappend strip_cells {*}$cells
  set low    [expr {$middle - $clock_window}]
  set high   [expr {$middle + $clock_window}]
  fence lane_clock_$index [list [list $low $core_bottom $high $south_strip]] $cells
}

# The fe_offset port buffers, which join this region before placement, in
# the strip between the PLL halo and lane 0, above their pins.
set lane0_left [to_um [[[dict get $lanes 0] getBBox] xMin]]
fence offset_buffers [list [list $keepout_right $core_bottom $lane0_left $south_strip]] {}

# The rest of the clock generator sits at the clk_core pin above the halo.
set generator_cells {}
foreach inst [with_path $generator_path] {
  if {$inst ni $strip_cells} { lappend generator_cells $inst }
}
set generator_top [expr {$keepout_top + 20}]
fence clock_generator [list [list $core_left $keepout_top $west_column $generator_top]] [absorb $generator_cells]

# The combiner, the module of the register behind fe_offset, right above
# the generator: its clk_q reset comes from the generator in one clk_core
# cycle, which does not reach the middle of the die.
foreach inst [near_port [$block findBTerm "fe_offset\[0\]"] 4] {
  if {[[$inst getMaster] isSequential]} { set offset $inst; break }
}
set combiner_top [expr {$generator_top + 25}]
fence combiner [list [list $core_left $generator_top $west_column $combiner_top]] [absorb [with_path [module_path $offset 1]]]

# Register port: the module of the register that drives reg_ack. The test
# control buffers and the west port buffers join it before placement.
foreach inst [near_port [$block findBTerm reg_ack] 4] {
  if {[[$inst getMaster] isSequential]} { set acknowledge $inst; break }
}
set port_cells [with_path [module_path $acknowledge 1]]
set port_top [expr {$memory_bottom - 2 * $channel}]
fence register_port [list [list $core_left $combiner_top $west_column $port_top]] [absorb $port_cells]

# No row reaches within 6 um of a delay buffer's pin edge. With the logic
# 1 um from it, detailed routing left some 2,700 M4 and M5 violations along
# the pins and did not close. The rows are cut here, so that the end caps
# stand at the new row ends.
set pin_room 6.0
set gaps {}
dict for {index buffer} $buffers {
  set box [$buffer getBBox]
  lappend gaps [list [to_dbu [expr {[to_um [$box xMin]] - $pin_room}]] [$box xMin] [$box yMin] [$box yMax]]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set cuts {}
  foreach gap $gaps {
    lassign $gap left right bottom top
    if {[$box yMax] > $bottom && [$box yMin] < $top && $right > [$box xMin] && $left < [$box xMax]} {
      lappend cuts [list $left $right]
    }
  }
  if {![llength $cuts]} continue
  set site   [$row getSite]
  set step   [$site getWidth]
  set name   [$row getName]
  set orient [$row getOrient]
  set start  [$box xMin]
  set bottom [$box yMin]
  set stop   [$box xMax]
  odb::dbRow_destroy $row
  set part 0
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut left right
    set sites [expr {($left - $start) / $step}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_$part $site $start $bottom $orient HORIZONTAL $sites $step
      incr part
    }
    set start [expr {$start + int(ceil(double($right - $start) / $step)) * $step}]
  }
  set sites [expr {($stop - $start) / $step}]
  if {$sites > 0} {
    odb::dbRow_create $block ${name}_$part $site $start $bottom $orient HORIZONTAL $sites $step
  }
}

# Each lane's alignment logic and FEC output registers in the band above the
# lane, west of its delay buffer: the module two levels above the memory
# (the memory wrapper's parent), and the registers behind the lane's
# fec_data and fec_valid bits.
set band_top [expr {$die_height - $north_margin}]
dict for {index buffer} $buffers {
  set cells [with_path [module_path $buffer 2]]
  for {set bit [expr {64 * $index}]} {$bit < 64 * $index + 64} {incr bit} {
    lappend cells {*}[source_chain [[$block findBTerm "fec_data\[$bit\]"] getNet]]
  }
  lappend cells {*}[source_chain [[$block findBTerm "fec_valid\[$index\]"] getNet]]
  set lane  [dict get $lanes $index]
  set left  [expr {[to_um [[$lane getBBox] xMin]] - $channel / 2.0}]
  set right [expr {[to_um [[$buffer getBBox] xMin]] - $pin_room}]
  fence alignment_$index [list [list $left $buffer_bottom $right $band_top]] [absorb [lsort -unique $cells]]
}

# ============================================================================
# Pins
# ============================================================================

source [file join [file dirname [info script]] pins.tcl]
