// 4x4 complex equalizer with the sums over each receive antenna kept apart.
// Every complex product takes three multipliers, (a + jb)(c + jd) with
// k1 = c (a + b), k2 = a (d - c), k3 = b (c + d), re = k1 - k3, im = k1 + k2,
// so every operand fits an 18x18 signed multiplier. The pipeline registers the
// multiplier inputs and outputs, then forms the products, the two partial
// sums with their total, and the rounded, saturated outputs.
module pnt_equalizer
  import pnt_pkg::*;
#(
  parameter bit PARTIAL = 1'b1
) (
  input  logic                            clk,
  input  logic [W_BITS-1:0]               coef,
  input  logic signed [ROTATED_WIDTH-1:0] z_i  [STREAMS],
  input  logic signed [ROTATED_WIDTH-1:0] z_q  [STREAMS],
  output logic signed [EQ_WIDTH-1:0]      u_i  [STREAMS],
  output logic signed [EQ_WIDTH-1:0]      u_q  [STREAMS],
  output logic signed [EQ_WIDTH-1:0]      p0_i [STREAMS],
  output logic signed [EQ_WIDTH-1:0]      p0_q [STREAMS]
);

  localparam int LATENCY = 5;

  if (LATENCY != EQUALIZER_LATENCY) begin : g_latency_check
    $error("pnt_equalizer latency differs from pnt_pkg");
  end

  localparam int CW = COEF_WIDTH;
  localparam int ZW = ROTATED_WIDTH;
  localparam int KW = CW + ZW + 1;   // one product of the three
  localparam int PW = KW + 1;        // one part of a complex product
  localparam int SW = PW + 2;        // a partial sum, and the total

  typedef logic signed [CW-1:0] coef_t;
  typedef logic signed [SW-1:0] sum_t;

  // sat_16((value + 2048) >> 12). The rounding bit is added to the low 16
  // bits only, and overflow is read from the bits above them, so no adder
  // spans the whole sum.
  //
  // Widen the rounding bit by concatenation, not by a cast. Yosys-slang
  // sign-extends a select of a variable declared with a signed typedef, so
  // EQ_WIDTH'(value[11]) was -1 in the netlist where simulation adds +1.
  localparam int HW = SW - 12;

  function automatic logic signed [EQ_WIDTH-1:0] round_saturate(input sum_t value);
    logic signed [HW-1:0] high;
    logic [EQ_WIDTH-1:0]  bumped;
    logic                 above, below;
    high   = HW'(value >>> 12);
    bumped = high[EQ_WIDTH-1:0] + {{(EQ_WIDTH-1){1'b0}}, value[11]};
    above  = !high[HW-1] && (|high[HW-2:EQ_WIDTH-1] || bumped[EQ_WIDTH-1]);
    below  = high[HW-1] && !(&high[HW-2:EQ_WIDTH-1]);
    if (above)
      return {1'b0, {(EQ_WIDTH-1){1'b1}}};
    else if (below)
      return {1'b1, {(EQ_WIDTH-1){1'b0}}};
    else
      return bumped;
  endfunction

  // Operands, and the three products of each coefficient
  //
  // The operand sums are formed in the fabric and registered inside the
  // multiplier, whose output register also holds the product.

  logic signed [ZW:0] data_diff [STREAMS];
  logic signed [ZW:0] data_sum  [STREAMS];

  always_comb begin
    for (int r = 0; r < STREAMS; r++) begin
      data_diff[r] = (ZW+1)'(z_q[r]) - (ZW+1)'(z_i[r]);
      data_sum[r]  = (ZW+1)'(z_i[r]) + (ZW+1)'(z_q[r]);
    end
  end

  logic signed [KW-1:0] k1 [STREAMS][STREAMS];
  logic signed [KW-1:0] k2 [STREAMS][STREAMS];
  logic signed [KW-1:0] k3 [STREAMS][STREAMS];

  for (genvar s = 0; s < STREAMS; s++) begin : g_row
    for (genvar r = 0; r < STREAMS; r++) begin : g_column
      localparam int BASE = (s * STREAMS + r) * 2 * CW;

      coef_t              coef_a, coef_b;
      logic signed [CW:0] coef_sum;

      assign coef_a   = coef[BASE +: CW];
      assign coef_b   = coef[BASE + CW +: CW];
      assign coef_sum = (CW+1)'(coef_a) + (CW+1)'(coef_b);

      pnt_multiply #(.A_WIDTH(ZW), .B_WIDTH(CW+1)) u_k1 (
        .clk (clk), .a (z_i[r]), .b (coef_sum), .product (k1[s][r])
      );
      pnt_multiply #(.A_WIDTH(CW), .B_WIDTH(ZW+1)) u_k2 (
        .clk (clk), .a (coef_a), .b (data_diff[r]), .product (k2[s][r])
      );
      pnt_multiply #(.A_WIDTH(CW), .B_WIDTH(ZW+1)) u_k3 (
        .clk (clk), .a (coef_b), .b (data_sum[r]), .product (k3[s][r])
      );
    end
  end

  logic signed [PW-1:0] product_i [STREAMS][STREAMS];
  logic signed [PW-1:0] product_q [STREAMS][STREAMS];

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      for (int r = 0; r < STREAMS; r++) begin
        product_i[s][r] <= PW'(k1[s][r]) - PW'(k3[s][r]);
        product_q[s][r] <= PW'(k1[s][r]) + PW'(k2[s][r]);
      end
    end
  end

  // Partial sums over each receive antenna and their total, then rounding
  //
  // The total is added in the partial sums' cycle, so the output stage holds
  // only the rounding and the saturation.

  sum_t sum0_i [STREAMS];
  sum_t sum0_q [STREAMS];
  sum_t sum1_i [STREAMS];
  sum_t sum1_q [STREAMS];

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      sum0_i[s] = sum_t'(product_i[s][0]) + sum_t'(product_i[s][1]);
      sum0_q[s] = sum_t'(product_q[s][0]) + sum_t'(product_q[s][1]);
      sum1_i[s] = sum_t'(product_i[s][2]) + sum_t'(product_i[s][3]);
      sum1_q[s] = sum_t'(product_q[s][2]) + sum_t'(product_q[s][3]);
    end
  end

  sum_t total_i [STREAMS];
  sum_t total_q [STREAMS];

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      total_i[s] <= sum0_i[s] + sum1_i[s];
      total_q[s] <= sum0_q[s] + sum1_q[s];

      u_i[s] <= round_saturate(total_i[s]);
      u_q[s] <= round_saturate(total_q[s]);
    end
  end

  if (PARTIAL) begin : g_partial
    sum_t partial_i [STREAMS];
    sum_t partial_q [STREAMS];

    always_ff @(posedge clk) begin
      for (int s = 0; s < STREAMS; s++) begin
        partial_i[s] <= sum0_i[s];
        partial_q[s] <= sum0_q[s];

        p0_i[s] <= round_saturate(partial_i[s]);
        p0_q[s] <= round_saturate(partial_q[s]);
      end
    end
  end else begin : g_total
    always_comb begin
      for (int s = 0; s < STREAMS; s++) begin
        p0_i[s] = '0;
        p0_q[s] = '0;
      end
    end
  end

endmodule
