// ============================================================================
// clock_phase_netlist_tb.sv : divided clock phase on the routed netlist
// ============================================================================

`timescale 1ns / 1ps

module clock_phase_netlist_tb;

  localparam real FUNCTIONAL_HALF = 0.4444;
  localparam real SHIFT_HALF      = 5.0;
  localparam int  COPIES          = 9;
  localparam int  WINDOW          = 24;
  localparam int  FAIL_LINES      = 40;

  // Cell outputs switch 10 ps after the clock edge, so a divided clock may
  // trail its clk_core edge by that much.
  localparam real EDGE_SLACK      = 0.1;

  localparam int DOMAIN_CORE = 0;
  localparam int DOMAIN_H    = 1;
  localparam int DOMAIN_Q    = 2;

  logic           clk_core;
  logic           rst_n;
  logic           clk_reg;
  logic           rst_reg_n;
  logic           test_mode;
  logic           scan_en;

  scrx dut (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .clk_reg   (clk_reg),
    .rst_reg_n (rst_reg_n),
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
    .scan_in   (266'd0),
    .scan_out  ()
  );

  // Clock pins, labels and divider forcing, from the netlists under test
  `include "clock_probes.svh"

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real     half_period;
  bit      clock_running;
  longint  core_edge;
  realtime core_edge_time;

  initial begin
    clk_core = 1'b0;
    core_edge = 0;
    forever begin
      wait (clock_running);
      #(half_period);
      if (clock_running) begin
        clk_core = 1'b1;
        core_edge++;
        core_edge_time = $realtime;
        #(half_period);
        clk_core = 1'b0;
      end
    end
  end

  initial begin
    clk_reg = 1'b0;
    forever #5.0 clk_reg = ~clk_reg;
  end

  // ==========================================================================
  // Error report
  // ==========================================================================

  int errors;
  int copy_errors [COPIES];

  function automatic string copy_name(int copy);
    if (copy == COPIES - 1)
      return "generator";
    return $sformatf("lane %0d", copy);
  endfunction

  // Only the first lines are printed. The count per copy is printed at the
  // end, and the self-test reads it.
  function automatic void fail(int copy, string text);
    errors++;
    copy_errors[copy]++;
    if (errors <= FAIL_LINES)
      $display("FAIL %s", text);
  endfunction

  // ==========================================================================
  // Edge watch
  // ==========================================================================
  // Every rising edge of every pin must follow a clk_core edge. Inside a
  // window, which starts on R + 2, a pin must rise on exactly the edges of
  // its domain: every edge for clk_core, R + 3 + 2i for clk_h and
  // R + 3 + 4i for clk_q.

  bit      watching;
  bit      armed;
  string   window_label;
  longint  release_edge;
  longint  first_rise [PROBES];
  int      rise_count [PROBES];

  function automatic int domain_period(int domain);
    case (domain)
      DOMAIN_CORE: return 1;
      DOMAIN_H:    return 2;
      default:     return 4;
    endcase
  endfunction

  function automatic bit rise_expected(int domain, longint number);
    if (domain == DOMAIN_CORE)
      return 1'b1;
    if (number < release_edge + 3)
      return 1'b0;
    return (number - release_edge - 3) % domain_period(domain) == 0;
  endfunction

  function automatic bit level_expected(int domain, longint number);
    if (domain == DOMAIN_CORE || number < release_edge + 3)
      return 1'b0;
    if (domain == DOMAIN_H)
      return (number - release_edge - 3) % 2 == 0;
    return (number - release_edge - 3) % 4 < 2;
  endfunction

  function automatic string pin_name(int index);
    return $sformatf("%s %s", copy_name(probe_copy[index]), probe_label[index]);
  endfunction

  genvar index;
  generate
    for (index = 0; index < PROBES; index++) begin : g_watch
      always @(posedge probe[index]) begin
        if (watching) begin
          if (clk_core !== 1'b1 || $realtime - core_edge_time >= EDGE_SLACK)
            fail(probe_copy[index], $sformatf("%s: rose at %0.3f ns, %0.3f ns after clk_core edge %0d",
                           pin_name(index), $realtime, $realtime - core_edge_time, core_edge));
          if (armed && core_edge >= release_edge + 2 && core_edge < release_edge + 2 + WINDOW) begin
            if (!rise_expected(probe_domain[index], core_edge))
              fail(probe_copy[index], $sformatf("%s %s: rose on R+%0d", window_label, pin_name(index),
                             core_edge - release_edge));
            if (first_rise[index] < 0)
              first_rise[index] = core_edge;
            rise_count[index]++;
          end
        end
      end
    end
  endgenerate

  // Levels in mid-cycle, which also catch an unknown clock
  always @(negedge clk_core) begin
    if (armed && core_edge >= release_edge + 2 && core_edge < release_edge + 2 + WINDOW) begin
      for (int i = 0; i < PROBES; i++) begin
        if (probe[i] !== level_expected(probe_domain[i], core_edge))
          fail(probe_copy[i], $sformatf("%s %s: %b after R+%0d, %b expected", window_label, pin_name(i),
                         probe[i], core_edge - release_edge, level_expected(probe_domain[i], core_edge)));
      end
    end
  end

  // ==========================================================================
  // Windows
  // ==========================================================================

  function automatic void arm(string label, longint number);
    window_label = label;
    release_edge = number;
    for (int i = 0; i < PROBES; i++) begin
      first_rise[i] = -1;
      rise_count[i] = 0;
    end
    armed = 1'b1;
  endfunction

  function automatic int rises_in_window(int domain);
    int count;
    count = 0;
    for (longint number = release_edge + 2; number < release_edge + 2 + WINDOW; number++)
      if (rise_expected(domain, number))
        count++;
    return count;
  endfunction

  function automatic string padded(string text, int width);
    string result;
    result = text;
    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  // One line per window: first clk_h/clk_q rise after R + 2, at the lane
  // pins and generator mux, then at the registers.
  function automatic void judge();
    string pins;
    string registers;
    int    late;
    for (int i = 0; i < PROBES; i++) begin
      if (rise_count[i] != rises_in_window(probe_domain[i]))
        fail(probe_copy[i], $sformatf("%s %s: %0d rising edges from R+2 to R+%0d, %0d expected", window_label,
                       pin_name(i), rise_count[i], 1 + WINDOW, rises_in_window(probe_domain[i])));
    end
    pins = "";
    for (int copy = 0; copy < COPIES; copy++) begin
      longint first_h;
      longint first_q;
      first_h = -1;
      first_q = -1;
      for (int i = 0; i < PROBES; i++) begin
        if (probe_copy[i] == copy && !probe_register[i]) begin
          if (probe_domain[i] == DOMAIN_H)
            first_h = first_rise[i];
          else
            first_q = first_rise[i];
        end
      end
      pins = {pins, $sformatf(" %0d/%0d", first_h - release_edge, first_q - release_edge)};
    end
    late = 0;
    for (int i = 0; i < PROBES; i++)
      if (probe_register[i] && probe_domain[i] != DOMAIN_CORE && first_rise[i] != release_edge + 3)
        late++;
    registers = late == 0 ? "all at R+3" : $sformatf("%0d not at R+3", late);
    $display("%s first clk_h/clk_q rise, lanes 0-7 and generator:%s; registers %s",
             padded(window_label, 28), pins, registers);
    armed = 1'b0;
  endfunction

  task automatic wait_edges(input int count);
    repeat (count)
      @(posedge clk_core);
  endtask

  // ==========================================================================
  // Divider states
  // ==========================================================================
  // Copy c is loaded with state (state + c) mod 4, so that the nine dividers
  // differ. D is forced across one clk_core edge and released before the
  // next, so the netlist itself moves the divider on.

  function automatic bit [1:0] state_of(int state, int copy);
    return 2'((state + copy) % 4);
  endfunction

  task automatic load_dividers(input int state, input bit check_pins);
    bit [1:0] hq;
    for (int copy = 0; copy < COPIES; copy++) begin
      hq = state_of(state, copy);
      divider_h[copy] = hq[1];
      divider_q[copy] = hq[0];
    end
    force_dividers();
    wait_edges(1);
    #0.1;
    release_dividers();
    if (check_pins) begin
      for (int i = 0; i < PROBES; i++) begin
        hq = state_of(state, probe_copy[i]);
        if (!probe_register[i] && probe[i] !== (probe_domain[i] == DOMAIN_H ? hq[1] : hq[0]))
          fail(probe_copy[i], $sformatf("%s: %b after the divider was loaded with h%0d q%0d", pin_name(i),
                         probe[i], hq[1], hq[0]));
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    string failing;
    errors = 0;
    watching = 1'b0;
    armed = 1'b0;
    half_period = FUNCTIONAL_HALF;
    clock_running = 1'b1;
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;

    // Power-up reset, every divider unknown
    wait_edges(2);
    watching = 1'b1;
    wait_edges(8);
    #0.1;
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
    arm("power-up reset", core_edge + 1);
    wait_edges(2 + WINDOW);
    @(negedge clk_core);
    #0.1;
    judge();
    wait_edges(20);

    // rst_n from each divider state
    for (int state = 0; state < 4; state++) begin
      wait_edges(1 + state);
      #0.1;
      rst_n = 1'b0;
      wait_edges(2);
      #0.1;
      load_dividers(state, 1'b1);
      wait_edges(5);
      #0.1;
      rst_n = 1'b1;
      arm($sformatf("rst_n from divider state %0d", state), core_edge + 1);
      wait_edges(2 + WINDOW);
      @(negedge clk_core);
      #0.1;
      judge();
      wait_edges(5);
    end

    // Shift entered at each divider phase, states loaded during shift
    for (int state = 0; state < 4; state++) begin
      wait_edges(1 + state);
      clock_running = 1'b0;
      #20;
      test_mode = 1'b1;
      scan_en = 1'b1;
      #20;
      half_period = SHIFT_HALF;
      clock_running = 1'b1;
      wait_edges(3);
      #1;
      load_dividers(state, 1'b0);
      wait_edges(4);
      clock_running = 1'b0;
      #20;

      // Exit sequence: rst_n low for two edges, then test_mode low
      scan_en = 1'b0;
      rst_n = 1'b0;
      #20;
      clock_running = 1'b1;
      wait_edges(2);
      clock_running = 1'b0;
      #20;
      test_mode = 1'b0;
      rst_n = 1'b1;
      #20;
      half_period = FUNCTIONAL_HALF;
      arm($sformatf("shift exit from state %0d", state), core_edge + 1);
      clock_running = 1'b1;
      wait_edges(2 + WINDOW);
      @(negedge clk_core);
      #0.1;
      judge();
      wait_edges(5);
    end

    $display("%0d clock pins checked in 9 windows", PROBES);
    failing = "";
    for (int copy = 0; copy < COPIES; copy++)
      if (copy_errors[copy] > 0)
        failing = {failing, $sformatf(" %s (%0d)", copy_name(copy), copy_errors[copy])};
    $display("failing copies:%s", failing == "" ? " none" : failing);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #5000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
