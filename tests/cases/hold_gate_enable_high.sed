# ============================================================================
# hold_gate_enable_high.sed : LMS hold gate with its enable tied high
# ============================================================================

/\\u_lms_capture\.u_hold_gate\.u_icg /,/;/s/\.ENA([^)]*)/.ENA(1'b1)/
