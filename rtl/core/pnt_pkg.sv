package pnt_pkg;

  // frame and loop sizes (product values; testbenches override through the
  // parameters of the units that use them)
  localparam int FRAME_LENGTH     = 4096;
  localparam int SUBBLOCK_LENGTH  = 32;
  localparam int LOOKAHEAD        = 256;
  localparam int UPDATE_DELAY     = 96;
  localparam int SMOOTH_ALLOWANCE = 768;
  localparam int PREAMBLE_LENGTH  = 96;
  localparam int SHORT_LENGTH     = 64;
  localparam int GAIN_SHIFT_PHASE = 1;
  localparam int GAIN_SHIFT_FREQ  = 11;
  localparam int SMOOTH_SHIFT_PHASE = 1;
  localparam int SMOOTH_SHIFT_FREQ  = 11;
  localparam int TRAINING_SUBBLOCKS = 32;

  // widths
  localparam int SAMPLE_WIDTH   = 12;
  localparam int ROTATED_WIDTH  = 13;
  localparam int COEF_WIDTH     = 17;
  localparam int EQ_WIDTH       = 16;
  localparam int Y_WIDTH        = 17;
  localparam int ERROR_WIDTH    = 18;
  localparam int LEVEL_WIDTH    = 7;
  localparam int PHASE_WIDTH    = 32;
  localparam int ANGLE_WIDTH    = 16;
  localparam int LABEL_WIDTH    = 12;
  localparam int MODE_WIDTH     = 3;

  localparam int STREAMS = 4;

  // W packed as coef[((s*4 + r)*2 + part)*17 +: 17], part 0 = I, 1 = Q
  localparam int W_BITS = STREAMS * STREAMS * 2 * COEF_WIDTH;

  // derotation angle of a 32-bit phase
  function automatic logic [ANGLE_WIDTH-1:0] derot(input logic [PHASE_WIDTH-1:0] phase);
    logic [PHASE_WIDTH-1:0] rounded;
    rounded = phase + 32'h0000_8000;
    return -rounded[PHASE_WIDTH-1 -: ANGLE_WIDTH];
  endfunction

  // unit latencies in dp_clk cycles
  localparam int ROTATOR_LATENCY   = 10;
  localparam int EQUALIZER_LATENCY = 5;
  localparam int SLICER_LATENCY    = 2;
  localparam int TENTATIVE_LATENCY = 29;

  // Mode table, code 0 idle
  localparam int CROSS_EDGE_LEVEL = 31;

  function automatic logic signed [LEVEL_WIDTH-1:0] outer_level(input logic [MODE_WIDTH-1:0] mode);
    case (mode)
      3'd1:    return LEVEL_WIDTH'(1);
      3'd2:    return LEVEL_WIDTH'(3);
      3'd3:    return LEVEL_WIDTH'(7);
      3'd4:    return LEVEL_WIDTH'(15);
      3'd5:    return LEVEL_WIDTH'(31);
      3'd6:    return LEVEL_WIDTH'(63);
      3'd7:    return LEVEL_WIDTH'(47);
      default: return '0;
    endcase
  endfunction

  function automatic logic signed [LEVEL_WIDTH-1:0] known_level(input logic [MODE_WIDTH-1:0] mode);
    case (mode)
      3'd1:    return LEVEL_WIDTH'(1);
      3'd2:    return LEVEL_WIDTH'(3);
      3'd3:    return LEVEL_WIDTH'(7);
      3'd4:    return LEVEL_WIDTH'(15);
      3'd5:    return LEVEL_WIDTH'(31);
      3'd6:    return LEVEL_WIDTH'(63);
      3'd7:    return LEVEL_WIDTH'(39);
      default: return '0;
    endcase
  endfunction

  function automatic logic cross_mode(input logic [MODE_WIDTH-1:0] mode);
    return mode == 3'd7;
  endfunction

endpackage
