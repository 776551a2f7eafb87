// Decision level and label index of one part of an equalized symbol. The
// clamp bounds of the mode are registered in every slicer, so the mode must
// arrive one cycle ahead of its value. A value then passes two compares and
// one short subtract in parallel and a select into the output registers.
module pnt_slicer
  import pnt_pkg::*;
(
  input  logic                          clk,
  input  logic [MODE_WIDTH-1:0]         mode,
  input  logic signed [Y_WIDTH-1:0]     value,
  output logic signed [LEVEL_WIDTH-1:0] level,
  output logic [5:0]                    index
);

  localparam int LATENCY = 1;
  localparam int CW      = Y_WIDTH - 9;

  if (LATENCY != SLICER_LATENCY) begin : g_latency_check
    $error("pnt_slicer latency differs from pnt_pkg");
  end

  // The level 2 (value >> 9) + 1 is clamped to the outer level L by clamping
  // value >> 9 to the range -(L + 1) / 2 to (L - 1) / 2. The index is the
  // clamped value plus (L + 1) / 2, so L above the range and 0 below it.
  typedef logic signed [CW-1:0] coarse_t;

  function automatic coarse_t bound(input logic [MODE_WIDTH-1:0] m, input bit upper);
    int limit;
    limit = int'(slicer_limit(m));
    return upper ? coarse_t'((limit - 1) >>> 1) : coarse_t'(-((limit + 1) >>> 1));
  endfunction

  // Bounds of the mode
  //
  // An idle mode (L = 0) gives the range -1 to 0 with outer levels and index
  // of zero. Every value then lies above or below the range, so the outputs
  // are zero without a separate idle term. Keep stops synthesis from sharing
  // one set of bound registers between the slicers.
  //
  // The bounds are looked up from a table of constants, so each bound bit is
  // one LUT of the mode and not an adder. Yosys took such registers for state
  // machines and crashed while recoding them, hence the encoding attribute.
  (* fsm_encoding = "none" *) coarse_t                       top, bottom;
  (* fsm_encoding = "none" *) logic signed [LEVEL_WIDTH-1:0] top_level, bottom_level;
  (* fsm_encoding = "none" *) logic [5:0]                    outer_index;
  coarse_t                       top_next, bottom_next;
  logic signed [LEVEL_WIDTH-1:0] limit_next, negative_next;

  always_comb begin
    top_next      = '0;
    bottom_next   = '0;
    limit_next    = '0;
    negative_next = '0;
    for (int m = 0; m < 2 ** MODE_WIDTH; m++) begin
      if (mode == MODE_WIDTH'(m)) begin
        top_next      = bound(MODE_WIDTH'(m), 1'b1);
        bottom_next   = bound(MODE_WIDTH'(m), 1'b0);
        limit_next    = slicer_limit(MODE_WIDTH'(m));
        negative_next = -slicer_limit(MODE_WIDTH'(m));
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    top          <= top_next;
    bottom       <= bottom_next;
    top_level    <= limit_next;
    bottom_level <= negative_next;
    outer_index  <= 6'(limit_next);
  end

  // Compares and offset

  coarse_t    coarse;
  logic       above, below, unused_fraction;
  logic [5:0] offset;

  // The compares run on offset binary, with the sign bits inverted, so each
  // result is the carry out of its chain and needs no LUT after it
  logic [CW-1:0] coarse_biased, top_biased, bottom_biased;

  assign coarse        = value[Y_WIDTH-1:9];
  assign coarse_biased = {~coarse[CW-1], coarse[CW-2:0]};
  assign top_biased    = {~top[CW-1], top[CW-2:0]};
  assign bottom_biased = {~bottom[CW-1], bottom[CW-2:0]};
  assign above         = coarse_biased > top_biased;
  assign below         = coarse_biased < bottom_biased;
  assign offset        = 6'(coarse) - 6'(bottom);

  assign unused_fraction = ^value[8:0];

  always_ff @(posedge clk) begin
    if (above) begin
      level <= top_level;
      index <= outer_index;
    end else if (below) begin
      level <= bottom_level;
      index <= '0;
    end else begin
      level <= {coarse[LEVEL_WIDTH-2:0], 1'b1};
      index <= offset;
    end
  end

endmodule
