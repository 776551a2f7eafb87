// Solver for the arrow-shaped 3x3 normal equations of one sub-block.
//
// Each sub-block's sums run through a fixed schedule of LATENCY cycles, so the
// result always leaves the same number of cycles after start. Four dividers
// give g_b and h_b in parallel, a fifth gives dd, and two multipliers are
// shared by the six cross products and the three phase steps. A new start may
// come every L cycles, so two sub-blocks can be in flight at once. Every
// resource and register is used within a window shorter than L cycles, which
// is what keeps them apart.
module pnt_solver #(
  parameter int L          = pnt_pkg::SUBBLOCK_LENGTH,
  parameter int META_WIDTH = 18,
  localparam int A_WIDTH  = 14 + $clog2(2 * L),
  localparam int C_WIDTH  = 25 + $clog2(2 * L),
  localparam int B_WIDTH  = 26 + $clog2(2 * L),
  localparam int AD_WIDTH = 34 + $clog2(4 * L),
  localparam int BD_WIDTH = 36 + $clog2(4 * L)
) (
  input  logic                         clk,
  input  logic                         rst,

  input  logic                         start,
  input  logic [META_WIDTH-1:0]        start_meta,
  input  logic        [A_WIDTH-1:0]    sum_a [2],
  input  logic signed [C_WIDTH-1:0]    sum_c [2],
  input  logic signed [B_WIDTH-1:0]    sum_b [2],
  input  logic        [AD_WIDTH-1:0]   sum_ad,
  input  logic signed [BD_WIDTH-1:0]   sum_bd,

  output logic                         done,
  output logic [META_WIDTH-1:0]        done_meta,
  output logic [31:0]                  step [3]
);

  localparam int SHIFT_WIDTH = $clog2(A_WIDTH - 6);

  // schedule, in cycles after start
  localparam int DIVIDE_LATENCY = 12;
  localparam int T_NORMALIZE    = 2;
  localparam int T_DIVIDE_GH    = T_NORMALIZE + 1;
  localparam int T_ROUND_G      = T_DIVIDE_GH + DIVIDE_LATENCY;
  localparam int T_ROUND_H      = T_ROUND_G + 1;
  localparam int T_SCHUR        = T_ROUND_G + 2;
  localparam int T_CLAMP        = T_SCHUR + 1;
  localparam int T_NU           = T_ROUND_H + 2;
  localparam int T_DIVIDE_D     = T_NU + 1;
  localparam int T_ROUND_GD     = T_DIVIDE_D + DIVIDE_LATENCY;
  localparam int T_ROUND_SD     = T_ROUND_GD + 1;
  localparam int T_DT           = T_ROUND_GD + 2;
  localparam int T_ROUND_ST     = T_DT + 1;
  localparam int T_STEP_D       = T_ROUND_SD + 2;
  localparam int T_STEP_T       = T_ROUND_ST + 2;
  localparam int T_META         = T_ROUND_G;
  localparam int LATENCY        = T_STEP_T + 1;

  localparam logic signed [17:0] RADIAN_TO_PHASE = 18'sd10430;

  // overlapping sub-blocks must never share a resource or a register
  if (T_DT - T_ROUND_G >= L || LATENCY - T_META >= L || T_META >= L) begin : gen_short
    $error("pnt_solver: L = %0d is too short for the schedule", L);
  end

  // The range test looks at the bits above bit 17 instead of comparing, so it
  // maps to a LUT tree rather than a carry chain.
  function automatic logic signed [17:0] sat18(input logic signed [63:0] value);
    if (value[63:17] == {47{value[63]}})
      return value[17:0];
    return value[63] ? -18'sh20000 : 18'sh1ffff;
  endfunction

  // the same for a normalized sum, whose bits above 20 were tested a step early
  function automatic logic signed [17:0] sat18_split(input logic top_fits, input logic sign,
                                                     input logic [20:0] value);
    if (top_fits && value[20:17] == {4{sign}})
      return value[17:0];
    return sign ? -18'sh20000 : 18'sh1ffff;
  endfunction

  // stage tokens
  logic [LATENCY:0] stage;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      stage <= '0;
    else
      stage <= {stage[LATENCY-1:0], start};
  end

  // capture
  logic        [A_WIDTH-1:0]  a_q [2];
  logic signed [C_WIDTH-1:0]  c_q [2];
  logic signed [B_WIDTH-1:0]  b_q [2];
  logic        [AD_WIDTH-1:0] ad_q;
  logic signed [BD_WIDTH-1:0] bd_q;
  logic [META_WIDTH-1:0]      meta_early, meta_late;

  always_ff @(posedge clk) begin
    if (start) begin
      for (int b = 0; b < 2; b++) begin
        a_q[b] <= sum_a[b];
        c_q[b] <= sum_c[b];
        b_q[b] <= sum_b[b];
      end
      ad_q       <= sum_ad;
      bd_q       <= sum_bd;
      meta_early <= start_meta;
    end
    if (stage[T_META])
      meta_late <= meta_early;
  end

  // normalization shift
  // We hold sh + 8, which is never negative and at most A_WIDTH - 7. Sums
  // below 16 bits (sh < 0) are scaled up, so a_b keeps 16 bits of precision at
  // 4-QAM too.
  logic [A_WIDTH:0]       a_total;
  logic [SHIFT_WIDTH-1:0] shift;
  logic [SHIFT_WIDTH-1:0] coarse;
  logic [1:0]             fine;

  assign a_total = sum_a[0] + sum_a[1];
  assign coarse  = {shift[SHIFT_WIDTH-1:2], 2'b00};
  assign fine    = shift[1:0];

  always_ff @(posedge clk) begin
    if (start) begin
      shift <= '0;
      for (int i = 9; i <= A_WIDTH + 1; i++)
        if (a_total[i-1])
          shift <= SHIFT_WIDTH'(i - 8);
    end
  end

  // The shift takes three steps (multiples of four, the rest, then the
  // saturation), so each step stays within a few LUT levels. The range test
  // of the bits above 20 runs with the second step, because no shift of the
  // rest moves them below bit 17. Bits 3 to 16 of ad stay inside the low 17
  // bits for every rest, so their zero test runs early too.
  logic        [A_WIDTH+7:0]   a_coarse [2];
  logic signed [C_WIDTH-1:0]   c_coarse [2];
  logic signed [B_WIDTH-1:0]   t_coarse [2];
  logic        [AD_WIDTH-9:0]  ad_coarse;
  logic signed [BD_WIDTH-9:0]  bd_coarse;
  logic        [15:0]          a_fine [2];
  logic signed [C_WIDTH-1:0]   c_fine [2];
  logic signed [B_WIDTH-1:0]   t_fine [2];
  logic        [20:0]          ad_fine;
  logic signed [BD_WIDTH-9:0]  bd_fine;
  logic                        c_fits [2];
  logic                        t_fits [2];
  logic                        ad_fits, bd_fits, ad_middle_zero;

  always_ff @(posedge clk) begin
    if (stage[0]) begin
      for (int b = 0; b < 2; b++) begin
        a_coarse[b] <= {a_q[b], 8'd0} >> coarse;
        c_coarse[b] <= c_q[b] >>> coarse;
        t_coarse[b] <= b_q[b] >>> coarse;
      end
      ad_coarse <= (AD_WIDTH-8)'(ad_q >> (coarse + 8));
      bd_coarse <= (BD_WIDTH-8)'(bd_q >>> (coarse + 8));
    end
    if (stage[1]) begin
      for (int b = 0; b < 2; b++) begin
        a_fine[b] <= 16'(a_coarse[b] >> fine);
        c_fine[b] <= c_coarse[b] >>> fine;
        t_fine[b] <= t_coarse[b] >>> fine;
      end
      ad_fine <= 21'(ad_coarse >> fine);
      bd_fine <= bd_coarse >>> fine;
      for (int b = 0; b < 2; b++) begin
        c_fits[b] <= c_coarse[b][C_WIDTH-1:21] == {(C_WIDTH - 21){c_coarse[b][C_WIDTH-1]}};
        t_fits[b] <= t_coarse[b][B_WIDTH-1:21] == {(B_WIDTH - 21){t_coarse[b][B_WIDTH-1]}};
      end
      ad_fits        <= ad_coarse[AD_WIDTH-9:21] == '0;
      ad_middle_zero <= ad_coarse[16:3] == '0;
      bd_fits <= bd_coarse[BD_WIDTH-9:21] == {(BD_WIDTH - 29){bd_coarse[BD_WIDTH-9]}};
    end
  end

  // normalized operands
  logic        [15:0] a_n [2];
  logic signed [17:0] c_n [2];
  logic signed [17:0] t_n [2];
  logic        [17:0] ad_n;
  logic signed [17:0] bd_n;

  always_ff @(posedge clk) begin
    if (stage[T_NORMALIZE]) begin
      for (int b = 0; b < 2; b++) begin
        a_n[b] <= a_fine[b] == '0 ? 16'd1 : a_fine[b];
        c_n[b] <= sat18_split(c_fits[b], c_fine[b][C_WIDTH-1], c_fine[b][20:0]);
        t_n[b] <= sat18_split(t_fits[b], t_fine[b][B_WIDTH-1], t_fine[b][20:0]);
      end
      if (!ad_fits || ad_fine[20:17] != '0)
        ad_n <= 18'd131071;
      else if (ad_middle_zero && ad_fine[16:14] == '0 && ad_fine[2:0] == '0)
        ad_n <= 18'd1;
      else
        ad_n <= 18'(ad_fine);
      bd_n <= sat18_split(bd_fits, bd_fine[BD_WIDTH-9], bd_fine[20:0]);
    end
  end

  // g_b and h_b
  logic signed [17:0] g [2];
  logic signed [17:0] h [2];

  for (genvar b = 0; b < 2; b++) begin : gh
    pnt_divider #(.NUMERATOR_WIDTH(18), .DENOMINATOR_WIDTH(16)) divide_g (
      .clk, .start(stage[T_DIVIDE_GH]), .numerator(c_n[b]), .denominator(a_n[b]),
      .quotient(g[b])
    );
    pnt_divider #(.NUMERATOR_WIDTH(18), .DENOMINATOR_WIDTH(16)) divide_h (
      .clk, .start(stage[T_DIVIDE_GH]), .numerator(t_n[b]), .denominator(a_n[b]),
      .quotient(h[b])
    );
  end

  // shared multipliers
  logic signed [17:0] mul_x [2];
  logic signed [17:0] mul_y [2];
  logic signed [17:0] x_q [2];
  logic signed [17:0] y_q [2];
  logic signed [35:0] product [2];
  logic signed [17:0] dd;
  logic signed [17:0] dt [2];

  // The constant operand has its own select flip-flop, equal to the OR of its
  // two stage tokens, so that no gate drives the wide reset of y_q.
  logic radian;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      radian <= 1'b0;
    else
      radian <= stage[T_ROUND_SD-1] || stage[T_ROUND_ST-1];
  end

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      mul_x[m] = c_n[m];
      mul_y[m] = g[m];
      if (stage[T_ROUND_H])
        mul_y[m] = h[m];
      if (stage[T_ROUND_GD]) begin
        mul_x[m] = g[m];
        mul_y[m] = dd;
      end
      if (stage[T_ROUND_SD])
        mul_x[m] = dd;
      if (stage[T_ROUND_ST])
        mul_x[m] = dt[m];
      if (radian)
        mul_y[m] = RADIAN_TO_PHASE;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      x_q[m]     <= mul_x[m];
      y_q[m]     <= mul_y[m];
      product[m] <= x_q[m] * y_q[m];
    end
  end

  // Schur complement and right-hand side for dd
  // Both take two products off in one carry chain, using value - x - y =
  // ~(~value + x + y) with a carry-save step in front. The Schur complement
  // is clamped a cycle later.
  function automatic logic [21:0] minus_two(input logic [21:0] value,
                                            input logic [21:0] first,
                                            input logic [21:0] second);
    logic [21:0] inverted, sum, carry;
    inverted = ~value;
    sum      = inverted ^ first ^ second;
    carry    = ((inverted & first) | (inverted & second) | (first & second)) << 1;
    return ~(sum + carry);
  endfunction

  logic signed [19:0] term [2];
  logic signed [21:0] schur_full;
  logic        [17:0] schur;
  logic signed [20:0] nu;

  assign term[0] = 20'(product[0] >>> 16);
  assign term[1] = 20'(product[1] >>> 16);

  always_ff @(posedge clk) begin
    if (stage[T_SCHUR])
      schur_full <= minus_two(22'({1'b0, ad_n}), 22'(term[0]), 22'(term[1]));
    if (stage[T_CLAMP])
      schur <= schur_full < 22'sd1 ? 18'd1 : 18'(schur_full);
    if (stage[T_NU])
      nu <= 21'(minus_two(22'(bd_n), 22'(term[0]), 22'(term[1])));
  end

  pnt_divider #(.NUMERATOR_WIDTH(21), .DENOMINATOR_WIDTH(18)) divide_d (
    .clk, .start(stage[T_DIVIDE_D]), .numerator(nu), .denominator(schur), .quotient(dd)
  );

  // transmit increments and phase steps
  always_ff @(posedge clk) begin
    if (stage[T_DT])
      for (int b = 0; b < 2; b++)
        dt[b] <= sat18(64'(21'(h[b]) - 21'(term[b])));
    if (stage[T_STEP_D])
      step[0] <= product[0][31:0];
    if (stage[T_STEP_T]) begin
      step[1] <= product[0][31:0];
      step[2] <= product[1][31:0];
    end
  end

  assign done      = stage[LATENCY];
  assign done_meta = meta_late;

`ifndef SYNTHESIS
  // the Schur complement never exceeds ad, because c_b g_b is never negative
  always_ff @(posedge clk)
    if (stage[T_CLAMP + 1])
      assert (schur <= 18'd131071) else $error("pnt_solver: Schur complement %0d", schur);
`endif

endmodule
