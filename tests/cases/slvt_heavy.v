// ============================================================================
// slvt_heavy.v : small netlist with half of its cells SLVT
// ============================================================================

// Two SLVT cells among four standard cells (50%) and one tap cell, which has
// no Liberty view and is left out of the count.
module slvt_heavy (
  input  wire a,
  input  wire b,
  output wire y
);

  wire a_n;
  wire b_n;
  wire both;

  INVx1_ASAP7_75t_SL u_invert_a (
    .A (a),
    .Y (a_n)
  );

  INVx1_ASAP7_75t_R u_invert_b (
    .A (b),
    .Y (b_n)
  );

  AND2x2_ASAP7_75t_L u_and (
    .A (a_n),
    .B (b_n),
    .Y (both)
  );

  BUFx2_ASAP7_75t_SL u_buffer (
    .A (both),
    .Y (y)
  );

  TAPCELL_ASAP7_75t_L u_tap ();

endmodule
