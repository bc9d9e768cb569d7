// ============================================================================
// scrx_lane_block_estimator.v : fourth-power phase and frequency estimates
// ============================================================================

module scrx_lane_block_estimator (
  input  wire        clk_core,
  input  wire        rst_core_n,
  input  wire        scan_en,
  input  wire        d_valid,
  input  wire [39:0] d,
  input  wire        locked_now,
  output reg  [15:0] phase_step,
  output reg         phase_step_apply,
  output reg  [15:0] freq_step,
  output reg         freq_step_apply,
  output reg         settled
);

  reg  [4:0]  position;
  reg  [5:0]  valid_pipe;
  reg  [5:0]  first_pipe;
  reg  [5:0]  last_pipe;
  reg         unlocked_at_end;
  reg  [27:0] selected_a;
  reg  [27:0] previous_a;
  reg  [37:0] square;
  reg  [69:0] fourth;
  reg  [18:0] fourth_sum_i;
  reg  [17:0] fourth_sum_q;
  reg  [23:0] fourth_total_i;
  reg  [22:0] fourth_total_q;
  reg  [43:0] difference;
  reg  [67:0] difference_square;
  reg  [47:0] difference_clamped;
  reg  [95:0] difference_fourth;
  reg  [24:0] difference_sum_i;
  reg  [24:0] difference_sum_q;
  reg  [32:0] difference_total_i;
  reg  [32:0] difference_total_q;
  reg  [2:0]  group_block;
  reg         phase_start;
  reg         block_end;
  reg         freq_start;
  wire [27:0] selected_next;
  wire [1:0]  diagonal;
  wire [37:0] square_next;
  wire [69:0] fourth_next;
  wire [43:0] difference_next;
  wire [67:0] difference_square_next;
  wire [47:0] difference_clamped_next;
  wire [95:0] difference_fourth_next;
  wire [15:0] phase_angle;
  wire [15:0] freq_angle;
  wire        phase_done;
  wire        freq_done;
  wire        freq_small;
  wire        phase_step_clk;
  wire        freq_step_clk;

  function [11:0] saturate12;
    input [16:0] value;
    begin
      if (value[16:11] == 6'b000000 || value[16:11] == 6'b111111)
        saturate12 = value[11:0];
      else
        saturate12 = {value[16], {11{~value[16]}}};
    end
  endfunction

  // Block position and stage flags
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      position   <= 5'd0;
      valid_pipe <= 6'd0;
      first_pipe <= 6'd0;
      last_pipe  <= 6'd0;
    end else begin
      if (d_valid)
        position <= position + 5'd1;
      valid_pipe <= {valid_pipe[4:0], d_valid};
      first_pipe <= {first_pipe[4:0], d_valid && position == 5'd0};
      last_pipe  <= {last_pipe[4:0], d_valid && position == 5'd31};
    end
  end

  genvar p;
  generate
    for (p = 0; p < 2; p = p + 1) begin : polarization
      wire signed [6:0]  a_i;
      wire signed [6:0]  a_q;
      wire signed [14:0] energy;
      wire signed [6:0]  c_i;
      wire signed [6:0]  c_q;
      wire signed [6:0]  b_i;
      wire signed [6:0]  b_q;
      wire signed [13:0] s_i;
      wire signed [13:0] s_half_q;
      wire signed [8:0]  t_i;
      wire signed [9:0]  t_q;
      wire signed [17:0] v_i;
      wire signed [16:0] v_half_q;
      wire signed [14:0] p_i;
      wire signed [14:0] p_q;
      wire signed [10:0] q_i;
      wire signed [10:0] q_q;
      wire signed [20:0] q2_i;
      wire signed [19:0] q2_half_q;
      wire signed [11:0] r_i;
      wire signed [11:0] r_q;
      wire signed [23:0] w_i;
      wire signed [23:0] w_half_q;

      // a = d >>> 3, kept only for the diagonal points: the four inner points
      // and the four corners
      assign a_i         = d[20 * p + 3 +: 7];
      assign a_q         = d[20 * p + 13 +: 7];
      assign energy      = a_i * a_i + a_q * a_q;
      assign diagonal[p] = energy < 15'sd96 || energy >= 15'sd224;

      assign selected_next[14 * p +: 14] = (d_valid && diagonal[p]) ? {a_q, a_i} : 14'd0;

      // This symbol and the one before
      assign c_i = selected_a[14 * p +: 7];
      assign c_q = selected_a[14 * p + 7 +: 7];
      assign b_i = previous_a[14 * p +: 7];
      assign b_q = previous_a[14 * p + 7 +: 7];

      // s = a^2, t = s >>> 5
      assign s_i      = c_i * c_i - c_q * c_q;
      assign s_half_q = c_i * c_q;

      assign square_next[19 * p +: 19] = {s_half_q[13:4], s_i[13:5]};

      // v = t^2
      assign t_i      = square[19 * p +: 9];
      assign t_q      = square[19 * p + 9 +: 10];
      assign v_i      = t_i * t_i - t_q * t_q;
      assign v_half_q = t_i * t_q;

      assign fourth_next[35 * p +: 35] = {v_half_q, v_i};

      // p = a conj(a_prev), q = p >>> 4
      assign p_i = c_i * b_i + c_q * b_q;
      assign p_q = c_q * b_i - c_i * b_q;

      assign difference_next[22 * p +: 22] = {p_q[14:4], p_i[14:4]};

      // q^2
      assign q_i       = difference[22 * p +: 11];
      assign q_q       = difference[22 * p + 11 +: 11];
      assign q2_i      = q_i * q_i - q_q * q_q;
      assign q2_half_q = q_i * q_q;

      assign difference_square_next[34 * p +: 34] = {q2_half_q[19:3], q2_i[20:4]};

      // r = sat12(q^2 >>> 4)
      assign difference_clamped_next[24 * p +: 12]      = saturate12(difference_square[34 * p +: 17]);
      assign difference_clamped_next[24 * p + 12 +: 12] = saturate12(difference_square[34 * p + 17 +: 17]);

      // w = r^2
      assign r_i      = difference_clamped[24 * p +: 12];
      assign r_q      = difference_clamped[24 * p + 12 +: 12];
      assign w_i      = r_i * r_i - r_q * r_q;
      assign w_half_q = r_i * r_q;

      assign difference_fourth_next[48 * p +: 48] = {w_half_q, w_i};
    end
  endgenerate

  // Stage registers. A point off the diagonal, and the symbol before symbol
  // 0, enter as zero, which zeroes every term that they take part in.
  always @(posedge clk_core) begin
    selected_a         <= selected_next;
    previous_a         <= selected_a;
    square             <= square_next;
    fourth             <= fourth_next;
    difference         <= difference_next;
    difference_square  <= difference_square_next;
    difference_clamped <= difference_clamped_next;
    difference_fourth  <= difference_fourth_next;
  end

  // Sums over both polarizations. The imaginary parts are kept at half
  // scale, which the angle inputs double again.
  always @(posedge clk_core) begin
    fourth_sum_i     <= $signed(fourth[17:0]) + $signed(fourth[52:35]);
    fourth_sum_q     <= $signed(fourth[34:18]) + $signed(fourth[69:53]);
    difference_sum_i <= $signed(difference_fourth[23:0]) + $signed(difference_fourth[71:48]);
    difference_sum_q <= $signed(difference_fourth[47:24]) + $signed(difference_fourth[95:72]);
  end

  // Block sums, and for the frequency a sum over a group of eight blocks
  always @(posedge clk_core) begin
    if (valid_pipe[3]) begin
      if (first_pipe[3]) begin
        fourth_total_i <= {{5{fourth_sum_i[18]}}, fourth_sum_i};
        fourth_total_q <= {{5{fourth_sum_q[17]}}, fourth_sum_q};
      end else begin
        fourth_total_i <= fourth_total_i + {{5{fourth_sum_i[18]}}, fourth_sum_i};
        fourth_total_q <= fourth_total_q + {{5{fourth_sum_q[17]}}, fourth_sum_q};
      end
    end
    if (valid_pipe[5]) begin
      if (first_pipe[5] && group_block == 3'd0) begin
        difference_total_i <= {{8{difference_sum_i[24]}}, difference_sum_i};
        difference_total_q <= {{8{difference_sum_q[24]}}, difference_sum_q};
      end else begin
        difference_total_i <= difference_total_i + {{8{difference_sum_i[24]}}, difference_sum_i};
        difference_total_q <= difference_total_q + {{8{difference_sum_q[24]}}, difference_sum_q};
      end
    end
  end

  // A total is held for one cycle only, so its angle starts in that cycle
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      phase_start <= 1'b0;
      block_end   <= 1'b0;
      freq_start  <= 1'b0;
      group_block <= 3'd0;
    end else begin
      phase_start <= valid_pipe[3] && last_pipe[3];
      block_end   <= valid_pipe[5] && last_pipe[5];
      freq_start  <= valid_pipe[5] && last_pipe[5] && group_block == 3'd7;
      if (valid_pipe[5] && last_pipe[5])
        group_block <= group_block + 3'd1;
    end
  end

  // Settled while the group step, angle >>> 2, is within +-1023
  assign freq_small = freq_angle[15] ? (freq_angle[14:12] == 3'b111 && freq_angle[11:2] != 10'd0)
                                     : freq_angle[14:12] == 3'b000;

  scrx_lane_cordic u_phase_cordic (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .start      (phase_start),
    .x_in       ({{8{fourth_total_i[23]}}, fourth_total_i}),
    .y_in       ({{8{fourth_total_q[22]}}, fourth_total_q, 1'b0}),
    .angle      (phase_angle),
    .done       (phase_done)
  );

  scrx_lane_cordic u_freq_cordic (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .start      (freq_start),
    .x_in       ({{2{difference_total_i[32]}}, difference_total_i[32:3]}),
    .y_in       ({difference_total_q[32], difference_total_q[32:2]}),
    .angle      (freq_angle),
    .done       (freq_done)
  );

  // Steps. The fourth moment of 16QAM is negative, so half a turn is taken
  // off the phase angle before its eighth. A frequency step is applied once,
  // so its flag drops at every block end and rises only with a group result.
  // Once the phase loop tracks, a group estimate within the settled bound is
  // mostly noise, so that step is cut to a quarter to keep it from slipping
  // the loop during sequence search.
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      unlocked_at_end <= 1'b0;
      freq_step_apply <= 1'b0;
    end else begin
      if (d_valid && position == 5'd31)
        unlocked_at_end <= !locked_now;
      if (freq_done)
        freq_step_apply <= unlocked_at_end;
      else if (block_end)
        freq_step_apply <= 1'b0;
    end
  end

  // The steps are clocked only when a result is taken, and through reset
  scrx_clock_gate u_phase_step_gate (
    .clk         (clk_core),
    .enable      (phase_done | ~rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (phase_step_clk)
  );

  scrx_clock_gate u_freq_step_gate (
    .clk         (clk_core),
    .enable      (freq_done | ~rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (freq_step_clk)
  );

  always @(posedge phase_step_clk) begin
    if (!rst_core_n) begin
      phase_step       <= 16'd0;
      phase_step_apply <= 1'b0;
    end else begin
      phase_step       <= $signed(phase_angle ^ 16'h8000) >>> 3;
      phase_step_apply <= unlocked_at_end;
    end
  end

  always @(posedge freq_step_clk) begin
    if (!rst_core_n) begin
      freq_step <= 16'd0;
      settled   <= 1'b0;
    end else begin
      freq_step <= freq_small ? $signed(freq_angle) >>> 4 : $signed(freq_angle) >>> 2;
      settled   <= freq_small;
    end
  end

endmodule
