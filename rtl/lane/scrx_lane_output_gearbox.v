// ============================================================================
// scrx_lane_output_gearbox.v : symbol pairing onto the clk_h output
// ============================================================================

module scrx_lane_output_gearbox (
  input  wire        clk_core,
  input  wire        clk_h,
  input  wire        rst_core_n,
  input  wire        rst_h_n,
  input  wire        scan_en,
  input  wire [1:0]  phase,
  input  wire        running,
  input  wire [31:0] llr,
  input  wire        symbol_valid,
  input  wire        symbol_frame_start,
  input  wire        pairing_odd,
  output reg  [63:0] out_data,
  output reg         out_valid,
  output reg         out_sof
);

  reg  [31:0] llr_delay1;
  reg  [31:0] llr_delay2;
  reg  [1:0]  valid_delay;
  reg  [1:0]  frame_start_delay;
  reg  [63:0] pair_data;
  reg         pair_valid;
  reg         pair_sof;
  wire        pair_load;
  wire        even_valid;
  wire        odd_valid;
  wire        pair_clk;

  // Two older symbols
  always @(posedge clk_core) begin
    llr_delay1 <= llr;
    llr_delay2 <= llr_delay1;
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      valid_delay       <= 2'd0;
      frame_start_delay <= 2'd0;
    end else begin
      valid_delay       <= {valid_delay[0], symbol_valid};
      frame_start_delay <= {frame_start_delay[0], symbol_frame_start};
    end
  end

  // The pair changes only on clk_core edges where clk_h does not rise, so
  // that zero-delay simulation and the chip both take the old value at clk_h.
  // It holds during reset, where phase is not defined.
  assign pair_load = running && (phase == 2'd0 || phase == 2'd2);

  // On a load edge the newest symbol is even. Odd pairing takes it with the
  // one before; even pairing takes the two before it.
  assign odd_valid  = valid_delay[0] & symbol_valid;
  assign even_valid = valid_delay[1] & valid_delay[0];

  scrx_clock_gate u_pair_gate (
    .clk         (clk_core),
    .enable      (pair_load),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always @(posedge pair_clk) begin
    if (pairing_odd)
      pair_data <= {llr, llr_delay1};
    else
      pair_data <= {llr_delay1, llr_delay2};
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      pair_valid <= 1'b0;
      pair_sof   <= 1'b0;
    end else if (pair_load) begin
      if (pairing_odd) begin
        pair_valid <= odd_valid;
        pair_sof   <= odd_valid & frame_start_delay[0];
      end else begin
        pair_valid <= even_valid;
        pair_sof   <= even_valid & frame_start_delay[1];
      end
    end
  end

  // Output word
  always @(posedge clk_h) begin
    out_data <= pair_data;
  end

  always @(posedge clk_h) begin
    if (!rst_h_n) begin
      out_valid <= 1'b0;
      out_sof   <= 1'b0;
    end else begin
      out_valid <= pair_valid;
      out_sof   <= pair_sof;
    end
  end

endmodule
