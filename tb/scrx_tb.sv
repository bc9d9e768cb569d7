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
  // to see the request and one to take it, 18 to be performed, two to read
  // and answer, and five clk_reg edges back through the synchronizer, the
  // reg_ack register and the master's own sampling.
  localparam real PILOT_ACCESS_NS = 24 * 3.5556 + 5 * 10.0;

  // ==========================================================================
  // Ports and design under test
  // ==========================================================================

  logic           clk_core;
  logic           rst_n;
  logic           clk_reg;
  logic           rst_reg_n;
  logic [1279:0]  fe_data;
  wire  [23:0]    fe_offset;
  wire            phase_q;
  wire  [511:0]   fec_data;
  wire  [7:0]     fec_valid;
  wire            fec_sof;
  wire            phase_h;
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
    .phase_q   (phase_q),
    .fec_data  (fec_data),
    .fec_valid (fec_valid),
    .fec_sof   (fec_sof),
    .phase_h   (phase_h),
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

  // Each generator stops low when its enable falls, so that the scan runs
  // can stop the clocks and give single edges.
  real period_ns;
  real reg_period_ns = 10.0;
  bit  core_clock_on = 1'b1;
  bit  reg_clock_on  = 1'b1;

  initial begin
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8889;
    forever begin
      wait (core_clock_on);
      #(period_ns / 2.0) clk_core = 1'b1;
      #(period_ns / 2.0) clk_core = 1'b0;
    end
  end

  initial begin
    clk_reg = 1'b0;
    #1.7;
    forever begin
      wait (reg_clock_on);
      #(reg_period_ns / 2.0) clk_reg = 1'b1;
      #(reg_period_ns / 2.0) clk_reg = 1'b0;
    end
  end

  task automatic stop_core_clock();
    core_clock_on = 1'b0;
    @(negedge clk_core);
  endtask

  task automatic stop_reg_clock();
    reg_clock_on = 1'b0;
    @(negedge clk_reg);
  endtask

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string  test_name;
  bit     trace;
  int     revision;
  int     errors;
  int     reported;
  longint unsigned seed;
  longint unsigned garbage_state;

  longint cycle;
  realtime core_time [8192];
  bit      clk_q_edge [8192];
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

  // lanes given a quarter-turn jump after every pilot, and the capture
  // edges of the words in which the model counts a slip of one lane
  bit        slip_every_pilot [8];
  int        slip_lane;
  longint    slip_edges [$];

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

  // phase ports, zero from a sampling edge until R + 3
  bit     phase_checked;
  longint phase_zero_from;
  longint phase_samples;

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

  // The divided clocks of the last epoch run on until R + 1, are held on
  // R + 2 and restart on R + 3.
  function automatic bit is_clk_q_edge(longint number);
    if (epoch > 0 && number >= release_edge + 3)
      return (number - release_edge - 3) % 4 == 0;
    if (epoch > 0 && number <= release_edge + 1 && previous_release >= 0)
      return (number - previous_release - 3) % 4 == 0;
    return 1'b0;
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
          if (slip_every_pilot[k] && channels[k].symbol % 32 == channels[k].pilot_position)
            channels[k].pending_jump = 0.25;
          samples = channels[k].next_samples(int'(fe_correction));
          if (!traffic[k])
            samples = quiet_symbol();
          state_before = models[k].state;
          slips_before = models[k].slip_events;
          models[k].process(samples);

          // A slip is seen only at the next pilot and corrected 8 symbols
          // later, so the block on either side of that pilot is not held to
          // the transmitter.
          if (models[k].slip_events != slips_before) begin
            outputs.exclude(k, models[k].symbol - 33, models[k].symbol + 31);
            if (k == slip_lane)
              slip_edges.push_back(cycle + 4);
          end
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
    core_time[cycle % 8192] = $realtime;
    clk_q_edge[cycle % 8192] = is_clk_q_edge(cycle);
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
  // phase of -1 takes the next clk_core edge. A ratio of 4 counts the phase
  // in clk_q instead.
  task automatic core_reset(input int length, input int phase = -1, input int ratio = 2);
    @(posedge clk_core);
    while (phase >= 0 && epoch > 0 && (cycle + 1 - release_edge - 3) % ratio != phase)
      @(posedge clk_core);
    #0.1;
    resets++;
    rst_n = 1'b0;
    low_edge = cycle + 1;
    phase_zero_from = low_edge + 4;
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
      fail($sformatf("lane %0d LANE_STAT %h candidates no model state in its window (model state %0d position %0d index %0d)",
                     k, data, models[k].state, models[k].position, models[k].index));
    if (!valid_seen(k, first, last, data[2]))
      fail($sformatf("lane %0d LANE_STAT valid bit %0d not seen at the port", k, data[2]));
    if (data[3] !== 1'b0)
      fail($sformatf("lane %0d LANE_STAT bit 3 reads 1", k));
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
      fail($sformatf("lane %0d LANE_FREQ %h candidates no model frequency in its window (model %0d)",
                     k, data[15:0], models[k].frequency));
  endtask

  // A clear leaves the counter at the events after some symbol of its
  // window, and the event totals there are kept as the counter's base. In
  // revision 2 every read is such a clear, at the symbol whose total it
  // returns, so the base moves to that total.
  function automatic bit judge_counter(int k, bit slip, longint value, longint first, longint last);
    longint low;
    longint high;
    longint next_low;
    longint next_high;
    bit     cleared;
    cleared = slip ? (slip_clear_first[k] >= 0) : (lock_clear_first[k] >= 0);
    low = slip ? slip_clear_first[k] : lock_clear_first[k];
    high = slip ? slip_clear_last[k] : lock_clear_last[k];
    next_low = -1;
    next_high = -1;
    for (longint n = window_start(first); n <= window_end(last); n++) begin
      lane_status_t status;
      longint       total;
      status = models[k].status_at(n);
      total = slip ? status.slip_events : status.lock_events;
      if ((!cleared && total == value) || (cleared && total - value >= low && total - value <= high)) begin
        if (next_low < 0 || total < next_low)
          next_low = total;
        if (total > next_high)
          next_high = total;
      end
    end
    if (next_low < 0)
      return 1'b0;
    if (revision >= 2)
      set_counter_base(k, slip, next_low, next_high);
    return 1'b1;
  endfunction

  function automatic void set_counter_base(int k, bit slip, longint low, longint high);
    if (slip) begin
      slip_clear_first[k] = low;
      slip_clear_last[k] = high;
    end else begin
      lock_clear_first[k] = low;
      lock_clear_last[k] = high;
    end
  endfunction

  function automatic longint counter_total(int k, bit slip);
    return slip ? models[k].slip_events : models[k].lock_events;
  endfunction

  function automatic bit [15:0] counter_address(int k, bit slip);
    return lane_address(k, slip ? SLIP_CNT : LOCK_CNT);
  endfunction

  function automatic string counter_name(int k, bit slip);
    return $sformatf("lane %0d %s", k, slip ? "SLIP_CNT" : "LOCK_CNT");
  endfunction

  task automatic check_counter(input int k, input bit slip);
    bit [31:0] data;
    longint    first;
    longint    last;
    longint    low;
    longint    high;
    low = slip ? slip_clear_first[k] : lock_clear_first[k];
    high = slip ? slip_clear_last[k] : lock_clear_last[k];
    reg_read(counter_address(k, slip), data, first, last);
    if (!judge_counter(k, slip, longint'(data[15:0]), first, last))
      fail($sformatf("%s %0d does not follow the model (model total %0d, read at symbols %0d..%0d, cleared after %0d..%0d events)",
                     counter_name(k, slip), data, counter_total(k, slip), window_start(first), window_end(last),
                     low, high));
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
      fail($sformatf("ALIGN bits 15:8 read %b", data[15:8]));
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
      check_counter(k, 1'b0);
      check_counter(k, 1'b1);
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
    if (next_address == ADDRESS_ID && data !== id_value(revision))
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
    expect_read(ADDRESS_ID, id_value(revision), 32'hFFFF_FFFF);
    expect_read(ADDRESS_COMB_CTRL, COMB_CTRL_RESET, COMB_CTRL_MASK);
    expect_read(ADDRESS_COARSE, 32'd0, COARSE_MASK);
    expect_read(ADDRESS_ALIGN, 32'd0, ALIGN_MASK);
    expect_read(ADDRESS_CLEAR, 32'd0, 32'hFFFF_FFFF);
    for (int k = 0; k < 8; k++) begin
      expect_read(lane_address(k, LANE_CTRL), LANE_CTRL_RESET, LANE_CTRL_MASK);
      expect_read(lane_address(k, LANE_STAT), 32'd0, LANE_STAT_MASK);
      check_lane_frequency(k);
      check_counter(k, 1'b0);
      check_counter(k, 1'b1);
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
    expect_read(ADDRESS_ID, id_value(revision), 32'hFFFF_FFFF);
    expect_read(ADDRESS_COMB_CTRL, 32'h0000_0009, COMB_CTRL_MASK);
    expect_read(ADDRESS_COARSE, 32'd0, COARSE_MASK);
    expect_read(ADDRESS_CLEAR, 32'd0, 32'hFFFF_FFFF);
    for (int k = 0; k < 8; k++) begin
      expect_read(lane_address(k, LANE_CTRL), 32'h0102_4031 * (k + 1), LANE_CTRL_WRITE);
      expect_read(lane_address(k, LANE_STAT), 32'd0, 32'h0000_000F);
      check_counter(k, 1'b0);
      check_counter(k, 1'b1);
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
  // Register port timing at the ports
  // ==========================================================================

  // Port timing model, fitted on quiet accesses: the acknowledge leaves the
  // DSP side on the s-th clk_q edge after the accepting clk_reg edge, and
  // reg_ack rises on the n-th clk_reg edge after that. A request is accepted
  // on the first clk_reg edge that sees it, and taken on the third clk_q edge
  // after, behind the two-flop synchronizer.
  localparam int TAKE_EDGE    = 3;
  localparam int PERFORM_EDGE = 4;
  localparam real NEAR_NS     = 0.05;

  bit port_fit [10][6];
  int fit_samples;

  // clk_core edge times and clk_q edges, recorded or ahead on the current grid
  function automatic realtime core_edge_time(longint number);
    if (number <= cycle)
      return core_time[number % 8192];
    return core_time[cycle % 8192] + period_ns * real'(number - cycle);
  endfunction

  function automatic bit core_edge_is_clk_q(longint number);
    if (number <= cycle)
      return clk_q_edge[number % 8192];
    return is_clk_q_edge(number);
  endfunction

  // nth clk_q edge after a time, as a clk_core edge number
  function automatic longint clk_q_after(realtime moment, int nth, output bit near);
    longint number;
    int     count;
    number = cycle;
    while (number > cycle - 8000 && core_edge_time(number - 1) > moment)
      number--;
    while (core_edge_time(number) <= moment)
      number++;
    near = 1'b0;
    count = 0;
    for (longint c = number - 4; c < number + 4; c++)
      if (core_edge_is_clk_q(c) && core_edge_time(c) > moment - NEAR_NS && core_edge_time(c) < moment + NEAR_NS)
        near = 1'b1;
    while (1) begin
      if (core_edge_is_clk_q(number)) begin
        count++;
        if (count == nth)
          break;
      end
      number++;
    end
    return number;
  endfunction

  // clk_reg edge on which reg_ack rises for an acknowledge leaving on a
  // clk_core edge
  function automatic longint ack_edge_for(longint launch, int n, inout bit near);
    realtime moment;
    longint  first;
    moment = core_edge_time(launch);
    first = master.edge_after(moment);
    if (master.time_of_edge(first) < moment + NEAR_NS || master.time_of_edge(first - 1) > moment - NEAR_NS)
      near = 1'b1;
    return first + n - 1;
  endfunction

  function automatic void fit_port(longint accept, longint ack);
    realtime accept_time;
    accept_time = master.time_of_edge(accept);
    for (int s = TAKE_EDGE; s < 10; s++)
      for (int n = 1; n < 6; n++) begin
        bit     near;
        longint launch;
        launch = clk_q_after(accept_time, s, near);
        if (!near && ack_edge_for(launch, n, near) != ack && !near)
          port_fit[s][n] = 1'b0;
      end
    fit_samples++;
  endfunction

  // wait for a clk_reg edge, then 1 ns
  task automatic reach_reg_edge(input longint number);
    while (master.edge_count < number) begin
      @(posedge clk_reg);
      #1;
    end
  endtask

  task automatic wait_port_quiet();
    repeat (8)
      @(posedge clk_reg);
    #1;
  endtask

  // Quiet reads of LANE_CTRL at every phase of clk_q against clk_reg
  task automatic calibrate_port(input int count);
    start_port_fit();
    for (int i = 0; i < count; i++) begin
      bit [31:0] data;
      bit        done;
      wait_port_quiet();
      repeat (i % 3)
        @(posedge clk_reg);
      #1;
      master.access_now(1'b0, lane_address(i % 8, LANE_CTRL), 32'd0, data, done);
      fit_port(master.raise_edge + 1, master.ack_edge);
    end
    report_port_fit();
  endtask

  function automatic void start_port_fit();
    for (int s = 0; s < 10; s++)
      for (int n = 0; n < 6; n++)
        port_fit[s][n] = (s >= TAKE_EDGE && n >= 1);
    fit_samples = 0;
  endfunction

  function automatic void report_port_fit();
    int pairs;
    pairs = 0;
    for (int s = TAKE_EDGE; s < 10; s++)
      for (int n = 1; n < 6; n++)
        if (port_fit[s][n]) begin
          pairs++;
          $display("port timing: acknowledge on clk_q edge %0d after acceptance, reg_ack on clk_reg edge %0d after it (%0d accesses)",
                   s, n, fit_samples);
        end
    if (pairs == 0)
      fail("no port timing model fits the quiet accesses");
  endfunction

  // accepting clk_reg edges among candidates that explain an acknowledge
  function automatic longint accepting_edge(longint from, longint to, longint ack, output int candidates);
    longint found;
    candidates = 0;
    found = -1;
    for (longint a = from; a <= to; a++) begin
      bit hit;
      hit = 1'b0;
      for (int s = TAKE_EDGE; s < 10; s++)
        for (int n = 1; n < 6; n++)
          if (port_fit[s][n]) begin
            bit near;
            if (ack_edge_for(clk_q_after(master.time_of_edge(a), s, near), n, near) == ack)
              hit = 1'b1;
          end
      if (hit) begin
        candidates++;
        found = a;
      end
    end
    return found;
  endfunction

  // taking clk_q edges (clk_core numbers) that explain an acknowledge
  function automatic longint taking_edge(longint from, longint to, longint ack, output int candidates);
    longint found;
    candidates = 0;
    found = -1;
    for (longint x = from; x <= to; x++)
      if (core_edge_is_clk_q(x)) begin
        bit hit;
        hit = 1'b0;
        for (int s = TAKE_EDGE; s < 10; s++)
          for (int n = 1; n < 6; n++)
            if (port_fit[s][n]) begin
              bit near;
              near = 1'b0;
              if (ack_edge_for(x + 4 * (s - TAKE_EDGE), n, near) == ack)
                hit = 1'b1;
            end
        if (hit) begin
          candidates++;
          found = x;
        end
      end
    return found;
  endfunction

  function automatic int fitted_ack_edge();
    for (int s = TAKE_EDGE; s < 10; s++)
      for (int n = 1; n < 6; n++)
        if (port_fit[s][n])
          return s;
    return PERFORM_EDGE + 1;
  endfunction

  // counter read that is judged against the model and returns its value
  task automatic read_counter(input int k, input bit slip, output longint value);
    bit [31:0] data;
    longint    first;
    longint    last;
    longint    low;
    longint    high;
    low = slip ? slip_clear_first[k] : lock_clear_first[k];
    high = slip ? slip_clear_last[k] : lock_clear_last[k];
    reg_read(counter_address(k, slip), data, first, last);
    value = longint'(data[15:0]);
    if (!judge_counter(k, slip, value, first, last))
      fail($sformatf("%s %0d does not follow the model (model total %0d, cleared after %0d..%0d events)",
                     counter_name(k, slip), value, counter_total(k, slip), low, high));
  endtask

  // ==========================================================================
  // Clearing reads that meet an increment
  // ==========================================================================

  function automatic longint next_pilot(int k, longint after);
    longint symbol;
    symbol = after;
    while (symbol % 32 != models[k].position)
      symbol++;
    return symbol;
  endfunction

  // capture edge of a symbol, symbol 0 on R + 19
  function automatic longint capture_edge(longint symbol);
    return release_edge + 19 + 4 * (symbol / 4);
  endfunction

  // clk_reg edge to raise a read on so that it is performed closest to a
  // clk_core edge
  function automatic longint raise_for(longint target, output longint best_error);
    longint best;
    best = -1;
    best_error = 0;
    for (longint e = master.edge_count + 1; e < master.edge_count + 60; e++) begin
      bit     near;
      longint perform;
      longint error;
      perform = clk_q_after(master.time_of_edge(e + 1), PERFORM_EDGE, near);
      error = (perform > target) ? perform - target : target - perform;
      if (best < 0 || error < best_error) begin
        best = e;
        best_error = error;
      end
    end
    return best;
  endfunction

  typedef struct {
    int offset;
    int read_first;
    bit near;
  } meet_trial_t;

  meet_trial_t meet_trials [$];

  // One event on a counter with a clearing read around it. The read is
  // performed on clk_q edge E + 4d, E being the capture edge of the pilot
  // that carries the event. The read and the count after it must add up to
  // the events produced, whatever the offset.
  task automatic meet_trial(input int k, input bit slip, input int target, input real turns);
    longint    value;
    longint    total;
    longint    pilot;
    longint    event_edge;
    longint    raise;
    longint    perform;
    longint    later;
    longint    first;
    longint    last;
    bit [31:0] data;
    bit        done;
    bit        near;
    longint    error;
    meet_trial_t trial;

    read_counter(k, slip, value);
    wait_port_quiet();
    total = counter_total(k, slip);
    if (slip) begin
      pilot = next_pilot(k, models[k].symbol + 80);
    end else begin
      longint start;
      start = cycle;
      channels[k].rotate_y = 1'b1;
      while (models[k].state != STATE_POSITION && cycle - start < 20000)
        @(negedge clk_core);
      channels[k].rotate_y = 1'b0;
      while (!(models[k].state == STATE_SEQUENCE && models[k].run == 3) && cycle - start < 20000)
        @(negedge clk_core);
      if (models[k].state != STATE_SEQUENCE) begin
        fail($sformatf("lane %0d did not come back to sequence search", k));
        return;
      end
      total = counter_total(k, slip);
      pilot = next_pilot(k, models[k].symbol);
    end
    // a later pilot when the offset cannot be reached on this one
    event_edge = capture_edge(pilot);
    raise = raise_for(event_edge + 4 * target, error);
    for (int block = 1; slip && error != 0 && block < 8; block++) begin
      longint later_raise;
      longint later_error;
      later_raise = raise_for(capture_edge(pilot + 32 * block) + 4 * target, later_error);
      if (later_error < error) begin
        pilot = pilot + 32 * block;
        event_edge = capture_edge(pilot);
        raise = later_raise;
        error = later_error;
      end
    end
    if (raise <= master.edge_count)
      return;
    fork
      begin
        if (slip) begin
          while (models[k].symbol < pilot - 12)
            @(negedge clk_core);
          jump(k, turns);
        end
      end
      begin
        reach_reg_edge(raise);
        first = cycle;
        master.access_now(1'b0, counter_address(k, slip), 32'd0, data, done);
        last = cycle;
      end
    join
    perform = clk_q_after(master.time_of_edge(master.raise_edge + 1), PERFORM_EDGE, near);
    if (!judge_counter(k, slip, longint'(data[15:0]), first, last))
      fail($sformatf("%s %0d read near its increment does not follow the model", counter_name(k, slip), data[15:0]));

    // the event and its correction are over
    while (models[k].symbol < pilot + 96)
      @(negedge clk_core);
    wait_clk_h(40);
    read_counter(k, slip, later);
    trial.offset = int'((perform - event_edge) / 4);
    trial.near = near;
    trial.read_first = -1;
    if (counter_total(k, slip) - total == 1) begin
      trial.read_first = (data[15:0] == 16'd0);
      if (revision >= 2 && longint'(data[15:0]) + later != 1)
        fail($sformatf("%s: read %0d on E+%0d and %0d after it, for one event", counter_name(k, slip), data[15:0],
                       4 * trial.offset, later));
    end
    if (trace)
      $display("trace: %s offset %0d read %0d later %0d", counter_name(k, slip), trial.offset, data[15:0], later);
    meet_trials.push_back(trial);
  endtask

  // Offsets in clk_q edges from the pilot's capture to the read. A coarse
  // pass finds the increment, a fine pass takes every offset around it.
  task automatic sweep_meet(input int k, input bit slip);
    int boundary;
    int lowest_after;
    int met;
    int judged;
    int offsets [int];
    meet_trials.delete();
    for (int d = -1; d < 40; d += 4)
      meet_trial(k, slip, d, (d % 8 == 3) ? 0.25 : -0.25);
    boundary = -100;
    foreach (meet_trials[i])
      if (meet_trials[i].read_first == 1 && meet_trials[i].offset > boundary)
        boundary = meet_trials[i].offset;
    for (int attempt = 0; attempt < 16; attempt++) begin
      int missing;
      foreach (meet_trials[i])
        if (!meet_trials[i].near && meet_trials[i].read_first >= 0)
          offsets[meet_trials[i].offset] = 1;
      missing = -100;
      for (int d = boundary + 2; d >= boundary - 1; d--)
        if (!offsets.exists(d))
          missing = d;
      if (missing == -100)
        break;
      meet_trial(k, slip, missing, (attempt % 2 == 0) ? 0.25 : -0.25);
    end

    // last offset that reads the count before the event
    boundary = -100;
    lowest_after = 100;
    met = 0;
    judged = 0;
    foreach (meet_trials[i])
      if (!meet_trials[i].near && meet_trials[i].read_first >= 0) begin
        judged++;
        if (meet_trials[i].read_first == 1 && meet_trials[i].offset > boundary)
          boundary = meet_trials[i].offset;
        if (meet_trials[i].read_first == 0 && meet_trials[i].offset < lowest_after)
          lowest_after = meet_trials[i].offset;
      end
    foreach (meet_trials[i])
      if (!meet_trials[i].near && meet_trials[i].offset == boundary && meet_trials[i].read_first == 1)
        met++;
    $display("%s: %0d trials judged, the increment is on clk_q edge E+%0d, read and increment met in %0d trials",
             counter_name(k, slip), judged, 4 * boundary, met);
    if (revision >= 2) begin
      if (lowest_after != boundary + 1)
        fail($sformatf("%s: reads before the increment up to offset %0d, after it from %0d", counter_name(k, slip),
                       boundary, lowest_after));
      if (met == 0)
        fail($sformatf("%s: no read met the increment", counter_name(k, slip)));
    end
  endtask

  task automatic run_read_clear();
    bit [7:0] lanes;
    lanes = 8'h24;
    for (int k = 0; k < 8; k++)
      setup_lane(k, 0.2 + 0.05 * k, 0.0005, 6 + 3 * k);
    bring_up(32, lanes);
    start_traffic(lanes);
    wait_locked(lanes, 6000);
    calibrate_port(16);
    sweep_meet(2, 1'b1);
    outputs.exclude(5, 0, longint'(1) << 40);
    sweep_meet(5, 1'b0);
    wait_clk_h(100);
    check_all_status(8'h04);
  endtask

  // ==========================================================================
  // Resets that cut a clearing read
  // ==========================================================================

  // rst_reg_n sampled low on clk_reg edge a + cut, a being the edge that
  // accepts the read. The read is taken when the request was high at a clk_q
  // edge before the reset cleared it, which holds for any cut of one cycle
  // or more. The repeated read is held through the reset.
  task automatic reg_cut_trial(input int k, input bit slip, input int cut);
    longint    start;
    longint    accept;
    longint    release_at;
    longint    first;
    longint    last;
    longint    take;
    longint    accepted;
    longint    total;
    longint    count;
    int        candidates;
    bit        taken;
    bit        near;
    bit        done;
    bit        repeated_done;
    bit [31:0] data;
    bit [31:0] repeated;

    wait_port_quiet();
    @(negedge clk_reg);
    start = master.edge_count;
    accept = start + 2;
    total = counter_total(k, slip);
    count = total - (slip ? slip_clear_last[k] : lock_clear_last[k]);
    if (slip ? slip_clear_last[k] < 0 : lock_clear_last[k] < 0)
      count = total;
    first = cycle;
    fork
      master.access(1'b0, counter_address(k, slip), 32'd0, 1'b1, data, done);
      begin
        reach_reg_edge(start + 1 + cut);
        resets++;
        rst_reg_n = 1'b0;
        master.cut = 1'b1;
      end
    join
    last = cycle;
    master.cut = 1'b0;
    release_at = accept + cut + 3;
    fork
      master.access_now(1'b0, counter_address(k, slip), 32'd0, repeated, repeated_done);
      begin
        reach_reg_edge(release_at);
        rst_reg_n = 1'b1;
      end
    join

    // which of the two outcomes applies
    taken = 1'b0;
    near = 1'b0;
    if (cut > 0) begin
      realtime cut_time;
      cut_time = master.time_of_edge(accept + cut);
      take = clk_q_after(master.time_of_edge(accept), 1, near);
      taken = core_edge_time(take) <= cut_time;
      if (core_edge_time(take) > cut_time - NEAR_NS && core_edge_time(take) < cut_time + NEAR_NS)
        near = 1'b1;
    end
    take = clk_q_after(master.time_of_edge(accept), TAKE_EDGE, near);
    if (taken) begin
      lane_status_t earliest;
      earliest = models[k].status_at(window_start(first));
      set_counter_base(k, slip, slip ? earliest.slip_events : earliest.lock_events, counter_total(k, slip));
    end
    if (!near && !judge_counter(k, slip, longint'(repeated[15:0]), first, cycle))
      fail($sformatf("%s read %0d after rst_reg_n on edge A+%0d, which %s the first read",
                     counter_name(k, slip), repeated[15:0], cut, taken ? "took" : "did not take"));
    if (!near && counter_total(k, slip) == total && longint'(repeated[15:0]) != (taken ? 0 : count))
      fail($sformatf("%s read %0d after rst_reg_n on edge A+%0d, %0d expected", counter_name(k, slip),
                     repeated[15:0], cut, taken ? 0 : count));
    if (done && longint'(data[15:0]) != count)
      fail($sformatf("%s read %0d before rst_reg_n, %0d expected", counter_name(k, slip), data[15:0], count));

    // earliest acceptance, G being release_at + 1
    accepted = accepting_edge(release_at + 1, release_at + 30, master.ack_edge, candidates);
    reset_accepts[cut]++;
    if (!taken && !near && (candidates != 1 || accepted != release_at + 7))
      fail($sformatf("read held through rst_reg_n accepted on G+%0d (%0d candidates), G+6 expected",
                     accepted - release_at - 1, candidates));
    if (accepted >= 0 && accepted < release_at + 7)
      fail($sformatf("read held through rst_reg_n accepted on G+%0d", accepted - release_at - 1));
    $display("rst_reg_n on A+%0d: %s %s, busy %s before the reset, repeated read %0d, accepted on G+%0d",
             cut, counter_name(k, slip), taken ? "taken" : "not taken",
             core_edge_time(take) < master.time_of_edge(accept + cut) ? "rose" : "had not risen",
             repeated[15:0], accepted - release_at - 1);
  endtask

  int reset_accepts [8];

  // Models of the rst_n trials: acknowledge edge s, clk_reg edge n, whether
  // the domain reset acts on the first clk_q edge from E + 3 or from E + 4,
  // and the edge R + 3 + 4i that takes a held request.
  bit core_models [10][6][2][16];

  typedef struct {
    longint accept;
    longint low_edge;
    longint restart;
    longint ack;
    longint value;
    longint count;
  } core_trial_t;

  core_trial_t core_trials [$];

  function automatic int judge_core_trial(core_trial_t trial, int s, int n, int rule, int i, output bit near);
    longint  launch;
    longint  reset_edge;
    longint  take;
    bit      before_reset;
    bit      sampled;
    realtime from;
    realtime to;
    near = 1'b0;
    launch = clk_q_after(master.time_of_edge(trial.accept), s, near);
    reset_edge = trial.low_edge + 3 + rule;
    while (!clk_q_edge[reset_edge % 8192])
      reset_edge++;
    before_reset = launch < reset_edge;
    sampled = 1'b0;
    if (before_reset) begin
      from = core_edge_time(launch);
      to = core_edge_time(reset_edge);
      for (longint e = master.edge_after(from - 1.0); master.time_of_edge(e) <= to + 1.0; e++) begin
        realtime moment;
        moment = master.time_of_edge(e);
        if (moment > from && moment <= to)
          sampled = 1'b1;
        if ((moment > from - NEAR_NS && moment < from + NEAR_NS) || (moment > to - NEAR_NS && moment < to + NEAR_NS))
          near = 1'b1;
      end
    end
    if (sampled)
      return (trial.value == trial.count && ack_edge_for(launch, n, near) == trial.ack);
    take = trial.restart + 3 + 4 * i;
    return (trial.value == 0 && ack_edge_for(take + 4 * (s - TAKE_EDGE), n, near) == trial.ack);
  endfunction

  // rst_n sampled low on clk_core edge E, offset from the raise of a read
  task automatic core_cut_trial(input int k, input int offset, input int length);
    longint      start;
    longint      target;
    longint      first;
    bit [31:0]   data;
    bit          done;
    bit          near;
    core_trial_t trial;

    wait_port_quiet();
    @(negedge clk_reg);
    start = master.edge_count;
    trial.accept = start + 4;
    target = clk_q_after(master.time_of_edge(start + 3) + 1.0, 1, near) + 4 * offset + (offset + 8) % 4;
    if (target - 3 <= cycle)
      return;
    trial.count = counter_total(k, 1'b0) - (lock_clear_first[k] >= 0 ? lock_clear_first[k] : 0);
    fork
      begin
        reach_reg_edge(start + 3);
        first = cycle;
        master.access_now(1'b0, counter_address(k, 1'b0), 32'd0, data, done);
      end
      begin
        @(negedge clk_core);
        while (cycle < target - 2)
          @(negedge clk_core);
        core_reset(length);
      end
    join
    trial.low_edge = low_edge;
    trial.restart = release_edge;
    trial.ack = master.ack_edge;
    trial.value = longint'(data[15:0]);
    core_trials.push_back(trial);
    judge_core_models(trial);
    if (trial.value != trial.count && trial.value != 0)
      fail($sformatf("%s read %0d across rst_n on E = raise + %0d clk_q, %0d before the reset or 0 expected",
                     counter_name(k, 1'b0), trial.value, offset, trial.count));
    $display("rst_n on raise + %0d clk_q edges for %0d cycles: %s read %0d of %0d, reg_ack on edge A+%0d",
             offset, length, counter_name(k, 1'b0), trial.value, trial.count, trial.ack - trial.accept);
  endtask

  // judged at once, while the trial's edge times are still recorded
  function automatic void judge_core_models(core_trial_t trial);
    for (int s = 0; s < 10; s++)
      for (int n = 0; n < 6; n++)
        for (int rule = 0; rule < 2; rule++)
          for (int i = 0; i < 16; i++)
            if (core_models[s][n][rule][i]) begin
              bit near;
              if (!judge_core_trial(trial, s, n, rule, i, near) && !near)
                core_models[s][n][rule][i] = 1'b0;
            end
  endfunction

  task automatic judge_core_trials();
    int survivors;
    int takes [16];
    survivors = 0;
    foreach (takes[i])
      takes[i] = 0;
    for (int s = 0; s < 10; s++)
      for (int n = 0; n < 6; n++)
        for (int rule = 0; rule < 2; rule++)
          for (int i = 0; i < 16; i++)
            if (core_models[s][n][rule][i]) begin
              survivors++;
              takes[i]++;
              $display("rst_n trials: acknowledge on clk_q edge %0d, reg_ack on clk_reg edge %0d, reset from E+%0d, held request taken on R+%0d",
                       s, n, 3 + rule, 3 + 4 * i);
            end
    // A take on R+31 with the acknowledge on the fourth clk_q edge after
    // acceptance looks the same at the ports as R+27 with the fifth, so only
    // a missing R+27 fails.
    if (survivors == 0)
      fail($sformatf("no port timing explains the %0d rst_n trials", core_trials.size()));
    else if (takes[6] == 0)
      fail("no port timing with a held request taken on R+27 explains the rst_n trials");
    for (int i = 0; i < 16; i++)
      if (takes[i] > 0)
        $display("rst_n trials: a held request taken on R+%0d fits %0d timing models", 3 + 4 * i, takes[i]);
  endtask

  // lanes locked in the model, and the block's counters past the lock
  task automatic wait_models_locked(input bit [7:0] lanes);
    longint start;
    bit     all_locked;
    start = cycle;
    do begin
      @(negedge clk_core);
      all_locked = 1'b1;
      for (int k = 0; k < 8; k++)
        if (lanes[k] && models[k].state != STATE_LOCKED)
          all_locked = 1'b0;
    end while (!all_locked && cycle - start < 8000);
    if (!all_locked)
      fail($sformatf("lanes %b did not lock within 8000 cycles", lanes));
    wait_clk_h(100);
  endtask

  task automatic run_reset_read();
    bit [7:0] lanes;
    lanes = 8'h42;
    for (int k = 0; k < 8; k++)
      setup_lane(k, 0.15 + 0.05 * k, 0.0005, 4 + 3 * k);
    bring_up(32, lanes);
    start_traffic(lanes);
    wait_locked(lanes, 6000);
    calibrate_port(16);

    // rst_n at every clk_q cycle of a clearing read, the first ones before
    // the request rises
    for (int s = 0; s < 10; s++)
      for (int n = 0; n < 6; n++)
        for (int rule = 0; rule < 2; rule++)
          for (int i = 0; i < 16; i++)
            core_models[s][n][rule][i] = port_fit[s][n];
    for (int offset = -3; offset < 16; offset++) begin
      int k;
      k = (offset % 2 == 0) ? 1 : 6;
      jump(k, 0.25);
      wait_clk_h(60);
      core_cut_trial(k, offset, (offset % 3 == 0) ? 20 : 8);
      check_counter(k, 1'b1);
      check_counter(7 - k, 1'b0);
      start_traffic(lanes);
      wait_models_locked(lanes);
    end
    judge_core_trials();

    // rst_reg_n at every clk_reg cycle of a clearing read, and one cycle on.
    // The third round cuts on A+1 only, where busy rises just before or just
    // after the reset edge.
    for (int round = 0; round < 3; round++) begin
      jump(1, 0.25);
      jump(6, -0.25);
      wait_clk_h(80);
      for (int trial = 0; trial < 6; trial++) begin
        int k;
        int cut;
        bit slip;
        cut = (round == 2) ? 1 : trial;
        k = (trial % 2 == 0) ? 1 : 6;
        slip = (round == 0) ? trial / 2 % 2 : 1'b1;
        if (counter_total(k, slip) - (slip ? slip_clear_last[k] : lock_clear_last[k]) < 1) begin
          jump(k, 0.25);
          wait_clk_h(80);
        end
        reg_cut_trial(k, slip, cut);
      end
    end

    check_all_status(lanes);
  endtask

  // ==========================================================================
  // Frame phase against the alignment reference
  // ==========================================================================

  // Lane k has its pilots at block position 16 + shift + k and slot 0 in
  // blocks 7 modulo 8, so its frame starts fall on symbol 240 + shift + k
  // of every 256. Among
  // the even lanes, and among the odd ones, each writes its frame start one
  // clk_h cycle after the one before, across the read of frame position 0.
  // A lane that writes on or after that read has its frame start read in
  // the next pass, so the first such lane of each parity writes on the very
  // edge that reads the address, and its delay through the buffer is 128
  // cycles. The meeting phase is found from the port, not assumed. A shift
  // of 2 symbols moves every lane one clk_h cycle later, so each lane's
  // delay through the buffer takes the other parity.
  task automatic run_frame_phase(input int shift);
    longint earliest;
    bit     placed;
    bit     late [8];
    int     meeting [2];
    for (int k = 0; k < 8; k++)
      setup_lane(k, 0.2 + 0.03 * k, 0.001, 16 + shift + k);
    frame_block_phase = 1;
    bring_up(12, 8'hFF);
    start_traffic(8'hFF);
    wait_locked(8'hFF, 3000);

    // lanes read one pass late
    placed = 1'b1;
    earliest = longint'(1) << 40;
    for (int k = 0; k < 8; k++)
      if (!outputs.offset_known[k])
        placed = 1'b0;
      else if (outputs.offset[k] < earliest)
        earliest = outputs.offset[k];
    meeting = '{-1, -1};
    for (int k = 0; k < 8; k++) begin
      if (!outputs.offset_known[k])
        continue;
      late[k] = outputs.offset[k] - earliest > 64;
      $display("lane %0d: frame start on symbol %0d of 256, slot-to-port offset %0d clk_h, %s pass",
               k, 240 + shift + k, outputs.offset[k], late[k] ? "later" : "first");
      if (late[k] && meeting[k % 2] < 0)
        meeting[k % 2] = k;
      if (!late[k] && meeting[k % 2] >= 0)
        fail($sformatf("lane %0d is read in the first pass after lane %0d, which writes earlier", k, meeting[k % 2]));
    end
    for (int parity = 0; parity < 2 && placed; parity++)
      if (meeting[parity] <= 1)
        fail($sformatf("the %s lanes do not straddle the reference's read, so the meeting phase was not run",
                       parity == 0 ? "even" : "odd"));
      else
        $display("lane %0d writes its frame start on the clk_h edge that reads it", meeting[parity]);

    // two frames more, then the status of the meeting lanes, or of the
    // lanes that never delivered
    wait_clk_h(260);
    for (int k = 0; k < 8; k++)
      if (!outputs.offset_known[k] || k == meeting[0] || k == meeting[1])
        check_lane_status(k);
    check_align();
  endtask

  // ==========================================================================
  // Register port after a short rst_n
  // ==========================================================================

  int retake_exposed [8];
  int retake_trials [8];

  // COMB_CTRL written with 6 and read by the fastest master, rst_n held low
  // for 8 clk_core cycles from a start edge after the read is raised, and
  // the next access raised as soon as reg_ack falls. The read returns 6, or
  // 8 if it is performed again after the reset. The next access is a read of
  // ID or of a LOCK_CNT, which the reset has cleared.
  task automatic retake_trial(input int period_index, input int start, input bit counter);
    bit [15:0] address;
    bit [31:0] expected;
    bit [31:0] first_value;
    bit [31:0] second_value;
    bit        first_done;
    bit        second_done;
    bit        done;
    realtime   first_ack;
    real       ack_after_release;
    address = counter ? lane_address(start % 8, LOCK_CNT) : ADDRESS_ID;
    expected = counter ? 32'd0 : id_value(revision);
    @(posedge clk_reg);
    #1;
    master.access_fast(1'b1, ADDRESS_COMB_CTRL, 32'd6, 40, first_value, done);
    if (!done)
      fail("COMB_CTRL write not acknowledged");
    fork
      begin
        master.access_fast(1'b0, ADDRESS_COMB_CTRL, 32'd0, 40, first_value, first_done);
        first_ack = master.time_of_edge(master.ack_edge);
        master.access_fast(1'b0, address, 32'd0, 40, second_value, second_done);
      end
      begin
        repeat (start)
          @(posedge clk_core);
        core_reset(8);
      end
    join
    ack_after_release = (first_ack - core_edge_time(release_edge)) / period_ns;
    if (trace)
      $display("trace: clk_reg %0.0f ns start %0d: COMB_CTRL %h, %s %h, reg_ack %0.1f cycles after R", reg_period_ns, start,
               first_value, counter ? "LOCK_CNT" : "ID", second_value, ack_after_release);
    if (!first_done || !second_done) begin
      fail($sformatf("clk_reg %0.0f ns, rst_n %0d edges after the raise: an access was not acknowledged",
                     reg_period_ns, start));
      return;
    end
    if ((first_value & COMB_CTRL_MASK) !== 32'd6 && (first_value & COMB_CTRL_MASK) !== COMB_CTRL_RESET)
      fail($sformatf("clk_reg %0.0f ns, rst_n %0d edges after the raise: COMB_CTRL read %h, 6 or %h expected",
                     reg_period_ns, start, first_value, COMB_CTRL_RESET));
    if ((second_value & (counter ? COUNTER_MASK : 32'hFFFF_FFFF)) !== expected)
      fail($sformatf("clk_reg %0.0f ns, rst_n %0d edges after the raise: %s read %h after the COMB_CTRL read, %h expected",
                     reg_period_ns, start, counter ? "LOCK_CNT" : "ID", second_value, expected));

    // The read was answered from before the reset, and its request was
    // still high when the DSP side ran again from R + 19. Below 12 ns the
    // synchronizers return reg_ack too early for that.
    retake_trials[period_index]++;
    if ((first_value & COMB_CTRL_MASK) === 32'd6 && ack_after_release >= 19.0)
      retake_exposed[period_index]++;
    repeat (4)
      @(posedge clk_reg);
  endtask

  task automatic run_reset_retake();
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (5)
      @(posedge clk_reg);
    #1;
    rst_reg_n = 1'b1;
    core_reset(10);
    for (int p = 0; p < 7; p++) begin
      bit [31:0] data;
      bit        done;
      realtime   raised;
      int        latency;
      reg_period_ns = 10.0 + p;
      retake_exposed[p] = 0;
      retake_trials[p] = 0;
      wait_port_quiet();

      // Raise-to-reg_ack time of an undisturbed read, in clk_core cycles.
      // R comes start + 9 cycles after the raise, so a start of latency - 9
      // - x puts reg_ack near R + x, around R + 19 where the DSP side runs
      // again.
      master.access_fast(1'b1, ADDRESS_COMB_CTRL, 32'd6, 40, data, done);
      raised = $realtime;
      master.access_fast(1'b0, ADDRESS_COMB_CTRL, 32'd0, 40, data, done);
      if (!done || (data & COMB_CTRL_MASK) !== 32'd6)
        fail($sformatf("clk_reg %0.0f ns: COMB_CTRL read %h without a reset", reg_period_ns, data));
      latency = int'((master.time_of_edge(master.ack_edge) - raised) / period_ns);
      for (int x = 16; x <= 27; x += 2)
        retake_trial(p, latency - 9 - x, x % 4 == 0);
      $display("clk_reg %0.0f ns: %0d trials, %0d reads answered from before rst_n with reg_ack from R+19 on",
               reg_period_ns, retake_trials[p], retake_exposed[p]);
      if (retake_exposed[p] == 0 && reg_period_ns >= 12.0)
        fail($sformatf("clk_reg %0.0f ns: no read was answered from before rst_n with reg_ack from R+19 on",
                       reg_period_ns));
    end
    reg_period_ns = 10.0;
  endtask

  // ==========================================================================
  // rst_reg_n after the DSP side has acknowledged a clearing read
  // ==========================================================================

  localparam int CUT_READ_TRIALS = 40;

  // Phases d (0 to 7) that the quiet reads leave: the slipping lane's
  // counter rises on clk_core edge s + 4d for each recorded capture edge s.
  // Slips come every 8 clk_q edges, so d is found modulo 8. Reads are placed
  // on the PERFORM_EDGE clk_q edge after acceptance, and d takes up any
  // fixed offset to the edge that actually clears the counter.
  bit slip_phase [8];

  // acknowledge on clk_q edge cut_ack_clk_q after acceptance, reg_ack on
  // clk_reg edge cut_ack_reg after that
  int cut_ack_clk_q;
  int cut_ack_reg;

  // figures of one clk_reg period
  int cut_on_edge [6];
  int cut_outside;
  int cut_completed;
  int cut_exposed;
  int cut_failed;

  // increments from clk_core edge first up to, but not including, edge last
  function automatic int slips_between(int phase, longint first, longint last);
    int count;
    count = 0;
    foreach (slip_edges[i])
      if (slip_edges[i] + 4 * phase >= first && slip_edges[i] + 4 * phase < last)
        count++;
    return count;
  endfunction

  // Count range of a read performed on edge last after one performed on
  // edge first. A slip within margin clk_q edges of either perform is
  // accepted on either side of it, because a perform near a clk_reg edge,
  // or an increment in the perform's own cycle, can move the slip into the
  // other read.
  function automatic void expected_slips(longint first, int first_margin, longint last, int last_margin,
                                         output int low, output int high);
    low = -1;
    high = -1;
    for (int d = 0; d < 8; d++)
      if (slip_phase[d]) begin
        int sure;
        int unsure;
        sure = 0;
        unsure = 0;
        foreach (slip_edges[i]) begin
          longint increment;
          increment = slip_edges[i] + 4 * d;
          if ((increment >= first - 4 * first_margin && increment <= first + 4 * first_margin)
              || (increment >= last - 4 * last_margin && increment <= last + 4 * last_margin))
            unsure++;
          else if (increment > first && increment < last)
            sure++;
        end
        if (low < 0 || sure < low)
          low = sure;
        if (sure + unsure > high)
          high = sure + unsure;
      end
  endfunction

  // Quiet SLIP_CNT reads at varied gaps, which also feed the port timing
  // fit. Each returns the increments since the read before, which rules out
  // every phase that predicts another count.
  task automatic fit_slip_phase(input int k, input int count);
    longint previous;
    bit     previous_near;
    previous = -1;
    previous_near = 1'b1;
    for (int i = 0; i < count; i++) begin
      bit [31:0] data;
      bit        done;
      bit        near;
      longint    perform;
      wait_port_quiet();
      reach_reg_edge(master.edge_count + (3 * i) % 7);
      master.access_fast(1'b0, lane_address(k, SLIP_CNT), 32'd0, 40, data, done);
      if (!done) begin
        fail($sformatf("clk_reg %0.0f ns: quiet SLIP_CNT read not acknowledged", reg_period_ns));
        return;
      end
      fit_port(master.raise_edge + 1, master.ack_edge);
      near = 1'b0;
      perform = clk_q_after(master.time_of_edge(master.raise_edge + 1), PERFORM_EDGE, near);
      if (!near && !previous_near)
        for (int d = 0; d < 8; d++)
          if (slips_between(d, previous, perform) != int'(data[15:0]))
            slip_phase[d] = 1'b0;
      previous = perform;
      previous_near = near;
    end
  endtask

  // A SLIP_CNT read of lane k from a port idle for more than ten clk_reg
  // cycles, after an ID read if other_tag is set, so that the cut read
  // takes either tag. rst_reg_n is sampled low on clk_reg edge offset + 1
  // after the acknowledge leaves the DSP side, and held low for length
  // edges. The master drops the read, raises the repeated read as rst_reg_n
  // rises and holds it until the port takes it.
  task automatic cut_read_trial(input int k, input int trial, input bit other_tag, input int offset,
                                input int length, output bit answered);
    bit [15:0] address;
    bit [31:0] cut_data;
    bit [31:0] data;
    bit        cut_done;
    bit        completed;
    bit        near;
    bit        cut_near;
    longint    raise;
    longint    cut_edge;
    longint    perform;
    longint    acknowledge;
    longint    ready_edge;
    int        placed;
    int        candidates;
    int        low;
    int        high;
    int        value;
    string     expected;
    string     where;

    address = lane_address(k, SLIP_CNT);
    while (slip_edges.size() > 0 && slip_edges[0] < cycle - 6000)
      void'(slip_edges.pop_front());
    if (other_tag) begin
      master.access_fast(1'b0, ADDRESS_ID, 32'd0, 60, data, answered);
      if (!answered || data !== id_value(revision)) begin
        cut_failed++;
        fail($sformatf("reset_cut_read trial %0d, clk_reg %0.0f ns: ID read gave %h, acknowledged %0d", trial,
                       reg_period_ns, data, answered));
        return;
      end
    end
    reach_reg_edge(master.edge_count + 10);
    completed = 1'b0;
    fork
      master.access(1'b0, address, 32'd0, 1'b1, cut_data, cut_done);
      begin
        wait (reg_req === 1'b1);
        raise = master.edge_count;
        near = 1'b0;
        acknowledge = clk_q_after(master.time_of_edge(raise + 1), cut_ack_clk_q, near);
        cut_edge = master.edge_after(core_edge_time(acknowledge)) + offset;
        reach_reg_edge(cut_edge - 1);
        completed = (reg_ack === 1'b1);
        resets++;
        rst_reg_n = 1'b0;
        master.cut = 1'b1;
      end
    join
    reach_reg_edge(cut_edge + length - 1);
    rst_reg_n = 1'b1;
    master.cut = 1'b0;
    master.access_fast(1'b0, address, 32'd0, 60, data, answered);
    if (!answered) begin
      cut_failed++;
      fail($sformatf("reset_cut_read trial %0d, clk_reg %0.0f ns: no reg_ack within 60 clk_reg cycles for the SLIP_CNT read raised as rst_reg_n rose",
                     trial, reg_period_ns));
      return;
    end

    // where the reset fell, from the recorded edges
    cut_near = 1'b0;
    perform = clk_q_after(master.time_of_edge(raise + 1), PERFORM_EDGE, cut_near);
    acknowledge = clk_q_after(master.time_of_edge(raise + 1), cut_ack_clk_q, cut_near);
    placed = int'(cut_edge - ack_edge_for(acknowledge, 1, cut_near));
    completed = completed || cut_done;
    if (completed) begin
      cut_completed++;
      where = "after reg_ack";
    end else if (placed >= 0 && placed <= cut_ack_reg - 2) begin
      cut_on_edge[placed]++;
      where = $sformatf("clk_reg edge %0d after the acknowledge", placed + 1);
    end else begin
      cut_outside++;
      where = $sformatf("clk_reg edge %0d after the acknowledge, outside the window", placed + 1);
    end
    for (int d = 0; d < 8; d++)
      if (slip_phase[d]) begin
        if (slips_between(d, perform + 4 * (cut_near ? 3 : 2), perform + 24) > 0)
          cut_exposed++;
        break;
      end

    // The repeated read is taken on the edge, from G = cut_edge + length on,
    // that explains its reg_ack. A reg_ack that no such edge explains
    // answers an access that the master did not raise.
    ready_edge = cut_edge + length;
    candidates = 0;
    low = -1;
    high = -1;
    for (longint accept = ready_edge; accept <= master.ack_edge; accept++) begin
      bit     accept_near;
      longint repeat_perform;
      accept_near = 1'b0;
      repeat_perform = clk_q_after(master.time_of_edge(accept), PERFORM_EDGE, accept_near);
      if (ack_edge_for(clk_q_after(master.time_of_edge(accept), cut_ack_clk_q, accept_near), cut_ack_reg,
                       accept_near) == master.ack_edge) begin
        int accept_low;
        int accept_high;
        expected_slips(perform, cut_near ? 2 : 1, repeat_perform, accept_near ? 2 : 1, accept_low, accept_high);
        if (low < 0 || accept_low < low)
          low = accept_low;
        if (accept_high > high)
          high = accept_high;
        candidates++;
      end
    end
    if (candidates == 0) begin
      cut_failed++;
      fail($sformatf("reset_cut_read trial %0d, clk_reg %0.0f ns: reg_ack %0d clk_reg edges after G answers no read that the port could have taken after rst_reg_n",
                     trial, reg_period_ns, master.ack_edge - ready_edge));
      return;
    end

    value = int'(data[15:0]);
    if (trace)
      $display("trace: clk_reg %0.0f ns trial %0d: rst_reg_n on %s for %0d edges, SLIP_CNT %0d, %0d to %0d expected",
               reg_period_ns, trial, where, length, value, low, high);
    if (value < low || value > high) begin
      cut_failed++;
      if (low == high)
        expected = $sformatf("%0d", low);
      else if (high == low + 1)
        expected = $sformatf("%0d or %0d", low, high);
      else
        expected = $sformatf("%0d to %0d", low, high);
      if (value < low)
        expected = {expected, " expected, fewer"};
      else
        expected = {expected, " expected, more"};
      fail($sformatf("reset_cut_read trial %0d, clk_reg %0.0f ns: lane %0d SLIP_CNT read %0d after rst_reg_n on %s, %s than the slips since the cut read was performed",
                     trial, reg_period_ns, k, value, where, expected));
    end
  endtask

  // Lane 3 locked and slipping at every pilot, and clearing reads of its
  // SLIP_CNT cut by rst_reg_n at clk_reg periods from 10 to 40 ns
  task automatic run_reset_cut_read();
    real periods [5];
    int  k;
    int  fits;
    int  phases;
    bit  answered;
    k = 3;
    periods = '{10.0, 14.0, 19.0, 27.0, 40.0};
    for (int j = 0; j < 8; j++)
      setup_lane(j, 0.2 + 0.05 * j, 0.0005, 5 + 3 * j);
    bring_up(32, 8'h08);
    configure_lanes(NO_LMS_CONTROL, 8'h08);
    start_traffic(8'h08);
    wait_locked(8'h08, 6000);
    pause_feeder();

    // a quarter-turn jump after every pilot, so that every later pilot slips
    outputs.exclude(k, 0, longint'(1) << 40);
    slip_lane = k;
    slip_every_pilot[k] = 1'b1;
    foreach (slip_phase[d])
      slip_phase[d] = 1'b1;
    wait_clk_h(100);

    // Quiet reads at every period. The acknowledge edge and the reg_ack
    // edge after it do not depend on the clk_reg period, and the periods
    // together leave one pair.
    start_port_fit();
    foreach (periods[p]) begin
      reg_period_ns = periods[p];
      master.period = periods[p];
      fit_slip_phase(k, 8);
    end
    report_port_fit();
    fits = 0;
    for (int s = TAKE_EDGE; s < 10; s++)
      for (int n = 1; n < 6; n++)
        if (port_fit[s][n]) begin
          fits++;
          cut_ack_clk_q = s;
          cut_ack_reg = n;
        end
    phases = 0;
    foreach (slip_phase[d])
      if (slip_phase[d])
        phases++;
    if (fits != 1 || cut_ack_reg < 2) begin
      fail($sformatf("%0d port timings fit the quiet SLIP_CNT reads, one with reg_ack two or more clk_reg edges after the acknowledge expected",
                     fits));
      return;
    end
    if (phases == 0) begin
      fail("no slip phase fits the quiet SLIP_CNT reads");
      return;
    end

    answered = 1'b1;
    foreach (periods[p]) begin
      int    slips_before;
      int    in_window;
      string spread;
      reg_period_ns = periods[p];
      master.period = periods[p];
      wait_port_quiet();
      foreach (cut_on_edge[i])
        cut_on_edge[i] = 0;
      cut_outside = 0;
      cut_completed = 0;
      cut_exposed = 0;
      cut_failed = 0;
      slips_before = models[k].slip_events;
      for (int trial = 0; trial < CUT_READ_TRIALS && answered; trial++)
        cut_read_trial(k, trial, trial / 2 % 2, trial % (cut_ack_reg - 1), 4 + trial % 3, answered);

      in_window = 0;
      spread = "";
      for (int i = 0; i < cut_ack_reg - 1; i++) begin
        in_window += cut_on_edge[i];
        if (i > 0)
          spread = {spread, ", "};
        spread = {spread, $sformatf("%0d on edge %0d", cut_on_edge[i], i + 1)};
      end
      $display("clk_reg %0.0f ns: %0d trials, rst_reg_n in the window in %0d (%s), %0d outside, %0d after reg_ack, %0d with a slip 2 to 5 clk_q edges after the perform, %0d slips, %0d failed",
               reg_period_ns, CUT_READ_TRIALS, in_window, spread, cut_outside, cut_completed, cut_exposed,
               models[k].slip_events - slips_before, cut_failed);
      if (!answered)
        break;
      if (in_window == 0)
        fail($sformatf("clk_reg %0.0f ns: no rst_reg_n fell between the acknowledge and reg_ack", reg_period_ns));
      if (models[k].state != STATE_LOCKED)
        fail($sformatf("clk_reg %0.0f ns: lane %0d lost lock", reg_period_ns, k));
    end
    reg_period_ns = 10.0;
    master.period = 10.0;
  endtask

  // ==========================================================================
  // Register port after scan shift and at power-up
  // ==========================================================================

  // Edges of both clocks at 100 MHz, clk_reg a quarter period after clk_core.
  // The generators must be stopped.
  task automatic shift_edges(input int count);
    repeat (count) begin
      #2.5;
      clk_core = 1'b1;
      #2.5;
      clk_reg = 1'b1;
      #2.5;
      clk_core = 1'b0;
      #2.5;
      clk_reg = 1'b0;
    end
  endtask

  // Steps 1 and 2 of the scan test
  task automatic enter_shift();
    if (core_clock_on)
      stop_core_clock();
    if (reg_clock_on)
      stop_reg_clock();
    running = 1'b0;
    in_reset = 1'b0;
    master.unchecked = 1'b1;
    #10;
    test_mode = 1'b1;
    scan_en = 1'b1;
    #10;
  endtask

  // Steps 6 and 7: with scan_en at 0, rst_n low for two clk_core edges and
  // one clk_reg edge, the clocks stopped, test_mode off, then rst_n released
  // and clk_core restarted. R is the first edge after the restart.
  task automatic leave_shift();
    scan_en = 1'b0;
    #5;
    rst_n = 1'b0;
    resets++;
    #5;
    repeat (2) begin
      #5;
      clk_core = 1'b1;
      #5;
      clk_core = 1'b0;
    end
    #5;
    clk_reg = 1'b1;
    #5;
    clk_reg = 1'b0;
    #10;
    test_mode = 1'b0;
    #10;
    rst_n = 1'b1;
    previous_release = -1;
    release_edge = cycle + 1;
    phase_zero_from = release_edge;
    start_epoch();
    running = 1'b1;
    master.unchecked = 1'b0;
    core_clock_on = 1'b1;
    reg_clock_on = 1'b1;
  endtask

  // A request raised and given up after eight clk_reg cycles without an
  // acknowledge, which leaves the port holding it
  task automatic leave_request(input bit write, input bit [15:0] address, input bit [31:0] data);
    @(posedge clk_reg);
    #1;
    master.hold_request(write, address, data);
    repeat (8)
      @(posedge clk_reg);
    #1;
    if (reg_ack !== 1'b0)
      fail($sformatf("request to %h acknowledged while its DSP side could not take it", address));
    master.drop_request();
  endtask

  task automatic watch_port_idle(input int cycles, input string when);
    repeat (cycles) begin
      @(negedge clk_reg);
      if (reg_ack !== 1'b0 || reg_req !== 1'b0) begin
        fail($sformatf("reg_ack %b with reg_req %b %s", reg_ack, reg_req, when));
        break;
      end
    end
  endtask

  task automatic run_scan_exit_port();
    bit [31:0] data;
    bit        done;
    int        waited;

    // Power-up. The DSP side is held in reset, so a write of 0x104 to
    // COMB_CTRL stays in the clk_reg side as if it had powered up that way.
    // Then rst_reg_n for four clk_reg cycles before rst_n is released.
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (5)
      @(posedge clk_reg);
    #1;
    rst_reg_n = 1'b1;
    wait_port_quiet();
    leave_request(1'b1, ADDRESS_COMB_CTRL, 32'h0000_0104);
    stop_reg_clock();
    #5;
    rst_reg_n = 1'b0;
    #20;
    reg_clock_on = 1'b1;
    repeat (4)
      @(posedge clk_reg);
    #1;
    rst_reg_n = 1'b1;
    core_reset(10);
    watch_port_idle(40, "after power-up");
    expect_read(ADDRESS_COMB_CTRL, COMB_CTRL_RESET, COMB_CTRL_MASK);
    expect_read(ADDRESS_ID, id_value(revision), 32'hFFFF_FFFF);

    // A write of 0xDEADBEEF to LANE_CTRL of lane 0 left in the request state
    // with the port ready. clk_core is stopped so that the DSP side cannot
    // take it, and rst_n low keeps it from doing so while shifting.
    wait_port_quiet();
    stop_core_clock();
    leave_request(1'b1, lane_address(0, LANE_CTRL), 32'hDEAD_BEEF);
    enter_shift();
    rst_n = 1'b0;
    shift_edges(4);
    leave_shift();
    watch_port_idle(40, "after the scan exit left a write pending");
    reg_write(ADDRESS_COMB_CTRL, 32'h0000_0005);
    expect_read(ADDRESS_COMB_CTRL, 32'h0000_0005, COMB_CTRL_MASK);
    expect_read(lane_address(0, LANE_CTRL), LANE_CTRL_RESET, LANE_CTRL_MASK);

    // The done state with reg_ack high after a read of COMB_CTRL. The
    // firmware's read of ID takes the pins with reg_req still high and is
    // held through the exit.
    reg_write(ADDRESS_COMB_CTRL, 32'h0000_0103);
    @(posedge clk_reg);
    #1;
    master.hold_request(1'b0, ADDRESS_COMB_CTRL, 32'd0);
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 40) begin
      @(negedge clk_reg);
      waited++;
    end
    if (reg_ack !== 1'b1)
      fail("COMB_CTRL read before the scan test not acknowledged");
    enter_shift();
    master.hold_request(1'b0, ADDRESS_ID, 32'd0);
    rst_n = 1'b0;
    shift_edges(4);
    leave_shift();
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack %b on leaving shift with the done state", reg_ack));
    waited = 0;
    done = 1'b0;
    while (waited < 60) begin
      @(negedge clk_reg);
      waited++;
      if (reg_ack === 1'b1) begin
        done = 1'b1;
        break;
      end
    end
    data = reg_rdata;
    @(posedge clk_reg);
    #1;
    master.drop_request();
    if (!done)
      fail("read of ID held through the scan exit not acknowledged");
    else if (data !== id_value(revision))
      fail($sformatf("read of ID held through the scan exit returned %h", data));
    repeat (2)
      @(posedge clk_reg);
    watch_port_idle(20, "after the held read");
    expect_read(ADDRESS_COMB_CTRL, COMB_CTRL_RESET, COMB_CTRL_MASK);
  endtask

  // ==========================================================================
  // Divided clock phase at the boundary
  // ==========================================================================

  // Checked as a neighbour's clk_core register samples the ports on edge
  // cycle + 1
  always @(negedge clk_core)
    if (phase_checked)
      check_phase_ports(cycle + 1);

  function automatic void check_phase_ports(longint sampled);
    bit q_expected;
    bit h_expected;
    if (test_mode === 1'b1) begin
      q_expected = 1'b0;
      h_expected = 1'b0;
    end else if (running && sampled >= release_edge + 4) begin
      q_expected = (sampled - release_edge - 4) % 4 < 2;
      h_expected = (sampled - release_edge - 4) % 2 == 0;
    end else if (sampled >= phase_zero_from) begin
      q_expected = 1'b0;
      h_expected = 1'b0;
    end else begin
      return;
    end
    phase_samples++;
    if (phase_q !== q_expected || phase_h !== h_expected)
      fail($sformatf("edge R%s%0d%s: phase_q %b phase_h %b, %b and %b expected",
                     sampled >= release_edge ? "+" : "", sampled - release_edge,
                     test_mode === 1'b1 ? " in test mode" : "", phase_q, phase_h, q_expected, h_expected));
  endfunction

  task automatic run_divided_phase();
    phase_checked = 1'b1;
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (5)
      @(posedge clk_reg);
    #1;
    rst_reg_n = 1'b1;
    core_reset(10);
    wait_clk_h(40);

    // rst_n from each clk_q phase, at the minimum length and longer
    for (int phase = 0; phase < 4; phase++) begin
      core_reset(8 + 3 * phase, phase, 4);
      wait_clk_h(30);
    end

    // scan shift with a capture edge, left by steps 6 and 7 with the clocks
    // stopped at each clk_q phase
    for (int phase = 0; phase < 4; phase++) begin
      while ((cycle - release_edge - 3) % 4 != phase)
        @(posedge clk_core);
      enter_shift();
      shift_edges(3);
      scan_en = 1'b0;
      shift_edges(1);
      scan_en = 1'b1;
      shift_edges(2);
      leave_shift();
      wait_clk_h(30);
    end
    $display("phase ports: %0d clk_core edges checked", phase_samples);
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
    $display("simulated time: %0.0f ns", $realtime);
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
    phase_checked = 1'b0;
    phase_zero_from = longint'(1) << 40;
    phase_samples = 0;
    slip_lane = -1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    trace = $test$plusargs("trace");
    if (!$value$plusargs("revision=%d", revision))
      revision = 2;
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
      slip_every_pilot[k] = 1'b0;
      sequence_lead[k] = 0;
      feeder_limit[k] = 0;
      written_words[k] = 0;
    end
    $display("run %s, seed %0d, clk_core period %0.4f ns, register map revision %0d", test_name, seed, period_ns,
             revision);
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
      "read_clear": run_read_clear();
      "reset_read": run_reset_read();
      "frame_phase": run_frame_phase(0);
      "frame_phase_late": run_frame_phase(2);
      "reset_retake": run_reset_retake();
      "scan_exit_port": run_scan_exit_port();
      "divided_phase": run_divided_phase();
      "reset_cut_read": run_reset_cut_read();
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
      "read_clear":    limit_ns = 80000.0;
      "reset_read":    limit_ns = 150000.0;
      "pilot_rewrite": limit_ns = 50000.0;
      "frame_phase":   limit_ns = 25000.0;
      "frame_phase_late": limit_ns = 25000.0;
      "reset_retake":  limit_ns = 30000.0;
      "scan_exit_port": limit_ns = 8000.0;
      "divided_phase": limit_ns = 5000.0;
      "reset_cut_read": limit_ns = 400000.0;
      default:         limit_ns = 25000.0;
    endcase
    void'($value$plusargs("limit_ns=%f", limit_ns));
    #(limit_ns);
    $display("BENCH FAIL watchdog at %0t", $realtime);
    $finish;
  end

endmodule
