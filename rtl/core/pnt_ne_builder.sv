// Normal-equation builder over one sub-block of L symbols.
//
// Every valid symbol adds its terms for A_b, C_b, B_b, Ad and Bd to five sets
// of accumulators, and the last symbol of the sub-block hands the sums to the
// solver. The products of the level with g and e are built in LUTs by
// shifting and adding, because a level is at most seven bits. The products of
// g with g and e take the 16 multipliers. The symbol tag says where a
// sub-block starts and ends and whether the loop rotated it. For TRAINING
// sub-blocks from each loop start the data symbols add nothing, so the loop
// pulls in on the known symbols alone.
module pnt_ne_builder #(
  parameter int N          = pnt_pkg::FRAME_LENGTH,
  parameter int L          = pnt_pkg::SUBBLOCK_LENGTH,
  parameter int TRAINING   = pnt_pkg::TRAINING_SUBBLOCKS,
  parameter int META_WIDTH = 18,
  localparam int A_WIDTH  = 14 + $clog2(2 * L),
  localparam int C_WIDTH  = 25 + $clog2(2 * L),
  localparam int B_WIDTH  = 26 + $clog2(2 * L),
  localparam int AD_WIDTH = 34 + $clog2(4 * L),
  localparam int BD_WIDTH = 36 + $clog2(4 * L)
) (
  input  logic                         clk,
  input  logic                         rst,

  input  logic                         in_valid,
  input  logic                         in_first,
  input  logic                         in_last,
  input  logic                         in_loop,
  input  logic [META_WIDTH-1:0]        in_meta,
  input  logic signed [6:0]            level_i [4],
  input  logic signed [6:0]            level_q [4],
  input  logic signed [17:0]           error_i [4],
  input  logic signed [17:0]           error_q [4],
  input  logic signed [16:0]           g_i [4],
  input  logic signed [16:0]           g_q [4],

  output logic                         done,
  output logic [META_WIDTH-1:0]        done_meta,
  output logic        [A_WIDTH-1:0]    sum_a [2],
  output logic signed [C_WIDTH-1:0]    sum_c [2],
  output logic signed [B_WIDTH-1:0]    sum_b [2],
  output logic        [AD_WIDTH-1:0]   sum_ad,
  output logic signed [BD_WIDTH-1:0]   sum_bd
);

  // level products per stream: 0 aI*gI, 1 aQ*gQ, 2 aI*eQ, 3 aQ*eI
  localparam int PRODUCTS = 4;
  localparam int DEPTH = 7;
  localparam int K_WIDTH = META_WIDTH - 2;
  localparam int FRAME_SUBBLOCKS = N / L;
  localparam int FRAME_BITS = $clog2(FRAME_SUBBLOCKS);

  if (N % L != 0 || FRAME_SUBBLOCKS != 2 ** FRAME_BITS || 96 % L != 0 || TRAINING < 0
      || TRAINING >= 2 ** (K_WIDTH - 1)) begin : g_check
    $error("pnt_ne_builder needs N / L a power of two, L dividing the preamble and a shorter training");
  end

  // control pipeline
  logic [DEPTH-1:0] valid_d, first_d, last_d, loop_d;
  logic [DEPTH-2:1] skip_d;
  logic [META_WIDTH-1:0] meta_d [DEPTH];

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      valid_d <= '0;
    else
      valid_d <= {valid_d[DEPTH-2:0], in_valid};
  end

  always_ff @(posedge clk) begin
    first_d <= {first_d[DEPTH-2:0], in_first};
    last_d  <= {last_d[DEPTH-2:0], in_last};
    loop_d  <= {loop_d[DEPTH-2:0], in_loop};
    meta_d[0] <= in_meta;
    for (int i = 1; i < DEPTH; i++)
      meta_d[i] <= meta_d[i-1];
  end

  // Training
  // A loop start is the first loop symbol after one outside the loop or
  // with another generation, and training ends with the first symbol of
  // sub-block k0 + TRAINING. The skip flag is formed a stage behind the data
  // and clears the pair sums, so the data path keeps its length.
  logic               was_loop, training;
  logic [1:0]         training_generation;
  logic [K_WIDTH-1:0] training_end;
  logic               restart, ended, known;
  logic [K_WIDTH-1:0] subblock_0;

  assign subblock_0 = meta_d[0][META_WIDTH-1:2];
  assign restart    = loop_d[0] && (!was_loop || meta_d[0][1:0] != training_generation);
  assign ended      = first_d[0] && subblock_0 == training_end;
  assign known      = first_d[0] || 32'(subblock_0[FRAME_BITS-1:0]) < 96 / L;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      was_loop <= 1'b0;
      training <= 1'b0;
    end else if (valid_d[0]) begin
      was_loop <= loop_d[0];
      if (restart)
        training <= TRAINING > 0;
      else if (ended)
        training <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_d[0] && restart) begin
      training_generation <= meta_d[0][1:0];
      training_end        <= subblock_0 + K_WIDTH'(TRAINING);
    end
    skip_d[1] <= loop_d[0] && !known && (restart ? TRAINING > 0 : training && !ended);
    skip_d[DEPTH-2:2] <= skip_d[DEPTH-3:1];
  end

  // input registers
  logic signed [6:0]  a_i [4], a_q [4];
  logic signed [17:0] e_i [4], e_q [4];
  logic signed [16:0] x_i [4], x_q [4];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      a_i[s] <= level_i[s];
      a_q[s] <= level_q[s];
      e_i[s] <= error_i[s];
      e_q[s] <= error_q[s];
      x_i[s] <= g_i[s];
      x_q[s] <= g_q[s];
    end
  end

  // level products in LUTs, one row per bit of the level, the sign row subtracted
  logic signed [18:0] operand [4][PRODUCTS];
  logic        [6:0]  level   [4][PRODUCTS];
  logic signed [21:0] partial_0 [4][PRODUCTS];
  logic signed [23:0] partial_1 [4][PRODUCTS];
  logic signed [25:0] partial_2 [4][PRODUCTS];
  logic signed [25:0] sign_row  [4][PRODUCTS];
  logic signed [25:0] half_0    [4][PRODUCTS];
  logic signed [25:0] half_1    [4][PRODUCTS];
  logic signed [25:0] level_product [4][PRODUCTS];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      operand[s][0] <= 19'(x_i[s]);
      operand[s][1] <= 19'(x_q[s]);
      operand[s][2] <= 19'(e_q[s]);
      operand[s][3] <= 19'(e_i[s]);
      level[s][0]   <= a_i[s];
      level[s][1]   <= a_q[s];
      level[s][2]   <= a_i[s];
      level[s][3]   <= a_q[s];
    end
  end

  function automatic logic signed [25:0] row(input logic signed [18:0] value, input logic bit_set,
                                             input int position);
    return bit_set ? 26'(value) <<< position : '0;
  endfunction

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < PRODUCTS; p++) begin
        partial_0[s][p] <= 22'(row(operand[s][p], level[s][p][0], 0))
                         + 22'(row(operand[s][p], level[s][p][1], 1));
        partial_1[s][p] <= 24'(row(operand[s][p], level[s][p][2], 2))
                         + 24'(row(operand[s][p], level[s][p][3], 3));
        partial_2[s][p] <= row(operand[s][p], level[s][p][4], 4)
                         + row(operand[s][p], level[s][p][5], 5);
        sign_row[s][p]  <= row(operand[s][p], level[s][p][6], 6);
        half_0[s][p]    <= 26'(partial_0[s][p]) + 26'(partial_1[s][p]);
        half_1[s][p]    <= partial_2[s][p] - sign_row[s][p];
        level_product[s][p] <= half_0[s][p] + half_1[s][p];
      end
    end
  end

  // level squares, unsigned and narrow
  logic [6:0]  level_magnitude [4][2];
  logic [10:0] square_partial  [4][2][3];
  logic [12:0] square          [4][2];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      level_magnitude[s][0] <= a_i[s] < 0 ? 7'(-a_i[s]) : 7'(a_i[s]);
      level_magnitude[s][1] <= a_q[s] < 0 ? 7'(-a_q[s]) : 7'(a_q[s]);
      for (int part = 0; part < 2; part++) begin
        logic [6:0] m;
        m = level_magnitude[s][part];
        square_partial[s][part][0] <= (m[0] ? 11'(m) : '0) + (m[1] ? 11'(m) << 1 : '0)
                                    + (m[2] ? 11'(m) << 2 : '0);
        square_partial[s][part][1] <= (m[3] ? 11'(m) : '0) + (m[4] ? 11'(m) << 1 : '0)
                                    + (m[5] ? 11'(m) << 2 : '0);
        square_partial[s][part][2] <= m[6] ? 11'd64 : '0;
        square[s][part] <= 13'(square_partial[s][part][0])
                         + (13'(square_partial[s][part][1]) << 3)
                         + (13'(square_partial[s][part][2]) << 6);
      end
    end
  end

  // align squares with the level products
  logic [12:0] square_d [4][2];

  always_ff @(posedge clk)
    for (int s = 0; s < 4; s++)
      for (int part = 0; part < 2; part++)
        square_d[s][part] <= square[s][part];

  // g products in multipliers
  logic signed [33:0] g_square_i [4], g_square_q [4];
  logic signed [34:0] g_cross_iq [4], g_cross_qi [4];
  logic        [33:0] g_energy [4];
  logic signed [35:0] g_torque [4];
  logic        [33:0] g_energy_d [2][4];
  logic signed [35:0] g_torque_d [2][4];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      g_square_i[s] <= x_i[s] * x_i[s];
      g_square_q[s] <= x_q[s] * x_q[s];
      g_cross_iq[s] <= x_i[s] * e_q[s];
      g_cross_qi[s] <= x_q[s] * e_i[s];
      g_energy[s]   <= 34'(g_square_i[s]) + 34'(g_square_q[s]);
      g_torque[s]   <= 36'(g_cross_iq[s]) - 36'(g_cross_qi[s]);
      g_energy_d[0][s] <= g_energy[s];
      g_torque_d[0][s] <= g_torque[s];
      g_energy_d[1][s] <= g_energy_d[0][s];
      g_torque_d[1][s] <= g_torque_d[0][s];
    end
  end

  // per-stream terms
  logic [13:0]        term_a [4];
  logic signed [24:0] term_c [4];
  logic signed [25:0] term_b [4];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      term_a[s] <= 14'(square_d[s][0]) + 14'(square_d[s][1]);
      term_c[s] <= 25'(level_product[s][0]) + 25'(level_product[s][1]);
      term_b[s] <= 26'(level_product[s][2]) - 26'(level_product[s][3]);
    end
  end

  // antenna sums
  logic [14:0]        pair_a [2];
  logic signed [25:0] pair_c [2];
  logic signed [26:0] pair_b [2];
  logic [34:0]        pair_ad [2];
  logic signed [36:0] pair_bd [2];
  logic [35:0]        total_ad;
  logic signed [37:0] total_bd;

  // A skipped symbol clears the sums that reach the accumulators with it.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      pair_a[b]  <= skip_d[DEPTH-2] ? '0 : 15'(term_a[2*b]) + 15'(term_a[2*b+1]);
      pair_c[b]  <= skip_d[DEPTH-2] ? '0 : 26'(term_c[2*b]) + 26'(term_c[2*b+1]);
      pair_b[b]  <= skip_d[DEPTH-2] ? '0 : 27'(term_b[2*b]) + 27'(term_b[2*b+1]);
      pair_ad[b] <= 35'(g_energy_d[1][2*b]) + 35'(g_energy_d[1][2*b+1]);
      pair_bd[b] <= 37'(g_torque_d[1][2*b]) + 37'(g_torque_d[1][2*b+1]);
    end
    total_ad <= skip_d[DEPTH-2] ? '0 : 36'(pair_ad[0]) + 36'(pair_ad[1]);
    total_bd <= skip_d[DEPTH-2] ? '0 : 38'(pair_bd[0]) + 38'(pair_bd[1]);
  end

  // accumulation
  localparam int ACC = DEPTH - 1;
  logic open;

  always_ff @(posedge clk) begin
    if (valid_d[ACC]) begin
      for (int b = 0; b < 2; b++) begin
        sum_a[b] <= (first_d[ACC] ? '0 : sum_a[b]) + A_WIDTH'(pair_a[b]);
        sum_c[b] <= (first_d[ACC] ? '0 : sum_c[b]) + C_WIDTH'(pair_c[b]);
        sum_b[b] <= (first_d[ACC] ? '0 : sum_b[b]) + B_WIDTH'(pair_b[b]);
      end
      sum_ad <= (first_d[ACC] ? '0 : sum_ad) + AD_WIDTH'(total_ad);
      sum_bd <= (first_d[ACC] ? '0 : sum_bd) + BD_WIDTH'(total_bd);
    end
  end

  // hand-off
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      open <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (valid_d[ACC]) begin
        if (!loop_d[ACC])
          open <= 1'b0;
        else if (first_d[ACC])
          open <= !last_d[ACC];
        if (loop_d[ACC] && last_d[ACC] && (open || first_d[ACC]))
          done <= 1'b1;
        if (last_d[ACC])
          open <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk)
    if (valid_d[ACC] && last_d[ACC])
      done_meta <= meta_d[ACC];

endmodule
