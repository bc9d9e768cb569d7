// ============================================================================
// scrx_pilot_checker.sv : pilot word handshake check at lane ports
// ============================================================================

`timescale 1ns / 1ps

module scrx_pilot_checker (
  input  logic       clk_q,
  input  logic       rst_q_n,
  input  logic       pilot_req,
  input  logic [4:0] pilot_word,
  input  logic       pilot_ack,
  input  logic [1:0] lock_state,
  input  logic [7:0] pilot_index
);

  localparam int REQUEST_SPACING = 8;

  // ==========================================================================
  // Results
  // ==========================================================================

  int errors;
  int requests;
  int advance_fetches;
  int search_entries;
  int word_advances;
  int reported;

  // ==========================================================================
  // State of the check
  // ==========================================================================

  longint    cycle;
  longint    last_start;
  bit        in_reset;
  bit        request_seen;
  bit        ack_seen;
  bit [4:0]  word_seen;
  bit [1:0]  state_seen;
  bit [4:0]  index_word_seen;

  // words that must be requested, and words that were delivered since the
  // lane last entered position search
  bit [31:0] due;
  bit [31:0] held;

  // a request made before the lane last entered position search delivers a
  // word of the old epoch
  bit        request_current;

  function automatic void fail(string message);
    errors++;
    if (reported < 20)
      $display("BENCH FAIL pilot handshake: clk_q %0d: %s", cycle, message);
    reported++;
  endfunction

  function automatic bit [31:0] word_bit(int word);
    return 32'd1 << (word % 32);
  endfunction

  initial begin
    errors = 0;
    requests = 0;
    advance_fetches = 0;
    search_entries = 0;
    word_advances = 0;
    reported = 0;
    cycle = 0;
    in_reset = 1'b1;
  end

  final
    $display("pilot handshake %m: %0d requests, %0d advance fetches, %0d position search entries, %0d errors",
             requests, advance_fetches, search_entries, errors);

  // ==========================================================================
  // Check, on the values sampled at each clk_q edge
  // ==========================================================================

  always @(posedge clk_q) begin
    bit       start;
    bit [4:0] index_word;

    cycle++;
    start = 1'b0;

    if (rst_q_n !== 1'b1) begin
      in_reset = 1'b1;
    end else if (in_reset) begin
      // reset leaves the lane in position search with nothing held
      in_reset = 1'b0;
      if (pilot_req !== 1'b0)
        fail("pilot_req high in the first cycle after reset");
      due = word_bit(0) | word_bit(1);
      held = '0;
      last_start = cycle - REQUEST_SPACING;
      request_seen = 1'b0;
      ack_seen = 1'b0;
      word_seen = '0;
      state_seen = 2'd0;
      index_word_seen = '0;
      request_current = 1'b0;
      search_entries++;
    end else begin
      if ($isunknown({pilot_req, pilot_ack, lock_state, pilot_index}) || (pilot_req && $isunknown(pilot_word)))
        fail($sformatf("unknown handshake or status: req %b word %b ack %b state %b index %b",
                       pilot_req, pilot_word, pilot_ack, lock_state, pilot_index));

      // acknowledge and held request
      if (pilot_ack && !pilot_req)
        fail("pilot_ack without a request");
      if (pilot_ack && pilot_req && request_current)
        held |= word_bit(pilot_word);
      if (request_seen && !ack_seen && !pilot_req)
        fail($sformatf("request for word %0d dropped before its acknowledge", word_seen));
      if (request_seen && !ack_seen && pilot_req && pilot_word != word_seen)
        fail($sformatf("pilot_word changed from %0d to %0d under the request", word_seen, pilot_word));

      // Entering position search asks for words 0 and 1 again, and drops
      // whatever the old sequence still wanted.
      index_word = pilot_index[7:3];
      if (lock_state == 2'd0 && state_seen != 2'd0) begin
        due = word_bit(0) | word_bit(1);
        held = '0;
        request_current = 1'b0;
        search_entries++;
      end

      // The word of h passing w asks for word w + 2.
      if (lock_state != 2'd0 && state_seen != 2'd0 && index_word == 5'(index_word_seen + 5'd1)) begin
        due |= word_bit(index_word + 1);
        advance_fetches++;
      end

      // a new request
      start = pilot_req && (!request_seen || ack_seen);
      if (start) begin
        requests++;
        if (cycle - last_start < REQUEST_SPACING)
          fail($sformatf("request for word %0d starts %0d clk_q cycles after the last one", pilot_word,
                         cycle - last_start));
        if ((due & word_bit(pilot_word)) == '0)
          fail($sformatf("request for word %0d, which is not due (state %0d, index %0d, due %h)", pilot_word,
                         lock_state, pilot_index, due));
        due &= ~word_bit(pilot_word);
        last_start = cycle;
        request_current = 1'b1;
      end

      // the word of the next pilot must be there before that pilot
      if (lock_state != 2'd0 && (state_seen == 2'd0 || index_word != index_word_seen)) begin
        word_advances++;
        if ((held & word_bit(index_word)) == '0)
          fail($sformatf("word %0d of the next pilot (index %0d) was not delivered (held %h, due %h)",
                         index_word, pilot_index, held, due));
      end

      if (lock_state == 2'd3)
        fail("lock_state 3");
    end

    request_seen = (rst_q_n === 1'b1) && pilot_req === 1'b1;
    ack_seen = (rst_q_n === 1'b1) && pilot_ack === 1'b1;
    if (start)
      word_seen = pilot_word;
    state_seen = lock_state;
    index_word_seen = pilot_index[7:3];
  end

endmodule
