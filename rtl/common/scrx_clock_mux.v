// ============================================================================
// scrx_clock_mux.v : divided-clock bypass mux on one kit cell
// ============================================================================

module scrx_clock_mux (
  input  wire clk_divided,
  input  wire clk_bypass,
  input  wire bypass,
  input  wire bypass_n,
  output wire clk_out
);

  // The kit has no 2:1 mux, so an AND-OR cell takes the select in both
  // polarities. Its output pin is where the generated clock is defined.
  AO22x2_ASAP7_75t_L u_and_or (
    .A1 (clk_divided),
    .A2 (bypass_n),
    .B1 (clk_bypass),
    .B2 (bypass),
    .Y  (clk_out)
  );

endmodule
