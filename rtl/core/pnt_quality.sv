// Signal quality of the final path. For every symbol from frame offset 64 on
// we take the error of each stream's slicer input against 256 times its point
// (the sliced level, or the known point on pilots), clip each part to 511 and
// add the squared magnitude to the stream's data or known sum. After the last
// offset of a frame read whole, the frame word and the eight sums are written
// out one word per cycle.
module pnt_quality
  import pnt_pkg::*;
#(
  parameter int FRAME          = FRAME_LENGTH,
  parameter int SUBBLOCK       = SUBBLOCK_LENGTH,
  localparam int OFFSET_WIDTH  = $clog2(FRAME)
) (
  input  logic                          clk,
  input  logic                          rst,

  // offset and mode one cycle ahead of the slicer outputs
  input  logic [OFFSET_WIDTH-1:0]       offset,
  input  logic [MODE_WIDTH-1:0]         mode,

  // slicer outputs and the values they were sliced from
  input  logic                          in_valid,
  input  logic signed [Y_WIDTH-1:0]     y_i     [STREAMS],
  input  logic signed [Y_WIDTH-1:0]     y_q     [STREAMS],
  input  logic signed [LEVEL_WIDTH-1:0] level_i [STREAMS],
  input  logic signed [LEVEL_WIDTH-1:0] level_q [STREAMS],

  // frame state at its last offset, from the block tracking
  input  logic                          frame_whole,
  input  logic                          frame_good,
  input  logic [7:0]                    frame_block,

  // report words
  output logic                          quality_valid,
  output logic [3:0]                    quality_address,
  output logic [31:0]                   quality_data
);

  localparam int PARTS         = 2 * STREAMS;
  localparam int CLIP          = 511;
  localparam int TERM_WIDTH    = 19;
  localparam int PILOTS        = (FRAME - PREAMBLE_LENGTH) / SUBBLOCK;
  localparam int KNOWN_COUNT   = PREAMBLE_LENGTH - SHORT_LENGTH + PILOTS;
  localparam int DATA_COUNT    = FRAME - PREAMBLE_LENGTH - PILOTS;
  localparam int DATA_WIDTH    = $clog2(longint'(DATA_COUNT) * 2 * CLIP * CLIP + 1);
  localparam int KNOWN_WIDTH   = $clog2(longint'(KNOWN_COUNT) * 2 * CLIP * CLIP + 1);
  localparam int LAST_WORD     = 2 * STREAMS;

  if (DATA_WIDTH > 32 || FRAME < 2 * SHORT_LENGTH || Y_WIDTH != 17) begin : g_check
    $error("pnt_quality needs 17-bit values and sums within 32 bits");
  end

  // Offset flags and known points, registered beside the slicer outputs

  logic                          known;
  logic                          known_i_negative [STREAMS], known_q_negative [STREAMS];
  logic                          measured, clearing, last;
  logic [MODE_WIDTH-1:0]         value_mode;
  logic signed [LEVEL_WIDTH-1:0] known_point, known_negative;

  pnt_known_symbols #(
    .FRAME    (FRAME),
    .SUBBLOCK (SUBBLOCK)
  ) u_known (
    .clk              (clk),
    .offset           (offset),
    .known            (known),
    .known_i_negative (known_i_negative),
    .known_q_negative (known_q_negative)
  );

  // The sums clear on the second half of the short preamble, which leaves
  // the report of the frame before 32 vectors to be written out.
  always_ff @(posedge clk) begin
    measured       <= 32'(offset) >= SHORT_LENGTH;
    clearing       <= 32'(offset) >= SHORT_LENGTH / 2 && 32'(offset) < SHORT_LENGTH;
    last           <= 32'(offset) == FRAME - 1;
    value_mode     <= mode;
    known_point    <= known_level(mode);
    known_negative <= -known_level(mode);
  end

  // Error against 256 times the point, high part only

  logic signed [Y_WIDTH-1:0]     value [PARTS];
  logic signed [LEVEL_WIDTH-1:0] point [PARTS];
  logic signed [9:0]             high  [PARTS];
  logic [7:0]                    low   [PARTS];

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      value[2*s]     = y_i[s];
      value[2*s + 1] = y_q[s];
      point[2*s]     = known ? (known_i_negative[s] ? known_negative : known_point) : level_i[s];
      point[2*s + 1] = known ? (known_q_negative[s] ? known_negative : known_point) : level_q[s];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTS; p++) begin
      high[p] <= 10'($signed(value[p][Y_WIDTH-1:8])) - 10'(point[p]);
      low[p]  <= value[p][7:0];
    end
  end

  // Clip to 511. The error is 256 high + low, so it lies within 511 of zero
  // only for high of -2 (with low above 0), -1, 0 and 1.

  logic       negative [PARTS], over [PARTS];
  logic [8:0] wrapped  [PARTS], magnitude [PARTS];

  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTS; p++) begin
      negative[p] <= high[p][9];
      wrapped[p]  <= {high[p][0], low[p]};
      over[p]     <= high[p][9] ? high[p][9:1] != '1 || (!high[p][0] && low[p] == '0)
                                : high[p][9:1] != '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTS; p++)
      magnitude[p] <= over[p] ? 9'(CLIP) : negative[p] ? -wrapped[p] : wrapped[p];
  end

  // Squares in LUTs, because the final path's multiplier row has no room for
  // eight more. With m = 32 h + l, m^2 = 1024 h^2 + l^2 + 64 h l, where the
  // two tables do not overlap and h l is four shifted rows. No product
  // operator is used, because synthesis maps even a 2-bit one to a
  // multiplier block.

  function automatic logic [7:0] high_square(input logic [3:0] h);
    high_square = '0;
    for (int v = 0; v < 16; v++)
      if (h == 4'(v)) high_square = 8'(v * v);
  endfunction

  function automatic logic [9:0] low_square(input logic [4:0] l);
    low_square = '0;
    for (int v = 0; v < 32; v++)
      if (l == 5'(v)) low_square = 10'(v * v);
  endfunction

  logic [17:0] tables  [PARTS], square [PARTS];
  logic [8:0]  product [PARTS];

  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTS; p++) begin
      logic [3:0] h;
      logic [4:0] l;
      logic [6:0] pair_low, pair_high;
      h = magnitude[p][8:5];
      l = magnitude[p][4:0];
      pair_low  = (h[0] ? 7'(l) : 7'd0) + (h[1] ? {1'b0, l, 1'b0} : 7'd0);
      pair_high = (h[2] ? 7'(l) : 7'd0) + (h[3] ? {1'b0, l, 1'b0} : 7'd0);
      tables[p] <= {high_square(h), low_square(l)};
      product[p] <= 9'(pair_low) + {pair_high, 2'b00};
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTS; p++)
      square[p] <= tables[p] + {3'd0, product[p], 6'd0};
  end

  logic [TERM_WIDTH-1:0] term [STREAMS];

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++)
      term[s] <= TERM_WIDTH'(square[2*s]) + TERM_WIDTH'(square[2*s + 1]);
  end

  // Flags beside the error pipeline

  localparam int FLAG_DEPTH = 6;

  logic term_valid, term_measured, term_known, term_clearing, term_last;

  pnt_delay #(
    .WIDTH (1),
    .DEPTH (FLAG_DEPTH),
    .RESET (1'b1)
  ) u_valid_delay (
    .clk (clk),
    .rst (rst),
    .in  (in_valid),
    .out (term_valid)
  );

  pnt_delay #(
    .WIDTH (4),
    .DEPTH (FLAG_DEPTH)
  ) u_flag_delay (
    .clk (clk),
    .rst (rst),
    .in  ({measured, known, clearing, last}),
    .out ({term_measured, term_known, term_clearing, term_last})
  );

  // Sums. A datapath reset clears them as well, through a flag that the
  // reset sets, so the sums need no reset of their own beside the clear.

  logic                   stale, clear;
  logic [DATA_WIDTH-1:0]  data_sum  [STREAMS];
  logic [KNOWN_WIDTH-1:0] known_sum [STREAMS];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) stale <= 1'b1;
    else     stale <= 1'b0;
  end

  assign clear = stale || (term_valid && term_clearing);

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (clear) begin
        data_sum[s]  <= '0;
        known_sum[s] <= '0;
      end else if (term_valid && term_measured) begin
        if (term_known)
          known_sum[s] <= known_sum[s] + KNOWN_WIDTH'(term[s]);
        else
          data_sum[s] <= data_sum[s] + DATA_WIDTH'(term[s]);
      end
    end
  end

  // Report of a frame read whole, started once the last term is in

  logic [MODE_WIDTH-1:0] frame_mode;
  logic [31:0]           frame_word, selected;
  logic                  report_start, writing;
  logic [3:0]            word;

  always_ff @(posedge clk) begin
    if (in_valid && last) frame_mode <= value_mode;
  end

  assign report_start = term_valid && term_last && frame_whole;

  always_ff @(posedge clk) begin
    if (report_start)
      frame_word <= {15'd0, frame_good, 5'd0, frame_mode, frame_block};
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      writing <= 1'b0;
      word    <= '0;
    end else if (report_start) begin
      writing <= 1'b1;
      word    <= '0;
    end else if (writing) begin
      writing <= word != 4'(LAST_WORD);
      word    <= word + 4'd1;
    end
  end

  always_comb begin
    selected = frame_word;
    for (int s = 0; s < STREAMS; s++) begin
      if (word == 4'(2 * s + 1)) selected = 32'(data_sum[s]);
      if (word == 4'(2 * s + 2)) selected = 32'(known_sum[s]);
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) quality_valid <= 1'b0;
    else     quality_valid <= writing;
  end

  always_ff @(posedge clk) begin
    quality_address <= word;
    quality_data    <= selected;
  end

endmodule
