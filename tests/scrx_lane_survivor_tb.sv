// ============================================================================
// scrx_lane_survivor_tb.sv : lane bench of fetch spacing and saturation
// ============================================================================

`timescale 1ns / 1ps

module scrx_lane_survivor_tb;

  import scrx_lane_model_pkg::*;
  import scrx_channel_pkg::*;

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
  logic [3:0]    mu_shift;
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
    .cfg_mu_shift   (mu_shift),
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

  string           test_name;
  longint unsigned seed;
  int              errors;
  scrx_channel     channel;
  scrx_pilot_image image;
  scrx_lane_model  model;
  bit              traffic;
  longint          clk_q_count;
  longint          model_from;
  bit              modelled;
  int              first_wait;
  int              later_wait;
  int              request_count;
  int              words_checked;
  real             gain;
  bit              overdrive;
  int              overdriven;
  longint          largest_sum;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("BENCH FAIL %s", message);
  endfunction

  // ==========================================================================
  // Front end: one word per clk_q edge, modelled from the word that the
  // first clk_q edge after the resets captures
  // ==========================================================================

  function automatic bit [39:0] next_symbol();
    bit [39:0] samples;
    if (!traffic)
      return 40'd0;
    samples = channel.next_samples(0);
    for (int i = 0; i < 8; i++) begin
      int value;
      value = int'($floor(real'(int'($signed(samples[5 * i +: 5]))) * gain + 0.5));
      samples[5 * i +: 5] = 5'(value);
    end
    return samples;
  endfunction

  // Samples at the input limits, signed so that every product of the X
  // in-phase sum with the group's taps adds
  function automatic bit [39:0] overdrive_symbol(int group);
    bit [39:0] samples;
    longint    sum;
    sum = 0;
    for (int q = 0; q < 2; q++)
      for (int k = 0; k < 2; k++) begin
        int tap_i;
        int tap_q;
        int value_i;
        int value_q;
        tap_i = model.snapshot_i[group % 8][0][q][k] >>> 9;
        tap_q = model.snapshot_q[group % 8][0][q][k] >>> 9;
        value_i = (tap_i >= 0) ? 15 : -16;
        value_q = (tap_q >= 0) ? -16 : 15;
        samples[20 * q + 10 * (1 - k) +: 5] = 5'(value_i);
        samples[20 * q + 10 * (1 - k) + 5 +: 5] = 5'(value_q);
        sum += longint'(tap_i) * value_i - longint'(tap_q) * value_q;
      end
    if ((sum >>> 2) > 511)
      overdriven++;
    if ((sum >>> 2) > largest_sum)
      largest_sum = sum >>> 2;
    return samples;
  endfunction

  always @(posedge clk_q) begin
    logic [159:0] word;
    clk_q_count++;
    for (int j = 0; j < 4; j++)
      word[40 * j +: 40] = next_symbol();
    if (overdrive && modelled && model.state == STATE_LOCKED && (clk_q_count % 8) == 3)
      word[40 * 2 +: 40] = overdrive_symbol(int'(model.symbol / 4));
    if (clk_q_count == model_from) begin
      model.reset();
      model.mu_shift = int'(mu_shift);
      modelled = 1'b1;
    end
    if (modelled)
      for (int j = 0; j < 4; j++)
        model.process(word[40 * j +: 40]);
    #0.2;
    fe_data = word;
  end

  // ==========================================================================
  // Pilot memory: read on the clk_q edge that sees the request, after the
  // wait, and acknowledged one edge later, as the top's arbiter does for a
  // lane that finds it free. The first request after each reset waits
  // first_wait cycles, every later one later_wait.
  // ==========================================================================

  int wait_left;

  always @(posedge clk_q) begin
    if (!rst_q_n) begin
      wait_left <= -1;
      pilot_ack <= 1'b0;
      request_count <= 0;
    end else begin
      pilot_ack <= 1'b0;
      if (wait_left > 0) begin
        wait_left <= wait_left - 1;
      end else if (wait_left == 0) begin
        wait_left <= -1;
        pilot_ack <= 1'b1;
        pilot_data <= image.word[pilot_word];
      end else if (pilot_req && !pilot_ack) begin
        wait_left <= (request_count == 0) ? first_wait : later_wait;
        request_count <= request_count + 1;
      end
    end
  end

  // ==========================================================================
  // Output words against the model
  // ==========================================================================

  always @(posedge clk_h) begin
    if (rst_h_n === 1'b1 && modelled && out_valid === 1'b1) begin
      if (model.words.size() == 0) begin
        fail($sformatf("clk_q %0d: valid word %h with none from the model", clk_q_count, out_data));
      end else begin
        lane_word_t expected;
        expected = model.words.pop_front();
        if (out_data !== expected.data || out_sof !== expected.start)
          fail($sformatf("clk_q %0d: word %h sof %b, model %h sof %b (symbol %0d)", clk_q_count, out_data, out_sof,
                         expected.data, expected.start, expected.first_symbol));
        words_checked++;
      end
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Every domain is held for four clk_q cycles and leaves reset on the
  // clk_core edge before a clk_q edge, as after the top's reset sequencer.
  task automatic lane_reset();
    @(posedge clk_q);
    #0.1;
    rst_core_n = 1'b0;
    rst_h_n = 1'b0;
    rst_q_n = 1'b0;
    modelled = 1'b0;
    model_from = clk_q_count + 3;
    repeat (3)
      @(posedge clk_q);
    repeat (3)
      @(posedge clk_core);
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

  // Position search after each reset asks for words 0 and 1. The first
  // acknowledge takes every wait from 0 to 9 cycles, the shortest of which is
  // the top's free arbiter, and the second comes at once, so that the second
  // request meets the spacing counter at each of its values.
  task automatic run_fetch_waits();
    traffic = 1'b0;
    later_wait = 0;
    for (int w = 0; w < 10; w++) begin
      first_wait = w;
      lane_reset();
      repeat (30)
        @(posedge clk_q);
      if (request_count < 2)
        fail($sformatf("wait %0d: %0d pilot requests after reset, 2 expected", w, request_count));
    end
  endtask

  // The lane locks at mu_shift 3. Then the gain falls to 0.45 and a
  // complex crosstalk between the polarizations grows to 0.4 + 0.4j, so that
  // the LMS makes the X output's taps large. Symbols at the input limits
  // then drive its in-phase sum past the equalizer's positive limit, and
  // every word is held to the model.
  task automatic run_overdrive();
    traffic = 1'b1;
    mu_shift = 4'd3;
    lane_reset();
    wait_state_value(2'd2, 12000, "lock");
    for (int i = 1; i <= 40; i++) begin
      real step;
      repeat (250)
        @(posedge clk_q);
      step = real'(i) / 40.0;
      gain = 1.0 - 0.55 * step;
      channel.crosstalk_i = 0.03 + 0.4 * step;
      channel.crosstalk_q = -0.02 + 0.4 * step;
    end
    overdrive = 1'b1;
    repeat (1000)
      @(posedge clk_q);
    $display("%0d symbols overdriven, largest X in-phase sum %0d", overdriven, largest_sum);
    if (overdriven == 0)
      fail("no symbol drove the X in-phase sum past the limit");
    if (words_checked < 15000 || model.words.size() > 16)
      fail($sformatf("%0d words checked, %0d model words not delivered", words_checked, model.words.size()));
  endtask

  initial begin
    rst_core_n = 1'b0;
    rst_h_n = 1'b0;
    rst_q_n = 1'b0;
    dividers_run = 1'b0;
    fe_data = '0;
    pilot_data = '0;
    mu_shift = 4'd6;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    errors = 0;
    traffic = 1'b0;
    clk_q_count = 0;
    model_from = -1;
    modelled = 1'b0;
    first_wait = 0;
    later_wait = 0;
    words_checked = 0;
    gain = 1.0;
    overdrive = 1'b0;
    overdriven = 0;
    largest_sum = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "fetch_waits";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    channel = new(0, seed);
    image = new();
    for (int w = 0; w < 32; w++) begin
      channel.sequence_words[w] = 32'(channel.next_random());
      image.write(w, channel.sequence_words[w]);
    end
    model = new(0, 2, image);
    $display("run %s, seed %0d, clk_core period %0.4f ns", test_name, seed, period_ns);

    repeat (6)
      @(posedge clk_core);
    #0.1;
    dividers_run = 1'b1;

    case (test_name)
      "fetch_waits": run_fetch_waits();
      "overdrive": run_overdrive();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    $display("handshake: %0d requests, %0d position search entries; %0d words checked against the model",
             handshake.requests, handshake.search_entries, words_checked);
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
    limit_ns = 200000.0;
    void'($value$plusargs("limit_ns=%f", limit_ns));
    #(limit_ns);
    $display("BENCH FAIL watchdog at %0t", $realtime);
    $finish;
  end

endmodule
