// ============================================================================
// pilot_handshake_bind.sv : pilot handshake check in every lane
// ============================================================================

bind scrx_lane scrx_pilot_checker u_pilot_checker (
  .clk_q       (clk_q),
  .rst_q_n     (rst_q_n),
  .pilot_req   (pilot_req),
  .pilot_word  (pilot_word),
  .pilot_ack   (pilot_ack),
  .lock_state  (lock_state),
  .pilot_index (pilot_index)
);
