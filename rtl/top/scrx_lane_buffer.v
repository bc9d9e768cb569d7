// ============================================================================
// scrx_lane_buffer.v : frame-position delay buffer of one lane
// ============================================================================

module scrx_lane_buffer (
  input  wire        clk_h,
  input  wire        rst_h_n,
  input  wire [63:0] out_data,
  input  wire        out_valid,
  input  wire        out_sof,
  input  wire [6:0]  read_address,
  output wire [63:0] read_data,
  output reg         read_valid,
  output reg         out_of_range
);

  reg  [6:0]   position;
  reg  [127:0] valid_map;
  wire [6:0]   write_address;
  wire         collision;

  // Frame position of the word from the lane
  assign write_address = out_sof ? 7'd0 : position;
  assign collision     = write_address == read_address;

  // Position, valid map and range
  // Every word, valid or not, writes its bit of the valid map, so positions
  // behind a loss of lock read as invalid. A word written on the edge that
  // reads its address is marked invalid, which keeps an out-of-range lane
  // low on fec_valid.
  always @(posedge clk_h) begin
    if (!rst_h_n) begin
      position     <= 7'd0;
      valid_map    <= 128'd0;
      read_valid   <= 1'b0;
      out_of_range <= 1'b0;
    end else begin
      position                 <= write_address + 7'd1;
      valid_map[write_address] <= out_valid && !collision;
      read_valid               <= valid_map[read_address];
      if (out_valid)
        out_of_range <= collision;
    end
  end

  // Delay buffer
  scrx_delay_buffer u_buffer (
    .clk           (clk_h),
    .write_enable  (out_valid),
    .write_address (write_address),
    .write_data    (out_data),
    .read_enable   (1'b1),
    .read_address  (read_address),
    .read_data     (read_data)
  );

endmodule
