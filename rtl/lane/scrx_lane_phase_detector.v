// ============================================================================
// scrx_lane_phase_detector.v : decision-directed phase error
// ============================================================================

module scrx_lane_phase_detector (
  input  wire        clk_core,
  input  wire        rst_core_n,
  input  wire        slice_valid,
  input  wire [39:0] d_sliced,
  input  wire [3:0]  decision_negative,
  input  wire [3:0]  decision_outer,
  output reg         detector_valid,
  output wire [18:0] detector_error
);

  reg  signed [13:0] error_scaled;
  wire signed [13:0] term_x_quadrature;
  wire signed [13:0] term_x_inphase;
  wire signed [13:0] term_y_quadrature;
  wire signed [13:0] term_y_inphase;
  wire signed [13:0] error_sum;

  // Decision levels are 32 times 1 or 3, so each product is a scaled copy
  // of the other component and the common factor 32 is applied at the end.
  function [13:0] weighted;
    input [9:0] value;
    input       negative;
    input       outer;
    reg   [13:0] extended;
    reg   [13:0] scaled;
    begin
      extended = {{4{value[9]}}, value};
      scaled   = outer ? extended + {extended[12:0], 1'b0} : extended;
      weighted = negative ? -scaled : scaled;
    end
  endfunction

  assign term_x_quadrature = weighted(d_sliced[19:10], decision_negative[0], decision_outer[0]);
  assign term_x_inphase    = weighted(d_sliced[9:0],   decision_negative[1], decision_outer[1]);
  assign term_y_quadrature = weighted(d_sliced[39:30], decision_negative[2], decision_outer[2]);
  assign term_y_inphase    = weighted(d_sliced[29:20], decision_negative[3], decision_outer[3]);

  assign error_sum = term_x_quadrature - term_x_inphase + term_y_quadrature - term_y_inphase;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      detector_valid <= 1'b0;
      error_scaled   <= 14'sd0;
    end else begin
      detector_valid <= slice_valid;
      error_scaled   <= slice_valid ? error_sum : 14'sd0;
    end
  end

  assign detector_error = {error_scaled, 5'd0};

endmodule
