// ============================================================================
// cell_report_tiny.v : synthesized netlist of the tiny layout
// ============================================================================

module cell_report_tiny (
  input  wire clk,
  input  wire d,
  output wire q_n
);

  SDFHx1_ASAP7_75t_L r0 (
    .CLK (clk),
    .D   (d),
    .SE  (1'b0),
    .SI  (1'b0),
    .QN  (q_n)
  );

endmodule
