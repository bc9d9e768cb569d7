// ============================================================================
// reset_x_tb.sv : no unknown control output after reset
// ============================================================================

`timescale 1ns / 1ps

module reset_x_tb;

  logic           clk_core;
  logic           rst_n;
  logic           clk_reg;
  logic           rst_reg_n;
  logic [1279:0]  fe_data;
  wire  [23:0]    fe_offset;
  wire  [511:0]   fec_data;
  wire  [7:0]     fec_valid;
  wire            fec_sof;
  logic           reg_req;
  logic           reg_we;
  logic [15:0]    reg_addr;
  logic [31:0]    reg_wdata;
  wire            reg_ack;
  wire  [31:0]    reg_rdata;
  logic           test_mode;
  logic           scan_en;
  logic [265:0]   scan_in;
  wire  [265:0]   scan_out;

  scrx dut (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .clk_reg   (clk_reg),
    .rst_reg_n (rst_reg_n),
    .fe_data   (fe_data),
    .fe_offset (fe_offset),
    .fec_data  (fec_data),
    .fec_valid (fec_valid),
    .fec_sof   (fec_sof),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  longint core_edge;
  longint reg_edge;

  initial begin
    clk_core = 1'b0;
    core_edge = 0;
    forever begin
      #0.4444;
      clk_core = 1'b1;
      core_edge++;
      #0.4444;
      clk_core = 1'b0;
    end
  end

  initial begin
    clk_reg = 1'b0;
    reg_edge = 0;
    #1.3;
    forever begin
      #5.0;
      clk_reg = 1'b1;
      reg_edge++;
      #5.0;
      clk_reg = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Checks, from the edges at which each reset has acted
  // --------------------------------------------------------------------------

  // The dividers power up in an unknown state and run through reset, so the
  // divided domains stay unknown in four states until the release edge R
  // holds them at (0, 0) on R + 2. R is the first edge after rst_n rises.
  // fec_valid, fec_sof and fe_offset are reset on the divided edge R + 3,
  // and reg_ack on the first clk_reg edge of rst_reg_n.
  longint release_edge = 0;
  wire    divided_known = release_edge > 0 && core_edge >= release_edge + 4;

  longint reg_low_edge;
  int     errors;
  int     checks;

  always @(negedge clk_core) begin
    if (divided_known) begin
      checks++;
      if ($isunknown(fec_valid) || $isunknown(fec_sof)) begin
        errors++;
        if (errors < 10)
          $display("FAIL edge %0d: fec_valid %b fec_sof %b", core_edge, fec_valid, fec_sof);
      end
    end
    if (divided_known && $isunknown(fe_offset)) begin
      errors++;
      if (errors < 10)
        $display("FAIL edge %0d: fe_offset %h", core_edge, fe_offset);
    end
  end

  always @(negedge clk_reg)
    if (reg_edge > reg_low_edge && $isunknown(reg_ack)) begin
      errors++;
      if (errors < 10)
        $display("FAIL clk_reg edge %0d: reg_ack %b", reg_edge, reg_ack);
    end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    errors = 0;
    checks = 0;
    reg_low_edge = 1;
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    fe_data = '0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    repeat (5)
      @(posedge clk_reg);
    #1;
    rst_reg_n = 1'b1;
    repeat (8)
      @(posedge clk_core);
    #0.1;
    rst_n = 1'b1;
    release_edge = core_edge + 1;

    // one register read once the domains run
    repeat (30)
      @(posedge clk_core);
    @(posedge clk_reg);
    #1;
    reg_addr = 16'h0000;
    reg_req = 1'b1;
    wait (reg_ack === 1'b1);
    @(posedge clk_reg);
    #1;
    reg_req = 1'b0;
    if (reg_rdata !== 32'h5C58_0002) begin
      errors++;
      $display("FAIL ID reads %h", reg_rdata);
    end
    repeat (200)
      @(posedge clk_core);

    if (errors == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #2000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
