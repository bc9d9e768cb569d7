// ============================================================================
// scrx_lane_nco.v : phase accumulator, frequency word and sine lookup
// ============================================================================

module scrx_lane_nco (
  input  wire        clk_core,
  input  wire        rst_core_n,
  input  wire        scan_en,
  input  wire        issue_valid,
  input  wire        z_valid,
  input  wire [15:0] correction,
  input  wire [1:0]  pilot_step,
  input  wire [15:0] phase_step,
  input  wire        phase_step_apply,
  input  wire [15:0] freq_step,
  input  wire        freq_step_apply,
  input  wire [3:0]  kf_shift,
  output reg  [7:0]  cos_value,
  output reg  [7:0]  sin_value,
  output reg  [15:0] loop_step,
  output reg  [15:0] freq_word
);

  reg  [4:0]  update_position;
  reg  [1:0]  pilot_step_delayed;
  reg  [15:0] theta;
  wire [15:0] block_step;
  wire [15:0] freq_increment;
  wire [16:0] freq_sum;
  wire        freq_word_clk;
  wire [1:0]  quadrant;
  wire [5:0]  sin_index;
  wire [6:0]  sin_magnitude;
  wire [6:0]  cos_magnitude;
  wire        sin_negative;
  wire        cos_negative;

  // Update index within the block
  always @(posedge clk_core) begin
    if (!rst_core_n)
      update_position <= 5'd0;
    else if (issue_valid)
      update_position <= update_position + 5'd1;
  end

  // Phase steps of the next update
  assign block_step = (update_position == 5'd31 && phase_step_apply) ? phase_step : 16'd0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      pilot_step_delayed <= 2'd0;
      loop_step          <= 16'd0;
    end else begin
      pilot_step_delayed <= pilot_step;
      loop_step          <= block_step + {pilot_step_delayed, 14'd0};
    end
  end

  // Frequency word
  assign freq_increment = $signed(freq_step) >>> kf_shift;
  assign freq_sum       = {freq_word[15], freq_word} + {freq_increment[15], freq_increment};

  // The word is clocked only when a step is applied, and through reset
  scrx_clock_gate u_freq_word_gate (
    .clk         (clk_core),
    .enable      ((issue_valid && update_position == 5'd0 && freq_step_apply) | ~rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (freq_word_clk)
  );

  always @(posedge freq_word_clk) begin
    if (!rst_core_n)
      freq_word <= 16'd0;
    else if (freq_sum[16] == freq_sum[15])
      freq_word <= freq_sum[15:0];
    else
      freq_word <= {freq_sum[16], {15{~freq_sum[16]}}};
  end

  // Phase update, one three-input adder
  always @(posedge clk_core) begin
    if (!rst_core_n)
      theta <= 16'd0;
    else if (z_valid)
      theta <= theta + freq_word + correction;
  end

  // Quarter-wave lookup
  assign quadrant     = theta[15:14];
  assign sin_index    = quadrant[0] ? ~theta[13:8] : theta[13:8];
  assign sin_negative = quadrant[1];
  assign cos_negative = quadrant[1] ^ quadrant[0];

  scrx_lane_sine_table u_sin_table (
    .index     (sin_index),
    .magnitude (sin_magnitude)
  );

  scrx_lane_sine_table u_cos_table (
    .index     (~sin_index),
    .magnitude (cos_magnitude)
  );

  always @(posedge clk_core) begin
    cos_value <= cos_negative ? -{1'b0, cos_magnitude} : {1'b0, cos_magnitude};
    sin_value <= sin_negative ? -{1'b0, sin_magnitude} : {1'b0, sin_magnitude};
  end

endmodule
