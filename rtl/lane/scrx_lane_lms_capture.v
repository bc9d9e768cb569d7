// ============================================================================
// scrx_lane_lms_capture.v : error capture for the tap update
// ============================================================================

module scrx_lane_lms_capture (
  input  wire        clk_core,
  input  wire        rst_core_n,
  input  wire        scan_en,
  input  wire [1:0]  phase,
  input  wire        d_valid,
  input  wire [39:0] d,
  input  wire [7:0]  cos_value,
  input  wire [7:0]  sin_value,
  input  wire [4:0]  position,
  input  wire [4:0]  pilot_position,
  input  wire        locked_now,
  input  wire [3:0]  expected,
  output reg  [47:0] error_held,
  output reg         error_held_enable
);

  reg  [15:0] rotation_delay1;
  reg  [15:0] rotation_delay2;
  reg  [43:0] error_captured;
  reg  [15:0] rotation_captured;
  reg         error_captured_enable;
  wire        group_holds_pilot;
  wire        pilot_symbol;
  wire        capture;
  wire [3:0]  reference_negative;
  wire [43:0] error_next;
  wire [47:0] error_rotated;
  wire signed [7:0] c;
  wire signed [7:0] s;
  wire        capture_clk;
  wire        hold_clk;

  // Cosine and sine of the symbol now at the slicer input
  always @(posedge clk_core) begin
    rotation_delay1 <= {sin_value, cos_value};
    rotation_delay2 <= rotation_delay1;
  end

  // One symbol per group: the pilot where the group holds it, else the first
  assign group_holds_pilot = position[4:2] == pilot_position[4:2];
  assign pilot_symbol      = group_holds_pilot && position[1:0] == pilot_position[1:0];
  assign capture           = d_valid && (group_holds_pilot ? pilot_symbol : position[1:0] == 2'd0);

  // Pilot quadrants 0 to 3 are (+,+), (-,+), (-,-) and (+,-)
  assign reference_negative[0] = expected[0] ^ expected[1];
  assign reference_negative[1] = expected[1];
  assign reference_negative[2] = expected[2] ^ expected[3];
  assign reference_negative[3] = expected[3];

  // Error against the reference point
  genvar j;
  generate
    for (j = 0; j < 4; j = j + 1) begin : component
      wire signed [9:0]  value;
      wire               outer;
      wire               negative;
      wire signed [10:0] reference;

      assign value     = d[10 * j +: 10];
      assign outer     = pilot_symbol || value > 10'sd63 || value < -10'sd63;
      assign negative  = pilot_symbol ? reference_negative[j] : value[9];
      assign reference = negative ? (outer ? -11'sd96 : -11'sd32) : (outer ? 11'sd96 : 11'sd32);

      assign error_next[11 * j +: 11] = reference - value;
    end
  endgenerate

  // Captures and the held copy are clocked only on the edges that load them
  scrx_clock_gate u_capture_gate (
    .clk         (clk_core),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  scrx_clock_gate u_hold_gate (
    .clk         (clk_core),
    .enable      (phase == 2'd1),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always @(posedge capture_clk) begin
    error_captured    <= error_next;
    rotation_captured <= rotation_delay2;
  end

  always @(posedge clk_core) begin
    if (!rst_core_n)
      error_captured_enable <= 1'b0;
    else if (capture)
      error_captured_enable <= locked_now;
  end

  // Rotate the error back to the equalizer output
  assign c = rotation_captured[7:0];
  assign s = rotation_captured[15:8];

  generate
    for (j = 0; j < 2; j = j + 1) begin : polarization
      wire signed [10:0] error_i;
      wire signed [10:0] error_q;
      wire signed [18:0] back_i;
      wire signed [18:0] back_q;

      assign error_i = error_captured[22 * j +: 11];
      assign error_q = error_captured[22 * j + 11 +: 11];
      assign back_i  = error_i * c - error_q * s;
      assign back_q  = error_q * c + error_i * s;

      assign error_rotated[24 * j +: 12]      = back_i[18:7];
      assign error_rotated[24 * j + 12 +: 12] = back_q[18:7];
    end
  endgenerate

  // The next group can overwrite a capture one cycle after its last write,
  // so it is copied on the phase-1 edge and held there for the clk_q edge.
  always @(posedge hold_clk) begin
    error_held <= error_rotated;
  end

  always @(posedge clk_core) begin
    if (!rst_core_n)
      error_held_enable <= 1'b0;
    else if (phase == 2'd1)
      error_held_enable <= error_captured_enable;
  end

endmodule
