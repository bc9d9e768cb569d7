// ============================================================================
// scrx_delay_buffer.v : 128 x 64 two-port output delay buffer
// ============================================================================

module scrx_delay_buffer (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        write_enable,
  input  wire [6:0]  write_address,
  input  wire [63:0] write_data,
  input  wire        read_enable,
  input  wire [6:0]  read_address,
  output wire [63:0] read_data
);

  wire write_clk;

  // Both ports run on one clock, and whole words are written. The write
  // port is clocked only on the cycles that write, which its enable still
  // selects.
  scrx_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  fakeregfile_128x64 u_buffer (
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
