// ============================================================================
// scrx_lane_lms_update.v : decimated LMS update of the equalizer taps
// ============================================================================

module scrx_lane_lms_update #(
  parameter TAPS = 3
) (
  input  wire               clk_q,
  input  wire               rst_q_n,
  input  wire               scan_en,
  input  wire [159:0]       word,
  input  wire [4:0]         pilot_position,
  input  wire [47:0]        error_held,
  input  wire               error_held_enable,
  input  wire [3:0]         mu_shift,
  input  wire               lms_enable,
  output wire [56*TAPS-1:0] taps
);

  localparam SAMPLE_BITS = 20 * TAPS;

  reg                        word_valid;
  reg  [2:0]                 word_group;
  reg  [39:0]                tail;
  reg  [39:0]                current;
  reg  [39:0]                previous;
  wire [79:0]                candidate;
  wire [SAMPLE_BITS-1:0]     sample_next;
  reg  [7*SAMPLE_BITS-1:0]   sample_pipe;
  reg  [5*48-1:0]            error_pipe;
  reg  [4:0]                 enable_pipe;
  wire [SAMPLE_BITS-1:0]     sample_used;
  wire [47:0]                error_used;
  wire                       update;
  wire                       accumulator_clk;

  // Word position in the block. The count starts at 7, so that word 0,
  // taken on the first edge out of reset, is group 0.
  always @(posedge clk_q) begin
    if (!rst_q_n) begin
      word_valid <= 1'b0;
      word_group <= 3'd7;
    end else begin
      word_valid <= 1'b1;
      word_group <= word_group + 3'd1;
    end
  end

  // Last symbol of the previous word
  always @(posedge clk_q) begin
    tail <= word_valid ? word[159:120] : 40'd0;
  end

  // Samples of the captured symbol: the pilot where the word holds it
  always @(*) begin
    if (word_group == pilot_position[4:2]) begin
      case (pilot_position[1:0])
        2'd0: begin
          current  = word[39:0];
          previous = tail;
        end
        2'd1: begin
          current  = word[79:40];
          previous = word[39:0];
        end
        2'd2: begin
          current  = word[119:80];
          previous = word[79:40];
        end
        default: begin
          current  = word[159:120];
          previous = word[119:80];
        end
      endcase
    end else begin
      current  = word[39:0];
      previous = tail;
    end
  end

  assign candidate = {previous, current};

  genvar q;
  genvar k;
  generate
    for (q = 0; q < 2; q = q + 1) begin : input_pol
      for (k = 0; k < TAPS; k = k + 1) begin : tap
        assign sample_next[(q * TAPS + k) * 10 +: 10] = candidate[(k / 2) * 40 + q * 20 + (1 - k % 2) * 10 +: 10];
      end
    end
  endgenerate

  // Group m must update the taps on the clk_q edge where symbol 4(m+8)
  // enters the equalizer. Its samples are taken one edge after its word
  // arrives and its error three edges after, so both wait here.
  always @(posedge clk_q) begin
    sample_pipe <= {sample_pipe[6*SAMPLE_BITS-1:0], sample_next};
    error_pipe  <= {error_pipe[4*48-1:0], error_held};
  end

  always @(posedge clk_q) begin
    if (!rst_q_n)
      enable_pipe <= 5'd0;
    else
      enable_pipe <= {enable_pipe[3:0], error_held_enable};
  end

  assign sample_used = sample_pipe[6*SAMPLE_BITS +: SAMPLE_BITS];
  assign error_used  = error_pipe[4*48 +: 48];
  assign update      = enable_pipe[4] & lms_enable;

  // Accumulator clock runs for an update and through reset
  scrx_clock_gate u_accumulator_gate (
    .clk         (clk_q),
    .enable      (update | ~rst_q_n),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  // Accumulators
  genvar p;
  generate
    for (p = 0; p < 2; p = p + 1) begin : output_pol
      for (q = 0; q < 2; q = q + 1) begin : input_pol
        for (k = 0; k < TAPS; k = k + 1) begin : tap
          localparam [15:0] RESET_I = (p == q && k == 1) ? 16'd16384 : 16'd0;

          reg         [15:0] accumulator_i;
          reg         [15:0] accumulator_q;
          wire signed [11:0] error_i;
          wire signed [11:0] error_q;
          wire signed [4:0]  sample_i;
          wire signed [4:0]  sample_q;
          wire signed [17:0] product_i;
          wire signed [17:0] product_q;
          wire signed [17:0] step_i;
          wire signed [17:0] step_q;
          wire        [18:0] sum_i;
          wire        [18:0] sum_q;

          assign error_i  = error_used[24 * p +: 12];
          assign error_q  = error_used[24 * p + 12 +: 12];
          assign sample_i = sample_used[(q * TAPS + k) * 10 +: 5];
          assign sample_q = sample_used[(q * TAPS + k) * 10 + 5 +: 5];

          // Error times the conjugate sample
          assign product_i = error_i * sample_i + error_q * sample_q;
          assign product_q = error_q * sample_i - error_i * sample_q;
          assign step_i    = product_i >>> mu_shift;
          assign step_q    = product_q >>> mu_shift;
          assign sum_i     = {{3{accumulator_i[15]}}, accumulator_i} + {step_i[17], step_i};
          assign sum_q     = {{3{accumulator_q[15]}}, accumulator_q} + {step_q[17], step_q};

          always @(posedge accumulator_clk) begin
            if (!rst_q_n) begin
              accumulator_i <= RESET_I;
              accumulator_q <= 16'd0;
            end else begin
              if (sum_i[18:15] == 4'b0000 || sum_i[18:15] == 4'b1111)
                accumulator_i <= sum_i[15:0];
              else
                accumulator_i <= {sum_i[18], {15{~sum_i[18]}}};
              if (sum_q[18:15] == 4'b0000 || sum_q[18:15] == 4'b1111)
                accumulator_q <= sum_q[15:0];
              else
                accumulator_q <= {sum_q[18], {15{~sum_q[18]}}};
            end
          end

          // Tap in use is the accumulator shifted down by 9
          assign taps[((2 * p + q) * TAPS + k) * 14 +: 14] = {accumulator_q[15:9], accumulator_i[15:9]};
        end
      end
    end
  endgenerate

endmodule
