// ============================================================================
// scrx_clock_cell.v : divider, start, resets and sync_phase at one entry
// ============================================================================

module scrx_clock_cell (
  input  wire       clk_core,
  input  wire       rst_n,
  input  wire       test_mode,
  input  wire       start,
  input  wire       run_domains,
  input  wire [1:0] phase,
  output wire       clk_h,
  output wire       clk_q,
  output reg        rst_core_n,
  output reg        rst_h_n,
  output reg        rst_q_n,
  output reg  [1:0] sync_phase
);

  reg start_local;

  // Start, domain resets and sync_phase, one stage from the sequencer
  // The three resets carry the same value. Each has its own register so that
  // every domain gets its own tree from beside the divider. Under test_mode
  // the resets follow rst_n, which the tester holds high for a capture cycle
  // and low to load reset values (design review, finding P7). When test_mode
  // falls, the sequencer, held in reset under test_mode, keeps run_domains
  // low until its release count ends, so every domain is reset after scan.
  always @(posedge clk_core) begin
    if (test_mode) begin
      start_local <= 1'b0;
      rst_core_n  <= rst_n;
      rst_h_n     <= rst_n;
      rst_q_n     <= rst_n;
      sync_phase  <= 2'd3;
    end else begin
      start_local <= start;
      rst_core_n  <= run_domains;
      rst_h_n     <= run_domains;
      rst_q_n     <= run_domains;
      sync_phase  <= phase;
    end
  end

  // Divider
  scrx_divider u_divider (
    .clk_core  (clk_core),
    .start     (start_local),
    .test_mode (test_mode),
    .clk_h     (clk_h),
    .clk_q     (clk_q)
  );

endmodule
