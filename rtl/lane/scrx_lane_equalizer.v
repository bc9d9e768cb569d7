// ============================================================================
// scrx_lane_equalizer.v : 2x2 T/2-spaced butterfly equalizer
// ============================================================================

module scrx_lane_equalizer #(
  parameter TAPS = 3
) (
  input  wire               clk_core,
  input  wire               rst_core_n,
  input  wire               symbol_valid,
  input  wire [39:0]        symbol,
  input  wire [56*TAPS-1:0] taps,
  output reg                z_valid,
  output reg  [39:0]        z
);

  reg  [39:0]        previous;
  wire [79:0]        samples;
  wire [28*TAPS-1:0] product_i;
  wire [28*TAPS-1:0] product_q;
  reg  [28*TAPS-1:0] partial_i;
  reg  [28*TAPS-1:0] partial_q;
  reg                partial_valid;
  reg  signed [15:0] sum_xi;
  reg  signed [15:0] sum_xq;
  reg  signed [15:0] sum_yi;
  reg  signed [15:0] sum_yq;
  integer            t;

  function [9:0] saturate10;
    input [13:0] value;
    begin
      if (value[13:9] == 5'b00000 || value[13:9] == 5'b11111)
        saturate10 = value[9:0];
      else
        saturate10 = {value[13], {9{~value[13]}}};
    end
  endfunction

  // Previous symbol
  always @(posedge clk_core) begin
    previous <= symbol;
  end

  assign samples = {previous, symbol};

  // Tap products, summed over both inputs
  genvar p;
  genvar k;
  generate
    for (p = 0; p < 2; p = p + 1) begin : output_pol
      for (k = 0; k < TAPS; k = k + 1) begin : tap
        wire signed [6:0]  hx_i;
        wire signed [6:0]  hx_q;
        wire signed [6:0]  hy_i;
        wire signed [6:0]  hy_q;
        wire signed [4:0]  ux_i;
        wire signed [4:0]  ux_q;
        wire signed [4:0]  uy_i;
        wire signed [4:0]  uy_q;
        wire signed [13:0] real_part;
        wire signed [13:0] imag_part;

        assign hx_i = taps[((2 * p) * TAPS + k) * 14 +: 7];
        assign hx_q = taps[((2 * p) * TAPS + k) * 14 + 7 +: 7];
        assign hy_i = taps[((2 * p + 1) * TAPS + k) * 14 +: 7];
        assign hy_q = taps[((2 * p + 1) * TAPS + k) * 14 + 7 +: 7];

        // Tap k takes sample 2n+1-k: half, on-time, previous half, previous on-time
        assign ux_i = samples[(k / 2) * 40 + (1 - k % 2) * 10 +: 5];
        assign ux_q = samples[(k / 2) * 40 + (1 - k % 2) * 10 + 5 +: 5];
        assign uy_i = samples[(k / 2) * 40 + 20 + (1 - k % 2) * 10 +: 5];
        assign uy_q = samples[(k / 2) * 40 + 20 + (1 - k % 2) * 10 + 5 +: 5];

        assign real_part = hx_i * ux_i - hx_q * ux_q + hy_i * uy_i - hy_q * uy_q;
        assign imag_part = hx_i * ux_q + hx_q * ux_i + hy_i * uy_q + hy_q * uy_i;

        assign product_i[(p * TAPS + k) * 14 +: 14] = real_part;
        assign product_q[(p * TAPS + k) * 14 +: 14] = imag_part;
      end
    end
  endgenerate

  always @(posedge clk_core) begin
    partial_i <= product_i;
    partial_q <= product_q;
  end

  // Sum over taps
  always @(*) begin
    sum_xi = 16'sd0;
    sum_xq = 16'sd0;
    sum_yi = 16'sd0;
    sum_yq = 16'sd0;
    for (t = 0; t < TAPS; t = t + 1) begin
      sum_xi = sum_xi + {{2{partial_i[t * 14 + 13]}}, partial_i[t * 14 +: 14]};
      sum_xq = sum_xq + {{2{partial_q[t * 14 + 13]}}, partial_q[t * 14 +: 14]};
      sum_yi = sum_yi + {{2{partial_i[(TAPS + t) * 14 + 13]}}, partial_i[(TAPS + t) * 14 +: 14]};
      sum_yq = sum_yq + {{2{partial_q[(TAPS + t) * 14 + 13]}}, partial_q[(TAPS + t) * 14 +: 14]};
    end
  end

  always @(posedge clk_core) begin
    z[9:0]   <= saturate10(sum_xi[15:2]);
    z[19:10] <= saturate10(sum_xq[15:2]);
    z[29:20] <= saturate10(sum_yi[15:2]);
    z[39:30] <= saturate10(sum_yq[15:2]);
  end

  // Valid
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      partial_valid <= 1'b0;
      z_valid       <= 1'b0;
    end else begin
      partial_valid <= symbol_valid;
      z_valid       <= partial_valid;
    end
  end

endmodule
