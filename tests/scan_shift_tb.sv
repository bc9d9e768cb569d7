// ============================================================================
// scan_shift_tb.sv : shift test of every scan chain in a netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS      = 266;
`else
  localparam int CHAINS      = 32;
`endif
  localparam int  LANES       = 8;
  localparam int  LANE_CHAINS = 32;
  localparam int  MAX_BITS    = 1024;
  localparam real HALF_PERIOD = 5.0;

  logic              shift_clock;
  logic              test_mode;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // ==========================================================================
  // Netlist under test
  // ==========================================================================
  // Functional inputs are held at 0 and resets released. In shift every
  // clock runs at 100 MHz, clk_reg in phase with clk_core.

`ifdef SCAN_TOP
  scrx dut (
    .clk_core  (shift_clock),
    .rst_n     (1'b1),
    .clk_reg   (shift_clock),
    .rst_reg_n (1'b1),
    .fe_data   (1280'd0),
    .fe_offset (),
    .fec_data  (),
    .fec_valid (),
    .fec_sof   (),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  (16'd0),
    .reg_wdata (32'd0),
    .reg_ack   (),
    .reg_rdata (),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  // The top's bypass muxes make clk_h and clk_q copies of clk_core.
  scrx_lane dut (
    .clk_core       (shift_clock),
    .clk_h          (shift_clock),
    .clk_q          (shift_clock),
    .rst_core_n     (1'b1),
    .rst_h_n        (1'b1),
    .rst_q_n        (1'b1),
    .sync_phase     (2'd0),
    .fe_data        (160'd0),
    .out_data       (),
    .out_valid      (),
    .out_sof        (),
    .pilot_req      (),
    .pilot_word     (),
    .pilot_ack      (1'b0),
    .pilot_data     (32'd0),
    .freq_word      (),
    .lock_state     (),
    .locked         (),
    .lock_event     (),
    .slip_event     (),
    .pilot_position (),
    .pilot_index    (),
    .cfg_kp_shift   (4'd0),
    .cfg_ki_shift   (5'd0),
    .cfg_mu_shift   (4'd0),
    .cfg_kf_shift   (4'd0),
    .cfg_lms_enable (1'b0),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`endif

  // ==========================================================================
  // Chain table
  // ==========================================================================

  int unsigned         length     [CHAINS];
  string               domain     [CHAINS];
  logic [MAX_BITS-1:0] pattern    [CHAINS];
  int unsigned         mismatches [CHAINS];
  string               first_miss [CHAINS];
  int                  margin;

  // Rows of a chain report whose chain number lies in low to high, stored
  // at number + offset. Header and summary lines do not start with a number.
  function automatic int read_chains(string path, int low, int high, int offset);
    int    file;
    int    found;
    int    number;
    int    count;
    string name;
    string line;

    file = $fopen(path, "r");
    if (file == 0)
      return -1;
    found = 0;
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%d %s %d", number, name, count) == 3 && number >= low && number <= high) begin
        length[number + offset] = count;
        domain[number + offset] = name;
        found++;
      end
    end
    $fclose(file);
    return found;
  endfunction

  function automatic string padded(string text, int width);
    string result;

    result = text;
    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  function automatic string chain_name(int chain);
`ifdef SCAN_TOP
    if (chain < LANES * LANE_CHAINS)
      return $sformatf("%3d  lane %0d chain %2d", chain, chain / LANE_CHAINS, chain % LANE_CHAINS);
    return padded($sformatf("%3d  top", chain), 20);
`else
    return $sformatf("%3d", chain);
