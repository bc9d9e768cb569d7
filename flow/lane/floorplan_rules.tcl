# ============================================================================
# floorplan_rules.tcl : floorplan and scan targets of the lane
# ============================================================================

set rules(config)           flow/lane/config.mk

# Utilization
# The outline is sized for 58% once routed. A placed lane lies below that
# until the tree and repair are in.
set rules(utilization_min)  40.0
set rules(utilization_max)  58.0

# Pins
set rules(pin_sides) {
  fe_data*        south
  clk_core        south
  clk_h           south
  clk_q           south
  rst_*           south
  sync_phase*     south
  test_mode       south
  scan_en         south
  scan_in*        south
  scan_out*       south
  out_*           north
  pilot_req       north
  pilot_word*     north
  pilot_ack       north
  pilot_data*     north
  freq_word*      north
  lock_state*     north
  locked          north
  lock_event      north
  slip_event      north
  pilot_position* north
  pilot_index*    north
  cfg_*           north
}
set rules(pin_free_edges)   {east west}
set rules(clock_pins)       {clk_core clk_h clk_q}
set rules(clock_pin_reach)  2.0

# Layers
set rules(top_layer)        M6
set rules(supply_pin_layer) M6

# Macros
set rules(macro_count)      0

# Scan
# Every lane flop but the spares is scanned. The chains are stitched after a
# first global placement in the full pass, so a placed lane from CI has none
# yet.
set rules(unscanned)        {spare_*}
set rules(scan_stitched)    0
set rules(chain_inputs)     scan_in*
set rules(chain_count)      32
set rules(chain_max_flops)  300
