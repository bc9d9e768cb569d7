// ============================================================================
// scrx_output_checker_pkg.sv : FEC port scoreboard for all lanes
// ============================================================================

package scrx_output_checker_pkg;

  import scrx_lane_model_pkg::*;
  import scrx_channel_pkg::*;

  // A lane word leaves 1 to 128 clk_h cycles after the lane writes it, and the
  // lane itself adds its pipeline, so the slot-to-cycle offset is bounded.
  localparam longint OFFSET_MIN = 9;
  localparam longint OFFSET_MAX = 9 + 128 + 64;

  // The reference runs again from R + 19, clk_h 8 of the epoch. The words of
  // its first pass after rst_n are placed once a frame start shows its phase.
  localparam longint EARLY_FIRST = 10;
  localparam longint EARLY_LAST  = EARLY_FIRST + 127;

  class scrx_output_checker;

    scrx_lane_model models [8];
    scrx_channel    channels [8];

    int     errors;
    int     reported;

    // per lane
    bit     in_stretch [8];
    bit     offset_known [8];
    longint offset [8];
    int     frame_phase [8];
    longint delivered [8];
    longint stretches [8];

    // alignment reference
    bit     reference_known;
    int     reference_phase;

    // decisions against the transmitter
    bit     check_decisions;
    longint decisions_checked [8];
    longint decision_errors [8];
    longint quiet_from [8][$];
    longint quiet_to [8][$];

    // throughput window
    longint window_words;

    // Delay buffer contents by lane and frame position: the last valid word
    // read, and the word that may have replaced it just before rst_n
    bit [63:0] held_word [8][128];
    bit        held_known [8][128];
    bit [63:0] written_word [8][128];
    bit        written_known [8][128];
    longint    held_checked;
    longint    early_cycle [8][$];
    bit [63:0] early_data [8][$];

    function new();
      errors = 0;
      reported = 0;
      check_decisions = 1'b1;
      held_checked = 0;
      restart();
      for (int k = 0; k < 8; k++) begin
        delivered[k] = 0;
        stretches[k] = 0;
        decisions_checked[k] = 0;
        decision_errors[k] = 0;
        for (int a = 0; a < 128; a++) begin
          held_known[k][a] = 1'b0;
          written_known[k][a] = 1'b0;
        end
      end
    endfunction

    function void fail(string message);
      errors++;
      if (reported < 20)
        $display("BENCH FAIL fec: %s", message);
      reported++;
    endfunction

    // ------------------------------------------------------------------------
    // New epoch after a core reset
    // ------------------------------------------------------------------------

    function void restart();
      for (int k = 0; k < 8; k++) begin
        in_stretch[k] = 1'b0;
        offset_known[k] = 1'b0;
        offset[k] = 0;
        frame_phase[k] = 0;
        quiet_from[k].delete();
        quiet_to[k].delete();
        early_cycle[k].delete();
        early_data[k].delete();
      end
      reference_known = 1'b0;
      reference_phase = 0;
      window_words = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Delay buffer words kept through rst_n
    // ------------------------------------------------------------------------

    // Only valid words are written, at their frame position, so an invalid
    // word shows what the buffer held there. rst_n leaves the buffers alone.

    function int frame_position(longint cycle);
      return int'(((cycle - reference_phase) % 128 + 128) % 128);
    endfunction

    // Called as rst_n falls. A word that the model has made and the port has
    // not shown may or may not have been written, so either word may be read
    // at its position. Two such words at one position leave it unknown.
    function void hold_through_reset();
      for (int k = 0; k < 8; k++) begin
        bit unplaced;
        unplaced = models[k].words.size() > 0 && (!in_stretch[k] || !reference_known);
        for (int a = 0; a < 128; a++) begin
          written_known[k][a] = 1'b0;
          if (unplaced)
            held_known[k][a] = 1'b0;
        end
        if (!unplaced)
          foreach (models[k].words[i]) begin
            int position;
            position = frame_position(models[k].words[i].slot + offset[k]);
            if (written_known[k][position])
              held_known[k][position] = 1'b0;
            written_word[k][position] = models[k].words[i].data;
            written_known[k][position] = 1'b1;
          end
      end
    endfunction

    function void check_held(int k, longint cycle, int position, bit [63:0] data);
      if (!held_known[k][position])
        return;
      held_checked++;
      if (data !== held_word[k][position] && !(written_known[k][position] && data === written_word[k][position]))
        fail($sformatf("cycle %0d lane %0d: invalid word at frame position %0d reads %h, the buffer held %h",
                       cycle, k, position, data, held_word[k][position]));
    endfunction

    function void place_early_words();
      for (int k = 0; k < 8; k++) begin
        foreach (early_cycle[k][i])
          check_held(k, early_cycle[k][i], frame_position(early_cycle[k][i]), early_data[k][i]);
        early_cycle[k].delete();
        early_data[k].delete();
      end
    endfunction

    function int early_words_left();
      int total;
      total = 0;
      for (int k = 0; k < 8; k++)
        total += early_cycle[k].size();
      return total;
    endfunction

    function void sample_invalid(int k, longint cycle, bit [63:0] data);
      bit any_known;
      if (reference_known) begin
        check_held(k, cycle, frame_position(cycle), data);
      end else if (cycle >= EARLY_FIRST && cycle <= EARLY_LAST) begin
        any_known = 1'b0;
        for (int a = 0; a < 128; a++)
          any_known |= held_known[k][a];
        if (any_known) begin
          early_cycle[k].push_back(cycle);
          early_data[k].push_back(data);
        end
      end
    endfunction

    // symbols of lane k in [from, to] are not held to the transmitted data
    function void exclude(int lane, longint from, longint to);
      quiet_from[lane].push_back(from);
      quiet_to[lane].push_back(to);
    endfunction

    function bit excluded(int lane, longint symbol);
      bit covered;
      covered = 1'b0;
      for (int i = 0; i < quiet_from[lane].size(); i++)
        if (symbol >= quiet_from[lane][i] && symbol <= quiet_to[lane][i])
          covered = 1'b1;
      return covered;
    endfunction

    // ------------------------------------------------------------------------
    // Hard decisions of a delivered word against the transmitter
    // ------------------------------------------------------------------------

    function int level(bit [3:0] sign_llr, bit [3:0] magnitude_llr);
      int magnitude;
      magnitude = ($signed(magnitude_llr) < 0) ? 3 : 1;
      return ($signed(sign_llr) < 0) ? -magnitude : magnitude;
    endfunction

    function void check_symbols(int lane, lane_word_t word);
      if (check_decisions && channels[lane] != null)
        for (int j = 0; j < 2; j++) begin
          longint     symbol;
          tx_symbol_t sent;
          bit [31:0]  llrs;
          symbol = word.first_symbol + j;
          if (!excluded(lane, symbol) && symbol < channels[lane].symbol
              && symbol >= channels[lane].symbol - TX_HISTORY) begin
            sent = channels[lane].history[symbol % TX_HISTORY];
            llrs = word.data[32 * j +: 32];
            decisions_checked[lane]++;
            if (level(llrs[3:0], llrs[7:4]) != sent.x_i || level(llrs[11:8], llrs[15:12]) != sent.x_q
                || level(llrs[19:16], llrs[23:20]) != sent.y_i || level(llrs[27:24], llrs[31:28]) != sent.y_q)
              decision_errors[lane]++;
          end
        end
    endfunction

    // ------------------------------------------------------------------------
    // One clk_h cycle at the FEC port
    // ------------------------------------------------------------------------

    function void sample(longint cycle, bit [7:0] valid, bit [511:0] data, bit start, bit in_window);
      bit any_valid;
      any_valid = |valid;

      // fec_sof against the alignment reference
      if (!reference_known) begin
        if (start && !any_valid)
          fail($sformatf("cycle %0d: fec_sof before any valid word", cycle));
      end else if (int'(cycle % 128) == reference_phase) begin
        if (any_valid && !start)
          fail($sformatf("cycle %0d: fec_sof low at frame position 0", cycle));
        if (!any_valid && start)
          fail($sformatf("cycle %0d: fec_sof with no valid lane", cycle));
      end else if (start) begin
        fail($sformatf("cycle %0d: fec_sof away from frame position 0", cycle));
      end

      if (start && any_valid && !reference_known) begin
        reference_known = 1'b1;
        reference_phase = int'(cycle % 128);
        place_early_words();
      end

      for (int k = 0; k < 8; k++) begin
        if (!valid[k])
          sample_invalid(k, cycle, data[64 * k +: 64]);
        sample_lane(k, cycle, valid[k], data[64 * k +: 64], start, in_window);
      end
    endfunction

    function void sample_lane(int k, longint cycle, bit valid, bit [63:0] data, bit start, bit in_window);
      lane_word_t front;
      bit         have_front;
      have_front = (models[k].words.size() > 0);
      if (have_front)
        front = models[k].words[0];

      if (!in_stretch[k]) begin
        // a valid run may only begin with a frame start
        if (valid && !have_front) begin
          fail($sformatf("cycle %0d lane %0d: valid word where the model has none", cycle, k));
        end else if (valid) begin
          longint candidate;
          candidate = cycle - front.slot;
          if (!front.start)
            fail($sformatf("cycle %0d lane %0d: valid run begins without a frame start", cycle, k));
          if (candidate < OFFSET_MIN || candidate > OFFSET_MAX)
            fail($sformatf("cycle %0d lane %0d: first word of slot %0d arrives %0d cycles late",
                           cycle, k, front.slot, candidate));
          if (offset_known[k] && int'(front.slot % 128) == frame_phase[k] && candidate != offset[k])
            fail($sformatf("cycle %0d lane %0d: delay changed from %0d to %0d at the same frame phase",
                           cycle, k, offset[k], candidate));
          offset[k] = candidate;
          offset_known[k] = 1'b1;
          frame_phase[k] = int'(front.slot % 128);
          in_stretch[k] = 1'b1;
          stretches[k]++;
          compare(k, cycle, data, start, front, in_window);
        end else if (have_front) begin
          if (offset_known[k] && int'(front.slot % 128) == frame_phase[k] && cycle == front.slot + offset[k])
            fail($sformatf("cycle %0d lane %0d: frame start of slot %0d not delivered", cycle, k, front.slot));
          if (cycle > front.slot + OFFSET_MAX) begin
            fail($sformatf("cycle %0d lane %0d: model word of slot %0d never delivered", cycle, k, front.slot));
            void'(models[k].words.pop_front());
          end
        end
      end else if (have_front && front.slot == cycle - offset[k]) begin
        // inside a valid run the slot of every cycle is known
        if (valid) begin
          compare(k, cycle, data, start, front, in_window);
        end else begin
          fail($sformatf("cycle %0d lane %0d: word of slot %0d missing", cycle, k, front.slot));
          void'(models[k].words.pop_front());
          in_stretch[k] = 1'b0;
        end
      end else begin
        if (have_front && front.slot < cycle - offset[k]) begin
          fail($sformatf("cycle %0d lane %0d: model word of slot %0d skipped", cycle, k, front.slot));
          void'(models[k].words.pop_front());
        end
        if (valid)
          fail($sformatf("cycle %0d lane %0d: valid word after the lane's last valid slot", cycle, k));
        in_stretch[k] = 1'b0;
      end
    endfunction

    function void compare(int k, longint cycle, bit [63:0] data, bit start, lane_word_t front, bit in_window);
      if (data !== front.data)
        fail($sformatf("cycle %0d lane %0d slot %0d: data %h, model %h", cycle, k, front.slot, data, front.data));
      if (start !== front.start)
        fail($sformatf("cycle %0d lane %0d slot %0d: fec_sof %0d, model frame start %0d",
                       cycle, k, front.slot, start, front.start));
      check_symbols(k, front);
      if (reference_known) begin
        held_word[k][frame_position(cycle)] = data;
        held_known[k][frame_position(cycle)] = 1'b1;
        written_known[k][frame_position(cycle)] = 1'b0;
      end
      void'(models[k].words.pop_front());
      delivered[k]++;
      if (in_window)
        window_words++;
    endfunction

  endclass

endpackage
