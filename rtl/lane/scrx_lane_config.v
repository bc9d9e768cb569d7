// ============================================================================
// scrx_lane_config.v : lane control fields, registered on clk_q
// ============================================================================

module scrx_lane_config (
  input  wire       clk_q,
  input  wire       rst_q_n,
  input  wire [3:0] cfg_kp_shift,
  input  wire [4:0] cfg_ki_shift,
  input  wire [3:0] cfg_mu_shift,
  input  wire [3:0] cfg_kf_shift,
  input  wire       cfg_lms_enable,
  output reg  [3:0] kp_shift,
  output reg  [4:0] ki_shift,
  output reg  [3:0] mu_shift,
  output reg  [3:0] kf_shift,
  output reg        lms_enable
);

  // Reset values are those of LANE_CTRL
  always @(posedge clk_q) begin
    if (!rst_q_n) begin
      kp_shift   <= 4'd4;
      ki_shift   <= 5'd11;
      mu_shift   <= 4'd6;
      kf_shift   <= 4'd1;
      lms_enable <= 1'b1;
    end else begin
      kp_shift   <= cfg_kp_shift;
      ki_shift   <= cfg_ki_shift;
      mu_shift   <= cfg_mu_shift;
      kf_shift   <= cfg_kf_shift;
      lms_enable <= cfg_lms_enable;
    end
  end

endmodule
