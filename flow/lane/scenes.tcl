# ============================================================================
# scenes.tcl : func and shift modes at the slow and fast corners
# ============================================================================

# The flow reads one SDC for both corners, so the fast corner would see the
# slow corner's divider latency, and shift paths would not be timed at all.
# Each mode is read here once per corner with that corner's latencies, as
# sign-off reads them, and gets its own scene. The flow's own two scenes
# cannot be removed, so they are left on an empty mode that times nothing.

set ::clock_tree_built 1

set empty_sdc [file join $::env(LANE_BUILD) empty_mode.sdc]
close [open $empty_sdc w]
read_sdc -mode untimed $empty_sdc

set lane_libraries(slow) [lmap library [get_libs *_SS_*] {get_name $library}]
set lane_libraries(fast) [lmap library [get_libs *_FF_*] {get_name $library}]

# Each scene is made before its SDC is read, so that at_mean_arrival finds
# the registers' arrivals in it and names a reference pin.
foreach {mode sdc} [list func $::env(LANE_FUNC_SDC) shift $::env(LANE_SHIFT_SDC)] {
  foreach role {slow fast} {
    set_mode ${mode}_$role
    define_scene ${mode}_$role -mode ${mode}_$role -liberty $lane_libraries($role)
    set ::env(SIGNOFF_ROLE) $role
    read_sdc -mode ${mode}_$role $sdc
    set_propagated_clock [all_clocks]
  }
}
unset ::env(SIGNOFF_ROLE)

# The flow writes the SDC of the mode in use after each step.
set_scene func_slow
