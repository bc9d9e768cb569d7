// ============================================================================
// scrx_combiner_checker_pkg.sv : fe_offset against the lane models
// ============================================================================

package scrx_combiner_checker_pkg;

  import scrx_lane_model_pkg::*;
  import scrx_top_model_pkg::*;

  // The combiner sees each lane's locked and freq_word ports some symbols
  // after the lane model has them. Both lags are learnt from the first steps
  // and must then explain every later step.
  localparam int LAG_LIMIT = 80;

  class scrx_combiner_checker;

    scrx_lane_model models [8];

    int     errors;
    int     reported;
    bit     phase_known;
    int     step_phase;
    longint value;
    longint steps;
    longint changes;
    bit     possible [LAG_LIMIT][LAG_LIMIT];
    int     survivors;
    int     certain_edges;

    // COMB_CTRL values that may be in effect at a step
    int     shift_options [$];
    bit     hold_options [$];

    function new();
      errors = 0;
      reported = 0;
      shift_options.push_back(4);
      hold_options.push_back(1'b0);
      restart();
    endfunction

    function void fail(string message);
      errors++;
      if (reported < 20)
        $display("BENCH FAIL fe_offset: %s", message);
      reported++;
    endfunction

    function void restart();
      phase_known = 1'b0;
      step_phase = 0;
      value = 0;
      steps = 0;
      changes = 0;
      survivors = LAG_LIMIT * LAG_LIMIT;
      certain_edges = 0;
      for (int a = 0; a < LAG_LIMIT; a++)
        for (int b = 0; b < LAG_LIMIT; b++)
          possible[a][b] = 1'b1;
    endfunction

    function void set_config(int shift, bit hold);
      shift_options.delete();
      hold_options.delete();
      shift_options.push_back(shift);
      hold_options.push_back(hold);
    endfunction

    function void add_config(int shift, bit hold);
      shift_options.push_back(shift);
      hold_options.push_back(hold);
    endfunction

    // ------------------------------------------------------------------------
    // One clk_q cycle: symbol is the first symbol captured at this edge
    // ------------------------------------------------------------------------

    function void sample(longint edge_index, longint symbol, longint observed);
      bit changed;
      changed = (observed != value);
      if (changed && phase_known && int'(edge_index % 8) != step_phase)
        fail($sformatf("clk_q edge %0d: fe_offset changed off the combiner step", edge_index));
      if (changed && !phase_known) begin
        phase_known = 1'b1;
        step_phase = int'(edge_index % 8);
      end
      if (phase_known && int'(edge_index % 8) == step_phase)
        judge(edge_index, symbol, observed);
      else if (!phase_known && !changed)
        hold_check(edge_index, symbol);
      if (changed)
        changes++;
      value = observed;
    endfunction

    // Before the first step is seen, a step is certain once every pair of
    // lags predicts a change. Lags are taken four symbols apart for speed.
    function void hold_check(longint edge_index, longint symbol);
      bit certain;
      certain = 1'b1;
      for (int lock_lag = 0; lock_lag < LAG_LIMIT && certain; lock_lag += 4)
        for (int frequency_lag = 0; frequency_lag < LAG_LIMIT && certain; frequency_lag += 4) begin
          int     count;
          longint total;
          count = 0;
          total = 0;
          for (int k = 0; k < 8; k++) begin
            lane_status_t lock_status;
            lane_status_t frequency_status;
            lock_status = models[k].status_at(symbol - lock_lag);
            frequency_status = models[k].status_at(symbol - frequency_lag);
            if (lock_status.state == STATE_LOCKED) begin
              count++;
              total += frequency_status.frequency;
            end
          end
          for (int option = 0; option < shift_options.size(); option++)
            if (combiner_step(value, total, count, shift_options[option], hold_options[option]) == value)
              certain = 1'b0;
        end
      certain_edges = certain ? certain_edges + 1 : 0;
      if (certain_edges > 8)
        fail($sformatf("clk_q edge %0d: no combiner step while lanes stay locked", edge_index));
    endfunction

    function void judge(longint edge_index, longint symbol, longint observed);
      bit locked_at [8][LAG_LIMIT];
      int frequency_at [8][LAG_LIMIT];
      int matches;
      steps++;
      for (int k = 0; k < 8; k++)
        for (int lag = 0; lag < LAG_LIMIT; lag++) begin
          lane_status_t status;
          status = models[k].status_at(symbol - lag);
          locked_at[k][lag] = (status.state == STATE_LOCKED);
          frequency_at[k][lag] = status.frequency;
        end
      matches = 0;
      for (int lock_lag = 0; lock_lag < LAG_LIMIT; lock_lag++)
        for (int frequency_lag = 0; frequency_lag < LAG_LIMIT; frequency_lag++) begin
          int     count;
          longint total;
          bit     match;
          if (!possible[lock_lag][frequency_lag])
            continue;
          count = 0;
          total = 0;
          for (int k = 0; k < 8; k++)
            if (locked_at[k][lock_lag]) begin
              count++;
              total += frequency_at[k][frequency_lag];
            end
          match = 1'b0;
          for (int option = 0; option < shift_options.size(); option++)
            if (combiner_step(value, total, count, shift_options[option], hold_options[option]) == observed)
              match = 1'b1;
          if (match)
            matches++;
          else
            possible[lock_lag][frequency_lag] = 1'b0;
        end
      survivors = matches;
      if (matches == 0) begin
        fail($sformatf("clk_q edge %0d: fe_offset %0d after %0d matches no combiner step of the locked lanes",
                       edge_index, observed, value));
        for (int a = 0; a < LAG_LIMIT; a++)
          for (int b = 0; b < LAG_LIMIT; b++)
            possible[a][b] = 1'b1;
      end
    endfunction

  endclass

endpackage
