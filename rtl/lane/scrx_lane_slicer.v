// ============================================================================
// scrx_lane_slicer.v : 16QAM decisions and 4-bit LLRs
// ============================================================================

module scrx_lane_slicer (
  input  wire        clk_core,
  input  wire        rst_core_n,
  input  wire        d_valid,
  input  wire [39:0] d,
  output reg         slice_valid,
  output reg  [31:0] llr,
  output reg  [3:0]  decision_negative,
  output reg  [3:0]  decision_outer,
  output reg  [39:0] d_sliced
);

  wire [31:0] llr_next;
  wire [3:0]  negative;
  wire [3:0]  outer;

  function [3:0] clamp4;
    input [7:0] value;
    begin
      if (value[7:3] == 5'b00000 || value[7:3] == 5'b11111)
        clamp4 = value[3:0];
      else
        clamp4 = {value[7], {3{~value[7]}}};
    end
  endfunction

  // Per component: X I, X Q, Y I, Y Q
  genvar j;
  generate
    for (j = 0; j < 4; j = j + 1) begin : component
      wire signed [9:0]  value;
      wire        [9:0]  magnitude;
      wire signed [10:0] margin;

      assign value     = d[10 * j +: 10];
      assign magnitude = value[9] ? -value : value;
      assign margin    = 11'sd64 - $signed({1'b0, magnitude});

      assign negative[j] = value[9];
      assign outer[j]    = |magnitude[9:6];

      assign llr_next[8 * j +: 4]     = clamp4({{2{value[9]}}, value[9:4]});
      assign llr_next[8 * j + 4 +: 4] = clamp4(margin[10:3]);
    end
  endgenerate

  always @(posedge clk_core) begin
    llr               <= llr_next;
    decision_negative <= negative;
    decision_outer    <= outer;
    d_sliced          <= d;
  end

  always @(posedge clk_core) begin
    if (!rst_core_n)
      slice_valid <= 1'b0;
    else
      slice_valid <= d_valid;
  end

endmodule
