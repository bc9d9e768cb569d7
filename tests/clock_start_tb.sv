// ============================================================================
// clock_start_tb.sv : first divided clock edges after reset and shift
// ============================================================================

`timescale 1ns / 1ps

// --------------------------------------------------------------------------
// Instance paths into the design
// --------------------------------------------------------------------------

`define LANE_PORTS(k)      dut.g_lane[k].u_lane
`define LANE_DIVIDER(k)    dut.u_clock_generator.g_lane[k].u_clock_cell.u_divider
`define GENERATOR_CELL     dut.u_clock_generator.u_clock_cell_top
`define GENERATOR_DIVIDER  dut.u_clock_generator.u_clock_cell_top.u_divider
`define DIVIDER_H          divided_h
`define DIVIDER_Q          divided_q

module clock_start_tb;

  localparam real FUNCTIONAL_HALF = 0.4444;
  localparam real SHIFT_HALF      = 5.0;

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

  // ==========================================================================
  // Clock control
  // ==========================================================================

  real    half_period;
  bit     clock_running;
  longint core_edge;
  realtime core_edge_time;
  int     errors;

  initial begin
    clk_core = 1'b0;
    core_edge = 0;
    forever begin
      wait (clock_running);
      #(half_period);
      if (clock_running) begin
        clk_core = 1'b1;
        core_edge++;
        core_edge_time = $realtime;
        #(half_period);
        clk_core = 1'b0;
      end
    end
  end

  initial begin
    clk_reg = 1'b0;
    forever #5.0 clk_reg = ~clk_reg;
  end

  // ==========================================================================
  // Divided clocks: nine copies, index 8 is the generator
  // ==========================================================================

  wire [8:0] copy_h;
  wire [8:0] copy_q;

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane++) begin : g_copy
      assign copy_h[lane] = `LANE_PORTS(lane).clk_h;
      assign copy_q[lane] = `LANE_PORTS(lane).clk_q;
    end
  endgenerate
  assign copy_h[8] = `GENERATOR_CELL.clk_h;
  assign copy_q[8] = `GENERATOR_CELL.clk_q;

  // a forced divider output may rise between clk_core edges
  bit     forcing;

  // The dividers may run on through rst_n. From R + 2, where they are held,
  // the first rising edge of each divided clock must be R + 3.
  longint first_h [9];
  longint first_q [9];
  longint hold_edge;
  bit     armed;

  generate
    for (lane = 0; lane < 9; lane++) begin : g_watch
      always @(posedge copy_h[lane]) begin
        if (!forcing && ($realtime != core_edge_time || clk_core !== 1'b1)) begin
          errors++;
          $display("FAIL copy %0d: clk_h rose at %0t without a clk_core edge", lane, $realtime);
        end
        if (armed && first_h[lane] < 0 && core_edge >= hold_edge)
          first_h[lane] = core_edge;
      end
      always @(posedge copy_q[lane]) begin
        if (!forcing && ($realtime != core_edge_time || clk_core !== 1'b1)) begin
          errors++;
          $display("FAIL copy %0d: clk_q rose at %0t without a clk_core edge", lane, $realtime);
        end
        if (armed && first_q[lane] < 0 && core_edge >= hold_edge)
          first_q[lane] = core_edge;
      end
    end
  endgenerate

  // ==========================================================================
  // Divider state forcing
  // ==========================================================================

  task automatic force_dividers(input bit h, input bit q);
    force `LANE_DIVIDER(0).`DIVIDER_H = h;
    force `LANE_DIVIDER(0).`DIVIDER_Q = q;
    force `LANE_DIVIDER(1).`DIVIDER_H = h;
    force `LANE_DIVIDER(1).`DIVIDER_Q = q;
    force `LANE_DIVIDER(2).`DIVIDER_H = h;
    force `LANE_DIVIDER(2).`DIVIDER_Q = q;
    force `LANE_DIVIDER(3).`DIVIDER_H = h;
    force `LANE_DIVIDER(3).`DIVIDER_Q = q;
    force `LANE_DIVIDER(4).`DIVIDER_H = h;
    force `LANE_DIVIDER(4).`DIVIDER_Q = q;
    force `LANE_DIVIDER(5).`DIVIDER_H = h;
    force `LANE_DIVIDER(5).`DIVIDER_Q = q;
    force `LANE_DIVIDER(6).`DIVIDER_H = h;
    force `LANE_DIVIDER(6).`DIVIDER_Q = q;
    force `LANE_DIVIDER(7).`DIVIDER_H = h;
    force `LANE_DIVIDER(7).`DIVIDER_Q = q;
    force `GENERATOR_DIVIDER.`DIVIDER_H = h;
    force `GENERATOR_DIVIDER.`DIVIDER_Q = q;
  endtask

  task automatic release_dividers();
    release `LANE_DIVIDER(0).`DIVIDER_H;
    release `LANE_DIVIDER(0).`DIVIDER_Q;
    release `LANE_DIVIDER(1).`DIVIDER_H;
    release `LANE_DIVIDER(1).`DIVIDER_Q;
    release `LANE_DIVIDER(2).`DIVIDER_H;
    release `LANE_DIVIDER(2).`DIVIDER_Q;
    release `LANE_DIVIDER(3).`DIVIDER_H;
    release `LANE_DIVIDER(3).`DIVIDER_Q;
    release `LANE_DIVIDER(4).`DIVIDER_H;
    release `LANE_DIVIDER(4).`DIVIDER_Q;
    release `LANE_DIVIDER(5).`DIVIDER_H;
    release `LANE_DIVIDER(5).`DIVIDER_Q;
    release `LANE_DIVIDER(6).`DIVIDER_H;
    release `LANE_DIVIDER(6).`DIVIDER_Q;
    release `LANE_DIVIDER(7).`DIVIDER_H;
    release `LANE_DIVIDER(7).`DIVIDER_Q;
    release `GENERATOR_DIVIDER.`DIVIDER_H;
    release `GENERATOR_DIVIDER.`DIVIDER_Q;
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  function automatic void arm(longint release_edge);
    hold_edge = release_edge + 2;
    for (int i = 0; i < 9; i++) begin
      first_h[i] = -1;
      first_q[i] = -1;
    end
    armed = 1'b1;
  endfunction

  function automatic void judge(string label, longint release_edge);
    string line;
    line = "";
    for (int i = 0; i < 9; i++) begin
      if (first_h[i] != release_edge + 3 || first_q[i] != release_edge + 3) begin
        errors++;
        $display("FAIL %s copy %0d: clk_h first rose at R+%0d, clk_q at R+%0d", label, i,
                 first_h[i] - release_edge, first_q[i] - release_edge);
      end
      line = {line, $sformatf(" %0d/%0d", first_h[i] - release_edge, first_q[i] - release_edge)};
    end
    $display("%-34s first clk_h/clk_q edge from R+2, lanes 0-7 and generator:%s", label, line);
    armed = 1'b0;
  endfunction

  task automatic wait_edges(input int count);
    repeat (count)
      @(posedge clk_core);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    longint release_edge;
    errors = 0;
    armed = 1'b0;
    forcing = 1'b0;
    half_period = FUNCTIONAL_HALF;
    clock_running = 1'b1;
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
    wait_edges(8);
    #0.1;
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
    wait_edges(40);

    // rst_n asserted at each of the four divider phases
    for (int phase = 0; phase < 4; phase++) begin
      wait_edges(1 + phase);
      #0.1;
      rst_n = 1'b0;
      wait_edges(8);
      #0.1;
      rst_n = 1'b1;
      release_edge = core_edge + 1;
      arm(release_edge);
      wait_edges(12);
      judge($sformatf("rst_n at divider phase %0d", phase), release_edge);
      wait_edges(21 + phase);
    end

    // a divider upset into each state while in reset
    for (int state = 0; state < 4; state++) begin
      #0.1;
      rst_n = 1'b0;
      wait_edges(2);
      #0.1;
      forcing = 1'b1;
      force_dividers(state[1], state[0]);
      wait_edges(1);
      #0.1;
      release_dividers();
      wait_edges(1);
      #0.1;
      forcing = 1'b0;
      wait_edges(5);
      #0.1;
      rst_n = 1'b1;
      release_edge = core_edge + 1;
      arm(release_edge);
      wait_edges(12);
      judge($sformatf("rst_n from divider state h%0d q%0d", state[1], state[0]), release_edge);
      wait_edges(23);
    end

    // scan shift left with the dividers in each state
    for (int state = 0; state < 4; state++) begin
      wait_edges(1 + state);
      clock_running = 1'b0;
      #20;
      test_mode = 1'b1;
      scan_en = 1'b1;
      #20;
      half_period = SHIFT_HALF;
      clock_running = 1'b1;
      wait_edges(3);
      #1;
      force_dividers(state[1], state[0]);
      wait_edges(1);
      #1;
      release_dividers();
      wait_edges(4);
      clock_running = 1'b0;
      #20;
      scan_en = 1'b0;
      test_mode = 1'b0;
      #20;
      half_period = FUNCTIONAL_HALF;
      release_edge = core_edge + 1;
      arm(release_edge);
      clock_running = 1'b1;
      wait_edges(12);
      judge($sformatf("shift end from divider state h%0d q%0d", state[1], state[0]), release_edge);
      wait_edges(20);
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #20000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
