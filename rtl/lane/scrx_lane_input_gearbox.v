// ============================================================================
// scrx_lane_input_gearbox.v : front-end word capture and symbol issue
// ============================================================================

module scrx_lane_input_gearbox (
  input  wire         clk_core,
  input  wire         clk_q,
  input  wire         rst_core_n,
  input  wire [1:0]   sync_phase,
  input  wire [159:0] fe_data,
  output reg  [159:0] word,
  output reg  [1:0]   phase,
  output reg          running,
  output wire [39:0]  symbol
);

  reg [39:0] selected;

  // Front-end word
  always @(posedge clk_q) begin
    word <= fe_data;
  end

  // The copy of sync_phase is registered one ahead, so that it equals
  // sync_phase in the cycle where it selects a symbol.
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      phase   <= 2'd0;
      running <= 1'b0;
    end else begin
      phase   <= sync_phase + 2'd1;
      running <= 1'b1;
    end
  end

  // Symbol select
  always @(*) begin
    case (phase)
      2'd0:    selected = word[39:0];
      2'd1:    selected = word[79:40];
      2'd2:    selected = word[119:80];
      default: selected = word[159:120];
    endcase
  end

  // Samples before symbol 0 read as zero
  assign symbol = running ? selected : 40'd0;

endmodule
