// ============================================================================
// scrx_output_alignment.v : lane delay buffers and FEC output registers
// ============================================================================

module scrx_output_alignment (
  input  wire         clk_h,
  input  wire         rst_h_n,
  input  wire         scan_en,

  input  wire [511:0] lane_out_data,
  input  wire [7:0]   lane_out_valid,
  input  wire [7:0]   lane_out_sof,

  output wire [511:0] fec_data,
  output wire [7:0]   fec_valid,
  output wire         fec_sof,

  output wire [7:0]   valid_status
);

  reg  [6:0]   reference;
  reg          frame_start;
  wire [511:0] read_data;
  wire [7:0]   read_valid;
  reg  [511:0] fec_data_out;
  reg  [7:0]   fec_valid_out;
  reg          fec_sof_out;

  // ==========================================================================
  // Reference position
  // ==========================================================================

  always @(posedge clk_h) begin
    if (!rst_h_n) begin
      reference   <= 7'd0;
      frame_start <= 1'b0;
    end else begin
      reference   <= reference + 7'd1;
      frame_start <= reference == 7'd0;
    end
  end

  // ==========================================================================
  // Lane buffers
  // ==========================================================================

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
      scrx_lane_buffer u_buffer (
        .clk_h        (clk_h),
        .rst_h_n      (rst_h_n),
        .scan_en      (scan_en),
        .out_data     (lane_out_data[64*lane +: 64]),
        .out_valid    (lane_out_valid[lane]),
        .out_sof      (lane_out_sof[lane]),
        .read_address (reference),
        .read_data    (read_data[64*lane +: 64]),
        .read_valid   (read_valid[lane])
      );
    end
  endgenerate

  // ==========================================================================
  // FEC output registers
  // ==========================================================================

  // fec_sof marks position 0 only in a word that holds a valid lane.
  always @(posedge clk_h) begin
    if (!rst_h_n) begin
      fec_valid_out <= 8'd0;
      fec_sof_out   <= 1'b0;
    end else begin
      fec_valid_out <= read_valid;
      fec_sof_out   <= frame_start && read_valid != 8'd0;
    end
  end

  always @(posedge clk_h) begin
    fec_data_out <= read_data;
  end

  assign fec_data     = fec_data_out;
  assign fec_valid    = fec_valid_out;
  assign fec_sof      = fec_sof_out;
  assign valid_status = fec_valid_out;

endmodule
