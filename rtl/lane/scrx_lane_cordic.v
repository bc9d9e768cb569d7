// ============================================================================
// scrx_lane_cordic.v : iterative vectoring CORDIC, 16-bit angle
// ============================================================================

module scrx_lane_cordic (
  input  wire        clk_core,
  input  wire        rst_core_n,
  input  wire        scan_en,
  input  wire        start,
  input  wire [31:0] x_in,
  input  wire [31:0] y_in,
  output reg  [15:0] angle,
  output reg         done
);

  reg  signed [31:0] x;
  reg  signed [31:0] y;
  reg         [3:0]  step;
  reg                busy;
  wire signed [31:0] x_shifted;
  wire signed [31:0] y_shifted;
  reg         [15:0] step_angle;
  wire               datapath_clk;

  // Arctangent of 2^-i, 65536 to a turn
  always @(*) begin
    case (step)
      4'd0:    step_angle = 16'd8192;
      4'd1:    step_angle = 16'd4836;
      4'd2:    step_angle = 16'd2555;
      4'd3:    step_angle = 16'd1297;
      4'd4:    step_angle = 16'd651;
      4'd5:    step_angle = 16'd326;
      4'd6:    step_angle = 16'd163;
      4'd7:    step_angle = 16'd81;
      4'd8:    step_angle = 16'd41;
      4'd9:    step_angle = 16'd20;
      4'd10:   step_angle = 16'd10;
      4'd11:   step_angle = 16'd5;
      4'd12:   step_angle = 16'd3;
      default: step_angle = 16'd1;
    endcase
  end

  assign x_shifted = x >>> step;
  assign y_shifted = y >>> step;

  // Control
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      busy <= 1'b0;
      step <= 4'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        step <= 4'd0;
      end else if (busy) begin
        step <= step + 4'd1;
        if (step == 4'd13) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // The datapath is clocked only while a vector is loaded or rotated
  scrx_clock_gate u_datapath_gate (
    .clk         (clk_core),
    .enable      (start | busy),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // Left half-plane first, then 14 micro-rotations toward Y = 0
  always @(posedge datapath_clk) begin
    if (start) begin
      if (x_in[31]) begin
        x     <= -$signed(x_in);
        y     <= -$signed(y_in);
        angle <= 16'd32768;
      end else begin
        x     <= x_in;
        y     <= y_in;
        angle <= 16'd0;
      end
    end else begin
      if (!y[31]) begin
        x     <= x + y_shifted;
        y     <= y - x_shifted;
        angle <= angle + step_angle;
      end else begin
        x     <= x - y_shifted;
        y     <= y + x_shifted;
        angle <= angle - step_angle;
      end
    end
  end

endmodule
