// ============================================================================
// scrx_top_model_pkg.sv : register map, counters and offset combiner
// ============================================================================

package scrx_top_model_pkg;

  import scrx_arith_pkg::*;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam bit [15:0] ADDRESS_ID        = 16'h0000;
  localparam bit [15:0] ADDRESS_COMB_CTRL = 16'h0001;
  localparam bit [15:0] ADDRESS_COARSE    = 16'h0002;
  localparam bit [15:0] ADDRESS_ALIGN     = 16'h0003;
  localparam bit [15:0] ADDRESS_CLEAR     = 16'h0004;
  localparam bit [15:0] ADDRESS_LANE      = 16'h0100;
  localparam bit [15:0] ADDRESS_PILOT     = 16'h1000;

  localparam int LANE_CTRL = 0;
  localparam int LANE_STAT = 1;
  localparam int LANE_FREQ = 2;
  localparam int LOCK_CNT  = 3;
  localparam int SLIP_CNT  = 4;

  // ID by map revision: release 1.0 is revision 1, release 1.1 revision 2
  localparam bit [31:0] ID_REVISION_1 = 32'h5C58_0001;
  localparam bit [31:0] ID_REVISION_2 = 32'h5C58_0002;

  function automatic bit [31:0] id_value(int revision);
    return (revision == 1) ? ID_REVISION_1 : ID_REVISION_2;
  endfunction

  // fields a read returns, other bits undefined
  localparam bit [31:0] COMB_CTRL_MASK  = 32'h0000_010F;
  localparam bit [31:0] COMB_CTRL_RESET = 32'h0000_0008;
  localparam bit [31:0] COARSE_MASK     = 32'h00FF_FFFF;
  localparam bit [31:0] ALIGN_MASK      = 32'h0000_FFFF;
  localparam bit [31:0] LANE_CTRL_MASK  = 32'h010F_FFFF;
  localparam bit [31:0] LANE_CTRL_WRITE = 32'h010F_F1FF;
  localparam bit [31:0] LANE_CTRL_RESET = 32'h0101_60B4;
  localparam bit [31:0] LANE_STAT_MASK  = 32'h00FF_1F0F;
  localparam bit [31:0] LANE_FREQ_MASK  = 32'h0000_FFFF;
  localparam bit [31:0] COUNTER_MASK    = 32'h0000_FFFF;

  function automatic bit [15:0] lane_address(int lane, int register);
    return ADDRESS_LANE + 16'(16 * lane + register);
  endfunction

  function automatic bit mapped(bit [15:0] address);
    return (address <= ADDRESS_CLEAR)
        || (address >= ADDRESS_PILOT && address < ADDRESS_PILOT + 256)
        || (address >= ADDRESS_LANE && address < ADDRESS_LANE + 128 && address[3:0] <= 4'd4);
  endfunction

  // --------------------------------------------------------------------------
  // Lane configuration fields
  // --------------------------------------------------------------------------

  function automatic int field_kp_shift(bit [31:0] value);
    return int'(value[3:0]);
  endfunction

  function automatic int field_ki_shift(bit [31:0] value);
    return int'(value[8:4]);
  endfunction

  function automatic int field_mu_shift(bit [31:0] value);
    return int'(value[15:12]);
  endfunction

  function automatic int field_kf_shift(bit [31:0] value);
    return int'(value[19:16]);
  endfunction

  function automatic bit field_lms_enable(bit [31:0] value);
    return value[24];
  endfunction

  function automatic bit [31:0] lane_status_word(int state, bit valid, int position, int index);
    bit [31:0] word;
    word = '0;
    word[1:0] = 2'(state);
    word[2] = valid;
    word[12:8] = 5'(position);
    word[23:16] = 8'(index);
    return word;
  endfunction

  // --------------------------------------------------------------------------
  // Saturating counter with clear
  // --------------------------------------------------------------------------

  function automatic int counter_next(int count, bit increment, bit clear);
    int result;
    if (clear)
      result = increment ? 1 : 0;
    else if (increment && count < 65535)
      result = count + 1;
    else
      result = count;
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Laser-offset combiner
  // --------------------------------------------------------------------------

  localparam int MEAN_RECIPROCAL [9] = '{0, 256, 128, 85, 64, 51, 43, 37, 32};

  function automatic longint combiner_step(longint correction, longint frequency_sum,
                                           int lane_count, int shift, bit hold);
    longint mean;
    longint result;
    if (lane_count == 0 || hold) begin
      result = correction;
    end else begin
      mean = (frequency_sum * MEAN_RECIPROCAL[lane_count]) >>> 8;
      result = saturate(correction + ((mean * 256) >>> shift), 24);
    end
    return result;
  endfunction

endpackage
