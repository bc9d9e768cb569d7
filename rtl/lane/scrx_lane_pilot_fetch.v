// ============================================================================
// scrx_lane_pilot_fetch.v : pilot word prefetch from the pilot memory
// ============================================================================

module scrx_lane_pilot_fetch (
  input  wire        clk_q,
  input  wire        rst_q_n,
  input  wire        scan_en,
  input  wire [4:0]  want_word0,
  input  wire [4:0]  want_word1,
  input  wire        want_epoch,
  input  wire        pilot_ack,
  input  wire [31:0] pilot_data,
  output reg         pilot_req,
  output reg  [4:0]  pilot_word,
  output reg  [31:0] pilot_entry0,
  output reg  [31:0] pilot_entry1
);

  reg  [4:0] held_word0;
  reg  [4:0] held_word1;
  reg        held_epoch0;
  reg        held_epoch1;
  reg        held_valid0;
  reg        held_valid1;
  reg        request_entry;
  reg        request_epoch;
  reg  [2:0] request_spacing;
  wire       stale0;
  wire       stale1;
  wire       entry0_clk;
  wire       entry1_clk;

  // Entry e holds the wanted word of parity e
  assign stale0 = !held_valid0 || held_word0 != want_word0 || held_epoch0 != want_epoch;
  assign stale1 = !held_valid1 || held_word1 != want_word1 || held_epoch1 != want_epoch;

  // Requests start at least 8 clk_q cycles apart
  always @(posedge clk_q) begin
    if (!rst_q_n) begin
      pilot_req       <= 1'b0;
      pilot_word      <= 5'd0;
      request_entry   <= 1'b0;
      request_epoch   <= 1'b0;
      request_spacing <= 3'd0;
      held_word0      <= 5'd0;
      held_word1      <= 5'd0;
      held_epoch0     <= 1'b0;
      held_epoch1     <= 1'b0;
      held_valid0     <= 1'b0;
      held_valid1     <= 1'b0;
    end else begin
      if (request_spacing != 3'd0)
        request_spacing <= request_spacing - 3'd1;

      if (pilot_req) begin
        if (pilot_ack) begin
          pilot_req <= 1'b0;
          if (request_entry) begin
            held_word1  <= pilot_word;
            held_epoch1 <= request_epoch;
            held_valid1 <= 1'b1;
          end else begin
            held_word0  <= pilot_word;
            held_epoch0 <= request_epoch;
            held_valid0 <= 1'b1;
          end
        end
      end else if (request_spacing == 3'd0 && (stale0 || stale1)) begin
        pilot_req       <= 1'b1;
        pilot_word      <= stale0 ? want_word0 : want_word1;
        request_entry   <= !stale0;
        request_epoch   <= want_epoch;
        request_spacing <= 3'd7;
      end
    end
  end

  // Pilot words, each entry clocked only on the edge that fills it
  scrx_clock_gate u_entry0_gate (
    .clk         (clk_q),
    .enable      (pilot_req & pilot_ack & ~request_entry),
    .test_enable (scan_en),
    .gated_clk   (entry0_clk)
  );

  scrx_clock_gate u_entry1_gate (
    .clk         (clk_q),
    .enable      (pilot_req & pilot_ack & request_entry),
    .test_enable (scan_en),
    .gated_clk   (entry1_clk)
  );

  always @(posedge entry0_clk) begin
    pilot_entry0 <= pilot_data;
  end

  always @(posedge entry1_clk) begin
    pilot_entry1 <= pilot_data;
  end

endmodule
