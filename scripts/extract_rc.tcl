# ============================================================================
# extract_rc.tcl : a routed level extracted as sign-off extracts it
# ============================================================================

foreach lef $::env(RC_LEFS) {
  read_lef $lef
}
read_def $::env(RC_DEF)

# The technology LEF gives the cuts no resistance. The platform's RC
# settings give them in kohm, and sign-off's extraction sets the same values.
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts 0
foreach line [split [read $channel] "\n"] {
  if {[regexp {^set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
    incr cuts
  }
}
close $channel
if {$cuts == 0} {
  error "no cut resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RC_SPEF)
write_verilog $::env(RC_VERILOG)
