// ============================================================================
// scrx_lane_derotator.v : complex rotation of the equalized symbol
// ============================================================================

module scrx_lane_derotator (
  input  wire        clk_core,
  input  wire        rst_core_n,
  input  wire        z_valid,
  input  wire [39:0] z,
  input  wire [7:0]  cos_value,
  input  wire [7:0]  sin_value,
  output reg         d_valid,
  output reg  [39:0] d
);

  reg         [39:0] z_delayed;
  reg                z_delayed_valid;
  reg         [10:0] rotated_xi;
  reg         [10:0] rotated_xq;
  reg         [10:0] rotated_yi;
  reg         [10:0] rotated_yq;
  wire signed [17:0] product_xi;
  wire signed [17:0] product_xq;
  wire signed [17:0] product_yi;
  wire signed [17:0] product_yq;
  reg                rotated_valid;
  wire signed [9:0]  zx_i;
  wire signed [9:0]  zx_q;
  wire signed [9:0]  zy_i;
  wire signed [9:0]  zy_q;
  wire signed [7:0]  c;
  wire signed [7:0]  s;

  function [9:0] saturate10;
    input [10:0] value;
    begin
      if (value[10] == value[9])
        saturate10 = value[9:0];
      else
        saturate10 = {value[10], {9{~value[10]}}};
    end
  endfunction

  // Align with the table stage
  always @(posedge clk_core) begin
    z_delayed <= z;
  end

  assign zx_i = z_delayed[9:0];
  assign zx_q = z_delayed[19:10];
  assign zy_i = z_delayed[29:20];
  assign zy_q = z_delayed[39:30];
  assign c    = cos_value;
  assign s    = sin_value;

  // Rotate by minus theta
  assign product_xi = zx_i * c + zx_q * s;
  assign product_xq = zx_q * c - zx_i * s;
  assign product_yi = zy_i * c + zy_q * s;
  assign product_yq = zy_q * c - zy_i * s;

  always @(posedge clk_core) begin
    rotated_xi <= product_xi[17:7];
    rotated_xq <= product_xq[17:7];
    rotated_yi <= product_yi[17:7];
    rotated_yq <= product_yq[17:7];
  end

  // Saturate
  always @(posedge clk_core) begin
    d[9:0]   <= saturate10(rotated_xi);
    d[19:10] <= saturate10(rotated_xq);
    d[29:20] <= saturate10(rotated_yi);
    d[39:30] <= saturate10(rotated_yq);
  end

  // Valid
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      z_delayed_valid <= 1'b0;
      rotated_valid   <= 1'b0;
      d_valid         <= 1'b0;
    end else begin
      z_delayed_valid <= z_valid;
      rotated_valid   <= z_delayed_valid;
      d_valid         <= rotated_valid;
    end
  end

endmodule
