// ============================================================================
// scan_capture_tb.sv : capture through clock gates on the routed top
// ============================================================================

`timescale 1ns / 1ps

module scan_capture_tb;

  localparam int  CHAINS          = 266;
  localparam int  COPIES          = 8;
  localparam int  MAX_BITS        = 512;
  localparam real FUNCTIONAL_HALF = 0.4444;
  localparam real SHIFT_HALF      = 5.0;

  logic              clk_core;
  logic              rst_n;
  wire               clk_reg;
  logic              test_mode;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // clk_reg runs in phase with clk_core, as in the shift simulation, so that
  // the clk_reg chain shifts and captures on the same edges.
  assign clk_reg = clk_core;

  scrx dut (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .clk_reg   (clk_reg),
    .rst_reg_n (rst_n),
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

  // Chain positions, gate enables and flop outputs, from the netlists
  `include "scan_capture_map.svh"

  // ==========================================================================
  // Map
  // ==========================================================================
  // Copies 0 to 7 are the lanes, copy 8 the top's own flops. A lane flop is
  // named within its lane, a top flop by its full name.

  localparam int TOP_COPY = 8;

  int    chain_length      [CHAINS];
  string flop_name         [MAP_FLOPS];
  int    flop_copy         [MAP_FLOPS];
  int    flop_chain        [MAP_FLOPS];
  int    flop_position     [MAP_FLOPS];
  bit    flop_in_parity    [MAP_FLOPS];
  bit    flop_out_parity   [MAP_FLOPS];
  int    flop_gate         [MAP_FLOPS];
  int    flop_gate_copy    [MAP_FLOPS];
  int    flop_role         [MAP_FLOPS];
  int    flop_index        [string];

  bit    flop_set          [MAP_FLOPS];
  logic  flop_value        [MAP_FLOPS];
  bit    flop_load_set     [MAP_FLOPS];
  logic  flop_load         [MAP_FLOPS];
  logic  flop_seen         [MAP_FLOPS];

  function automatic void map_chain(int chain, int length);
    chain_length[chain] = length;
  endfunction

  function automatic void map_flop(int index, int copy, string name, int chain, int position,
                                   bit in_parity, bit out_parity, int gate, int gate_copy, int role);
    flop_name[index]       = name;
    flop_copy[index]       = copy;
    flop_chain[index]      = chain;
    flop_position[index]   = position;
    flop_in_parity[index]  = in_parity;
    flop_out_parity[index] = out_parity;
    flop_gate[index]       = gate;
    flop_gate_copy[index]  = gate_copy;
    flop_role[index]       = role;
    flop_index[$sformatf("%0d:%s", copy, name)] = index;
  endfunction

  function automatic string copy_name(int copy);
    return copy == TOP_COPY ? "top" : $sformatf("lane %0d", copy);
  endfunction

  // ==========================================================================
  // Values
  // ==========================================================================
  // A name that the netlist does not hold is skipped. Every flop that the
  // map lists must still be given a value, which is checked before a case.

  function automatic void set_field(int copy, string name, int width, logic [63:0] value);
    string key;
    for (int i = 0; i < width; i++) begin
      key = width == 1 ? $sformatf("%0d:%s", copy, name) : $sformatf("%0d:%s[%0d]", copy, name, i);
      if (flop_index.exists(key)) begin
        flop_value[flop_index[key]] = value[i];
        flop_set[flop_index[key]]   = 1'b1;
      end
    end
  endfunction

  function automatic void expect_field(int copy, string name, int width, logic [63:0] value);
    string key;
    for (int i = 0; i < width; i++) begin
      key = width == 1 ? $sformatf("%0d:%s", copy, name) : $sformatf("%0d:%s[%0d]", copy, name, i);
      if (flop_index.exists(key)) begin
        flop_load[flop_index[key]]     = value[i];
        flop_load_set[flop_index[key]] = 1'b1;
      end
    end
  endfunction

  function automatic logic [63:0] random_bits(int width);
    logic [63:0] value;
    value = {$urandom, $urandom};
    return width >= 64 ? value : value & ((64'd1 << width) - 1);
  endfunction

  // ==========================================================================
  // Register functions
  // ==========================================================================

  // error_held of the LMS capture: the captured error rotated back by the
  // captured cosine and sine
  function automatic logic [47:0] error_held_next(logic [43:0] captured, logic [15:0] rotation);
    logic signed [7:0]  c;
    logic signed [7:0]  s;
    logic signed [10:0] error_i;
    logic signed [10:0] error_q;
    logic signed [18:0] back_i;
    logic signed [18:0] back_q;
    logic [47:0]        rotated;

    c = rotation[7:0];
    s = rotation[15:8];
    for (int j = 0; j < 2; j++) begin
      error_i = captured[22 * j +: 11];
      error_q = captured[22 * j + 11 +: 11];
      back_i  = error_i * c - error_q * s;
      back_q  = error_q * c + error_i * s;
      rotated[24 * j +: 12]      = back_i[18:7];
      rotated[24 * j + 12 +: 12] = back_q[18:7];
    end
    return rotated;
  endfunction

  // freq_word of the NCO: the shifted step added with saturation
  function automatic logic [15:0] freq_word_next(logic [15:0] word, logic [15:0] step, logic [3:0] shift);
    logic [15:0] increment;
    logic [16:0] sum;

    increment = $signed(step) >>> shift;
    sum       = {word[15], word} + {increment[15], increment};
    if (sum[16] == sum[15])
      return sum[15:0];
    return {sum[16], {15{~sum[16]}}};
  endfunction

  // One valid-map group of a lane buffer: the entry at the write address
  // takes out_valid unless the address equals the read address.
  function automatic logic [15:0] entries_next(logic [15:0] entries, logic [6:0] write_address,
                                               logic [6:0] reference, logic out_valid);
    logic [15:0] next;

    next = entries;
    next[write_address[3:0]] = out_valid && write_address != reference;
    return next;
  endfunction

  // ==========================================================================
  // Cases
  // ==========================================================================
  // Each case sets the enable cones so that every gate copy is low, or every
  // one is high. A low enable is made in a different way in different
  // copies, so that each term of the enable is seen to close the gate. The
  // flops behind each gate are loaded with values that their D would
  // change, so that an open gate shows as loaded flops.

  task automatic make_case(bit high);
    logic [6:0]  reference;
    logic [1:0]  phase;
    logic [43:0] captured;
    logic [15:0] rotation;
    logic [47:0] held;
    logic [3:0]  shift;
    logic [15:0] word;
    logic [15:0] step;
    logic [15:0] next_word;
    logic        running;
    logic        apply;
    logic [4:0]  position_in_block;
    logic [6:0]  position;
    logic        frame_start;
    logic        valid;
    logic [6:0]  write_address;
    logic [15:0] entries;
    logic [15:0] next_entries;
    string       buffer;

    foreach (flop_set[i]) begin
      flop_set[i]      = 1'b0;
      flop_load_set[i] = 1'b0;
      flop_value[i]    = 1'bx;
      flop_load[i]     = 1'bx;
    end

    reference = 7'(random_bits(7));
    set_field(TOP_COPY, "u_output_alignment.reference", 7, reference);

    for (int copy = 0; copy < COPIES; copy++) begin
      // Gate a: phase == 1
      phase = high ? 2'd1 : 2'(copy % 4 == 1 ? 3 : copy % 4);
      set_field(copy, "u_input_gearbox.phase", 2, phase);
      captured = 44'(random_bits(44));
      rotation = 16'(random_bits(16));
      held     = error_held_next(captured, rotation);
      set_field(copy, "u_lms_capture.error_captured", 44, captured);
      set_field(copy, "u_lms_capture.rotation_captured", 16, rotation);
      set_field(copy, "u_lms_capture.error_held", 48, ~held);
      expect_field(copy, "u_lms_capture.error_held", 48, held);

      // Gate b: issue_valid, update position 0 and an applied step. The
      // step is chosen so that the new word is the complement of the old.
      running           = high || copy % 3 != 0;
      apply             = high || copy % 3 != 1;
      position_in_block = (high || copy % 3 != 2) ? 5'd0 : 5'($urandom_range(1, 31));
      shift             = 4'($urandom_range(0, 3));
      word              = 16'($urandom_range(0, (1 << (14 - shift)) - 1));
      step              = 16'((-(2 * int'(word) + 1)) <<< shift) | 16'($urandom_range(0, (1 << shift) - 1));
      next_word         = freq_word_next(word, step, shift);
      set_field(copy, "u_input_gearbox.running", 1, running);
      set_field(copy, "u_block_estimator.freq_step_apply", 1, apply);
      set_field(copy, "u_nco.update_position", 5, position_in_block);
      set_field(copy, "u_config.kf_shift", 4, shift);
      set_field(copy, "u_block_estimator.freq_step", 16, step);
      set_field(copy, "u_nco.freq_word", 16, word);
      expect_field(copy, "u_nco.freq_word", 16, next_word);

      // Gate c: write_address[6:4] == MAP_GROUP. A frame start writes
      // address 0 and closes the group.
      buffer = $sformatf("u_output_alignment.g_lane[%0d].u_buffer", copy);
      frame_start = high ? 1'b0 : copy % 2 == 0;
      position    = {3'(MAP_GROUP), 4'(random_bits(4))};
      if (!high && !frame_start)
        position[6:4] = 3'(MAP_GROUP + $urandom_range(1, 7));
      valid         = 1'($urandom);
      write_address = frame_start ? 7'd0 : position;
      entries       = 16'(random_bits(16));
      entries[write_address[3:0]] = !(valid && write_address != reference);
      next_entries  = entries_next(entries, write_address, reference, valid);
      set_field(copy, "u_output_gearbox.out_sof", 1, frame_start);
      set_field(copy, "u_output_gearbox.out_valid", 1, valid);
      set_field(TOP_COPY, {buffer, ".position"}, 7, position);
      set_field(TOP_COPY, $sformatf("%s.g_map[%0d].entries", buffer, MAP_GROUP), 16, entries);
      expect_field(TOP_COPY, $sformatf("%s.g_map[%0d].entries", buffer, MAP_GROUP), 16, next_entries);
    end
  endtask

  // ==========================================================================
  // Shift and capture
  // ==========================================================================
  // A flop at position p of a chain stores the bit driven before edge
  // M - 1 - p of an M-edge shift, inverted by its in-parity. After capture
  // it appears at scan_out before edge L - 1 - p of the unload, inverted by
  // its out-parity.

  logic [MAX_BITS-1:0] stream   [CHAINS];
  logic [MAX_BITS-1:0] unloaded [CHAINS];
  int                  shift_cycles;

  task automatic shift(bit unload);
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (unload)
          unloaded[chain][cycle] = scan_out[chain];
        scan_in[chain] = stream[chain][cycle];
      end
      #(SHIFT_HALF);
      clk_core = 1'b1;
      #(SHIFT_HALF);
      clk_core = 1'b0;
    end
  endtask

  function automatic void make_stream();
    for (int chain = 0; chain < CHAINS; chain++)
      for (int cycle = 0; cycle < MAX_BITS; cycle++)
        stream[chain][cycle] = 1'($urandom);
    for (int i = 0; i < MAP_FLOPS; i++)
      stream[flop_chain[i]][shift_cycles - 1 - flop_position[i]] = flop_value[i] ^ flop_in_parity[i];
  endfunction

  // ==========================================================================
  // Results
  // ==========================================================================

  int failures;
  int passes;

  function automatic string padded(string text, int width);
    string result;

    result = text;
    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  function automatic void report(string label, bit pass, string text);
    $display("%s %s  %s", padded(label, 24), pass ? "PASS" : "FAIL", text);
    if (pass)
      passes++;
    else
      failures++;
  endfunction

  function automatic bit has_text(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // Sources outside the chains: the lanes' reset ports and the generator's
  // domain reset registers, which follow rst_n under test_mode
  function automatic bit reset_source(string source);
    return (has_text(source, " lane port rst_") || has_text(source, " top register u_clock_generator."))
           && has_text(source, "rst_");
  endfunction

  // Every flop of the map must have a value, and the flops behind the
  // gates an expected load. The cones may reach nothing else but the
  // domain resets.
  function automatic bit check_setup(string label);
    int    missing;
    string first;

    missing = 0;
    foreach (flop_set[i]) begin
      if (!flop_set[i] || (flop_gate[i] >= 0 && !flop_load_set[i])) begin
        if (missing == 0)
          first = $sformatf("%s %s", copy_name(flop_copy[i]), flop_name[i]);
        missing++;
      end
    end
    foreach (cone_source[i]) begin
      if (cone_source[i] != "" && !reset_source(cone_source[i])) begin
        report(label, 1'b0, $sformatf("gate %s, which the chains do not set", cone_source[i]));
        return 1'b0;
      end
    end
    if (missing > 0) begin
      report(label, 1'b0, $sformatf("%0d flops of the cones have no value from the bench, first %s", missing, first));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // The shifted values at the flops' outputs, which checks the map. A scan
  // flop drives the complement of its state on QN.
  function automatic bit check_load(string label);
    int    wrong;
    string first;

    wrong = 0;
    for (int i = 0; i < MAP_FLOPS; i++) begin
      if (flop_qn[i] !== ~flop_value[i]) begin
        if (wrong == 0)
          first = $sformatf("%s %s QN %b, %b expected", copy_name(flop_copy[i]), flop_name[i], flop_qn[i], ~flop_value[i]);
        wrong++;
      end
    end
    report(label, wrong == 0, wrong == 0 ? $sformatf("%0d flops of the cones hold their shifted value", MAP_FLOPS)
                                         : $sformatf("%0d flops hold another value, first %s", wrong, first));
    return wrong == 0;
  endfunction

  // One line per gate: every copy must show its enable at the intended
  // level before the edge, and the flops behind it must hold (low) or take
  // their new value (high). A copy in which no flop would change decides
  // nothing and fails.
  function automatic void judge(int gate, bit high, logic [MAP_GATES*8-1:0] enables);
    int    flops;
    int    changing;
    int    loaded;
    int    wrong;
    int    failing;
    int    total_flops;
    int    total_changing;
    string problem;
    string first_problem;
    logic  expected;

    failing = 0;
    total_flops = 0;
    total_changing = 0;
    first_problem = "";
    for (int copy = 0; copy < COPIES; copy++) begin
      flops = 0;
      changing = 0;
      loaded = 0;
      wrong = 0;
      problem = "";
      for (int i = 0; i < MAP_FLOPS; i++) begin
        if (flop_gate[i] != gate || flop_gate_copy[i] != copy)
          continue;
        flops++;
        if (flop_load[i] !== flop_value[i])
          changing++;
        expected = high ? flop_load[i] : flop_value[i];
        if (flop_seen[i] !== expected) begin
          if (!high && flop_seen[i] === flop_load[i])
            loaded++;
          else
            wrong++;
          if (problem == "")
            problem = $sformatf("first %s %b, %b expected", flop_name[i], flop_seen[i], expected);
        end
      end
      total_flops += flops;
      total_changing += changing;
      if (enables[gate * COPIES + copy] !== high || changing == 0 || loaded > 0 || wrong > 0) begin
        if (failing == 0) begin
          first_problem = $sformatf("lane %0d: ENA %b before the edge", copy, enables[gate * COPIES + copy]);
          if (changing == 0)
            first_problem = {first_problem, ", undecided as no flop would change"};
          if (loaded > 0)
            first_problem = {first_problem, $sformatf(", %0d of %0d flops loaded their D", loaded, flops)};
          if (wrong > 0)
            first_problem = {first_problem, $sformatf(", %0d of %0d flops %s", wrong, flops, high ? "missed their D" : "changed")};
          if (problem != "")
            first_problem = {first_problem, ", ", problem};
        end
        failing++;
      end
    end

    if (failing == 0)
      report($sformatf("gate %s enable %s", gate == 0 ? "a" : gate == 1 ? "b" : "c", high ? "high" : "low"), 1'b1,
             $sformatf("%s, %0d copies, %0d flops %s, %0d of them with a new D", gate_label[gate], COPIES,
                       total_flops, high ? "loaded" : "held", total_changing));
    else
      report($sformatf("gate %s enable %s", gate == 0 ? "a" : gate == 1 ? "b" : "c", high ? "high" : "low"), 1'b0,
             $sformatf("%s, %0d of %0d copies fail, %s", gate_label[gate], failing, COPIES, first_problem));
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic functional_edges(int count);
    repeat (count) begin
      #(FUNCTIONAL_HALF);
      clk_core = 1'b1;
      #(FUNCTIONAL_HALF);
      clk_core = 1'b0;
    end
  endtask

  initial begin
    logic [MAP_GATES*8-1:0] enables;
    logic [3*8-1:0]         resets;
    bit                     ready;

    failures  = 0;
    passes    = 0;
    clk_core  = 1'b0;
    rst_n     = 1'b0;
    test_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;
    load_map();

    shift_cycles = 0;
    foreach (chain_length[chain])
      if (chain_length[chain] > shift_cycles)
        shift_cycles = chain_length[chain];
    if (shift_cycles == 0 || shift_cycles > MAX_BITS) begin
      $display("chain lengths up to %0d, the bench holds %0d", shift_cycles, MAX_BITS);
      $display("BENCH FAIL");
      $fatal(1, "scan capture cannot run");
    end
    foreach (cone_source[i])
      if (cone_source[i] != "")
        $display("outside the chains: gate %s", cone_source[i]);

    // Power-up reset and start, then shift entered with the clock stopped
    functional_edges(12);
    rst_n = 1'b1;
    functional_edges(40);
    #20;
    test_mode = 1'b1;
    scan_en   = 1'b1;
    #20;

    for (int pass = 0; pass < 2; pass++) begin
      string label;
      bit    high;

      high  = pass == 1;
      label = high ? "enables high" : "enables low";
      make_case(high);
      ready = check_setup({label, " setup"});
      make_stream();
      shift(1'b0);

      // Capture: one clk_core edge with scan_en low
      #(SHIFT_HALF);
      ready   = check_load({label, " shift-in"}) && ready;
      enables = enable_pin;
      resets  = lane_reset;
      report({label, " resets"}, resets === '1,
             $sformatf("lane rst_core_n/rst_h_n/rst_q_n %b before the edge, all 1 expected", resets));
      scan_en = 1'b0;
      #(SHIFT_HALF);
      clk_core = 1'b1;
      #(SHIFT_HALF);
      clk_core = 1'b0;
      #(SHIFT_HALF / 2);
      scan_en = 1'b1;
      #(SHIFT_HALF / 2);

      // Unload
      foreach (stream[chain])
        stream[chain] = '0;
      shift(1'b1);
      for (int i = 0; i < MAP_FLOPS; i++)
        flop_seen[i] = unloaded[flop_chain[i]][chain_length[flop_chain[i]] - 1 - flop_position[i]] ^ flop_out_parity[i];

      if (ready)
        for (int gate = 0; gate < MAP_GATES; gate++)
          judge(gate, high, enables);
    end

    $display("%0d checks pass, %0d fail, %0d chain edges per shift", passes, failures, shift_cycles);
    if (failures == 0 && passes == 2 * (2 + MAP_GATES)) begin
      $display("BENCH PASS");
      $finish;
    end
    $display("BENCH FAIL");
    $fatal(1, "scan capture failed");
  end

  initial begin
    #100000;
    $display("BENCH FAIL watchdog");
    $fatal(1, "scan capture did not finish");
  end

endmodule
