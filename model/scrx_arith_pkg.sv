// ============================================================================
// scrx_arith_pkg.sv : fixed-point arithmetic of the lane model
// ============================================================================

package scrx_arith_pkg;

  // --------------------------------------------------------------------------
  // Tables
  // --------------------------------------------------------------------------

  localparam int SINE_TABLE [64] = '{
      2,   5,   8,  11,  14,  17,  20,  23,  26,  29,  32,  35,  38,  41,  44,  47,
     50,  53,  56,  58,  61,  64,  67,  69,  72,  74,  77,  79,  82,  84,  86,  89,
     91,  93,  95,  97,  99, 101, 103, 105, 106, 108, 110, 111, 113, 114, 115, 117,
    118, 119, 120, 121, 122, 123, 124, 124, 125, 125, 126, 126, 127, 127, 127, 127
  };

  localparam int CORDIC_TABLE [14] = '{
    8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1
  };

  // --------------------------------------------------------------------------
  // Saturation and wrap
  // --------------------------------------------------------------------------

  function automatic longint saturate(longint value, int bits);
    longint limit;
    longint result;
    limit = longint'(1) <<< (bits - 1);
    if (value >= limit)
      result = limit - 1;
    else if (value < -limit)
      result = -limit;
    else
      result = value;
    return result;
  endfunction

  function automatic longint clamp(longint value, longint low, longint high);
    longint result;
    if (value < low)
      result = low;
    else if (value > high)
      result = high;
    else
      result = value;
    return result;
  endfunction

  function automatic int sign_extend16(longint value);
    int wrapped;
    wrapped = int'(value & 64'hFFFF);
    if (wrapped >= 32768)
      wrapped = wrapped - 65536;
    return wrapped;
  endfunction

  function automatic int wrap16(longint value);
    return int'(value & 64'hFFFF);
  endfunction

  // --------------------------------------------------------------------------
  // Quarter-wave sine, index 0 to 255
  // --------------------------------------------------------------------------

  function automatic int sine(int index);
    int entry;
    int quadrant;
    int result;
    entry = index % 64;
    quadrant = (index / 64) % 4;
    case (quadrant)
      0: result = SINE_TABLE[entry];
      1: result = SINE_TABLE[63 - entry];
      2: result = -SINE_TABLE[entry];
      default: result = -SINE_TABLE[63 - entry];
    endcase
    return result;
  endfunction

  function automatic int cosine(int index);
    return sine((index + 64) % 256);
  endfunction

  // --------------------------------------------------------------------------
  // Vectoring CORDIC, 65,536 counts to a turn
  // --------------------------------------------------------------------------

  function automatic int angle(longint x_in, longint y_in);
    longint x;
    longint y;
    longint x_next;
    longint y_next;
    int count;
    x = x_in;
    y = y_in;
    count = 0;
    if (x < 0) begin
      x = -x;
      y = -y;
      count = 32768;
    end
    for (int i = 0; i < 14; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y_next = y - (x >>> i);
        count = count + CORDIC_TABLE[i];
      end else begin
        x_next = x - (y >>> i);
        y_next = y + (x >>> i);
        count = count - CORDIC_TABLE[i];
      end
      x = x_next;
      y = y_next;
    end
    return wrap16(count);
  endfunction

  // --------------------------------------------------------------------------
  // Slicer
  // --------------------------------------------------------------------------

  function automatic int decision(int value);
    int level;
    level = (value >= 64 || value <= -64) ? 96 : 32;
    return (value < 0) ? -level : level;
  endfunction

  function automatic int llr_sign(int value);
    return int'(clamp(longint'(value) >>> 4, -8, 7));
  endfunction

  function automatic int llr_magnitude(int value);
    int magnitude;
    magnitude = (value < 0) ? -value : value;
    return int'(clamp(longint'(64 - magnitude) >>> 3, -8, 7));
  endfunction

  // I, Q, both polarizations, as laid out at the FEC port
  function automatic bit [31:0] symbol_llrs(int x_i, int x_q, int y_i, int y_q);
    bit [31:0] word;
    word[3:0]   = 4'(llr_sign(x_i));
    word[7:4]   = 4'(llr_magnitude(x_i));
    word[11:8]  = 4'(llr_sign(x_q));
    word[15:12] = 4'(llr_magnitude(x_q));
    word[19:16] = 4'(llr_sign(y_i));
    word[23:20] = 4'(llr_magnitude(y_i));
    word[27:24] = 4'(llr_sign(y_q));
    word[31:28] = 4'(llr_magnitude(y_q));
    return word;
  endfunction

  // --------------------------------------------------------------------------
  // Pilot quadrants
  // --------------------------------------------------------------------------

  function automatic int quadrant(int value_i, int value_q);
    int result;
    if (value_i >= 0)
      result = (value_q >= 0) ? 0 : 3;
    else
      result = (value_q >= 0) ? 1 : 2;
    return result;
  endfunction

  function automatic int corner_i(int quadrant_number);
    return (quadrant_number == 1 || quadrant_number == 2) ? -96 : 96;
  endfunction

  function automatic int corner_q(int quadrant_number);
    return (quadrant_number >= 2) ? -96 : 96;
  endfunction

endpackage
