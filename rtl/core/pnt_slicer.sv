// Decision levels and label indices of one equalized symbol. The first stage
// slices each part alone against the clamp bounds of the mode and forms the
// true magnitude of each part. In the removed corners of the 2048-QAM cross
// the second stage moves the part of smaller magnitude to the edge level,
// and I keeps its level on equal magnitudes. The bounds are registered from
// the mode, so the mode must arrive one cycle ahead of its value.
module pnt_slicer
  import pnt_pkg::*;
(
  input  logic                          clk,
  input  logic [MODE_WIDTH-1:0]         mode,
  input  logic signed [Y_WIDTH-1:0]     value_i,
  input  logic signed [Y_WIDTH-1:0]     value_q,
  output logic signed [LEVEL_WIDTH-1:0] level_i,
  output logic signed [LEVEL_WIDTH-1:0] level_q,
  output logic [5:0]                    index_i,
  output logic [5:0]                    index_q
);

  localparam int LATENCY = 2;
  localparam int CW      = Y_WIDTH - 9;
  localparam int MW      = Y_WIDTH;

  if (LATENCY != SLICER_LATENCY) begin : g_latency_check
    $error("pnt_slicer latency differs from pnt_pkg");
  end

  // The level 2 (value >> 9) + 1 is clamped to the outer level O by clamping
  // value >> 9 to the range -(O + 1) / 2 to (O - 1) / 2. The index is the
  // clamped value plus (O + 1) / 2, so O above the range and 0 below it.
  typedef logic signed [CW-1:0] coarse_t;

  function automatic coarse_t bound(input logic [MODE_WIDTH-1:0] m, input bit upper);
    int limit;
    limit = int'(outer_level(m));
    return upper ? coarse_t'((limit - 1) >>> 1) : coarse_t'(-((limit + 1) >>> 1));
  endfunction

  function automatic logic [5:0] edge_index_of(input logic [MODE_WIDTH-1:0] m, input bit upper);
    int limit;
    limit = int'(outer_level(m));
    return upper ? 6'((limit + CROSS_EDGE_LEVEL) >>> 1) : 6'((limit - CROSS_EDGE_LEVEL) >>> 1);
  endfunction

  // Bounds of the mode
  //
  // An idle mode (O = 0) gives the range -1 to 0 with outer levels and index
  // of zero. Every value then lies above or below the range, so the outputs
  // are zero without a separate idle term. Keep stops synthesis from sharing
  // one set of bound registers between the slicers.
  //
  // The bounds are looked up from a table of constants, so each bound bit is
  // one LUT of the mode and not an adder. Yosys took such registers for state
  // machines and crashed while recoding them, hence the encoding attribute.
  (* fsm_encoding = "none" *) coarse_t                       top, bottom;
  (* fsm_encoding = "none" *) logic signed [LEVEL_WIDTH-1:0] top_level, bottom_level;
  (* fsm_encoding = "none" *) logic [5:0]                    outer_index, edge_top_index, edge_bottom_index;
  (* fsm_encoding = "none" *) logic                          cross_shape;
  coarse_t                       top_next, bottom_next;
  logic signed [LEVEL_WIDTH-1:0] limit_next, negative_next;
  logic [5:0]                    edge_top_next, edge_bottom_next;
  logic                          cross_next;

  always_comb begin
    top_next         = '0;
    bottom_next      = '0;
    limit_next       = '0;
    negative_next    = '0;
    edge_top_next    = '0;
    edge_bottom_next = '0;
    cross_next       = 1'b0;
    for (int m = 0; m < 2 ** MODE_WIDTH; m++) begin
      if (mode == MODE_WIDTH'(m)) begin
        top_next         = bound(MODE_WIDTH'(m), 1'b1);
        bottom_next      = bound(MODE_WIDTH'(m), 1'b0);
        limit_next       = outer_level(MODE_WIDTH'(m));
        negative_next    = -outer_level(MODE_WIDTH'(m));
        edge_top_next    = edge_index_of(MODE_WIDTH'(m), 1'b1);
        edge_bottom_next = edge_index_of(MODE_WIDTH'(m), 1'b0);
        cross_next       = cross_mode(MODE_WIDTH'(m));
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    top               <= top_next;
    bottom            <= bottom_next;
    top_level         <= limit_next;
    bottom_level      <= negative_next;
    outer_index       <= 6'(limit_next);
    edge_top_index    <= edge_top_next;
    edge_bottom_index <= edge_bottom_next;
    cross_shape       <= cross_next;
  end

  // Each part alone

  logic signed [Y_WIDTH-1:0]     value      [2];
  logic signed [LEVEL_WIDTH-1:0] part_level [2];
  logic [5:0]                    part_index [2];
  logic [MW-1:0]                 magnitude  [2];
  logic signed [LEVEL_WIDTH-1:0] edge_level [2];
  logic [5:0]                    edge_index [2];
  logic [1:0]                    band;

  assign value[0] = value_i;
  assign value[1] = value_q;

  for (genvar p = 0; p < 2; p++) begin : g_part
    coarse_t    coarse;
    logic       above, below, unused_fraction;
    logic [5:0] offset;

    // The compares run on offset binary, with the sign bits inverted, so
    // each result is the carry out of its chain and needs no LUT after it
    logic [CW-1:0] coarse_biased, top_biased, bottom_biased;

    assign coarse        = value[p][Y_WIDTH-1:9];
    assign coarse_biased = {~coarse[CW-1], coarse[CW-2:0]};
    assign top_biased    = {~top[CW-1], top[CW-2:0]};
    assign bottom_biased = {~bottom[CW-1], bottom[CW-2:0]};
    assign above         = coarse_biased > top_biased;
    assign below         = coarse_biased < bottom_biased;
    assign offset        = 6'(coarse) - 6'(bottom);

    assign unused_fraction = ^value[p][8:0];

    always_ff @(posedge clk) begin
      if (above) begin
        part_level[p] <= top_level;
        part_index[p] <= outer_index;
      end else if (below) begin
        part_level[p] <= bottom_level;
        part_index[p] <= '0;
      end else begin
        part_level[p] <= {coarse[LEVEL_WIDTH-2:0], 1'b1};
        part_index[p] <= offset;
      end

      // |v| of -2^16 needs all 17 bits unsigned
      magnitude[p]  <= value[p][Y_WIDTH-1] ? MW'(-value[p]) : MW'(value[p]);
      edge_level[p] <= value[p][Y_WIDTH-1] ? LEVEL_WIDTH'(-CROSS_EDGE_LEVEL) : LEVEL_WIDTH'(CROSS_EDGE_LEVEL);
      edge_index[p] <= value[p][Y_WIDTH-1] ? edge_bottom_index : edge_top_index;
    end

    // |level| above the edge level, which the clamp never changes
    assign band[p] = coarse > coarse_t'(CROSS_EDGE_LEVEL >>> 1) || coarse < coarse_t'(-((CROSS_EDGE_LEVEL + 1) >>> 1));
  end

  logic corner;

  always_ff @(posedge clk) corner <= cross_shape && band[0] && band[1];

  // Corner rule

  logic keep_i;

  assign keep_i = magnitude[0] >= magnitude[1];

  always_ff @(posedge clk) begin
    level_i <= part_level[0];
    index_i <= part_index[0];
    level_q <= part_level[1];
    index_q <= part_index[1];
    if (corner) begin
      if (keep_i) begin
        level_q <= edge_level[1];
        index_q <= edge_index[1];
      end else begin
        level_i <= edge_level[0];
        index_i <= edge_index[0];
      end
    end
  end

endmodule
