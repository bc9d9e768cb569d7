// ============================================================================
// scrx_pilot_memory.v : pilot memory and its prefetch arbiter
// ============================================================================

module scrx_pilot_memory (
  input  wire        clk_q,
  input  wire        rst_q_n,
  input  wire        scan_en,

  input  wire [7:0]  pilot_req,
  input  wire [39:0] pilot_word,
  output reg  [7:0]  pilot_ack,
  output reg  [31:0] pilot_data,

  input  wire        register_start,
  input  wire        register_write,
  input  wire [7:0]  register_address,
  input  wire [31:0] register_wdata,
  output reg         register_done
);

  reg  [7:0]  lane_read;
  reg         register_pending;
  reg         register_served;
  wire [7:0]  eligible;
  wire [7:0]  grant;
  reg  [2:0]  grant_lane;
  wire        lane_access;
  wire        register_access;
  wire        ram_enable;
  wire        ram_write;
  wire [7:0]  ram_address;
  wire [31:0] ram_read_data;
  wire        ram_clk;
  integer     i;

  // ==========================================================================
  // Arbitration
  // ==========================================================================

  // A lane holds its request until it has seen pilot_ack, so a lane is left
  // out in the two cycles from its read to the end of its acknowledge.
  assign eligible = pilot_req & ~lane_read & ~pilot_ack;
  assign grant    = eligible & (~eligible + 8'd1);

  // Lowest lane first
  always @(*) begin
    grant_lane = 3'd0;
    for (i = 7; i >= 0; i = i - 1) begin
      if (eligible[i])
        grant_lane = i[2:0];
    end
  end

  // The register access takes the first cycle with no prefetch.
  assign lane_access     = |eligible;
  assign register_access = register_pending && !lane_access;

  always @(posedge clk_q) begin
    if (!rst_q_n)
      register_pending <= 1'b0;
    else if (register_start)
      register_pending <= 1'b1;
    else if (register_access)
      register_pending <= 1'b0;
  end

  // ==========================================================================
  // Memory
  // ==========================================================================

  assign ram_enable  = lane_access || register_access;
  assign ram_write   = register_access && register_write;
  assign ram_address = lane_access ? {grant_lane, pilot_word[5*grant_lane +: 5]} : register_address;

  // The memory is clocked only on the cycles that it is enabled, which it
  // still obeys, so its contents and outputs are as without the gate.
  scrx_clock_gate u_ram_gate (
    .clk         (clk_q),
    .enable      (ram_enable),
    .test_enable (scan_en),
    .gated_clk   (ram_clk)
  );

  scrx_pilot_ram u_ram (
    .clk        (ram_clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (register_wdata),
    .read_data  (ram_read_data)
  );

  // ==========================================================================
  // Acknowledge and data, one cycle after the read
  // ==========================================================================

  always @(posedge clk_q) begin
    if (!rst_q_n) begin
      lane_read     <= 8'd0;
      register_served <= 1'b0;
      pilot_ack     <= 8'd0;
      register_done <= 1'b0;
    end else begin
      lane_read     <= grant;
      register_served <= register_access;
      pilot_ack     <= lane_read;
      register_done <= register_served;
    end
  end

  always @(posedge clk_q) begin
    if (lane_read != 8'd0 || register_served)
      pilot_data <= ram_read_data;
  end

endmodule
