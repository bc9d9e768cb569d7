// ============================================================================
// scrx_lane_status.v : lock status and events on clk_q
// ============================================================================

module scrx_lane_status (
  input  wire        clk_core,
  input  wire        clk_q,
  input  wire        rst_core_n,
  input  wire        rst_q_n,
  input  wire        scan_en,
  input  wire [1:0]  phase,
  input  wire [15:0] freq_value,
  input  wire [16:0] integral_term,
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

  reg         lock_seen;
  reg         slip_seen;
  reg         lock_held;
  reg         slip_held;
  reg  [1:0]  state_held;
  reg  [7:0]  index_held;
  reg  [15:0] total_held;
  wire [17:0] total_sum;
  wire        snapshot;
  wire        snapshot_clk;

  // Snapshot for clk_q, taken on the last clk_core edge before each clk_q
  // edge so that it is stable when clk_q samples it. The pilot position
  // changes only on the edge after a clk_q edge, so it is sampled directly.
  assign snapshot = phase == 2'd2;

  // Total frequency correction, word plus loop integral
  assign total_sum = {{2{freq_value[15]}}, freq_value} + {integral_term[16], integral_term};

  // Event pulses since the last snapshot
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      lock_seen <= 1'b0;
      slip_seen <= 1'b0;
    end else if (snapshot) begin
      lock_seen <= 1'b0;
      slip_seen <= 1'b0;
    end else begin
      lock_seen <= lock_seen | lock_pulse;
      slip_seen <= slip_seen | slip_pulse;
    end
  end

  scrx_clock_gate u_snapshot_gate (
    .clk         (clk_core),
    .enable      (snapshot | ~rst_core_n),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always @(posedge snapshot_clk) begin
    if (!rst_core_n) begin
      lock_held  <= 1'b0;
      slip_held  <= 1'b0;
      state_held <= 2'd0;
      index_held <= 8'd0;
      total_held <= 16'd0;
    end else begin
      lock_held  <= lock_seen | lock_pulse;
      slip_held  <= slip_seen | slip_pulse;
      state_held <= state;
      index_held <= index_value;
      if (total_sum[17:15] == 3'b000 || total_sum[17:15] == 3'b111)
        total_held <= total_sum[15:0];
      else
        total_held <= {total_sum[17], {15{~total_sum[17]}}};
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
      freq_word      <= total_held;
      lock_state     <= state_held;
      locked         <= state_held == 2'd2;
      lock_event     <= lock_held;
      slip_event     <= slip_held;
      pilot_position <= position_value;
      pilot_index    <= index_held;
    end
  end

endmodule
