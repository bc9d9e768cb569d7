// ============================================================================
// scrx_lane_model_pkg.sv : symbol-indexed reference model of one lane
// ============================================================================

package scrx_lane_model_pkg;

  import scrx_arith_pkg::*;

  // --------------------------------------------------------------------------
  // Records
  // --------------------------------------------------------------------------

  typedef struct {
    bit [63:0] data;
    bit        start;
    longint    slot;
    longint    first_symbol;
  } lane_word_t;

  typedef struct {
    int  state;
    int  position;
    int  index;
    int  frequency;
    bit  valid;
    int  lock_events;
    int  slip_events;
  } lane_status_t;

  typedef struct {
    longint symbol;
    int     word;
    bit     known;
  } pilot_fetch_t;

  localparam int STATE_POSITION = 0;
  localparam int STATE_SEQUENCE = 1;
  localparam int STATE_LOCKED   = 2;

  localparam int HISTORY = 512;

  // --------------------------------------------------------------------------
  // Pilot memory image, as written over the register port
  // --------------------------------------------------------------------------

  class scrx_pilot_image;
    bit [31:0] word [256];
    bit        written [256];

    function void write(int address, bit [31:0] value);
      word[address] = value;
      written[address] = 1'b1;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Lane model
  // --------------------------------------------------------------------------

  class scrx_lane_model;

    int              lane;
    int              taps;
    scrx_pilot_image pilots;

    // configuration
    int kp_shift;
    int ki_shift;
    int mu_shift;
    int kf_shift;
    bit lms_enable;

    longint symbol;

    // samples by age: 0 = u[2n+1], 1 = u[2n], 2 = u[2n-1], 3 = u[2n-2]
    int sample_i [2][4];
    int sample_q [2][4];

    // equalizer taps and LMS accumulators, [p][q][k]
    int accumulator_i [2][2][4];
    int accumulator_q [2][2][4];
    int snapshot_i [8][2][2][4];
    int snapshot_q [8][2][2][4];
    int tap_i [2][2][4];
    int tap_q [2][2][4];

    // NCO and phase loop
    int     phase;
    int     frequency;
    longint detector_history [8];
    longint integral_history [8];
    longint integral;
    longint step_schedule [64];
    bit     frequency_due [64];
    int     frequency_step [64];
    bit     settled_due [64];
    bit     settled_value [64];
    bit     settled;

    // block estimates
    longint fourth_i;
    longint fourth_q;
    longint product_i;
    longint product_q;
    longint group_i;
    longint group_q;
    bit     corner [2];
    int     previous_i [2];
    int     previous_q [2];
    bit     previous_diagonal [2];

    // acquisition
    int        state;
    int        position;
    int        index;
    int        run;
    int        rotation;
    int        misses;
    longint    count_start;
    bit        searching;
    int        blocks_counted;
    int        position_count [32];
    bit [31:0] fetched_word [32];
    bit        fetched_known [32];
    bit        frame_seen;
    int        lock_events;
    int        slip_events;
    int        unknown_pilot_uses;
    int        lock_on_frame_start;

    // LMS capture
    int capture_state;
    int capture_d_i [2];
    int capture_d_q [2];
    int capture_ref_i [2];
    int capture_ref_q [2];
    int capture_cos;
    int capture_sin;
    int capture_u_i [2][4];
    int capture_u_q [2][4];

    // output gearbox
    int        parity;
    bit        pending;
    longint    pending_symbol;
    bit [31:0] pending_llrs;
    bit        pending_valid;
    bit        pending_start;

    // results
    lane_word_t   words [$];
    pilot_fetch_t fetches [$];
    lane_status_t status_history [HISTORY];

    function new(int lane_number, int tap_count, scrx_pilot_image image);
      lane = lane_number;
      taps = tap_count;
      pilots = image;
      reset();
    endfunction

    // ------------------------------------------------------------------------
    // Reset state
    // ------------------------------------------------------------------------

    function void reset();
      kp_shift = 4;
      ki_shift = 11;
      mu_shift = 6;
      kf_shift = 1;
      lms_enable = 1'b1;
      symbol = 0;
      for (int p = 0; p < 2; p++) begin
        for (int age = 0; age < 4; age++) begin
          sample_i[p][age] = 0;
          sample_q[p][age] = 0;
        end
        for (int q = 0; q < 2; q++) begin
          for (int k = 0; k < 4; k++) begin
            accumulator_i[p][q][k] = (p == q && k == 1) ? 16384 : 0;
            accumulator_q[p][q][k] = 0;
            for (int group = 0; group < 8; group++) begin
              snapshot_i[group][p][q][k] = accumulator_i[p][q][k];
              snapshot_q[group][p][q][k] = 0;
            end
          end
        end
        previous_i[p] = 0;
        previous_q[p] = 0;
        previous_diagonal[p] = 1'b0;
      end
      phase = 0;
      frequency = 0;
      integral = 0;
      for (int i = 0; i < 8; i++) begin
        detector_history[i] = 0;
        integral_history[i] = 0;
      end
      for (int i = 0; i < 64; i++) begin
        step_schedule[i] = 0;
        frequency_due[i] = 1'b0;
        frequency_step[i] = 0;
        settled_due[i] = 1'b0;
        settled_value[i] = 1'b0;
      end
      fourth_i = 0;
      fourth_q = 0;
      product_i = 0;
      product_q = 0;
      group_i = 0;
      group_q = 0;
      settled = 1'b0;
      state = STATE_POSITION;
      position = 0;
      index = 0;
      run = 0;
      rotation = 0;
      misses = 0;
      count_start = 0;
      searching = 1'b0;
      blocks_counted = 0;
      for (int i = 0; i < 32; i++) begin
        position_count[i] = 0;
        fetched_word[i] = '0;
        fetched_known[i] = 1'b0;
      end
      frame_seen = 1'b0;
      lock_events = 0;
      slip_events = 0;
      unknown_pilot_uses = 0;
      lock_on_frame_start = 0;
      capture_state = STATE_POSITION;
      parity = 0;
      pending = 1'b0;
      words.delete();
      fetches.delete();
      fetch_word(0);
      fetch_word(1);
    endfunction

    // ------------------------------------------------------------------------
    // Pilot words
    // ------------------------------------------------------------------------

    function void fetch_word(int word);
      pilot_fetch_t fetch;
      fetched_word[word] = pilots.word[32 * lane + word];
      fetched_known[word] = pilots.written[32 * lane + word];
      fetch.symbol = symbol;
      fetch.word = word;
      fetch.known = fetched_known[word];
      fetches.push_back(fetch);
    endfunction

    function void advance_index(int step);
      int old_word;
      int new_word;
      old_word = index / 8;
      index = (index + step) % 256;
      new_word = index / 8;
      if (new_word != old_word)
        fetch_word((old_word + 2) % 32);
    endfunction

    function int expected_quadrant(int polarization);
      bit [31:0] word;
      bit [3:0]  slot;
      if (!fetched_known[index / 8])
        unknown_pilot_uses++;
      word = fetched_word[index / 8];
      slot = word[4 * (index % 8) +: 4];
      return (polarization == 0) ? int'(slot[1:0]) : int'(slot[3:2]);
    endfunction

    // ------------------------------------------------------------------------
    // One dual-polarization symbol
    // ------------------------------------------------------------------------

    function void process(bit [39:0] samples);
      int     group;
      longint sum_i;
      longint sum_q;
      int     z_i [2];
      int     z_q [2];
      int     table_index;
      int     cos_value;
      int     sin_value;
      int     d_i [2];
      int     d_q [2];
      bit [31:0] llrs;
      longint detector;
      int     next_state;
      bit     pilot;
      bit     frame_start;
      bit     symbol_valid;
      int     expected_x;
      int     expected_y;
      int     rotation_x;
      int     rotation_y;
      longint correction;
      lane_status_t status;

      // input samples
      for (int p = 0; p < 2; p++) begin
        sample_i[p][3] = sample_i[p][1];
        sample_q[p][3] = sample_q[p][1];
        sample_i[p][2] = sample_i[p][0];
        sample_q[p][2] = sample_q[p][0];
        sample_i[p][1] = int'($signed(samples[20 * p +: 5]));
        sample_q[p][1] = int'($signed(samples[20 * p + 5 +: 5]));
        sample_i[p][0] = int'($signed(samples[20 * p + 10 +: 5]));
        sample_q[p][0] = int'($signed(samples[20 * p + 15 +: 5]));
      end

      // taps in use for this group
      group = int'(symbol / 4);
      if (symbol % 4 == 0) begin
        for (int p = 0; p < 2; p++)
          for (int q = 0; q < 2; q++)
            for (int k = 0; k < 4; k++) begin
              tap_i[p][q][k] = snapshot_i[group % 8][p][q][k] >>> 9;
              tap_q[p][q][k] = snapshot_q[group % 8][p][q][k] >>> 9;
            end
      end

      // equalizer
      for (int p = 0; p < 2; p++) begin
        sum_i = 0;
        sum_q = 0;
        for (int q = 0; q < 2; q++)
          for (int k = 0; k < taps; k++) begin
            sum_i += longint'(tap_i[p][q][k]) * sample_i[q][k] - longint'(tap_q[p][q][k]) * sample_q[q][k];
            sum_q += longint'(tap_i[p][q][k]) * sample_q[q][k] + longint'(tap_q[p][q][k]) * sample_i[q][k];
          end
        z_i[p] = int'(saturate(sum_i >>> 2, 10));
        z_q[p] = int'(saturate(sum_q >>> 2, 10));
      end

      // derotator
      table_index = phase >> 8;
      cos_value = cosine(table_index);
      sin_value = sine(table_index);
      for (int p = 0; p < 2; p++) begin
        d_i[p] = int'(saturate((longint'(z_i[p]) * cos_value + longint'(z_q[p]) * sin_value) >>> 7, 10));
        d_q[p] = int'(saturate((longint'(z_q[p]) * cos_value - longint'(z_i[p]) * sin_value) >>> 7, 10));
      end

      // slicer
      llrs = symbol_llrs(d_i[0], d_q[0], d_i[1], d_q[1]);

      // phase detector and integral
      detector = 0;
      for (int p = 0; p < 2; p++)
        detector += longint'(d_q[p]) * decision(d_i[p]) - longint'(d_i[p]) * decision(d_q[p]);
      integral = saturate(integral + detector, 32);
      detector_history[symbol % 8] = detector;
      integral_history[symbol % 8] = integral;

      // block sums
      for (int p = 0; p < 2; p++) begin
        longint a_i;
        longint a_q;
        longint square_i;
        longint square_q;
        longint product_term_i;
        longint product_term_q;
        longint scaled_i;
        longint scaled_q;
        longint limited_i;
        longint limited_q;
        longint magnitude;
        bit     diagonal;
        bit     both_diagonal;
        a_i = longint'(d_i[p]) >>> 3;
        a_q = longint'(d_q[p]) >>> 3;
        magnitude = a_i * a_i + a_q * a_q;
        diagonal = (magnitude < 96) || (magnitude >= 224);
        corner[p] = (magnitude >= 192);
        both_diagonal = diagonal && previous_diagonal[p];
        square_i = (a_i * a_i - a_q * a_q) >>> 5;
        square_q = (2 * a_i * a_q) >>> 5;
        fourth_i += diagonal ? square_i * square_i - square_q * square_q : 0;
        fourth_q += diagonal ? 2 * square_i * square_q : 0;
        product_term_i = a_i * previous_i[p] + a_q * previous_q[p];
        product_term_q = a_q * previous_i[p] - a_i * previous_q[p];
        scaled_i = product_term_i >>> 4;
        scaled_q = product_term_q >>> 4;
        limited_i = saturate((scaled_i * scaled_i - scaled_q * scaled_q) >>> 4, 12);
        limited_q = saturate((2 * scaled_i * scaled_q) >>> 4, 12);
        product_i += both_diagonal ? limited_i * limited_i - limited_q * limited_q : 0;
        product_q += both_diagonal ? 2 * limited_i * limited_q : 0;
        previous_i[p] = int'(a_i);
        previous_q[p] = int'(a_q);
        previous_diagonal[p] = diagonal;
      end

      // acquisition
      next_state = state;
      pilot = (state != STATE_POSITION) && (int'(symbol % 32) == position);
      // frame_start is set ahead of the state machine, because one simulator
      // dropped it when it was set inside the locked branch below.
      frame_start = (state == STATE_LOCKED) && pilot && (index % 8 == 0);
      if (frame_start)
        frame_seen = 1'b1;
      expected_x = 0;
      expected_y = 0;
      case (state)
        STATE_POSITION: begin
          if (symbol % 32 == 0 && !searching && settled && symbol >= count_start) begin
            searching = 1'b1;
            blocks_counted = 0;
            for (int i = 0; i < 32; i++)
              position_count[i] = 0;
          end
          if (searching) begin
            if (corner[0] && corner[1])
              position_count[symbol % 32]++;
            if (symbol % 32 == 31) begin
              blocks_counted++;
              if (blocks_counted == 8) begin
                int found;
                found = -1;
                for (int i = 31; i >= 0; i--)
                  if (position_count[i] == 8)
                    found = i;
                searching = 1'b0;
                if (found >= 0) begin
                  next_state = STATE_SEQUENCE;
                  position = found;
                  index = 0;
                  run = 0;
                end
              end
            end
          end
        end
        STATE_SEQUENCE: begin
          if (pilot) begin
            expected_x = expected_quadrant(0);
            expected_y = expected_quadrant(1);
            rotation_x = (quadrant(d_i[0], d_q[0]) - expected_x + 4) % 4;
            rotation_y = (quadrant(d_i[1], d_q[1]) - expected_y + 4) % 4;
            if (rotation_x == rotation_y && (run == 0 || rotation_x == rotation)) begin
              rotation = rotation_x;
              run++;
              if (run == 4) begin
                next_state = STATE_LOCKED;
                step_schedule[(symbol + 7) % 64] += longint'(rotation) * 16384;
                lock_events++;
                misses = 0;
                if (index % 8 == 0)
                  lock_on_frame_start++;
              end
              advance_index(1);
            end else begin
              run = 0;
              advance_index(2);
            end
          end
        end
        default: begin
          if (pilot) begin
            expected_x = expected_quadrant(0);
            expected_y = expected_quadrant(1);
            rotation_x = (quadrant(d_i[0], d_q[0]) - expected_x + 4) % 4;
            rotation_y = (quadrant(d_i[1], d_q[1]) - expected_y + 4) % 4;
            if (rotation_x == rotation_y) begin
              misses = 0;
              if (rotation_x != 0) begin
                step_schedule[(symbol + 7) % 64] += longint'(rotation_x) * 16384;
                slip_events++;
              end
            end else begin
              misses++;
              if (misses == 4) begin
                next_state = STATE_POSITION;
                count_start = ((symbol + 1 + 31) / 32) * 32;
                searching = 1'b0;
              end
            end
            advance_index(1);
          end
        end
      endcase
      symbol_valid = (state == STATE_LOCKED) && frame_seen;

      // LMS capture
      if (symbol % 4 == 0)
        capture(d_i, d_q, decision(d_i[0]), decision(d_q[0]), decision(d_i[1]), decision(d_q[1]),
                cos_value, sin_value);
      if (state == STATE_LOCKED && pilot)
        capture(d_i, d_q, corner_i(expected_x), corner_q(expected_x), corner_i(expected_y), corner_q(expected_y),
                cos_value, sin_value);
      if (symbol % 4 == 3) begin
        if (capture_state == STATE_LOCKED && lms_enable)
          update_taps();
        for (int p = 0; p < 2; p++)
          for (int q = 0; q < 2; q++)
            for (int k = 0; k < 4; k++) begin
              snapshot_i[group % 8][p][q][k] = accumulator_i[p][q][k];
              snapshot_q[group % 8][p][q][k] = accumulator_q[p][q][k];
            end
      end

      pair_symbol(llrs, symbol_valid, frame_start);

      // block estimates, the frequency over groups of eight blocks
      if (symbol % 32 == 31) begin
        int angle_fourth;
        int angle_product;
        int step;
        angle_fourth = angle(fourth_i, fourth_q);
        if (state != STATE_LOCKED)
          step_schedule[(symbol + 32) % 64] += sign_extend16(angle_fourth - 32768) >>> 3;
        group_i += product_i;
        group_q += product_q;
        if ((symbol / 32) % 8 == 7) begin
          angle_product = angle(group_i >>> 3, group_q >>> 3);
          step = sign_extend16(angle_product) >>> 2;
          frequency_due[(symbol + 32) % 64] = (state != STATE_LOCKED);
          // a settled estimate moves f by a quarter of its usual step
          frequency_step[(symbol + 32) % 64] = (step < 1024 && step > -1024) ? step >>> 2 : step;
          settled_due[(symbol + 32) % 64] = 1'b1;
          settled_value[(symbol + 32) % 64] = (step < 1024) && (step > -1024);
          group_i = 0;
          group_q = 0;
        end
        fourth_i = 0;
        fourth_q = 0;
        product_i = 0;
        product_q = 0;
      end

      // phase update
      if (frequency_due[symbol % 64]) begin
        frequency = int'(saturate(longint'(frequency) + (frequency_step[symbol % 64] >>> kf_shift), 16));
        frequency_due[symbol % 64] = 1'b0;
      end
      if (settled_due[symbol % 64]) begin
        settled = settled_value[symbol % 64];
        settled_due[symbol % 64] = 1'b0;
      end
      correction = (detector_history[(symbol + 1) % 8] >>> kp_shift)
                 + (integral_history[(symbol + 1) % 8] >>> ki_shift)
                 + step_schedule[symbol % 64];
      step_schedule[symbol % 64] = 0;
      phase = int'((longint'(phase) + frequency + correction) & 64'hFFFF);

      // status of this symbol
      status.state = state;
      status.position = position;
      status.index = index;
      status.frequency = int'(saturate(longint'(frequency)
                                       + (integral_history[(symbol + 1) % 8] >>> ki_shift), 16));
      status.valid = symbol_valid;
      status.lock_events = lock_events;
      status.slip_events = slip_events;
      status_history[symbol % HISTORY] = status;

      // state change acts from the next symbol
      if (next_state == STATE_POSITION && state != STATE_POSITION) begin
        frame_seen = 1'b0;
        state = next_state;
        symbol++;
        fetch_word(0);
        fetch_word(1);
      end else begin
        if (next_state != STATE_LOCKED)
          frame_seen = 1'b0;
        state = next_state;
        symbol++;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Output gearbox
    // ------------------------------------------------------------------------

    function void pair_symbol(bit [31:0] llrs, bit symbol_valid, bit frame_start);
      if (frame_start) begin
        parity = int'(symbol % 2);
        pending = 1'b0;
      end
      if (int'(symbol % 2) == parity) begin
        pending = 1'b1;
        pending_symbol = symbol;
        pending_llrs = llrs;
        pending_valid = symbol_valid;
        pending_start = frame_start;
      end else if (pending && pending_symbol == symbol - 1) begin
        if (pending_valid && symbol_valid) begin
          lane_word_t word;
          word.data = {llrs, pending_llrs};
          word.start = pending_start;
          word.slot = symbol / 2;
          word.first_symbol = pending_symbol;
          words.push_back(word);
        end
        pending = 1'b0;
      end else begin
        pending = 1'b0;
      end
    endfunction

    // ------------------------------------------------------------------------
    // LMS
    // ------------------------------------------------------------------------

    function void capture(int d_i [2], int d_q [2], int ref_x_i, int ref_x_q, int ref_y_i, int ref_y_q,
                          int cos_value, int sin_value);
      capture_state = state;
      for (int p = 0; p < 2; p++) begin
        capture_d_i[p] = d_i[p];
        capture_d_q[p] = d_q[p];
        for (int age = 0; age < 4; age++) begin
          capture_u_i[p][age] = sample_i[p][age];
          capture_u_q[p][age] = sample_q[p][age];
        end
      end
      capture_ref_i[0] = ref_x_i;
      capture_ref_q[0] = ref_x_q;
      capture_ref_i[1] = ref_y_i;
      capture_ref_q[1] = ref_y_q;
      capture_cos = cos_value;
      capture_sin = sin_value;
    endfunction

    function void update_taps();
      for (int p = 0; p < 2; p++) begin
        longint error_i;
        longint error_q;
        longint rotated_i;
        longint rotated_q;
        error_i = capture_ref_i[p] - capture_d_i[p];
        error_q = capture_ref_q[p] - capture_d_q[p];
        rotated_i = (error_i * capture_cos - error_q * capture_sin) >>> 7;
        rotated_q = (error_q * capture_cos + error_i * capture_sin) >>> 7;
        for (int q = 0; q < 2; q++)
          for (int k = 0; k < taps; k++) begin
            longint gradient_i;
            longint gradient_q;
            gradient_i = rotated_i * capture_u_i[q][k] + rotated_q * capture_u_q[q][k];
            gradient_q = rotated_q * capture_u_i[q][k] - rotated_i * capture_u_q[q][k];
            accumulator_i[p][q][k] = int'(saturate(accumulator_i[p][q][k] + (gradient_i >>> mu_shift), 16));
            accumulator_q[p][q][k] = int'(saturate(accumulator_q[p][q][k] + (gradient_q >>> mu_shift), 16));
          end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Queries
    // ------------------------------------------------------------------------

    function lane_status_t status_at(longint at_symbol);
      lane_status_t status;
      if (at_symbol < 0 || at_symbol >= symbol || at_symbol < symbol - HISTORY) begin
        status.state = STATE_POSITION;
        status.position = 0;
        status.index = 0;
        status.frequency = 0;
        status.valid = 1'b0;
        status.lock_events = 0;
        status.slip_events = 0;
      end else begin
        status = status_history[at_symbol % HISTORY];
      end
      return status;
    endfunction

  endclass

endpackage
