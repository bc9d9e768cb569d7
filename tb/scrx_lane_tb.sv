// ============================================================================
// scrx_lane_tb.sv : lane testbench of the pilot word handshake
// ============================================================================

`timescale 1ns / 1ps

module scrx_lane_tb;

  import scrx_channel_pkg::*;

  // A lane waits for the shared pilot memory behind seven other lanes, so an
  // acknowledge comes two to nine clk_q cycles after the request is seen.
  // The waits take every value in turn, so that the pair of requests on
  // entering position search also meets short waits.
  localparam int LONGEST_WAIT = 7;

  // ==========================================================================
  // Ports and design under test
  // ==========================================================================

  logic          clk_core;
  logic          clk_h;
  logic          clk_q;
  logic          rst_core_n;
  logic          rst_h_n;
  logic          rst_q_n;
  logic [1:0]    sync_phase;
  logic [159:0]  fe_data;
  wire  [63:0]   out_data;
  wire           out_valid;
  wire           out_sof;
  wire           pilot_req;
  wire  [4:0]    pilot_word;
  logic          pilot_ack;
  logic [31:0]   pilot_data;
  wire  [15:0]   freq_word;
  wire  [1:0]    lock_state;
  wire           locked;
  wire           lock_event;
  wire           slip_event;
  wire  [4:0]    pilot_position;
  wire  [7:0]    pilot_index;
  logic          test_mode;
  logic          scan_en;
  logic [31:0]   scan_in;
  wire  [31:0]   scan_out;

  scrx_lane dut (
    .clk_core       (clk_core),
    .clk_h          (clk_h),
    .clk_q          (clk_q),
    .rst_core_n     (rst_core_n),
    .rst_h_n        (rst_h_n),
    .rst_q_n        (rst_q_n),
    .sync_phase     (sync_phase),
    .fe_data        (fe_data),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .out_sof        (out_sof),
    .pilot_req      (pilot_req),
    .pilot_word     (pilot_word),
    .pilot_ack      (pilot_ack),
    .pilot_data     (pilot_data),
    .freq_word      (freq_word),
    .lock_state     (lock_state),
    .locked         (locked),
    .lock_event     (lock_event),
    .slip_event     (slip_event),
    .pilot_position (pilot_position),
    .pilot_index    (pilot_index),
    .cfg_kp_shift   (4'd4),
    .cfg_ki_shift   (5'd11),
    .cfg_mu_shift   (4'd6),
    .cfg_kf_shift   (4'd1),
    .cfg_lms_enable (1'b1),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  scrx_pilot_checker handshake (
    .clk_q       (clk_q),
    .rst_q_n     (rst_q_n),
    .pilot_req   (pilot_req),
    .pilot_word  (pilot_word),
    .pilot_ack   (pilot_ack),
    .lock_state  (lock_state),
    .pilot_index (pilot_index)
  );

  // ==========================================================================
  // Clocks: clk_h and clk_q change in the same step as clk_core
  // ==========================================================================

  real    period_ns;
  longint core_edge;
  bit     dividers_run;
  int     divider_phase;

  initial begin
    clk_core = 1'b0;
    clk_h = 1'b0;
    clk_q = 1'b0;
    core_edge = 0;
    divider_phase = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8889;
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      core_edge++;
      if (dividers_run) begin
        clk_h = (divider_phase % 2 == 0);
        clk_q = (divider_phase < 2);
        divider_phase = (divider_phase + 1) % 4;
      end
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // sync_phase is j in the clk_core cycle that starts j edges after clk_q
  always @(posedge clk_core)
    sync_phase <= dividers_run ? 2'((divider_phase + 3) % 4) : 2'd0;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string        test_name;
  longint unsigned seed;
  int           wait_count;
  int           errors;
  scrx_channel  channel;
  bit           traffic;
  longint       clk_q_count;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s", message);
  endfunction

  function automatic int next_wait();
    wait_count++;
    return (wait_count + int'(seed)) % (LONGEST_WAIT + 1);
  endfunction

  // ==========================================================================
  // Front end: one word per clk_q edge
  // ==========================================================================

  always @(posedge clk_q) begin
    logic [159:0] word;
    clk_q_count++;
    for (int j = 0; j < 4; j++)
      word[40 * j +: 40] = traffic ? channel.next_samples(0) : 40'd0;
    #0.2;
    fe_data = word;
  end

  // ==========================================================================
  // Pilot memory: one read after a random wait, acknowledge on the next edge
  // ==========================================================================

  int       wait_left;
  bit       reading;
  bit [4:0] read_word;

  always @(posedge clk_q) begin
    if (!rst_q_n) begin
      wait_left <= -1;
      reading <= 1'b0;
      pilot_ack <= 1'b0;
    end else begin
      pilot_ack <= reading;
      if (reading)
        pilot_data <= channel.sequence_words[read_word];
      reading <= 1'b0;
      if (wait_left > 0) begin
        wait_left <= wait_left - 1;
      end else if (wait_left == 0) begin
        wait_left <= -1;
        reading <= 1'b1;
        read_word <= pilot_word;
      end else if (pilot_req && !reading && !pilot_ack) begin
        wait_left <= next_wait();
      end
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Every domain leaves reset together, just after a clk_q edge, as after the
  // top's reset sequencer.
  task automatic lane_reset();
    @(posedge clk_q);
    #0.1;
    rst_core_n = 1'b0;
    rst_h_n = 1'b0;
    rst_q_n = 1'b0;
    repeat (4)
      @(posedge clk_q);
    #0.1;
    rst_core_n = 1'b1;
    rst_h_n = 1'b1;
    rst_q_n = 1'b1;
  endtask

  task automatic wait_state_value(input bit [1:0] state, input longint limit, input string what);
    longint start;
    start = clk_q_count;
    while (lock_state !== state) begin
      @(posedge clk_q);
      if (clk_q_count - start > limit) begin
        fail($sformatf("lane did not %s within %0d clk_q cycles", what, limit));
        break;
      end
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Acquire, run locked across the sequence's words, then lose lock to a
  // rotated Y polarization and acquire again, twice.
  task automatic run_pilot_fetch();
    traffic = 1'b1;
    for (int round = 0; round < 2; round++) begin
      wait_state_value(2'd2, 12000, "lock");
      repeat (600)
        @(posedge clk_q);
      channel.rotate_y = 1'b1;
      wait_state_value(2'd0, 1000, "leave the locked state");
      channel.rotate_y = 1'b0;
    end
    wait_state_value(2'd2, 12000, "lock again");
    repeat (200)
      @(posedge clk_q);
  endtask

  // A clk_q domain reset in mid-traffic, then acquisition from it.
  task automatic run_reset_mid_fetch();
    traffic = 1'b1;
    wait_state_value(2'd1, 6000, "start the sequence search");
    repeat (3)
      @(posedge clk_q);
    lane_reset();
    channel.restart();
    wait_state_value(2'd2, 12000, "lock after reset");
    repeat (300)
      @(posedge clk_q);
  endtask

  initial begin
    rst_core_n = 1'b0;
    rst_h_n = 1'b0;
    rst_q_n = 1'b0;
    dividers_run = 1'b0;
    fe_data = '0;
    pilot_data = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    errors = 0;
    traffic = 1'b0;
    clk_q_count = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "pilot_fetch";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    wait_count = 0;
    channel = new(0, seed);
    for (int w = 0; w < 32; w++)
      channel.sequence_words[w] = 32'(channel.next_random());
    channel.pilot_position = 11;
    channel.offset = 0.5 / 1125.0;
    channel.phase_noise = 0.001;
    channel.restart();
    $display("run %s, seed %0d, clk_core period %0.4f ns", test_name, seed, period_ns);

    repeat (6)
      @(posedge clk_core);
    #0.1;
    dividers_run = 1'b1;
    lane_reset();

    case (test_name)
      "pilot_fetch": run_pilot_fetch();
      "reset_mid_fetch": run_reset_mid_fetch();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    $display("handshake: %0d requests, %0d advance fetches, %0d position search entries, %0d word changes",
             handshake.requests, handshake.advance_fetches, handshake.search_entries, handshake.word_advances);
    if (handshake.requests < 8 || handshake.advance_fetches < 4 || handshake.search_entries < 2)
      fail("the run did not exercise the handshake");
    errors += handshake.errors;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    real limit_ns;
    limit_ns = 120000.0;
    void'($value$plusargs("limit_ns=%f", limit_ns));
    #(limit_ns);
    $display("BENCH FAIL watchdog at %0t", $realtime);
    $finish;
  end

endmodule
