// ============================================================================
// scrx_divider.v : clk_h and clk_q divider with bypass muxes
// ============================================================================

module scrx_divider (
  input  wire clk_core,
  input  wire start,
  input  wire test_mode,
  output wire clk_h,
  output wire clk_q
);

  reg  divided_h;
  reg  divided_q;
  wire functional;

  // Divider pair, (h, q) = (0, 0) held, then (1, 1) (0, 1) (1, 0) (0, 0)
  // test_mode holds the pair as well, so that it is at (0, 0) from the first
  // shift edge on, whatever the start register still holds.
  always @(posedge clk_core) begin
    if (!start || test_mode) begin
      divided_h <= 1'b0;
      divided_q <= 1'b0;
    end else begin
      divided_h <= !divided_h;
      divided_q <= divided_h ? divided_q : !divided_q;
    end
  end

  // Bypass muxes
  assign functional = !test_mode;

  scrx_clock_mux u_mux_h (
    .clk_divided (divided_h),
    .clk_bypass  (clk_core),
    .bypass      (test_mode),
    .bypass_n    (functional),
    .clk_out     (clk_h)
  );

  scrx_clock_mux u_mux_q (
    .clk_divided (divided_q),
    .clk_bypass  (clk_core),
    .bypass      (test_mode),
    .bypass_n    (functional),
    .clk_out     (clk_q)
  );

endmodule
