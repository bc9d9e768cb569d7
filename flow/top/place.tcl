# ============================================================================
# place.tcl : port buffers and their regions before placement
# ============================================================================

# Buffers on every port. The flow strips the netlist's buffers before timing
# driven placement, so these are kept by dont_touch.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R

# Buffers join the region beside their pin: rst_n the clock generator,
# fe_offset the strip west of lane 0, and the register port and test ports
# the west column. The fe_data buffers need no region: each stands between
# its pin and the lane pin right above it.
set block     [ord::get_db_block]
set generator [$block findGroup clock_generator]
set west      [$block findGroup register_port]
set offset    [$block findGroup offset_buffers]

foreach port [$block getBTerms] {
  set iterms [[$port getNet] getITerms]
  if {[llength $iterms] != 1} continue
  set inst [[lindex $iterms 0] getInst]
  if {[[$inst getMaster] getName] ne "BUFx2_ASAP7_75t_R"} continue
  $inst setDoNotTouch 1

  if {[$port getName] eq "rst_n"} {
    $generator addInst $inst
  } elseif {[string match fe_offset* [$port getName]]} {
    $offset addInst $inst
  } elseif {[[[lindex [$port getBPins] 0] getBBox] xMin] == 0} {
    $west addInst $inst
  }
}

# test_mode and scan_en are under case analysis, which buffer_ports passes
# over. Their first buffers stand in the west column as the test control.
foreach name {test_mode scan_en} {
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets $name] \
    -buffer_name ${name}_buffer -net_name ${name}_buffered]
  set inst [$block findInst [get_full_name $buffer]]
  $inst setDoNotTouch 1
  $west addInst $inst
}

# The lanes' scan nets and the test control nets are led and buffered by
# the scan stitch after placement. Placement's own repair would buffer them
# first, and the stitch would then buffer them again.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "scrx_lane"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^scan_(in|out)\[} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}

set queue [list [[$block findBTerm test_mode] getNet] [[$block findBTerm scan_en] getNet]]
while {[llength $queue]} {
  set net   [lindex $queue 0]
  set queue [lrange $queue 1 end]
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      lappend queue [[[$iterm getInst] getFirstOutput] getNet]
    }
  }
}

foreach group [$block getGroups] {
  utl::info FLW 106 "region [$group getName]: [llength [$group getInsts]] cells with the port buffers"
}
