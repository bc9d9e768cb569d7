// ============================================================================
// scrx_lane_status.v : lock status and events on clk_q
// ============================================================================

module scrx_lane_status (
  input  wire        clk_core,
  input  wire        clk_q,
  input  wire        rst_core_n,
  input  wire        rst_q_n,
  input  wire [1:0]  phase,
  input  wire [15:0] freq_value,
  input  wire [1:0]  state,
  input  wire [4:0]  position_value,
  input  wire [7:0]  index_value,
  input  wire        lock_pulse,
  input  wire        slip_pulse,
  output reg  [15:0] freq_word,
  output reg  [1:0]  lock_state,
  output reg         locked,
  output reg         lock_event,
  output reg         slip_event,
  output reg  [4:0]  pilot_position,
  output reg  [7:0]  pilot_index
);

  reg lock_held;
  reg slip_held;

  // A clk_core pulse is held until the next clk_q edge has sampled it. The
  // hold restarts in the phase-3 cycle, whose end is that edge.
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      lock_held <= 1'b0;
      slip_held <= 1'b0;
    end else if (phase == 2'd3) begin
      lock_held <= lock_pulse;
      slip_held <= slip_pulse;
    end else begin
      lock_held <= lock_held | lock_pulse;
      slip_held <= slip_held | slip_pulse;
    end
  end

  // Status registers
  always @(posedge clk_q) begin
    if (!rst_q_n) begin
      freq_word      <= 16'd0;
      lock_state     <= 2'd0;
      locked         <= 1'b0;
      lock_event     <= 1'b0;
      slip_event     <= 1'b0;
      pilot_position <= 5'd0;
      pilot_index    <= 8'd0;
    end else begin
      freq_word      <= freq_value;
      lock_state     <= state;
      locked         <= state == 2'd2;
      lock_event     <= lock_held;
      slip_event     <= slip_held;
      pilot_position <= position_value;
      pilot_index    <= index_value;
    end
  end

endmodule
