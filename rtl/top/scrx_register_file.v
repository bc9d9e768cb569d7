// ============================================================================
// scrx_register_file.v : configuration and status registers on clk_q
// ============================================================================

module scrx_register_file (
  input  wire         clk_q,
  input  wire         rst_q_n,

  input  wire         access_valid,
  input  wire         access_write,
  input  wire [15:0]  access_address,
  input  wire [31:0]  access_wdata,
  output wire         access_done,
  output wire [31:0]  access_rdata,

  output wire         pilot_start,
  input  wire         pilot_done,
  input  wire [31:0]  pilot_rdata,

  output reg  [3:0]   comb_shift,
  output reg          comb_hold,
  input  wire [23:0]  coarse,
  input  wire [7:0]   fec_valid,

  output wire [7:0]   lock_clear,
  output wire [7:0]   slip_clear,
  input  wire [127:0] lock_count,
  input  wire [127:0] slip_count,

  input  wire [15:0]  lock_state,
  input  wire [127:0] freq_word,
  input  wire [39:0]  pilot_position,
  input  wire [63:0]  pilot_index,

  output reg  [31:0]  cfg_kp_shift,
  output reg  [39:0]  cfg_ki_shift,
  output reg  [31:0]  cfg_mu_shift,
  output reg  [31:0]  cfg_kf_shift,
  output reg  [7:0]   cfg_lms_enable
);

  localparam [31:0] ID_VALUE = 32'h5C58_0002;

  wire        global_page;
  wire        lane_page;
  wire        pilot_page;
  wire [2:0]  global_offset;
  wire [2:0]  lane;
  wire [3:0]  lane_offset;
  wire        write;
  wire        clear_write;
  wire        read;
  wire [7:0]  lane_select;
  wire [7:0]  lock_read;
  wire [7:0]  slip_read;
  reg  [31:0] read_value;
  reg  [31:0] read_result;
  reg         local_done;

  // ==========================================================================
  // Address decode
  // ==========================================================================

  // Global registers at 0x0000, lanes at 0x0100 + 16k, pilots at 0x1000 + a
  assign global_page   = access_address[15:3] == 13'h0000;
  assign lane_page     = access_address[15:7] == 9'h002;
  assign pilot_page    = access_address[15:8] == 8'h10;
  assign global_offset = access_address[2:0];
  assign lane          = access_address[6:4];
  assign lane_offset   = access_address[3:0];

  assign write       = access_valid && access_write;
  assign read        = access_valid && !access_write;
  assign clear_write = write && global_page && global_offset == 3'd4;
  assign pilot_start = access_valid && pilot_page;

  // ==========================================================================
  // Writes
  // ==========================================================================

  // COMB_CTRL
  always @(posedge clk_q) begin
    if (!rst_q_n) begin
      comb_shift <= 4'd8;
      comb_hold  <= 1'b0;
    end else if (write && global_page && global_offset == 3'd1) begin
      comb_shift <= access_wdata[3:0];
      comb_hold  <= access_wdata[8];
    end
  end

  // LANE_CTRL
  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : g_lane_control
      localparam [2:0] LANE = k;

      always @(posedge clk_q) begin
        if (!rst_q_n) begin
          cfg_kp_shift[4*k +: 4] <= 4'd4;
          cfg_ki_shift[5*k +: 5] <= 5'd11;
          cfg_mu_shift[4*k +: 4] <= 4'd6;
          cfg_kf_shift[4*k +: 4] <= 4'd1;
          cfg_lms_enable[k]      <= 1'b1;
        end else if (write && lane_page && lane == LANE && lane_offset == 4'd0) begin
          cfg_kp_shift[4*k +: 4] <= access_wdata[3:0];
          cfg_ki_shift[5*k +: 5] <= access_wdata[8:4];
          cfg_mu_shift[4*k +: 4] <= access_wdata[15:12];
          cfg_kf_shift[4*k +: 4] <= access_wdata[19:16];
          cfg_lms_enable[k]      <= access_wdata[24];
        end
      end
    end
  endgenerate

  // CLEAR, applied in the cycle of the write
  // A read of LOCK_CNT or SLIP_CNT clears that counter in the cycle that
  // captures its value, so an event in that cycle leaves a count of 1.
  assign lane_select = 8'd1 << lane;
  assign lock_read   = read && lane_page && lane_offset == 4'd3 ? lane_select : 8'd0;
  assign slip_read   = read && lane_page && lane_offset == 4'd4 ? lane_select : 8'd0;

  assign lock_clear = (clear_write ? access_wdata[7:0]  : 8'd0) | lock_read;
  assign slip_clear = (clear_write ? access_wdata[15:8] : 8'd0) | slip_read;

  // ==========================================================================
  // Reads
  // ==========================================================================

  always @(*) begin
    read_value = 32'd0;
    if (global_page) begin
      case (global_offset)
        3'd0:    read_value = ID_VALUE;
        3'd1:    read_value = {23'd0, comb_hold, 4'd0, comb_shift};
        3'd2:    read_value = {8'd0, coarse};
        3'd3:    read_value = {24'd0, fec_valid};
        default: read_value = 32'd0;
      endcase
    end else if (lane_page) begin
      case (lane_offset)
        4'd0: read_value = {7'd0, cfg_lms_enable[lane],
                            4'd0, cfg_kf_shift[4*lane +: 4],
                            cfg_mu_shift[4*lane +: 4],
                            3'd0, cfg_ki_shift[5*lane +: 5],
                            cfg_kp_shift[4*lane +: 4]};
        4'd1: read_value = {8'd0, pilot_index[8*lane +: 8],
                            3'd0, pilot_position[5*lane +: 5],
                            5'd0, fec_valid[lane],
                            lock_state[2*lane +: 2]};
        4'd2: read_value = {16'd0, freq_word[16*lane +: 16]};
        4'd3: read_value = {16'd0, lock_count[16*lane +: 16]};
        4'd4: read_value = {16'd0, slip_count[16*lane +: 16]};
        default: read_value = 32'd0;
      endcase
    end
  end

  // Registers other than PILOT finish one cycle after the start
  always @(posedge clk_q) begin
    if (!rst_q_n)
      local_done <= 1'b0;
    else
      local_done <= access_valid && !pilot_page;
  end

  always @(posedge clk_q) begin
    if (access_valid && !pilot_page)
      read_result <= read_value;
  end

  // Writes return 0
  assign access_done  = local_done || pilot_done;
  assign access_rdata = access_write ? 32'd0 : local_done ? read_result : pilot_rdata;

endmodule
