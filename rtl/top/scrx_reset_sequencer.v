// ============================================================================
// scrx_reset_sequencer.v : divider start, domain release and sync_phase
// ============================================================================

module scrx_reset_sequencer (
  input  wire       clk_core,
  input  wire       rst_n,
  input  wire       test_mode,
  output reg        start,
  output reg        run_domains,
  output reg  [1:0] phase
);

  reg       rst_sampled;
  reg       released;
  reg [3:0] hold_count;

  // rst_n sample
  always @(posedge clk_core) begin
    if (test_mode)
      rst_sampled <= 1'b0;
    else
      rst_sampled <= rst_n;
  end

  // Divider start
  // The dividers run while rst_n is low, so that every clk_h and clk_q
  // register sees its domain reset, even after power-up. Start falls only on
  // the release edge R, which holds the dividers at (0, 0) on R + 2 and
  // starts them on R + 3.
  always @(posedge clk_core) begin
    if (test_mode)
      start <= 1'b0;
    else
      start <= !rst_n || rst_sampled;
  end

  // Release count and phase
  // run_domains rises on R + 17 and falls on E + 2, with E the edge that
  // samples rst_n low, so the domain resets beside the dividers change on
  // R + 18 and E + 3.
  always @(posedge clk_core) begin
    if (test_mode)
      released <= 1'b0;
    else
      released <= rst_sampled;
  end

  always @(posedge clk_core) begin
    if (!released || test_mode) begin
      hold_count  <= 4'd0;
      run_domains <= 1'b0;
      phase       <= 2'd3;
    end else begin
      run_domains <= hold_count == 4'd15;
      phase       <= phase + 2'd1;
      if (hold_count != 4'd15)
        hold_count <= hold_count + 4'd1;
    end
  end

endmodule
