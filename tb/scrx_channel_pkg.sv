// ============================================================================
// scrx_channel_pkg.sv : transmitter and optical channel of one lane
// ============================================================================

package scrx_channel_pkg;

  localparam int TX_HISTORY = 1024;

  typedef struct {
    int x_i;
    int x_q;
    int y_i;
    int y_q;
    bit pilot;
  } tx_symbol_t;

  class scrx_channel;

    int lane;

    // transmitter
    int        pilot_position;
    int        first_index;
    bit [31:0] sequence_words [32];
    longint    symbol;
    tx_symbol_t history [TX_HISTORY];

    // channel
    real offset;
    real phase_noise;
    real carrier;
    real correction;
    real pending_jump;
    real isi_pre;
    real isi_post;
    real crosstalk_i;
    real crosstalk_q;
    bit  rotate_y;
    bit  silent;

    // symbols m - 1, m and m + 1, [polarization][component]
    int last_level [2][2];
    int this_level [2][2];
    int next_level [2][2];
    bit this_pilot;
    bit next_pilot;

    longint unsigned random_state;

    function new(int lane_number, longint unsigned seed);
      lane = lane_number;
      random_state = seed ^ (64'h9E3779B97F4A7C15 * longint'(lane_number + 1));
      if (random_state == 0)
        random_state = 1;
      pilot_position = 0;
      first_index = 0;
      offset = 0.0;
      phase_noise = 0.0;
      isi_pre = 0.03;
      isi_post = 0.05;
      crosstalk_i = 0.03;
      crosstalk_q = -0.02;
      restart();
    endfunction

    // ------------------------------------------------------------------------
    // Random numbers
    // ------------------------------------------------------------------------

    function longint unsigned next_random();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state;
    endfunction

    function real uniform();
      return real'(next_random() >> 11) / 9007199254740992.0;
    endfunction

    function real gaussian();
      real total;
      total = 0.0;
      for (int i = 0; i < 4; i++)
        total += uniform() - 0.5;
      return total * 1.7320508;
    endfunction

    function int random_level();
      int level;
      case (next_random() % 4)
        0: level = -3;
        1: level = -1;
        2: level = 1;
        default: level = 3;
      endcase
      return level;
    endfunction

    // ------------------------------------------------------------------------
    // Transmitter
    // ------------------------------------------------------------------------

    function void restart();
      symbol = 0;
      carrier = 0.0;
      correction = 0.0;
      pending_jump = 0.0;
      rotate_y = 1'b0;
      silent = 1'b0;
      for (int p = 0; p < 2; p++)
        for (int c = 0; c < 2; c++) begin
          last_level[p][c] = 0;
          this_level[p][c] = 0;
          next_level[p][c] = 0;
        end
      this_pilot = 1'b0;
      next_pilot = 1'b0;
      generate_symbol(0);
      shift_symbols();
    endfunction

    function int pilot_index(longint at_symbol);
      return int'((first_index + at_symbol / 32) % 256);
    endfunction

    function void generate_symbol(longint at_symbol);
      next_pilot = (at_symbol % 32 == pilot_position);
      if (next_pilot) begin
        int        index;
        bit [3:0]  slot;
        index = pilot_index(at_symbol);
        slot = sequence_words[index / 8][4 * (index % 8) +: 4];
        for (int p = 0; p < 2; p++) begin
          int quadrant_number;
          quadrant_number = (p == 0) ? int'(slot[1:0]) : int'(slot[3:2]);
          next_level[p][0] = (quadrant_number == 1 || quadrant_number == 2) ? -3 : 3;
          next_level[p][1] = (quadrant_number >= 2) ? -3 : 3;
        end
      end else begin
        for (int p = 0; p < 2; p++) begin
          next_level[p][0] = random_level();
          next_level[p][1] = random_level();
        end
      end
    endfunction

    function void shift_symbols();
      last_level = this_level;
      this_level = next_level;
      this_pilot = next_pilot;
    endfunction

    // ------------------------------------------------------------------------
    // Channel
    // ------------------------------------------------------------------------

    function int quantize(real value);
      int level;
      level = int'($floor(value * 4.0 + 0.5));
      if (level > 15)
        level = 15;
      if (level < -16)
        level = -16;
      return level;
    endfunction

    // T/2 sample at offset 0 (on time) or 1 (half symbol) of symbol m, before rotation
    function void filtered(int half, output real out_i [2], output real out_q [2]);
      real tap_i [2][2][3];
      real tap_q [2][2][3];
      real s_i [2][4];
      real s_q [2][4];
      for (int p = 0; p < 2; p++) begin
        // s[2m - 1], s[2m], s[2m + 1], s[2m + 2]
        s_i[p][0] = (last_level[p][0] + this_level[p][0]) / 2.0;
        s_q[p][0] = (last_level[p][1] + this_level[p][1]) / 2.0;
        s_i[p][1] = this_level[p][0];
        s_q[p][1] = this_level[p][1];
        s_i[p][2] = (this_level[p][0] + next_level[p][0]) / 2.0;
        s_q[p][2] = (this_level[p][1] + next_level[p][1]) / 2.0;
        s_i[p][3] = next_level[p][0];
        s_q[p][3] = next_level[p][1];
      end
      for (int p = 0; p < 2; p++)
        for (int q = 0; q < 2; q++) begin
          if (p == q) begin
            tap_i[p][q][0] = isi_pre;
            tap_i[p][q][1] = 1.0;
            tap_i[p][q][2] = isi_post;
            tap_q[p][q][0] = 0.0;
            tap_q[p][q][1] = 0.0;
            tap_q[p][q][2] = 0.0;
          end else begin
            tap_i[p][q][0] = 0.0;
            tap_i[p][q][1] = crosstalk_i;
            tap_i[p][q][2] = 0.0;
            tap_q[p][q][0] = 0.0;
            tap_q[p][q][1] = crosstalk_q;
            tap_q[p][q][2] = 0.0;
          end
        end
      for (int p = 0; p < 2; p++) begin
        out_i[p] = 0.0;
        out_q[p] = 0.0;
        for (int q = 0; q < 2; q++)
          for (int j = 0; j < 3; j++) begin
            // tap j = 0 takes the later sample, j = 2 the earlier one
            real in_i;
            real in_q;
            in_i = s_i[q][1 + half + 1 - j];
            in_q = s_q[q][1 + half + 1 - j];
            out_i[p] += tap_i[p][q][j] * in_i - tap_q[p][q][j] * in_q;
            out_q[p] += tap_i[p][q][j] * in_q + tap_q[p][q][j] * in_i;
          end
      end
    endfunction

    // Samples of the next symbol, with the front end's correction word applied
    function bit [39:0] next_samples(int correction_word);
      bit [39:0] packed_samples;
      real       step;
      real       clean_i [2];
      real       clean_q [2];
      tx_symbol_t sent;

      generate_symbol(symbol + 1);
      step = real'(correction_word) / 16777216.0;
      packed_samples = '0;
      for (int half = 0; half < 2; half++) begin
        real turn;
        real cos_value;
        real sin_value;
        filtered(half, clean_i, clean_q);
        turn = carrier - correction + half * (offset - step) / 2.0;
        cos_value = $cos(2.0 * 3.14159265358979 * turn);
        sin_value = $sin(2.0 * 3.14159265358979 * turn);
        for (int p = 0; p < 2; p++) begin
          real rotated_i;
          real rotated_q;
          real swap;
          rotated_i = clean_i[p] * cos_value - clean_q[p] * sin_value;
          rotated_q = clean_i[p] * sin_value + clean_q[p] * cos_value;
          if (p == 1 && rotate_y) begin
            swap = rotated_i;
            rotated_i = -rotated_q;
            rotated_q = swap;
          end
          if (silent) begin
            rotated_i = 0.0;
            rotated_q = 0.0;
          end
          packed_samples[20 * p + 10 * half +: 5] = 5'(quantize(rotated_i));
          packed_samples[20 * p + 10 * half + 5 +: 5] = 5'(quantize(rotated_q));
        end
      end

      sent.x_i = this_level[0][0];
      sent.x_q = this_level[0][1];
      sent.y_i = this_level[1][0];
      sent.y_q = this_level[1][1];
      sent.pilot = this_pilot;
      history[symbol % TX_HISTORY] = sent;

      carrier = carrier + offset + phase_noise * gaussian() + pending_jump;
      carrier = carrier - $floor(carrier);
      pending_jump = 0.0;
      correction = correction + step;
      correction = correction - $floor(correction);
      symbol++;
      shift_symbols();
      return packed_samples;
    endfunction

  endclass

endpackage
