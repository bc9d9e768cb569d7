// ============================================================================
// scrx_lane_acquisition.v : pilot search, lock and slip correction
// ============================================================================

module scrx_lane_acquisition (
  input  wire        clk_core,
  input  wire        rst_core_n,
  input  wire [1:0]  phase,
  input  wire        d_valid,
  input  wire [39:0] d,
  input  wire        settled,
  input  wire [31:0] pilot_entry0,
  input  wire [31:0] pilot_entry1,
  output reg  [4:0]  position,
  output reg  [1:0]  state,
  output reg  [4:0]  pilot_position,
  output reg  [7:0]  pilot_index,
  output wire        locked_now,
  output wire [3:0]  expected,
  output reg         symbol_valid,
  output reg         symbol_frame_start,
  output reg         pairing_odd,
  output reg  [1:0]  pilot_step,
  output reg         lock_pulse,
  output reg         slip_pulse,
  output reg  [4:0]  want_word0,
  output reg  [4:0]  want_word1,
  output reg         want_epoch
);

  localparam SEARCH   = 2'd0;
  localparam SEQUENCE = 2'd1;
  localparam LOCKED   = 2'd2;

  reg  [31:0] search_mask;
  reg         search_started;
  reg  [2:0]  search_block;
  reg  [1:0]  run_length;
  reg  [1:0]  rotation;
  reg  [1:0]  misses;
  reg         frame_seen;
  reg         search_epoch;
  wire [1:0]  outer;
  wire        corner;
  wire [31:0] mask_base;
  wire [31:0] mask_next;
  wire [4:0]  mask_lowest;
  wire        mask_found;
  wire        search_counting;
  wire        pilot_here;
  wire        frame_start_now;
  wire [31:0] pilot_word_now;
  wire [1:0]  quadrant_x;
  wire [1:0]  quadrant_y;
  wire [1:0]  rotation_x;
  wire [1:0]  rotation_y;
  wire        rotations_agree;
  wire        sequence_match;
  wire [4:0]  word_now;
  wire [4:0]  word_next;

  function [4:0] lowest_set;
    input [31:0] mask;
    integer      i;
    begin
      lowest_set = 5'd0;
      for (i = 31; i >= 0; i = i - 1) begin
        if (mask[i])
          lowest_set = i[4:0];
      end
    end
  endfunction

  // Received point, an outer corner when |d >>> 3|^2 >= 192 in both
  // polarizations
  genvar p;
  generate
    for (p = 0; p < 2; p = p + 1) begin : polarization
      wire signed [6:0]  a_i;
      wire signed [6:0]  a_q;
      wire signed [14:0] energy;

      assign a_i      = d[20 * p + 3 +: 7];
      assign a_q      = d[20 * p + 13 +: 7];
      assign energy   = a_i * a_i + a_q * a_q;
      assign outer[p] = energy >= 15'sd192;
    end
  endgenerate

  assign corner     = &outer;
  assign quadrant_x = {d[19], d[9] ^ d[19]};
  assign quadrant_y = {d[39], d[29] ^ d[39]};

  // Expected pilot
  assign pilot_word_now = pilot_index[3] ? pilot_entry1 : pilot_entry0;
  assign expected       = pilot_word_now[4 * pilot_index[2:0] +: 4];
  assign rotation_x     = quadrant_x - expected[1:0];
  assign rotation_y     = quadrant_y - expected[3:2];

  assign rotations_agree = rotation_x == rotation_y;
  assign sequence_match  = rotations_agree && (run_length == 2'd0 || rotation_x == rotation);
  assign pilot_here      = position == pilot_position;
  assign locked_now      = state == LOCKED;
  assign frame_start_now = locked_now && pilot_here && pilot_index[2:0] == 3'd0;

  // A position keeps its bit only while each block of the search has an
  // outer corner there, which after eight blocks is a count of 8. A search
  // starts at a block boundary, and only while the frequency loop is settled.
  assign search_counting = search_started || (position == 5'd0 && settled);
  assign mask_base       = (position == 5'd0 && search_block == 3'd0) ? 32'hffffffff : search_mask;
  assign mask_next       = mask_base & ~({31'd0, ~corner} << position);

  // The result is taken at position 31, where only bit 31 depends on this
  // symbol. The encoder reads the held bits to keep it off the corner path.
  assign mask_found  = search_mask[30:0] != 31'd0 || (search_mask[31] && corner);
  assign mask_lowest = (search_mask[30:0] != 31'd0) ? lowest_set({1'b0, search_mask[30:0]}) : 5'd31;

  // State machine
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      position           <= 5'd0;
      state              <= SEARCH;
      pilot_position     <= 5'd0;
      pilot_index        <= 8'd0;
      search_mask        <= 32'hffffffff;
      search_started     <= 1'b0;
      search_block       <= 3'd0;
      run_length         <= 2'd0;
      rotation           <= 2'd0;
      misses             <= 2'd0;
      frame_seen         <= 1'b0;
      pairing_odd        <= 1'b0;
      search_epoch       <= 1'b0;
      symbol_valid       <= 1'b0;
      symbol_frame_start <= 1'b0;
      pilot_step         <= 2'd0;
      lock_pulse         <= 1'b0;
      slip_pulse         <= 1'b0;
    end else begin
      pilot_step         <= 2'd0;
      lock_pulse         <= 1'b0;
      slip_pulse         <= 1'b0;
      symbol_valid       <= 1'b0;
      symbol_frame_start <= 1'b0;

      if (d_valid) begin
        position           <= position + 5'd1;
        symbol_valid       <= locked_now && (frame_seen || frame_start_now);
        symbol_frame_start <= frame_start_now;

        case (state)
          SEARCH: begin
            if (search_counting) begin
              search_mask    <= mask_next;
              search_started <= 1'b1;
              if (position == 5'd31) begin
                search_block <= search_block + 3'd1;
                if (search_block == 3'd7)
                  search_started <= 1'b0;
                if (search_block == 3'd7 && mask_found) begin
                  state          <= SEQUENCE;
                  pilot_position <= mask_lowest;
                  pilot_index    <= 8'd0;
                  run_length     <= 2'd0;
                end
              end
            end
          end

          SEQUENCE: begin
            if (pilot_here) begin
              if (sequence_match) begin
                rotation    <= rotation_x;
                pilot_index <= pilot_index + 8'd1;
                run_length  <= run_length + 2'd1;
                if (run_length == 2'd3) begin
                  state      <= LOCKED;
                  misses     <= 2'd0;
                  pilot_step <= rotation_x;
                  lock_pulse <= 1'b1;
                end
              end else begin
                run_length  <= 2'd0;
                pilot_index <= pilot_index + 8'd2;
              end
            end
          end

          default: begin
            if (pilot_here) begin
              pilot_index <= pilot_index + 8'd1;
              if (frame_start_now) begin
                frame_seen  <= 1'b1;
                pairing_odd <= position[0];
              end
              if (rotations_agree) begin
                misses <= 2'd0;
                if (rotation_x != 2'd0) begin
                  pilot_step <= rotation_x;
                  slip_pulse <= 1'b1;
                end
              end else if (misses == 2'd3) begin
                state          <= SEARCH;
                misses         <= 2'd0;
                frame_seen     <= 1'b0;
                search_started <= 1'b0;
                search_block   <= 3'd0;
                search_epoch   <= ~search_epoch;
              end else begin
                misses <= misses + 2'd1;
              end
            end
          end
        endcase
      end
    end
  end

  // Pilot words to hold: the word of the index and the one after it
  assign word_now  = pilot_index[7:3];
  assign word_next = word_now + 5'd1;

  // The fetch runs on clk_q, so the wanted words are updated only on the
  // clk_core edge before each clk_q edge and hold while clk_q samples them.
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      want_word0 <= 5'd0;
      want_word1 <= 5'd1;
      want_epoch <= 1'b0;
    end else if (phase == 2'd2) begin
      want_epoch <= search_epoch;
      if (state == SEARCH) begin
        want_word0 <= 5'd0;
        want_word1 <= 5'd1;
      end else begin
        want_word0 <= word_now[0] ? word_next : word_now;
        want_word1 <= word_now[0] ? word_now : word_next;
      end
    end
  end

endmodule
