// ============================================================================
// scrx_event_counter.v : 16-bit saturating event counter with clear
// ============================================================================

module scrx_event_counter (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        increment,
  input  wire        clear,
  output reg  [15:0] count
);

  // A clear and an event in one cycle leave a count of 1.
  always @(posedge clk) begin
    if (!rst_n)
      count <= 16'd0;
    else if (clear)
      count <= {15'd0, increment};
    else if (increment && count != 16'hFFFF)
      count <= count + 16'd1;
  end

endmodule
