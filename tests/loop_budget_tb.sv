// ============================================================================
// loop_budget_tb.sv : phase, tap and NCO loop latencies of a lane
// ============================================================================

`timescale 1ns / 1ps

module loop_budget_tb;

  import scrx_channel_pkg::*;

  // Limits, and the pipeline built within each. The phase
  // loop's delay is part of the loop's definition, so it must match exactly.
  localparam int PHASE_LOOP_LIMIT    = 9;
  localparam int PHASE_LOOP_PIPELINE = 8;
  localparam int TAP_LOOP_LIMIT      = 10;
  localparam int TAP_LOOP_PIPELINE   = 9;
  localparam int NCO_LIMIT           = 1;

  // Constant on-time samples that keep the phase detector at exactly zero
  localparam bit [4:0] QUIET_X_I = 5'(-15);
  localparam bit [4:0] QUIET_X_Q = 5'(15);
  localparam bit [4:0] QUIET_Y_I = 5'(7);
  localparam bit [4:0] QUIET_Y_Q = 5'(8);

  // An X sample whose Q decision is inner, so the detector gives -1536
  localparam bit [4:0] IMPULSE_X_Q = 5'(7);

  // ==========================================================================
  // Two lanes, equal but for one symbol that the probe receives changed
  // ==========================================================================

  logic         clk_core;
  logic         clk_h;
  logic         clk_q;
  logic         rst_n;
  logic [1:0]   sync_phase;
  logic [159:0] fe_data [2];
  logic         pilot_ack [2];
  logic [31:0]  pilot_data [2];
  wire          pilot_req [2];
  wire  [4:0]   pilot_word [2];
  wire  [1:0]   lock_state [2];
  logic [3:0]   kp_shift;
  logic [3:0]   mu_shift;
  scrx_channel  channel;

  for (genvar i = 0; i < 2; i++) begin : g_lane
    wire [63:0] out_data;
    wire        out_valid;
    wire        out_sof;
    wire [15:0] freq_word;
    wire        locked;
    wire        lock_event;
    wire        slip_event;
    wire [4:0]  pilot_position;
    wire [7:0]  pilot_index;
    wire [31:0] scan_out;

    scrx_lane u_lane (
      .clk_core       (clk_core),
      .clk_h          (clk_h),
      .clk_q          (clk_q),
      .rst_core_n     (rst_n),
      .rst_h_n        (rst_n),
      .rst_q_n        (rst_n),
      .sync_phase     (sync_phase),
      .fe_data        (fe_data[i]),
      .out_data       (out_data),
      .out_valid      (out_valid),
      .out_sof        (out_sof),
      .pilot_req      (pilot_req[i]),
      .pilot_word     (pilot_word[i]),
      .pilot_ack      (pilot_ack[i]),
      .pilot_data     (pilot_data[i]),
      .freq_word      (freq_word),
      .lock_state     (lock_state[i]),
      .locked         (locked),
      .lock_event     (lock_event),
      .slip_event     (slip_event),
      .pilot_position (pilot_position),
      .pilot_index    (pilot_index),
      .cfg_kp_shift   (kp_shift),
      .cfg_ki_shift   (5'd11),
      .cfg_mu_shift   (mu_shift),
      .cfg_kf_shift   (4'd1),
      .cfg_lms_enable (1'b1),
      .test_mode      (1'b0),
      .scan_en        (1'b0),
      .scan_in        (32'd0),
      .scan_out       (scan_out)
    );

    // uncontended pilot memory
    logic reading;
    always @(posedge clk_q) begin
      if (!rst_n) begin
        reading <= 1'b0;
        pilot_ack[i] <= 1'b0;
      end else begin
        reading <= pilot_req[i] && !reading && !pilot_ack[i];
        pilot_ack[i] <= reading;
        if (reading)
          pilot_data[i] <= channel.sequence_words[pilot_word[i]];
      end
    end
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real    period_ns;
  longint core_edge;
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
      clk_h = (divider_phase % 2 == 0);
      clk_q = (divider_phase < 2);
      divider_phase = (divider_phase + 1) % 4;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  always @(posedge clk_core)
    sync_phase <= 2'((divider_phase + 3) % 4);

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  bit          traffic;
  bit          impulse_armed;
  bit          pilot_armed;
  longint      clk_q_count;
  int          errors;

  function automatic bit [39:0] quiet_symbol();
    bit [39:0] samples;
    samples = '0;
    samples[4:0] = QUIET_X_I;
    samples[9:5] = QUIET_X_Q;
    samples[24:20] = QUIET_Y_I;
    samples[29:25] = QUIET_Y_Q;
    return samples;
  endfunction

  always @(posedge clk_q) begin
    logic [159:0] word;
    logic [159:0] changed;
    clk_q_count++;
    for (int j = 0; j < 4; j++)
      word[40 * j +: 40] = traffic ? channel.next_samples(0) : quiet_symbol();
    changed = word;

    // Phase loop: one symbol with a moved X on-time Q sample
    if (impulse_armed) begin
      changed[9:5] = IMPULSE_X_Q;
      impulse_armed = 1'b0;
    end

    // Tap loop: the X on-time I sample of the next pilot changes sign
    if (pilot_armed)
      for (int j = 0; j < 4; j++)
        if (channel.history[(channel.symbol - 4 + j) % TX_HISTORY].pilot) begin
          changed[40 * j +: 5] = -word[40 * j +: 5];
          pilot_armed = 1'b0;
        end

    #0.2;
    fe_data[0] = word;
    fe_data[1] = changed;
  end

  // ==========================================================================
  // Latencies, from the first difference between the lanes at each point
  // ==========================================================================

  longint z_differs;
  longint correction_differs;
  longint theta_differs;
  longint word_differs;
  longint taps_differ;

  always @(posedge clk_core) begin
    if (rst_n) begin
      if (z_differs < 0 && g_lane[1].u_lane.u_derotator.z_valid
          && g_lane[1].u_lane.u_derotator.z !== g_lane[0].u_lane.u_derotator.z)
        z_differs = core_edge;
      if (correction_differs < 0 && g_lane[1].u_lane.u_nco.correction !== g_lane[0].u_lane.u_nco.correction)
        correction_differs = core_edge;
      if (theta_differs < 0 && g_lane[1].u_lane.u_nco.theta !== g_lane[0].u_lane.u_nco.theta)
        theta_differs = core_edge;
      if (taps_differ < 0 && g_lane[1].u_lane.taps !== g_lane[0].u_lane.taps)
        taps_differ = core_edge;
    end
  end

  // the edge at which the lanes capture different words
  always @(posedge clk_q)
    if (rst_n && word_differs < 0 && fe_data[1] !== fe_data[0])
      word_differs = core_edge;

  function automatic void clear_marks();
    z_differs = -1;
    correction_differs = -1;
    theta_differs = -1;
    word_differs = -1;
    taps_differ = -1;
  endfunction

  function automatic void judge(string loop, longint first, longint last, int ratio, int pipeline, bit exact,
                                int limit, string unit);
    longint cycles;
    if (first < 0 || last < 0) begin
      errors++;
      $display("BENCH FAIL %s: no difference seen (first %0d, last %0d)", loop, first, last);
      return;
    end
    cycles = (last - first + ratio - 1) / ratio;
    $display("%-32s %3d %s (pipeline %0d, limit %0d)", loop, cycles, unit, pipeline, limit);
    if (cycles > limit) begin
      errors++;
      $display("BENCH FAIL %s takes %0d %s, over its limit of %0d", loop, cycles, unit, limit);
    end
    if (cycles > pipeline || (exact && cycles != pipeline)) begin
      errors++;
      $display("BENCH FAIL %s takes %0d %s against the pipeline's %0d", loop, cycles, unit, pipeline);
    end
  endfunction

  task automatic lane_reset();
    @(posedge clk_q);
    #0.1;
    rst_n = 1'b0;
    repeat (4)
      @(posedge clk_q);
    #0.1;
    rst_n = 1'b1;
  endtask

  task automatic wait_locked(input longint limit);
    longint start;
    start = clk_q_count;
    while (lock_state[0] !== 2'd2 || lock_state[1] !== 2'd2) begin
      @(posedge clk_q);
      if (clk_q_count - start > limit) begin
        errors++;
        $display("BENCH FAIL lanes did not lock within %0d clk_q cycles", limit);
        break;
      end
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    rst_n = 1'b0;
    fe_data[0] = '0;
    fe_data[1] = '0;
    errors = 0;
    traffic = 1'b0;
    impulse_armed = 1'b0;
    pilot_armed = 1'b0;
    clk_q_count = 0;
    clear_marks();
    channel = new(0, 1);
    for (int w = 0; w < 32; w++)
      channel.sequence_words[w] = 32'(channel.next_random());
    channel.pilot_position = 11;
    channel.offset = 0.5 / 1125.0;
    channel.phase_noise = 0.001;
    channel.restart();

    // Phase loop and NCO on a quiet lane, with the full detector output
    // applied so that a single symbol moves the table index.
    kp_shift = 4'd0;
    mu_shift = 4'd6;
    lane_reset();
    repeat (40)
      @(posedge clk_q);
    clear_marks();
    impulse_armed = 1'b1;
    repeat (40)
      @(posedge clk_q);
    judge("derotator input to correction", z_differs, theta_differs, 1, PHASE_LOOP_PIPELINE, 1'b1,
          PHASE_LOOP_LIMIT, "clk_core");
    judge("NCO phase update", correction_differs, theta_differs, 1, NCO_LIMIT, 1'b1, NCO_LIMIT, "clk_core");

    // Tap loop on a locked lane. A step of 0 keeps every accumulator change
    // of the pilot's group above one step of the tap in use.
    kp_shift = 4'd4;
    mu_shift = 4'd0;
    traffic = 1'b1;
    lane_reset();
    clear_marks();
    wait_locked(12000);
    repeat (100)
      @(posedge clk_q);
    clear_marks();
    pilot_armed = 1'b1;
    repeat (80)
      @(posedge clk_q);
    judge("pilot symbol to taps in use", word_differs, taps_differ, 4, TAP_LOOP_PIPELINE, 1'b0,
          TAP_LOOP_LIMIT, "clk_q");

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #100000.0;
    $display("BENCH FAIL watchdog at %0t", $realtime);
    $finish;
  end

endmodule
