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

  // fe_offset takes a step on clk_q edges R + 31 + 32j, counted from R + 3
  localparam int STEP_PHASE = 7;

  class scrx_combiner_checker;

    scrx_lane_model models [8];

    int     errors;
    int     reported;
    longint value;
    longint steps;
    longint changes;
    bit     possible [LAG_LIMIT][LAG_LIMIT];
    int     survivors;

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
      value = 0;
      steps = 0;
      changes = 0;
      survivors = LAG_LIMIT * LAG_LIMIT;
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
      if (changed && int'(edge_index % 8) != STEP_PHASE)
        fail($sformatf("clk_q edge %0d: fe_offset changed off the combiner step", edge_index));
      if (int'(edge_index % 8) == STEP_PHASE && edge_index > 8)
        judge(edge_index, symbol, observed);
      if (changed)
        changes++;
      value = observed;
    endfunction


    function void judge(longint edge_index, longint symbol, longint observed);
      bit locked_at [8][LAG_LIMIT];
      int frequency_at [8][LAG_LIMIT];
      int hits;
      steps++;
      for (int k = 0; k < 8; k++)
        for (int lag = 0; lag < LAG_LIMIT; lag++) begin
          lane_status_t status;
          status = models[k].status_at(symbol - lag);
          locked_at[k][lag] = (status.state == STATE_LOCKED);
          frequency_at[k][lag] = status.frequency;
        end
      hits = 0;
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
            hits++;
          else
            possible[lock_lag][frequency_lag] = 1'b0;
        end
      survivors = hits;
      if (hits == 0 && reported == 0) begin
        $display("fe_offset step %0d at clk_q edge %0d; model lanes at the learnt lags:", observed - value, edge_index);
        for (int k = 0; k < 8; k++)
          $display("  lane %0d: locked %0d %0d %0d, frequency %0d %0d %0d", k, locked_at[k][0],
                   locked_at[k][LAG_LIMIT / 2], locked_at[k][LAG_LIMIT - 1], frequency_at[k][0],
                   frequency_at[k][LAG_LIMIT / 2], frequency_at[k][LAG_LIMIT - 1]);
      end
      if (hits == 0) begin
        fail($sformatf("clk_q edge %0d: fe_offset %0d after %0d hits no combiner step of the locked lanes",
                       edge_index, observed, value));
        for (int a = 0; a < LAG_LIMIT; a++)
          for (int b = 0; b < LAG_LIMIT; b++)
            possible[a][b] = 1'b1;
      end
    endfunction

  endclass

endpackage
