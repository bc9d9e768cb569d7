// ============================================================================
// scrx_lane_loop_filter.v : proportional-integral phase loop filter
// ============================================================================

module scrx_lane_loop_filter (
  input  wire        clk_core,
  input  wire        rst_core_n,
  input  wire        detector_valid,
  input  wire [18:0] detector_error,
  input  wire [15:0] loop_step,
  input  wire [3:0]  kp_shift,
  input  wire [4:0]  ki_shift,
  output reg  [15:0] correction,
  output reg  [16:0] integral_term
);

  reg  [31:0] integral;
  reg  [13:0] error_delayed;
  wire [32:0] integral_sum;
  wire [18:0] proportional_full;
  wire [31:0] integral_full;

  // Integrator
  assign integral_sum = {integral[31], integral} + {{14{detector_error[18]}}, detector_error};

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      integral      <= 32'd0;
      error_delayed <= 14'd0;
    end else begin
      error_delayed <= detector_error[18:5];
      if (detector_valid) begin
        if (integral_sum[32] == integral_sum[31])
          integral <= integral_sum[31:0];
        else
          integral <= {integral_sum[32], {31{~integral_sum[32]}}};
      end
    end
  end

  // Correction for the update seven symbols on
  assign proportional_full = $signed({error_delayed, 5'd0}) >>> kp_shift;
  assign integral_full     = $signed(integral) >>> ki_shift;

  always @(posedge clk_core) begin
    if (!rst_core_n)
      correction <= 16'd0;
    else
      correction <= proportional_full[15:0] + integral_full[15:0] + loop_step;
  end

  // Integral part of the same correction for the frequency report. Clamping
  // to 17 bits loses nothing, because the sum with the 16-bit frequency word
  // saturates at 16 bits.
  always @(posedge clk_core) begin
    if (!rst_core_n)
      integral_term <= 17'd0;
    else if (integral_full[31:16] == {16{integral_full[31]}})
      integral_term <= integral_full[16:0];
    else
      integral_term <= {integral_full[31], {16{~integral_full[31]}}};
  end

endmodule
