// ============================================================================
// scrx_clock_generator.v : reset sequencer and the nine clock cells
// ============================================================================

module scrx_clock_generator (
  input  wire        clk_core,
  input  wire        rst_n,
  input  wire        test_mode,
  output wire [7:0]  lane_clk_h,
  output wire [7:0]  lane_clk_q,
  output wire [7:0]  lane_rst_core_n,
  output wire [7:0]  lane_rst_h_n,
  output wire [7:0]  lane_rst_q_n,
  output wire [15:0] lane_sync_phase,
  output wire        clk_h,
  output wire        clk_q,
  output wire        rst_h_n,
  output wire        rst_q_n,
  output reg         phase_q,
  output reg         phase_h
);

  wire       start;
  wire       run_domains;
  wire [1:0] phase;

  // Sequencer
  scrx_reset_sequencer u_sequencer (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .start       (start),
    .run_domains (run_domains),
    .phase       (phase)
  );

  // Lane clock cells
  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
      scrx_clock_cell u_clock_cell (
        .clk_core    (clk_core),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .start       (start),
        .run_domains (run_domains),
        .phase       (phase),
        .clk_h       (lane_clk_h[lane]),
        .clk_q       (lane_clk_q[lane]),
        .rst_core_n  (lane_rst_core_n[lane]),
        .rst_h_n     (lane_rst_h_n[lane]),
        .rst_q_n     (lane_rst_q_n[lane]),
        .sync_phase  (lane_sync_phase[2*lane +: 2])
      );
    end
  endgenerate

  // Clock cell of the top's own divided-clock logic
  // The top has no clk_core logic behind a domain reset and no use for
  // sync_phase, so those two outputs stay open.
  scrx_clock_cell u_clock_cell_top (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .start       (start),
    .run_domains (run_domains),
    .phase       (phase),
    .clk_h       (clk_h),
    .clk_q       (clk_q),
    .rst_core_n  (),
    .rst_h_n     (rst_h_n),
    .rst_q_n     (rst_q_n),
    .sync_phase  ()
  );

  // Divided-clock phase at the boundary
  // One stage from the sequencer like sync_phase, so phase_q is high while
  // sync_phase is 0 or 1 and follows clk_q, and phase_h is high while
  // sync_phase is 0 or 2 and follows clk_h. The sequencer holds phase at 3
  // until the dividers start, which keeps both low. test_mode clears them
  // on its first edge, one edge before the sequencer's phase reaches them.
  always @(posedge clk_core) begin
    phase_q <= !test_mode && !phase[1];
    phase_h <= !test_mode && !phase[0];
  end

endmodule
