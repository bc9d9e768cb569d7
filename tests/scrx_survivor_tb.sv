// ============================================================================
// scrx_survivor_tb.sv : top bench of status held across rst_n
// ============================================================================

`timescale 1ns / 1ps

module scrx_survivor_tb;

  import scrx_top_model_pkg::*;
  import scrx_channel_pkg::*;

  // reset values with LMS off, so that the quarter-turn jumps at every pilot
  // do not turn the taps
  localparam bit [31:0] NO_LMS_CONTROL = 32'h0001_60B4;

  // Every slot of every word holds quadrant 0 in both polarizations, so a
  // lane matches its sequence at any index. Words 0 to 7 cover index 63.
  localparam bit [31:0] PILOT_WORD = 32'h0000_0000;
  localparam int        WORDS      = 8;

  // All lanes place their pilots at block position 8, so their slips fall
  // in one clk_core cycle.
  localparam int PILOT_POSITION = 8;

  // Constant on-time samples hold a lane in position search.
  localparam int QUIET_X_I = -15;
  localparam int QUIET_X_Q = 15;
  localparam int QUIET_Y_I = 7;
  localparam int QUIET_Y_Q = 8;

  // ==========================================================================
  // Ports and design under test
  // ==========================================================================

  logic           clk_core;
  logic           rst_n;
  logic           clk_reg;
  logic           rst_reg_n;
  logic [1279:0]  fe_data;
  wire  [23:0]    fe_offset;
  wire  [511:0]   fec_data;
  wire  [7:0]     fec_valid;
  wire            fec_sof;
  wire            reg_req;
  wire            reg_we;
  wire  [15:0]    reg_addr;
  wire  [31:0]    reg_wdata;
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

  scrx_reg_master master (
    .clk_reg   (clk_reg),
    .rst_reg_n (rst_reg_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real period_ns;

  initial begin
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8889;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_reg = 1'b0;
    #1.7;
    forever #5.0 clk_reg = ~clk_reg;
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string           test_name;
  longint unsigned seed;
  int              errors;
  longint          cycle;
  longint          release_edge;
  bit              running;
  bit              traffic;
  bit              jumps;
  scrx_channel     channels [8];
  event            launch;
  logic [1279:0]   pending_word;
  longint          pilot_capture;
  longint          jumps_edge;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("BENCH FAIL %s", message);
  endfunction

  // ==========================================================================
  // Front end: one word per clk_q edge, symbol 0 captured on R + 19
  // ==========================================================================

  function automatic bit [39:0] quiet_symbol();
    bit [39:0] samples;
    samples = '0;
    samples[4:0] = 5'(QUIET_X_I);
    samples[9:5] = 5'(QUIET_X_Q);
    samples[24:20] = 5'(QUIET_Y_I);
    samples[29:25] = 5'(QUIET_Y_Q);
    return samples;
  endfunction

  // A pilot is followed by a quarter-turn jump, so that every later pilot
  // of a locked lane shows one quarter turn and is counted as a slip.
  function automatic void front_end_edge();
    for (int k = 0; k < 8; k++)
      for (int j = 0; j < 4; j++) begin
        bit [39:0] samples;
        if (traffic) begin
          if (channels[k].symbol % 32 == PILOT_POSITION) begin
            if (k == 0)
              pilot_capture = cycle + 4;
            if (jumps)
              channels[k].pending_jump = 0.25;
          end
          samples = channels[k].next_samples(0);
        end else begin
          samples = quiet_symbol();
        end
        pending_word[160 * k + 40 * j +: 40] = samples;
      end
    -> launch;
  endfunction

  always @(launch) begin
    #0.2;
    fe_data = pending_word;
  end

  always @(posedge clk_core) begin
    cycle = cycle + 1;
    if (running && cycle >= release_edge + 15 && (cycle - release_edge - 3) % 4 == 0)
      front_end_edge();
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // rst_n low for length edges. The first edge that samples it low is the
  // first edge at or after target.
  task automatic core_reset(input int length, input longint target);
    while (cycle + 1 < target)
      @(posedge clk_core);
    #0.1;
    rst_n = 1'b0;
    running = 1'b0;
    repeat (length)
      @(posedge clk_core);
    #0.1;
    rst_n = 1'b1;
    release_edge = cycle + 1;
    for (int k = 0; k < 8; k++)
      channels[k].restart();
    running = 1'b1;
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic reg_write(input bit [15:0] address, input bit [31:0] data);
    bit [31:0] unused;
    bit        done;
    master.access(1'b1, address, data, 1'b1, unused, done);
    if (!done)
      fail($sformatf("write to %h not acknowledged", address));
  endtask

  task automatic reg_read(input bit [15:0] address, output bit [31:0] data);
    bit done;
    master.access(1'b0, address, 32'd0, 1'b1, data, done);
    if (!done)
      fail($sformatf("read of %h not acknowledged", address));
  endtask

  // ==========================================================================
  // Scenario steps
  // ==========================================================================

  task automatic wait_locked(input longint limit, input string what);
    longint start;
    start = cycle;
    do begin
      @(negedge clk_core);
      if (cycle - start > limit) begin
        fail($sformatf("%s: fec_valid %b, not every lane locked within %0d cycles", what, fec_valid, limit));
        break;
      end
    end while (fec_valid !== 8'hFF);
  endtask

  task automatic configure_lanes();
    for (int k = 0; k < 8; k++)
      reg_write(lane_address(k, LANE_CTRL), NO_LMS_CONTROL);
  endtask

  // Locked lanes slip at every pilot, and rst_n falls 4 clk_core edges
  // later against the pilot in each trial, so that in one of the eight the
  // lanes' status still holds a slip when the domain resets arrive. No lane
  // may count an event after the reset.
  task automatic slip_trial(input int trial, input int first, input bit cut_read);
    bit [31:0] data;
    longint    pilot_edge;
    longint    target;

    traffic = 1'b1;
    jumps = 1'b0;
    wait_locked(12000, $sformatf("trial %0d", trial));
    $display("trial %0d: every lane locked on edge %0d, R + %0d", trial, cycle, cycle - release_edge);
    configure_lanes();
    jumps = 1'b1;
    jumps_edge = cycle;
    repeat (4 * 32)
      @(posedge clk_core);

    // the lanes must show the slips
    if (trial == first)
      for (int k = 0; k < 8; k++) begin
        reg_read(lane_address(k, SLIP_CNT), data);
        if (data[15:0] == 16'd0)
          fail($sformatf("trial %0d: lane %0d counted no slip", trial, k));
      end
    repeat (2 * 32)
      @(posedge clk_core);

    // a later pilot's capture edge, then 4 edges more for each trial
    pilot_edge = pilot_capture + 2 * 32;
    target = pilot_edge + 4 * trial;

    // The last trial holds a SLIP_CNT read of lane 3 across the reset. It
    // returns the count from before the reset, at most one slip for each
    // pilot since the jumps began, or the count since the reset.
    if (cut_read) begin
      bit [31:0] cut_data;
      bit        cut_done;
      fork
        begin
          while (cycle + 20 < target)
            @(posedge clk_core);
          master.access(1'b0, lane_address(3, SLIP_CNT), 32'd0, 1'b1, cut_data, cut_done);
        end
        core_reset(8, target);
      join
      $display("trial %0d: SLIP_CNT read of lane 3 across rst_n returned %0d", trial, cut_data[15:0]);
      if (!cut_done)
        fail("SLIP_CNT read held across rst_n was not acknowledged");
      else if (cut_data[15:0] > 16'((target - jumps_edge) / 32 + 1))
        fail($sformatf("SLIP_CNT read across rst_n returned %0d, more than the pilots since the jumps began", cut_data[15:0]));
    end else begin
      core_reset(8, target);
    end
    $display("trial %0d: rst_n sampled low from edge %0d, pilot captured on %0d", trial, target, pilot_edge);
    traffic = 1'b0;
    jumps = 1'b0;

    // counts since the reset
    repeat (60)
      @(posedge clk_core);
    for (int k = 0; k < 8; k++) begin
      reg_read(lane_address(k, SLIP_CNT), data);
      if (data[15:0] !== 16'd0)
        fail($sformatf("trial %0d: lane %0d SLIP_CNT %0d after rst_n", trial, k, data[15:0]));
    end
    for (int k = 0; k < 8; k++) begin
      reg_read(lane_address(k, LOCK_CNT), data);
      if (data[15:0] !== 16'd0)
        fail($sformatf("trial %0d: lane %0d LOCK_CNT %0d after rst_n", trial, k, data[15:0]));
    end
  endtask

  task automatic run_stale_slips();
    int first;
    int count;
    if (!$value$plusargs("first=%d", first))
      first = 0;
    if (!$value$plusargs("count=%d", count))
      count = 8;
    for (int trial = first; trial < first + count && errors == 0; trial++)
      slip_trial(trial, first, trial == first + count - 1);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    fe_data = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    errors = 0;
    cycle = 0;
    release_edge = -1;
    running = 1'b0;
    traffic = 1'b0;
    jumps = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "stale_slips";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (int k = 0; k < 8; k++) begin
      channels[k] = new(k, seed);
      channels[k].offset = 0.1 / 1125.0;
      channels[k].phase_noise = 0.0005;
      channels[k].pilot_position = PILOT_POSITION;
      for (int w = 0; w < 32; w++)
        channels[k].sequence_words[w] = PILOT_WORD;
    end
    $display("run %s, seed %0d, clk_core period %0.4f ns", test_name, seed, period_ns);

    // power-up reset, then the pilot words
    repeat (5)
      @(posedge clk_reg);
    #1;
    rst_reg_n = 1'b1;
    repeat (4)
      @(posedge clk_core);
    core_reset(10, cycle + 1);
    for (int w = 0; w < WORDS; w++)
      for (int k = 0; k < 8; k++)
        reg_write(ADDRESS_PILOT + 16'(32 * k + w), PILOT_WORD);

    case (test_name)
      "stale_slips": run_stale_slips();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    real limit_ns;
    limit_ns = 200000.0;
    void'($value$plusargs("limit_ns=%f", limit_ns));
    #(limit_ns);
    $display("BENCH FAIL watchdog at %0t", $realtime);
    $finish;
  end

endmodule
