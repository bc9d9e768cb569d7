/\\u_lms_capture\.u_hold_gate\.u_icg /,/;/s/\.ENA([^)]*)/.ENA(1'b1)/