`endif
  endfunction

  // ==========================================================================
  // Patterns
  // ==========================================================================
  // Pass 0 walks a single one through each chain, at a place that differs
  // from chain to chain. Pass 1 is a pseudo-random sequence of its own for
  // every chain, so that a stuck bit, a swapped pair of chains or a wrong
  // length shows as a mismatch.

  function automatic void make_patterns(int pass, int unsigned seed);
    int unsigned state;
    int unsigned bits;

    for (int chain = 0; chain < CHAINS; chain++) begin
      bits = length[chain] + margin;
      pattern[chain] = '0;
      if (pass == 0) begin
        if (bits > 0)
          pattern[chain][(7 * chain + 3) % bits] = 1'b1;
      end else begin
        state = seed ^ ((chain + 1) * 32'h9e3779b9);
        if (state == 0)
          state = 1;
        for (int i = 0; i < bits; i++) begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          pattern[chain][i] = state[16];
        end
      end
    end
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================
  // Bit i enters a chain before clock edge i and is seen at scan_out before
  // edge i + length. Each SDFH stage inverts, so an odd length inverts the
  // bit. The unknown start state comes out first and is not compared.

  task automatic shift_pass(int pass);
    int   cycles;
    int   bits;
    int   index;
    logic expected;

    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (length[chain] > 0)
        cycles = (2 * length[chain] + margin > cycles) ? 2 * length[chain] + margin : cycles;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] == 0)
          continue;
        bits  = length[chain] + margin;
        index = cycle - length[chain];

        // Compare
        if (index >= 0 && index < bits) begin
          expected = pattern[chain][index] ^ length[chain][0];
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0)
              first_miss[chain] = $sformatf("pass %0d bit %0d: %b, expected %b", pass, index, scan_out[chain], expected);
            mismatches[chain]++;
          end
        end

        // Drive
        scan_in[chain] = (cycle < bits) ? pattern[chain][cycle] : 1'b0;
      end

      #(HALF_PERIOD);
      shift_clock = 1'b1;
      #(HALF_PERIOD);
      shift_clock = 1'b0;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    string       lane_report;
    string       top_report;
    int          found;
    int          failed;
    int unsigned seed;

    shift_clock = 1'b0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;
    failed      = 0;
    foreach (length[chain]) begin
      length[chain]     = 0;
      domain[chain]     = "-";
      mismatches[chain] = 0;
      first_miss[chain] = "";
    end

    // Chain reports
    if (!$value$plusargs("margin=%d", margin))
      margin = 16;
    seed = $urandom;

    if (!$value$plusargs("lane_chains=%s", lane_report)) begin
      $display("no lane chain report given (+lane_chains=FILE)");
      $display("BENCH FAIL");
      $finish;
    end
`ifdef SCAN_TOP
    if (!$value$plusargs("top_chains=%s", top_report)) begin
      $display("no top chain report given (+top_chains=FILE)");
      $display("BENCH FAIL");
      $finish;
    end
    for (int lane = 0; lane < LANES; lane++)
      found = read_chains(lane_report, 0, LANE_CHAINS - 1, lane * LANE_CHAINS);
    found = (found < 0) ? found : read_chains(top_report, LANES * LANE_CHAINS, CHAINS - 1, 0);
`else
    found = read_chains(lane_report, 0, CHAINS - 1, 0);
`endif
    if (found < 0) begin
      $display("a chain report cannot be read");
      $display("BENCH FAIL");
      $finish;
    end
    foreach (length[chain])
      if (length[chain] + margin > MAX_BITS) begin
        $display("chain %0d: %0d flops and a margin of %0d, more than the bench holds", chain, length[chain], margin);
        $display("BENCH FAIL");
        $finish;
      end

    // Enter shift. test_mode changes only while clk_core is stopped low.
    #(4 * HALF_PERIOD);
    test_mode = 1'b1;
    scan_en   = 1'b1;
    #(4 * HALF_PERIOD);

    for (int pass = 0; pass < 2; pass++) begin
      make_patterns(pass, seed);
      shift_pass(pass);
    end

    // Leave shift with the clock stopped
    #(4 * HALF_PERIOD);
    scan_en   = 1'b0;
    test_mode = 1'b0;
    #(4 * HALF_PERIOD);

    // Results
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        $display("chain %s  %s  length   -  FAIL  not in the chain report", chain_name(chain), padded(domain[chain], 8));
        failed++;
      end else if (mismatches[chain] > 0) begin
        $display("chain %s  %s  length %3d  FAIL  %0d mismatches, first %s", chain_name(chain), padded(domain[chain], 8),
                 length[chain], mismatches[chain], first_miss[chain]);
        failed++;
      end else begin
        $display("chain %s  %s  length %3d  PASS", chain_name(chain), padded(domain[chain], 8), length[chain]);
      end
    end
    $display("%0d of %0d chains pass, margin %0d, %0d ns in shift", CHAINS - failed, CHAINS, margin, $time);
    if (failed == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
