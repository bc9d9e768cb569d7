// ============================================================================
// scrx_lane_buffer.v : frame-position delay buffer of one lane
// ============================================================================

module scrx_lane_buffer (
  input  wire        clk_h,
  input  wire        rst_h_n,
  input  wire        scan_en,
  input  wire [63:0] out_data,
  input  wire        out_valid,
  input  wire        out_sof,
  input  wire [6:0]  read_address,
  output wire [63:0] read_data,
  output reg         read_valid
);

  reg  [6:0]   position;
  wire [127:0] valid_map;
  wire [6:0]   write_address;

  // Frame position of the word from the lane
  assign write_address = out_sof ? 7'd0 : position;

  // Position and valid map read
  always @(posedge clk_h) begin
    if (!rst_h_n) begin
      position   <= 7'd0;
      read_valid <= 1'b0;
    end else begin
      position   <= write_address + 7'd1;
      read_valid <= valid_map[read_address];
    end
  end

  // Every word, valid or not, writes its bit of the valid map, so positions
  // behind a loss of lock read as invalid. A read of the address written on
  // the same edge takes the old bit, as the memory takes the old word, which
  // is the delay of 128 clk_h cycles. The map changes only at the write
  // address and in reset, so each group of 16 entries is clocked only on
  // those cycles.
  genvar group;
  generate
    for (group = 0; group < 8; group = group + 1) begin : g_map
      reg  [15:0] entries;
      wire        map_clk;

      scrx_clock_gate u_map_gate (
        .clk         (clk_h),
        .enable      (write_address[6:4] == group || !rst_h_n),
        .test_enable (scan_en),
        .gated_clk   (map_clk)
      );

      always @(posedge map_clk) begin
        if (!rst_h_n)
          entries <= 16'd0;
        else
          entries[write_address[3:0]] <= out_valid;
      end

      assign valid_map[16 * group +: 16] = entries;
    end
  endgenerate

  // Delay buffer
  scrx_delay_buffer u_buffer (
    .clk           (clk_h),
    .scan_en       (scan_en),
    .write_enable  (out_valid),
    .write_address (write_address),
    .write_data    (out_data),
    .read_enable   (1'b1),
    .read_address  (read_address),
    .read_data     (read_data)
  );

endmodule
