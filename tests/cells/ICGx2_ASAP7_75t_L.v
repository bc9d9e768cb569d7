// ============================================================================
// ICGx2_ASAP7_75t_L.v : simulation model of the kit's clock gate
// ============================================================================

module ICGx2_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latched;

  always @(*)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
