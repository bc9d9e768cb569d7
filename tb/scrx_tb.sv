// ============================================================================
// scrx_tb.sv : self-checking top-level testbench of the receiver
// ============================================================================

`timescale 1ns / 1ps

module scrx_tb;

  import scrx_arith_pkg::*;
  import scrx_lane_model_pkg::*;
  import scrx_top_model_pkg::*;
  import scrx_channel_pkg::*;
  import scrx_output_checker_pkg::*;
  import scrx_combiner_checker_pkg::*;

  // equalizer taps per filter
  localparam int TAPS = 2;

  // Constant on-time samples hold a lane still. The phase detector, the
  // integral and both block estimates stay at zero and no position counts,
  // so the configuration can change under it at any time.
  localparam int QUIET_X_I = -15;
  localparam int QUIET_X_Q = 15;
  localparam int QUIET_Y_I = 7;
  localparam int QUIET_Y_Q = 8;

  // lane configurations other than the reset value that still track a
  // uniform 16QAM signal: kp 5, ki 12, kf 10; kp 5, kf 2, mu 5; LMS off;
  // ki 12, mu 7
  localparam bit [31:0] TRACKING_CONTROL = 32'h010A_60C5;
  localparam bit [31:0] FAST_LMS_CONTROL = 32'h0102_50B5;
  localparam bit [31:0] NO_LMS_CONTROL   = 32'h0001_60B4;
  localparam bit [31:0] SLOW_LMS_CONTROL = 32'h0101_70C4;

  // kp 8 sets the top bit of kp_shift, and ki 13 slows the integral to keep
  // the loop damped. This narrow loop slips at the usual phase noise, so its
  // lane gets half of it.
  localparam bit [31:0] LOW_GAIN_CONTROL = 32'h0101_60D8;

  // coarse offset run
  localparam int     COARSE_SHIFT  = 8;
  localparam longint COARSE_CYCLES = 36000;

  // status ports may trail the lane model by this many symbols
  localparam longint STATUS_LAG = 64;

  // Longest request-to-acknowledge time of a pilot access: three clk_q edges
  // to see the request and one to take it, nine to be served, two to read and
  // answer, and five clk_reg edges back through the synchronizer, the reg_ack
  // register and the master's own sampling.
  localparam real PILOT_ACCESS_NS = 15 * 3.5556 + 5 * 10.0;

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

  string  test_name;
  bit     trace;
  int     errors;
  int     reported;
  longint unsigned seed;
  longint unsigned garbage_state;

  longint cycle;
  longint release_edge;
  longint low_edge;
  longint previous_release;
  bit     running;
  bit     in_reset;
  int     epoch;
  int     resets;

  scrx_pilot_image      image;
  scrx_lane_model       models [8];
  scrx_channel          channels [8];
  scrx_output_checker   outputs;
  scrx_combiner_checker combiner;

  bit        traffic [8];
  bit        align_sequence [8];
  int        sequence_lead [8];
  int        frame_block_phase;
  bit        garbage_window;
  longint    fe_correction;
  bit [31:0] lane_control [8];
  bit [31:0] comb_control;

  // front-end launch
  event           launch;
  logic [1279:0]  pending_word;
  logic [1279:0]  garbage_word;

  // histories seen at the ports
  bit [7:0] valid_history [1024];
  longint   offset_history [256];
  longint   last_clk_h;
  longint   last_clk_q;

  // counter clear windows
  longint lock_clear_first [8];
  longint lock_clear_last [8];
  longint slip_clear_first [8];
  longint slip_clear_last [8];

  // pilot feeder
  bit     feeder_enabled;
  bit     feeder_busy;
  int     feeder_limit [8];
  int     written_words [8];

  // throughput window
  bit     window_open;
  longint window_first;
  longint window_last;

  function automatic void fail(string message);
    errors++;
    if (reported < 40)
      $display("BENCH FAIL %s", message);
    reported++;
  endfunction

  function automatic longint unsigned next_garbage();
    garbage_state ^= garbage_state << 13;
    garbage_state ^= garbage_state >> 7;
    garbage_state ^= garbage_state << 17;
    return garbage_state;
  endfunction

  // ==========================================================================
  // Front end: one word per clk_q edge, symbol 0 captured at R + 19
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

  // The transmitter restarts its pilot sequence when the lane begins to
  // search, a few pilots ahead of the lane, so that frame starts fall on the
  // same block phase in every lane.
  function automatic void align_channel(int k);
    longint block;
    int     index;
    block = models[k].symbol / 32;
    index = int'((block + frame_block_phase) % 8);
    if (index == 0)
      index = 8;
    if (sequence_lead[k] > 0)
      index = sequence_lead[k];
    channels[k].first_index = int'(((index - block) % 256 + 256) % 256);
  endfunction

  // Words launched before R + 15 are discarded by the lanes, so they carry
  // garbage.
  function automatic void front_end_edge(longint edge_index);
    for (int i = 0; i < 40; i++)
      garbage_word[32 * i +: 32] = 32'(next_garbage());
    pending_word = garbage_word;
    if (edge_index >= 3)
      for (int k = 0; k < 8; k++)
        for (int j = 0; j < 4; j++) begin
          bit [39:0] samples;
          int        state_before;
          int        slips_before;
          samples = channels[k].next_samples(int'(fe_correction));
          if (!traffic[k])
            samples = quiet_symbol();
          state_before = models[k].state;
          slips_before = models[k].slip_events;
          models[k].process(samples);

          // A slip is seen only at the next pilot and corrected 8 symbols
          // later, so the block on either side of that pilot is not held to
          // the transmitter.
          if (models[k].slip_events != slips_before)
            outputs.exclude(k, models[k].symbol - 33, models[k].symbol + 31);
          if (align_sequence[k] && state_before == STATE_POSITION && models[k].state == STATE_SEQUENCE)
            align_channel(k);
          if (trace && models[k].state != state_before)
            $display("trace: lane %0d symbol %0d state %0d -> %0d position %0d index %0d frequency %0d",
                     k, models[k].symbol, state_before, models[k].state, models[k].position, models[k].index,
                     models[k].frequency);
          pending_word[160 * k + 40 * j +: 40] = samples;
        end
    -> launch;
  endfunction

  always @(launch) begin
    if (garbage_window) begin
      #0.05;
      fe_data = garbage_word;
      #1.45;
    end else begin
      #0.2;
    end
    fe_data = pending_word;
  end

  always @(posedge clk_core) begin
    cycle = cycle + 1;
    if (running && cycle >= release_edge + 3 && (cycle - release_edge - 3) % 4 == 0)
      front_end_edge((cycle - release_edge - 3) / 4);
  end

  // ==========================================================================
  // Output sampling, half a clk_core cycle after each edge
  // ==========================================================================

  logic [511:0] held_data;
  logic [7:0]   held_valid;
  logic         held_sof;
  logic [23:0]  held_offset;

  // first edge at or after an edge, on the divided clocks of the last epoch
  function automatic longint divided_edge(longint from, int ratio);
    longint phase;
    phase = ((from - previous_release - 3) % ratio + ratio) % ratio;
    return (phase == 0) ? from : from + ratio - phase;
  endfunction

  always @(negedge clk_core) begin
    if (in_reset && previous_release >= 0 && (!running || cycle < release_edge + 3)) begin
      if (cycle >= divided_edge(low_edge + 4, 2) && (fec_valid !== 8'd0 || fec_sof !== 1'b0))
        fail($sformatf("edge E+%0d: fec_valid %b fec_sof %b during rst_n", cycle - low_edge, fec_valid, fec_sof));
      if (cycle >= divided_edge(low_edge + 4, 4) && fe_offset !== 24'd0)
        fail($sformatf("edge E+%0d: fe_offset %h during rst_n", cycle - low_edge, fe_offset));
    end
    if (running && cycle >= release_edge + 3)
      sample_ports(cycle - release_edge - 3);
  end

  task automatic sample_ports(longint phase_edge);
    // clk_h domain
    if (phase_edge % 2 == 0) begin
      longint clk_h_index;
      clk_h_index = phase_edge / 2;
      if ($isunknown(fec_valid) || $isunknown(fec_sof))
        fail($sformatf("clk_h %0d: fec_valid %b fec_sof %b unknown", clk_h_index, fec_valid, fec_sof));
      else
        outputs.sample(clk_h_index, fec_valid, fec_data, fec_sof,
                       window_open && clk_h_index >= window_first && clk_h_index < window_last);
      valid_history[clk_h_index % 1024] = fec_valid;
      last_clk_h = clk_h_index;
      held_data = fec_data;
      held_valid = fec_valid;
      held_sof = fec_sof;
    end else if (fec_valid !== held_valid || fec_sof !== held_sof || fec_data !== held_data) begin
      fail($sformatf("edge R+%0d: FEC port changed between clk_h edges", phase_edge + 3));
    end

    // clk_q domain
    if (phase_edge % 4 == 0) begin
      longint clk_q_index;
      clk_q_index = phase_edge / 4;
      if ($isunknown(fe_offset))
        fail($sformatf("clk_q %0d: fe_offset unknown", clk_q_index));
      combiner.sample(clk_q_index, 4 * clk_q_index - 16, longint'($signed(fe_offset)));
      offset_history[clk_q_index % 256] = longint'($signed(fe_offset));
      last_clk_q = clk_q_index;
      fe_correction = longint'($signed(fe_offset));
      held_offset = fe_offset;
    end else if (fe_offset !== held_offset) begin
      fail($sformatf("edge R+%0d: fe_offset changed between clk_q edges", phase_edge + 3));
    end
  endtask

  // ==========================================================================
  // Resets and epochs
  // ==========================================================================

  // rst_n is held low for length edges. The divided clocks keep their phase
  // until R + 2 and restart on R + 3. The first clk_h edge after the domain
  // resets arrive is E + 4 for a phase of 0 and E + 3 for a phase of 1, and a
  // phase of -1 takes the next clk_core edge.
  task automatic core_reset(input int length, input int phase = -1);
    @(posedge clk_core);
    while (phase >= 0 && epoch > 0 && (cycle + 1 - release_edge - 3) % 2 != phase)
      @(posedge clk_core);
    #0.1;
    resets++;
    rst_n = 1'b0;
    low_edge = cycle + 1;
    previous_release = (epoch > 0) ? release_edge : -1;
    in_reset = 1'b1;
    running = 1'b0;
    outputs.hold_through_reset();
    repeat (length)
      @(posedge clk_core);
    #0.1;
    rst_n = 1'b1;
    release_edge = cycle + 1;
    start_epoch();
    running = 1'b1;
  endtask

  function automatic void start_epoch();
    epoch++;
    for (int k = 0; k < 8; k++) begin
      models[k].reset();
      channels[k].restart();
      traffic[k] = 1'b0;
      lane_control[k] = LANE_CTRL_RESET;
      lock_clear_first[k] = -1;
      lock_clear_last[k] = -1;
      slip_clear_first[k] = -1;
      slip_clear_last[k] = -1;
    end
    comb_control = COMB_CTRL_RESET;
    outputs.restart();
    combiner.restart();
    combiner.set_config(int'(COMB_CTRL_RESET[3:0]), COMB_CTRL_RESET[8]);
    fe_correction = 0;
    for (int i = 0; i < 1024; i++)
      valid_history[i] = '0;
    for (int i = 0; i < 256; i++)
      offset_history[i] = 0;
    last_clk_h = -1;
    last_clk_q = -1;
  endfunction

  // the checks of the reset itself end where the new epoch's sampling starts
  always @(posedge clk_core)
    if (running && in_reset && cycle >= release_edge + 3)
      in_reset <= 1'b0;

  // ==========================================================================
  // Register access
  // ==========================================================================

  // accesses that meet a reset, or the DSP side's first cycles after one,
  // are not timed
  function automatic void check_latency(bit [15:0] address, int reset_count, longint first);
    if (address >= ADDRESS_PILOT && address < ADDRESS_PILOT + 256 && reset_count == resets
        && first > release_edge + 24 && master.latency > PILOT_ACCESS_NS)
      fail($sformatf("pilot access to %h took %0.1f ns", address, master.latency));
  endfunction

  task automatic reg_write(input bit [15:0] address, input bit [31:0] data);
    bit [31:0] unused;
    bit        done;
    int        reset_count;
    longint    first;
    reset_count = resets;
    first = cycle;
    master.access(1'b1, address, data, 1'b1, unused, done);
    if (!done)
      fail($sformatf("write to %h not acknowledged", address));
    check_latency(address, reset_count, first);
    if (address >= ADDRESS_PILOT && address < ADDRESS_PILOT + 256)
      image.write(int'(address - ADDRESS_PILOT), data);
  endtask

  task automatic reg_read(input bit [15:0] address, output bit [31:0] data,
                          output longint first, output longint last);
    bit done;
    int reset_count;
    reset_count = resets;
    first = cycle;
    master.access(1'b0, address, 32'd0, 1'b1, data, done);
    last = cycle;
    if (!done)
      fail($sformatf("read of %h not acknowledged", address));
    check_latency(address, reset_count, first);
  endtask

  task automatic expect_read(input bit [15:0] address, input bit [31:0] expected, input bit [31:0] mask);
    bit [31:0] data;
    longint    first;
    longint    last;
    reg_read(address, data, first, last);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("read of %h gave %h, expected %h under mask %h", address, data, expected, mask));
  endtask

  // symbols whose state a read may report
  function automatic longint window_start(longint first);
    return first - release_edge - 19 - STATUS_LAG;
  endfunction

  function automatic longint window_end(longint last);
    return last - release_edge - 19;
  endfunction

  function automatic bit valid_seen(int k, longint first, longint last, bit value);
    longint from;
    longint to;
    bit     seen;
    from = (first - release_edge - 3) / 2 - 4;
    to = (last - release_edge - 3) / 2;
    if (from < 0)
      from = 0;
    if (to > last_clk_h)
      to = last_clk_h;
    seen = (to < from) && (value == 1'b0);
    for (longint c = from; c <= to; c++)
      if (valid_history[c % 1024][k] == value)
        seen = 1'b1;
    return seen;
  endfunction

  task automatic check_lane_status(input int k);
    bit [31:0] data;
    longint    first;
    longint    last;
    bit        found;
    reg_read(lane_address(k, LANE_STAT), data, first, last);
    found = 1'b0;
    for (longint n = window_start(first); n <= window_end(last); n++) begin
      lane_status_t status;
      status = models[k].status_at(n);
      if (int'(data[1:0]) != status.state)
        continue;
      if (status.state != STATE_POSITION && (int'(data[12:8]) != status.position || int'(data[23:16]) != status.index))
        continue;
      found = 1'b1;
    end
    if (!found)
      fail($sformatf("lane %0d LANE_STAT %h matches no model state in its window (model state %0d position %0d index %0d)",
                     k, data, models[k].state, models[k].position, models[k].index));
    if (!valid_seen(k, first, last, data[2]))
      fail($sformatf("lane %0d LANE_STAT valid bit %0d not seen at the port", k, data[2]));
    if (data[3] !== 1'b0)
      fail($sformatf("lane %0d reports out of range", k));
  endtask

  task automatic check_lane_frequency(input int k);
    bit [31:0] data;
    longint    first;
    longint    last;
    bit        found;
    reg_read(lane_address(k, LANE_FREQ), data, first, last);
    found = 1'b0;
    for (longint n = window_start(first); n <= window_end(last); n++) begin
      lane_status_t status;
      status = models[k].status_at(n);
      if (data[15:0] == 16'(status.frequency))
        found = 1'b1;
    end
    if (!found)
      fail($sformatf("lane %0d LANE_FREQ %h matches no model frequency in its window (model %0d)",
                     k, data[15:0], models[k].frequency));
  endtask

  // A clear leaves the counter at the events after some symbol of its
  // window. The event totals there are kept when the clear is written.
  function automatic bit counter_possible(int k, bit slip, longint value, longint first, longint last);
    longint low;
    longint high;
    bit     cleared;
    bit     found;
    cleared = slip ? (slip_clear_first[k] >= 0) : (lock_clear_first[k] >= 0);
    low = slip ? slip_clear_first[k] : lock_clear_first[k];
    high = slip ? slip_clear_last[k] : lock_clear_last[k];
    found = 1'b0;
    for (longint n = window_start(first); n <= window_end(last); n++) begin
      lane_status_t status;
      longint       total;
      status = models[k].status_at(n);
      total = slip ? status.slip_events : status.lock_events;
      if (!cleared && total == value)
        found = 1'b1;
      if (cleared && value <= total - low && value >= total - high)
        found = 1'b1;
    end
    return found;
  endfunction

  task automatic check_counter(input int k, input bit slip);
    bit [31:0] data;
    longint    first;
    longint    last;
    reg_read(lane_address(k, slip ? SLIP_CNT : LOCK_CNT), data, first, last);
    if (!counter_possible(k, slip, longint'(data[15:0]), first, last))
      fail($sformatf("lane %0d %s %0d does not follow the model (model total %0d, read at symbols %0d..%0d, cleared after %0d..%0d events)",
                     k, slip ? "SLIP_CNT" : "LOCK_CNT", data[15:0],
                     slip ? models[k].slip_events : models[k].lock_events, window_start(first), window_end(last),
                     slip ? slip_clear_first[k] : lock_clear_first[k], slip ? slip_clear_last[k] : lock_clear_last[k]));
  endtask

  task automatic clear_counters(input bit [7:0] lock_lanes, input bit [7:0] slip_lanes);
    longint first;
    first = cycle;
    reg_write(ADDRESS_CLEAR, {16'd0, slip_lanes, lock_lanes});
    for (int k = 0; k < 8; k++) begin
      lane_status_t earliest;
      lane_status_t latest;
      earliest = models[k].status_at(window_start(first));
      latest = models[k].status_at(window_end(cycle));
      if (lock_lanes[k]) begin
        lock_clear_first[k] = earliest.lock_events;
        lock_clear_last[k] = latest.lock_events;
      end
      if (slip_lanes[k]) begin
        slip_clear_first[k] = earliest.slip_events;
        slip_clear_last[k] = latest.slip_events;
      end
    end
  endtask

  task automatic check_coarse();
    bit [31:0] data;
    longint    first;
    longint    last;
    bit        found;
    reg_read(ADDRESS_COARSE, data, first, last);
    found = 1'b0;
    for (longint t = (first - release_edge - 3) / 4 - 2; t <= last_clk_q; t++)
      if (t >= 0 && t > last_clk_q - 255 && data[23:0] == 24'(offset_history[t % 256]))
        found = 1'b1;
    if (!found)
      fail($sformatf("COARSE %h is not a recent fe_offset", data[23:0]));
  endtask

  task automatic check_align();
    bit [31:0] data;
    longint    first;
    longint    last;
    bit        found;
    longint    from;
    reg_read(ADDRESS_ALIGN, data, first, last);
    found = 1'b0;
    from = (first - release_edge - 3) / 2 - 4;
    for (longint c = (from < 0 ? 0 : from); c <= last_clk_h; c++)
      if (data[7:0] == valid_history[c % 1024])
        found = 1'b1;
    if (!found && !(last_clk_h < 0 && data[7:0] == 8'd0))
      fail($sformatf("ALIGN valid bits %b not seen at the port", data[7:0]));
    if (data[15:8] !== 8'd0)
      fail($sformatf("ALIGN reports lanes %b out of range", data[15:8]));
  endtask

  // ==========================================================================
  // Configuration while the lanes are quiet
  // ==========================================================================

  task automatic configure_lanes(input bit [31:0] control, input bit [7:0] lanes);
    for (int k = 0; k < 8; k++)
      if (lanes[k]) begin
        reg_write(lane_address(k, LANE_CTRL), control);
        lane_control[k] = control & LANE_CTRL_WRITE;
      end
  endtask

  task automatic configure_combiner(input int shift, input bit hold);
    comb_control = {23'd0, hold, 4'd0, 4'(shift)};
    reg_write(ADDRESS_COMB_CTRL, comb_control);
  endtask

  // Every lane model takes its configuration at a word boundary while the
  // lanes are still quiet, then the selected lanes start to receive. The
  // carrier starts in phase with the NCO, because the block phase estimate
  // and the decision loop can hold a lane in a slow oscillation from a large
  // initial phase error.
  task automatic start_traffic(input bit [7:0] lanes);
    repeat (40)
      @(posedge clk_core);
    @(negedge clk_core);
    for (int k = 0; k < 8; k++) begin
      models[k].kp_shift = field_kp_shift(lane_control[k]);
      models[k].ki_shift = field_ki_shift(lane_control[k]);
      models[k].mu_shift = field_mu_shift(lane_control[k]);
      models[k].kf_shift = field_kf_shift(lane_control[k]);
      models[k].lms_enable = field_lms_enable(lane_control[k]);
      if (lanes[k]) begin
        channels[k].carrier = 0.0;
        channels[k].correction = 0.0;
        traffic[k] = 1'b1;
      end
    end
    combiner.set_config(int'(comb_control[3:0]), comb_control[8]);
  endtask

  // ==========================================================================
  // Pilot feeder: writes each lane's sequence ahead of its prefetches
  // ==========================================================================

  function automatic int feeder_slack(int k);
    int progress;
    progress = (models[k].state == STATE_POSITION) ? 0 : models[k].index;
    return 8 * (written_words[k] - 1) - progress;
  endfunction

  initial begin
    bit [31:0] unused;
    bit        done;
    forever begin
      int     lane;
      int     best;
      int     reset_count;
      longint started;
      @(negedge clk_reg);
      if (!feeder_enabled)
        continue;
      lane = -1;
      best = 0;
      for (int k = 0; k < 8; k++)
        if (written_words[k] < feeder_limit[k] && (lane < 0 || feeder_slack(k) < best)) begin
          lane = k;
          best = feeder_slack(k);
        end
      if (lane < 0)
        continue;
      feeder_busy = 1'b1;
      reset_count = resets;
      started = cycle;
      master.access(1'b1, ADDRESS_PILOT + 16'(32 * lane + written_words[lane]),
                    channels[lane].sequence_words[written_words[lane]], 1'b0, unused, done);
      if (done) begin
        check_latency(ADDRESS_PILOT, reset_count, started);
        image.write(32 * lane + written_words[lane], channels[lane].sequence_words[written_words[lane]]);
        written_words[lane]++;
      end
      feeder_busy = 1'b0;
    end
  end

  task automatic pause_feeder();
    feeder_enabled = 1'b0;
    while (feeder_busy)
      @(negedge clk_reg);
  endtask

  task automatic feed_lanes(input int limit, input bit [7:0] lanes);
    for (int k = 0; k < 8; k++)
      feeder_limit[k] = lanes[k] ? limit : written_words[k];
    feeder_enabled = 1'b1;
  endtask

  task automatic wait_feeder();
    bit pending;
    do begin
      @(negedge clk_reg);
      pending = 1'b0;
      for (int k = 0; k < 8; k++)
        if (written_words[k] < feeder_limit[k])
          pending = 1'b1;
    end while (pending);
  endtask

  // ==========================================================================
  // Scenario building blocks
  // ==========================================================================

  function automatic void setup_lane(int k, real offset_mhz, real noise, int position);
    channels[k].offset = offset_mhz / 1125.0;
    channels[k].phase_noise = noise;
    channels[k].pilot_position = position;
    align_sequence[k] = 1'b1;
  endfunction

  // power-on reset, then a first epoch that loads pilot words, then the
  // epoch in which the lanes receive
  task automatic bring_up(input int preload, input bit [7:0] lanes);
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (5)
      @(posedge clk_reg);
    #1;
    rst_reg_n = 1'b1;
    core_reset(10);
    feed_lanes(preload, lanes);
    wait_feeder();
    core_reset(8);
    feed_lanes(32, lanes);
  endtask

  task automatic wait_clk_h(input longint count);
    repeat (2 * count)
      @(posedge clk_core);
    @(negedge clk_core);
  endtask

  task automatic wait_locked(input bit [7:0] lanes, input longint limit);
    longint start;
    bit     all_valid;
    start = cycle;
    do begin
      @(negedge clk_core);
      all_valid = 1'b1;
      for (int k = 0; k < 8; k++)
        if (lanes[k] && outputs.stretches[k] == 0)
          all_valid = 1'b0;
      if (cycle - start > limit) begin
        fail($sformatf("lanes %b did not all deliver valid words within %0d cycles", lanes, limit));
        break;
      end
    end while (!all_valid);
  endtask

  task automatic check_all_status(input bit [7:0] lanes);
    for (int k = 0; k < 8; k++)
      if (lanes[k]) begin
        check_lane_status(k);
        check_lane_frequency(k);
        check_counter(k, 1'b0);
        check_counter(k, 1'b1);
      end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Sustained traffic on all lanes
  task automatic run_workload();
    real figure;
    for (int k = 0; k < 8; k++)
      setup_lane(k, 1.0 + 0.04 * k, 0.001, 3 + 4 * k);
    bring_up(12, 8'hFF);
    configure_lanes(TRACKING_CONTROL, 8'h10);
    configure_lanes(FAST_LMS_CONTROL, 8'h20);
    configure_lanes(NO_LMS_CONTROL, 8'h40);
    configure_lanes(SLOW_LMS_CONTROL, 8'h80);
    start_traffic(8'hFF);
    wait_locked(8'hFF, 5000);
    window_first = last_clk_h + 64;
    window_last = window_first + 512;
    window_open = 1'b1;
    check_all_status(8'h81);
    check_coarse();
    check_align();
    while (last_clk_h < window_last + 8)
      @(negedge clk_core);
    figure = 2.0 * real'(outputs.window_words) / (2.0 * real'(window_last - window_first));
    $display("FIGURE symbols_per_cycle %0.3f", figure);
    if (figure < 7.99)
      fail($sformatf("throughput %0.3f DP symbols per cycle, 8.0 expected", figure));
  endtask

  // rst_n alone in mid-traffic, with a read held across it and an access in
  // the first clk_reg cycle after release
  task automatic run_reset_core();
    bit [31:0] data;
    bit        done;
    longint    first;
    longint    last;
    // Lane 0 runs the most negative offset, so that a checked lane reports
    // a negative frequency word.
    for (int k = 0; k < 8; k++)
      setup_lane(k, 0.5 - 0.1 * (7 - k), 0.001, 2 + 3 * k);
    garbage_window = 1'b1;
    bring_up(8, 8'hFF);
    configure_lanes(TRACKING_CONTROL, 8'h04);
    start_traffic(8'hFF);
    wait_locked(8'hFF, 5000);
    wait_clk_h(150);
    check_counter(3, 1'b0);

    // read raised just before rst_n: it completes either before the reset
    // or after the clk_q domain runs again
    pause_feeder();
    fork
      master.access(1'b0, lane_address(2, LANE_CTRL), 32'd0, 1'b1, data, done);
      begin
        @(posedge clk_reg);
        #2;
        core_reset(8, 0);
      end
    join
    if (!done)
      fail("LANE_CTRL read held across rst_n was not acknowledged");
    else if ((data & LANE_CTRL_MASK) !== (TRACKING_CONTROL & LANE_CTRL_MASK) && (data & LANE_CTRL_MASK) !== LANE_CTRL_RESET)
      fail($sformatf("LANE_CTRL read across rst_n gave %h", data));

    // first clk_reg cycle after release
    @(posedge clk_reg);
    #1;
    master.access_now(1'b0, ADDRESS_COMB_CTRL, 32'd0, data, done);
    if ((data & COMB_CTRL_MASK) !== COMB_CTRL_RESET)
      fail($sformatf("COMB_CTRL read in the first cycle after rst_n gave %h", data));
    feed_lanes(32, 8'hFF);

    // reset state, memories kept
    for (int k = 0; k < 8; k++) begin
      expect_read(lane_address(k, LANE_CTRL), LANE_CTRL_RESET, LANE_CTRL_MASK);
      expect_read(lane_address(k, LOCK_CNT), 32'd0, COUNTER_MASK);
      expect_read(lane_address(k, SLIP_CNT), 32'd0, COUNTER_MASK);
      reg_read(lane_address(k, LANE_STAT), data, first, last);
      if ((data & LANE_STAT_MASK) !== 32'd0)
        fail($sformatf("lane %0d LANE_STAT %h after rst_n", k, data));
    end
    expect_read(ADDRESS_COARSE, 32'd0, COARSE_MASK);
    expect_read(ADDRESS_ALIGN, 32'd0, ALIGN_MASK);
    for (int k = 0; k < 8; k++)
      expect_read(ADDRESS_PILOT + 16'(32 * k + k % 2), image.word[32 * k + k % 2], 32'hFFFF_FFFF);

    // acquisition from reset
    start_traffic(8'hFF);
    wait_locked(8'hFF, 5000);
    wait_clk_h(100);
    check_all_status(8'h18);
    check_coarse();

    // rst_n at the other clk_h phase. The first clk_h edge after the domain
    // resets arrive is E + 3 here and E + 4 above, and the delay buffers keep
    // their words through both.
    core_reset(8, 1);
    start_traffic(8'hFF);
    wait_locked(8'hFF, 5000);
    wait_clk_h(100);
    check_all_status(8'h81);
  endtask

  // rst_reg_n alone, cutting a pilot write and a lane-status read
  task automatic cut_access(input bit write, input bit [15:0] address, input bit [31:0] value,
                            input int delay, input bit [15:0] next_address);
    bit [31:0] data;
    bit        done;
    pause_feeder();
    fork
      master.access(write, address, value, 1'b1, data, done);
      begin
        repeat (delay)
          @(posedge clk_reg);
        #1;
        resets++;
        rst_reg_n = 1'b0;
        master.cut = 1'b1;
      end
    join
    if (done)
      fail($sformatf("access to %h completed although rst_reg_n cut it", address));
    repeat (4)
      @(posedge clk_reg);
    #1;
    rst_reg_n = 1'b1;
    master.cut = 1'b0;
    @(posedge clk_reg);
    #1;
    master.access_now(1'b0, next_address, 32'd0, data, done);
    if (next_address == ADDRESS_ID && data !== ID_VALUE)
      fail($sformatf("ID read in the first cycle after rst_reg_n gave %h", data));
    feeder_enabled = 1'b1;
  endtask

  task automatic run_reset_reg();
    bit [31:0] data;
    longint    first;
    longint    last;
    bit [15:0] spare;
    for (int k = 0; k < 8; k++)
      setup_lane(k, 0.3 + 0.05 * k, 0.001, 31 - 3 * k);
    bring_up(16, 8'h28);
    configure_lanes(TRACKING_CONTROL, 8'h28);
    configure_combiner(7, 1'b0);
    start_traffic(8'h28);
    wait_locked(8'h28, 5000);
    spare = ADDRESS_PILOT + 16'(32 * 7 + 30);

    for (int delay = 1; delay <= 4; delay += 3) begin
      // pilot write cut and repeated
      reg_write(spare, 32'h1111_0000 + delay);
      cut_access(1'b1, spare, 32'h2222_0000 + delay, delay, ADDRESS_ID);
      reg_read(spare, data, first, last);
      if (data !== 32'h1111_0000 + delay && data !== 32'h2222_0000 + delay)
        fail($sformatf("pilot word cut by rst_reg_n reads %h", data));
      reg_write(spare, 32'h2222_0000 + delay);
      expect_read(spare, 32'h2222_0000 + delay, 32'hFFFF_FFFF);

      // status read cut and repeated
      cut_access(1'b0, lane_address(3, LANE_STAT), 32'd0, delay, lane_address(5, LANE_FREQ));
      check_lane_status(3);
    end

    // DSP side state kept
    for (int k = 0; k < 8; k++)
      expect_read(lane_address(k, LANE_CTRL), (k == 3 || k == 5) ? TRACKING_CONTROL : LANE_CTRL_RESET,
                  LANE_CTRL_MASK);
    expect_read(ADDRESS_COMB_CTRL, 32'd7, COMB_CTRL_MASK);
    check_all_status(8'h28);
    wait_clk_h(100);
  endtask

  // Register accesses to the pilot memory held through rst_n, so that they
  // meet the prefetch burst of eight lanes entering position search.
  task automatic pending_pilot_access(input bit write, input int address);
    bit [31:0] data;
    bit        done;
    pause_feeder();
    fork
      master.access(write, ADDRESS_PILOT + 16'(address), image.word[address], 1'b1, data, done);
      begin
        @(posedge clk_reg);
        #2;
        core_reset(8);
      end
    join
    if (!done)
      fail($sformatf("pilot access to %0d held across rst_n not acknowledged", address));
    else if (!write && data !== image.word[address])
      fail($sformatf("pilot word %0d read %h during the prefetch burst, expected %h", address, data, image.word[address]));
  endtask

  task automatic run_pilot_collision();
    bit [31:0] data;
    longint    first;
    longint    last;
    for (int k = 0; k < 8; k++)
      setup_lane(k, 0.2, 0.001, 1 + 4 * k);
    bring_up(2, 8'hFF);
    pause_feeder();
    pending_pilot_access(1'b1, 32 * 0 + 0);
    pending_pilot_access(1'b0, 32 * 7 + 1);
    pending_pilot_access(1'b1, 32 * 4 + 1);
    pending_pilot_access(1'b0, 32 * 3 + 0);

    // new sequence words behind the first two of lanes 0 and 4, read back
    for (int k = 0; k < 8; k += 4)
      for (int w = 2; w < 6; w++) begin
        channels[k].sequence_words[w] = ~channels[k].sequence_words[w] ^ 32'(k * 16 + w);
        reg_write(ADDRESS_PILOT + 16'(32 * k + w), channels[k].sequence_words[w]);
        expect_read(ADDRESS_PILOT + 16'(32 * k + w), channels[k].sequence_words[w], 32'hFFFF_FFFF);
        written_words[k] = w + 1;
      end
    feed_lanes(32, 8'h11);
    channels[4].phase_noise = 0.0005;
    configure_lanes(LOW_GAIN_CONTROL, 8'h10);

    // The narrow loop cannot pull in the frequency error that one noisy group
    // estimate may leave at lock, and then slips every few blocks. Lane 4 is
    // held to the model alone.
    outputs.exclude(4, 0, longint'(1) << 40);
    start_traffic(8'h11);

    // access to fetched words
    wait_locked(8'h11, 5000);
    for (int k = 0; k < 8; k += 4) begin
      reg_read(ADDRESS_PILOT + 16'(32 * k + 2), data, first, last);
      if (data !== image.word[32 * k + 2])
        fail($sformatf("pilot word %0d reads %h", 32 * k + 2, data));
      reg_write(ADDRESS_PILOT + 16'(32 * k + 3), image.word[32 * k + 3]);
    end
    wait_clk_h(300);
    check_all_status(8'h11);
  endtask

  // Quarter- and half-turn phase jumps
  task automatic jump(input int k, input real turns);
    longint at;
    at = channels[k].symbol;
    channels[k].pending_jump = turns;
    outputs.exclude(k, at, at + 80);
  endtask

  task automatic run_slips();
    for (int k = 0; k < 8; k++)
      setup_lane(k, 0.4, 0.0005, 5 + 3 * k);
    bring_up(12, 8'h6C);
    start_traffic(8'h6C);
    wait_locked(8'h6C, 9000);
    jump(2, 0.25);
    wait_clk_h(40);
    jump(5, -0.25);
    wait_clk_h(40);
    jump(6, 0.5);
    wait_clk_h(120);
    check_counter(2, 1'b1);
    check_counter(5, 1'b1);
    check_counter(6, 1'b1);

    // a clear that meets the slip increment of lane 3
    for (int attempt = 0; attempt < 3; attempt++) begin
      jump(3, 0.25);
      wait_clk_h(2 + 9 * attempt);
      clear_counters(8'h00, 8'h08);
      wait_clk_h(60);
      check_counter(3, 1'b1);
    end
    jump(2, -0.25);
    wait_clk_h(100);
    check_counter(2, 1'b1);
    check_lane_status(6);
  endtask

  // Lanes skewed by odd and even symbol counts, and one lane that loses lock
  // and returns while the others keep their output.
  task automatic run_skew_lock();
    int positions [8] = '{9, 2, 5, 8, 13, 20, 31, 26};
    for (int k = 0; k < 8; k++)
      setup_lane(k, 0.25, 0.001, positions[k]);
    frame_block_phase = 3;
    bring_up(16, 8'h66);
    start_traffic(8'h66);
    wait_locked(8'h66, 9000);
    wait_clk_h(100);
    channels[5].rotate_y = 1'b1;
    outputs.exclude(5, channels[5].symbol, channels[5].symbol + 512);
    wait_clk_h(140);
    check_lane_status(5);
    channels[5].rotate_y = 1'b0;
    outputs.exclude(5, channels[5].symbol, channels[5].symbol + 64);
    while (outputs.stretches[5] < 2 && cycle < release_edge + 9000)
      @(negedge clk_core);
    if (outputs.stretches[5] < 2)
      fail("lane 5 did not return to valid output");
    wait_clk_h(100);
    check_all_status(8'h24);
    check_align();
  endtask

  // Coarse offset loop from a 100 MHz laser offset on two lanes, comb_hold,
  // then no lane locked.
  task automatic run_coarse_offset();
    longint step;
    longint peak;
    longint settled;
    int     shift;
    step = longint'(100.0 / 1125.0 * 16777216.0);
    for (int k = 0; k < 8; k++)
      setup_lane(k, 100.0 + 0.3 * (k - 4), 0.0005, 3 + 4 * k);
    if (!$value$plusargs("comb_shift=%d", shift))
      shift = COARSE_SHIFT;
    bring_up(32, 8'h81);
    configure_combiner(shift, 1'b0);
    start_traffic(8'h81);
    peak = 0;
    while (cycle < release_edge + COARSE_CYCLES && (fe_correction < step - step / 20 || cycle < release_edge + 4000)) begin
      @(negedge clk_core);
      if (fe_correction > peak)
        peak = fe_correction;
      if (trace && cycle % 1024 == 0)
        $display("trace: coarse offset %0d at edge %0d", fe_correction, cycle - release_edge);
    end
    check_coarse();
    settled = fe_correction;
    $display("coarse offset: step %0d, peak %0d, %0d after %0d clk_core cycles", step, peak, settled,
             cycle - release_edge);
    if (peak > step + step / 10)
      fail($sformatf("coarse offset overshoots to %0d against a step of %0d", peak, step));
    if (settled < step - step / 10)
      fail($sformatf("coarse offset %0d has not settled on the step of %0d", settled, step));

    // comb_hold stops the combiner, then the lanes fall quiet and lose lock
    combiner.add_config(shift, 1'b1);
    configure_combiner(shift, 1'b1);
    wait_clk_h(20);
    combiner.set_config(shift, 1'b1);
    settled = fe_correction;
    wait_clk_h(200);
    if (fe_correction != settled)
      fail("coarse offset moved under comb_hold");
    combiner.add_config(shift, 1'b0);
    configure_combiner(shift, 1'b0);
    wait_clk_h(20);
    combiner.set_config(shift, 1'b0);
    for (int k = 0; k < 8; k++) begin
      traffic[k] = 1'b0;
      outputs.exclude(k, channels[k].symbol, channels[k].symbol + 100000);
    end
    wait_clk_h(400);
    for (int k = 0; k < 8; k++)
      if (models[k].state == STATE_LOCKED)
        fail($sformatf("lane %0d still locked without a signal", k));
    settled = fe_correction;
    wait_clk_h(200);
    if (fe_correction != settled)
      fail("coarse offset moved with no lane locked");
    check_coarse();
  endtask

  // Register map checks
  task automatic run_register_map();
    bit [31:0] data;
    longint    first;
    longint    last;
    bit [15:0] unmapped [12] = '{16'h0005, 16'h00FF, 16'h0105, 16'h010F, 16'h0175, 16'h0180,
                                 16'h01FF, 16'h0200, 16'h0FFF, 16'h1100, 16'h8000, 16'hFFFF};
    for (int k = 0; k < 8; k++)
      setup_lane(k, 0.3, 0.001, 7 + 3 * k);
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (5)
      @(posedge clk_reg);
    #1;
    rst_reg_n = 1'b1;
    core_reset(10);

    // reset values
    expect_read(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF);
    expect_read(ADDRESS_COMB_CTRL, COMB_CTRL_RESET, COMB_CTRL_MASK);
    expect_read(ADDRESS_COARSE, 32'd0, COARSE_MASK);
    expect_read(ADDRESS_ALIGN, 32'd0, ALIGN_MASK);
    expect_read(ADDRESS_CLEAR, 32'd0, 32'hFFFF_FFFF);
    for (int k = 0; k < 8; k++) begin
      expect_read(lane_address(k, LANE_CTRL), LANE_CTRL_RESET, LANE_CTRL_MASK);
      expect_read(lane_address(k, LANE_STAT), 32'd0, LANE_STAT_MASK);
      check_lane_frequency(k);
      expect_read(lane_address(k, LOCK_CNT), 32'd0, COUNTER_MASK);
      expect_read(lane_address(k, SLIP_CNT), 32'd0, COUNTER_MASK);
    end
    foreach (unmapped[i])
      expect_read(unmapped[i], 32'd0, 32'hFFFF_FFFF);

    // read and write while the lanes are quiet
    for (int k = 0; k < 8; k++)
      reg_write(lane_address(k, LANE_CTRL), 32'hFFFF_FFFF);
    for (int k = 0; k < 8; k++)
      expect_read(lane_address(k, LANE_CTRL), LANE_CTRL_WRITE, LANE_CTRL_MASK);
    for (int k = 0; k < 8; k++)
      reg_write(lane_address(k, LANE_CTRL), 32'h0000_0000 | (32'h0102_4031 * (k + 1)));
    for (int k = 0; k < 8; k++)
      expect_read(lane_address(k, LANE_CTRL), 32'h0102_4031 * (k + 1), LANE_CTRL_WRITE);
    reg_write(ADDRESS_COMB_CTRL, 32'hFFFF_FFFF);
    expect_read(ADDRESS_COMB_CTRL, 32'h0000_010F, COMB_CTRL_MASK);
    reg_write(ADDRESS_COMB_CTRL, 32'h0000_0009);
    expect_read(ADDRESS_COMB_CTRL, 32'h0000_0009, COMB_CTRL_MASK);
    for (int a = 0; a < 256; a += 51) begin
      reg_write(ADDRESS_PILOT + 16'(a), 32'hA5C3_0000 + 32'(a));
      expect_read(ADDRESS_PILOT + 16'(a), 32'hA5C3_0000 + 32'(a), 32'hFFFF_FFFF);
    end
    reg_write(ADDRESS_PILOT + 16'd255, 32'h5A3C_FFFF);
    expect_read(ADDRESS_PILOT + 16'd255, 32'h5A3C_FFFF, 32'hFFFF_FFFF);

    // ignored writes
    reg_write(ADDRESS_ID, 32'h0);
    reg_write(ADDRESS_COARSE, 32'hFFFF_FFFF);
    reg_write(ADDRESS_ALIGN, 32'hFFFF_FFFF);
    reg_write(ADDRESS_CLEAR, 32'hFFFF_FFFF);
    for (int k = 0; k < 8; k++) begin
      reg_write(lane_address(k, LANE_STAT), 32'hFFFF_FFFF);
      reg_write(lane_address(k, LANE_FREQ), 32'hFFFF_FFFF);
      reg_write(lane_address(k, LOCK_CNT), 32'hFFFF_FFFF);
      reg_write(lane_address(k, SLIP_CNT), 32'hFFFF_FFFF);
    end
    foreach (unmapped[i])
      reg_write(unmapped[i], 32'hFFFF_FFFF);
    expect_read(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF);
    expect_read(ADDRESS_COMB_CTRL, 32'h0000_0009, COMB_CTRL_MASK);
    expect_read(ADDRESS_COARSE, 32'd0, COARSE_MASK);
    expect_read(ADDRESS_CLEAR, 32'd0, 32'hFFFF_FFFF);
    for (int k = 0; k < 8; k++) begin
      expect_read(lane_address(k, LANE_CTRL), 32'h0102_4031 * (k + 1), LANE_CTRL_WRITE);
      expect_read(lane_address(k, LANE_STAT), 32'd0, 32'h0000_000F);
      expect_read(lane_address(k, LOCK_CNT), 32'd0, COUNTER_MASK);
      expect_read(lane_address(k, SLIP_CNT), 32'd0, COUNTER_MASK);
    end
    expect_read(ADDRESS_PILOT, 32'hA5C3_0000, 32'hFFFF_FFFF);
    expect_read(ADDRESS_PILOT + 16'd255, 32'h5A3C_FFFF, 32'hFFFF_FFFF);
    foreach (unmapped[i])
      expect_read(unmapped[i], 32'd0, 32'hFFFF_FFFF);

    // pilot words for the second epoch, then clears that meet lock events
    feed_lanes(14, 8'h06);
    wait_feeder();
    core_reset(8);
    feed_lanes(32, 8'h06);
    start_traffic(8'h06);
    for (int k = 1; k < 3; k++) begin
      while (models[k].state == STATE_POSITION && cycle < release_edge + 6000)
        @(negedge clk_core);
      while (models[k].run < 3 && models[k].state == STATE_SEQUENCE && cycle < release_edge + 6000)
        @(negedge clk_core);
      clear_counters(8'(1 << k), 8'h00);
    end
    wait_locked(8'h06, 6000);
    for (int k = 1; k < 3; k++)
      check_counter(k, 1'b0);
    clear_counters(8'hFF, 8'hFF);
    for (int k = 0; k < 4; k++) begin
      check_counter(k, 1'b0);
      check_counter(k, 1'b1);
    end
    check_all_status(8'h02);
    check_align();
    check_coarse();
  endtask

  // Full searches through 32 distinct pilot words on lanes 0 and 3. On the
  // way, pilots that agree in both polarizations but not with the run's
  // rotation must break the run.
  task automatic run_sequence_search();
    bit       distinct;
    bit [7:0] lanes;
    int       searchers [2] = '{0, 3};
    setup_lane(0, 0.3, 0.001, 9);
    setup_lane(3, 0.3, 0.001, 22);
    sequence_lead[0] = 128;
    sequence_lead[3] = 64;
    lanes = 8'h09;
    foreach (searchers[i]) begin
      int k;
      k = searchers[i];
      do begin
        distinct = 1'b1;
        for (int a = 0; a < 32; a++)
          for (int b = 0; b < a; b++)
            if (channels[k].sequence_words[a] == channels[k].sequence_words[b]) begin
              channels[k].sequence_words[a] = 32'(channels[k].next_random());
              distinct = 1'b0;
            end
      end while (!distinct);
    end
    for (int k = 0; k < 8; k++)
      feeder_limit[k] = lanes[k] ? 32 : 2;
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (5)
      @(posedge clk_reg);
    #1;
    rst_reg_n = 1'b1;
    core_reset(10);
    feeder_enabled = 1'b1;
    wait_feeder();
    core_reset(8);
    start_traffic(lanes);
    while ((models[0].state != STATE_LOCKED || models[3].state != STATE_LOCKED) && cycle < release_edge + 9000) begin
      wait_clk_h(400);
      check_lane_status(0);
      check_lane_status(3);
    end
    wait_locked(lanes, 1200);
    wait_clk_h(100);
    check_all_status(lanes);
  endtask

  // ==========================================================================
  // Pilot words rewritten while the lanes hold them
  // ==========================================================================

  // lane k has reached sequence index h, taken within half a turn of h
  function automatic bit index_reached(int k, int index);
    return models[k].state != STATE_POSITION && (models[k].index - index + 256) % 256 < 128;
  endfunction

  task automatic wait_index(input int k, input int index);
    longint start;
    start = cycle;
    while (!index_reached(k, index) && cycle - start < 20000)
      @(negedge clk_core);
    if (!index_reached(k, index))
      fail($sformatf("lane %0d did not reach sequence index %0d", k, index));
  endtask

  function automatic bit [15:0] pilot_address(int k, int word);
    return ADDRESS_PILOT + 16'(32 * k + word);
  endfunction

  // A word written after the lane fetched it must not reach the lane before
  // its next fetch. The inverted word fails every pilot of a lane that reads
  // it. Word w + 1 is replaced while it waits, word w + 2 while it is in use,
  // and both are restored later, long before they are fetched again.
  task automatic rewrite_held_words(input int k, output int first_word);
    int word;
    word = models[k].index / 8;
    first_word = (word + 1) % 32;
    wait_index(k, 8 * word + 3);
    reg_write(pilot_address(k, (word + 1) % 32), ~channels[k].sequence_words[(word + 1) % 32]);
    wait_index(k, 8 * ((word + 2) % 32) + 1);
    reg_write(pilot_address(k, (word + 2) % 32), ~channels[k].sequence_words[(word + 2) % 32]);
  endtask

  // The lane leaves lock with the word that it wants on entering position
  // search already held. It must fetch that word again and find the new
  // value, which the transmitter sends from then on.
  task automatic relock_on_new_word(input int k, input int word);
    bit [31:0] value;
    longint    runs_before;
    value = ~channels[k].sequence_words[word];
    while (!(models[k].state == STATE_LOCKED && models[k].index >= 8 * ((word + 31) % 32) + 2
             && models[k].index < 8 * ((word + 31) % 32) + 6) && cycle < release_edge + 60000)
      @(negedge clk_core);
    reg_write(pilot_address(k, word), value);
    channels[k].rotate_y = 1'b1;
    outputs.exclude(k, channels[k].symbol, channels[k].symbol + 512);
    while (models[k].state == STATE_LOCKED && cycle < release_edge + 60000)
      @(negedge clk_core);
    channels[k].sequence_words[word] = value;
    channels[k].rotate_y = 1'b0;
    runs_before = outputs.stretches[k];
    while (outputs.stretches[k] == runs_before && cycle < release_edge + 60000)
      @(negedge clk_core);
    if (outputs.stretches[k] == runs_before)
      fail($sformatf("lane %0d did not return to valid output on the new pilot word", k));
  endtask

  task automatic run_pilot_rewrite();
    bit [7:0] lanes;
    int       replaced [8];
    lanes = 8'hE8;
    for (int k = 0; k < 8; k++)
      setup_lane(k, 0.35 - 0.07 * k, 0.001, 4 + 3 * k);

    // The lanes run through their whole sequence, faster than the register
    // port can write it, so every word is loaded first.
    bring_up(32, lanes);

    // words 0 and 1 replaced after the fetch on entry to position search
    wait_clk_h(100);
    for (int k = 0; k < 8; k++)
      if (lanes[k])
        for (int w = 0; w < 2; w++)
          reg_write(pilot_address(k, w), ~channels[k].sequence_words[w]);
    start_traffic(lanes);
    wait_locked(lanes, 5000);

    // held words replaced while the lanes run, one lane at a time
    for (int k = 0; k < 8; k++)
      if (lanes[k])
        rewrite_held_words(k, replaced[k]);
    check_all_status(lanes);
    for (int k = 0; k < 8; k++)
      if (lanes[k])
        for (int w = 0; w < 4; w++) begin
          int word;
          word = (w < 2) ? w : (replaced[k] + w - 2) % 32;
          reg_write(pilot_address(k, word), channels[k].sequence_words[word]);
        end

    // lock lost while word 0, or word 1, is held
    fork
      relock_on_new_word(6, 0);
      relock_on_new_word(7, 1);
    join
    wait_clk_h(100);
    check_all_status(lanes);
  endtask

  // ==========================================================================
  // Run selection and end of run
  // ==========================================================================

  task automatic finish_run();
    longint checked;
    longint wrong;
    wait_clk_h(300);
    checked = 0;
    wrong = 0;
    for (int k = 0; k < 8; k++) begin
      checked += outputs.decisions_checked[k];
      wrong += outputs.decision_errors[k];
      if (models[k].unknown_pilot_uses != 0) begin
        errors++;
        $display("BENCH FAIL lane %0d tested pilots against words the bench had not written", k);
        foreach (models[k].fetches[i])
          if (!models[k].fetches[i].known)
            $display("  lane %0d fetched word %0d at symbol %0d before it was written (%0d words written)",
                     k, models[k].fetches[i].word, models[k].fetches[i].symbol, written_words[k]);
      end
      $display("lane %0d: %0d words delivered in %0d runs, %0d locks, %0d slips, decisions %0d of %0d wrong",
               k, outputs.delivered[k], outputs.stretches[k], models[k].lock_events, models[k].slip_events,
               outputs.decision_errors[k], outputs.decisions_checked[k]);
    end
    if (wrong * 1000 > checked + 1000) begin
      errors++;
      $display("BENCH FAIL %0d of %0d hard decisions differ from the transmitted symbols", wrong, checked);
    end
    $display("combiner: %0d steps judged, %0d changes, %0d lag pairs left", combiner.steps, combiner.changes,
             combiner.survivors);
    $display("register port: %0d accesses", master.accesses);
    $display("delay buffer: %0d invalid words held to the last valid word", outputs.held_checked);
    if (outputs.early_words_left() != 0) begin
      errors++;
      $display("BENCH FAIL no lane returned after rst_n, so the words read before could not be placed");
    end
    errors += outputs.errors + combiner.errors + master.errors;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  initial begin
    longint limit;
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    fe_data = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cycle = 0;
    release_edge = 0;
    low_edge = 0;
    running = 1'b0;
    in_reset = 1'b0;
    epoch = 0;
    resets = 0;
    errors = 0;
    reported = 0;
    garbage_window = 1'b0;
    feeder_enabled = 1'b0;
    feeder_busy = 1'b0;
    window_open = 1'b0;
    frame_block_phase = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    garbage_state = seed * 64'h2545F4914F6CDD1D + 1;
    image = new();
    outputs = new();
    combiner = new();
    for (int k = 0; k < 8; k++) begin
      channels[k] = new(k, seed);
      for (int w = 0; w < 32; w++)
        channels[k].sequence_words[w] = 32'(channels[k].next_random());
      models[k] = new(k, TAPS, image);
      outputs.models[k] = models[k];
      outputs.channels[k] = channels[k];
      combiner.models[k] = models[k];
      align_sequence[k] = 1'b0;
      sequence_lead[k] = 0;
      feeder_limit[k] = 0;
      written_words[k] = 0;
    end
    $display("run %s, seed %0d, clk_core period %0.4f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": run_workload();
      "reset_core": run_reset_core();
      "reset_reg": run_reset_reg();
      "pilot_collision": run_pilot_collision();
      "slips": run_slips();
      "skew_lock": run_skew_lock();
      "coarse_offset": run_coarse_offset();
      "register_map": run_register_map();
      "sequence_search": run_sequence_search();
      "pilot_rewrite": run_pilot_rewrite();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

  // watchdog, sized per run
  initial begin
    real   limit_ns;
    string name;
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    case (name)
      "coarse_offset": limit_ns = 50000.0;
      "register_map":  limit_ns = 35000.0;
      "pilot_rewrite": limit_ns = 50000.0;
      default:         limit_ns = 25000.0;
    endcase
    void'($value$plusargs("limit_ns=%f", limit_ns));
    #(limit_ns);
    $display("BENCH FAIL watchdog at %0t", $realtime);
    $finish;
  end

endmodule
