# ============================================================================
# floorplan_rules.tcl : floorplan and scan targets of the top
# ============================================================================

# The flow's settings as make expands them (the die follows the lane's LEF)
set rules(config)           $::env(TOP_SETTINGS)

# Utilization
# Lanes and memories fill about two thirds of the core, and the top's own
# cells a few percent more. The band catches a lost or doubled macro row.
set rules(utilization_min)  60.0
set rules(utilization_max)  75.0

# Pins
set rules(pin_sides) {
  fe_data*   south
  fe_offset* south
  phase_q    south
  fec_*      north
  phase_h    north
  clk_core   west
  clk_reg    west
  rst_*      west
  reg_*      west
  test_mode  west
  scan_en    west
  scan_in*   west
  scan_out*  west
}
set rules(pin_free_edges)   {east}
set rules(pins_under)       {fe_data* scrx_lane 160 fec_data* scrx_lane 64}

# clk_core beside the PLL keep-out, within 5 um above its halo
set rules(pin_places)       {clk_core {0 45 0.3 50}}

# Layers: signals up to M7, the M8 and M9 mesh and its pins on M9
set rules(top_layer)        M7
set rules(supply_top_layer) M9
set rules(supply_pin_layer) M9

# PLL and its halo
set rules(keepouts)         {pll {0 0 50 45}}

# Macros
# Eight lanes in one row above the 10 um south strip with channels of at
# most 12 um, the pilot memory at the top of the west column with its pins
# east, and a delay buffer above each lane with its pins west.
set rules(macro_count)      17
set rules(macro_row)        {scrx_lane 8 R0 10 12}
set rules(macro_places)     {fakeram7_256x32 {0 150 50 1000}}
set rules(macro_above)      {fakeregfile_128x64 scrx_lane}
set rules(macro_orient)     {scrx_lane R0 fakeram7_256x32 MY fakeregfile_128x64 R0}

# South strip: front-end port buffers, and each lane's divider under the
# lane's clock pins
set rules(buffers_below)    {fe_* scrx_lane}
set rules(clock_cells)      {scrx_lane clk_h scrx_lane clk_q}

# Scan
# The clock generator (dividers, sequencer, start, domain-reset and
# sync_phase registers) and the spare flops are never scanned. The top's own
# chains start at scan_in[256] and up; the lower bits pass through to the
# lanes.
set rules(unscanned)        {u_clock_generator.* spare_*}
set rules(scan_stitched)    1
set rules(chain_inputs)     [list {scan_in\[25[6-9]\]} {scan_in\[2[6-9][0-9]\]}]
set rules(chain_count)      10
set rules(chain_max_flops)  300
