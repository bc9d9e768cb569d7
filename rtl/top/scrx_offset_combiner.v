// ============================================================================
// scrx_offset_combiner.v : coarse laser-offset correction from locked lanes
// ============================================================================

module scrx_offset_combiner (
  input  wire         clk_q,
  input  wire         rst_q_n,
  input  wire [7:0]   locked,
  input  wire [127:0] freq_word,
  input  wire [3:0]   comb_shift,
  input  wire         comb_hold,
  output reg  [23:0]  fe_offset
);

  localparam signed [29:0] OFFSET_MAX = 30'sd8388607;
  localparam signed [29:0] OFFSET_MIN = -30'sd8388608;

  reg  [2:0]          block_cycle;
  reg  [2:0]          stage;
  reg                 step_apply;
  reg  [3:0]          step_shift;

  reg  signed [18:0]  sum_next;
  reg  [3:0]          count_next;
  reg  signed [18:0]  lane_sum;
  reg  [3:0]          lane_count;
  reg  [8:0]          reciprocal;
  wire signed [28:0]  product;
  reg  signed [20:0]  mean;
  wire signed [28:0]  mean_scaled;
  reg  signed [28:0]  step;
  wire signed [29:0]  offset_sum;
  integer             k;

  // ==========================================================================
  // Step timing
  // ==========================================================================

  // The locked set and COMB_CTRL are taken when block_cycle is 0, once every
  // 8 cycles from the reset, and fe_offset changes three cycles later.
  always @(posedge clk_q) begin
    if (!rst_q_n) begin
      block_cycle <= 3'd0;
      stage       <= 3'd0;
      step_apply  <= 1'b0;
      step_shift  <= 4'd0;
    end else begin
      block_cycle <= block_cycle + 3'd1;
      stage       <= {stage[1:0], block_cycle == 3'd0};
      if (block_cycle == 3'd0) begin
        step_apply <= locked != 8'd0 && !comb_hold;
        step_shift <= comb_shift;
      end
    end
  end

  // ==========================================================================
  // Sum and count of the locked lanes
  // ==========================================================================

  always @(*) begin
    sum_next   = 19'sd0;
    count_next = 4'd0;
    for (k = 0; k < 8; k = k + 1) begin
      if (locked[k]) begin
        sum_next   = sum_next + {{3{freq_word[16*k+15]}}, freq_word[16*k +: 16]};
        count_next = count_next + 4'd1;
      end
    end
  end

  always @(posedge clk_q) begin
    lane_sum   <= sum_next;
    lane_count <= count_next;
  end

  // ==========================================================================
  // Mean, round(256 / n) as the reciprocal
  // ==========================================================================

  always @(*) begin
    case (lane_count)
      4'd1:    reciprocal = 9'd256;
      4'd2:    reciprocal = 9'd128;
      4'd3:    reciprocal = 9'd85;
      4'd4:    reciprocal = 9'd64;
      4'd5:    reciprocal = 9'd51;
      4'd6:    reciprocal = 9'd43;
      4'd7:    reciprocal = 9'd37;
      4'd8:    reciprocal = 9'd32;
      default: reciprocal = 9'd0;
    endcase
  end

  assign product = lane_sum * $signed({1'b0, reciprocal});

  always @(posedge clk_q) begin
    mean <= product[28:8];
  end

  // ==========================================================================
  // Scaled step and saturating update
  // ==========================================================================

  assign mean_scaled = {mean, 8'd0};

  always @(posedge clk_q) begin
    step <= mean_scaled >>> step_shift;
  end

  assign offset_sum = $signed({{6{fe_offset[23]}}, fe_offset}) + $signed({step[28], step});

  always @(posedge clk_q) begin
    if (!rst_q_n)
      fe_offset <= 24'd0;
    else if (stage[2] && step_apply) begin
      if (offset_sum > OFFSET_MAX)
        fe_offset <= 24'h7FFFFF;
      else if (offset_sum < OFFSET_MIN)
        fe_offset <= 24'h800000;
      else
        fe_offset <= offset_sum[23:0];
    end
  end

endmodule
