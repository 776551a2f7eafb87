// Turns VECTORS complex inputs by one angle with the 14-iteration CORDIC of
// rot_w. The angle path runs one stage ahead of the vector paths and hands
// them registered directions, so a vector stage holds nothing but its adders.
// The gain is removed at the end by 39797 / 2^18, built as 17 (1 + 4 * 9 * 65)
// from four adders.
module pnt_rotator_bank
  import pnt_pkg::*;
#(
  parameter int WIDTH   = 16,
  parameter int VECTORS = 2
) (
  input  logic                    clk,
  input  logic [15:0]             angle,
  input  logic signed [WIDTH-1:0] in_i  [VECTORS],
  input  logic signed [WIDTH-1:0] in_q  [VECTORS],
  output logic signed [WIDTH:0]   out_i [VECTORS],
  output logic signed [WIDTH:0]   out_q [VECTORS]
);

  localparam int ITERATIONS       = 14;
  localparam int STAGE_ITERATIONS = 2;
  localparam int STAGES           = (ITERATIONS + STAGE_ITERATIONS - 1) / STAGE_ITERATIONS;
  localparam int LATENCY          = 1 + STAGES + 2;

  if (LATENCY != ROTATOR_LATENCY) begin : g_latency_check
    $error("pnt_rotator_bank latency differs from pnt_pkg");
  end

  // residue and vector widths
  localparam int ZW = 18;
  localparam int XW = WIDTH + 4;

  typedef logic signed [ZW-1:0] residue_t;
  typedef logic signed [XW-1:0] vector_t;

  function automatic residue_t arctangent(input int i);
    case (i)
      0:  return residue_t'(131072);
      1:  return residue_t'(77376);
      2:  return residue_t'(40884);
      3:  return residue_t'(20753);
      4:  return residue_t'(10417);
      5:  return residue_t'(5213);
      6:  return residue_t'(2607);
      7:  return residue_t'(1304);
      8:  return residue_t'(652);
      9:  return residue_t'(326);
      10: return residue_t'(163);
      11: return residue_t'(81);
      12: return residue_t'(41);
      default: return residue_t'(20);
    endcase
  endfunction

  // The residue after iteration i fits 20 - i bits (i >= 2), so each angle
  // adder is only as wide as its result.
  function automatic int residue_width(input int i);
    return (i < 2) ? ZW : 20 - i;
  endfunction

  // Angle path

  residue_t   residue [STAGES];
  residue_t   residue_in;
  logic [1:0] quadrant;

  assign quadrant   = angle[15:14] + {1'b0, angle[13]};
  assign residue_in = residue_t'({angle[13:0], 4'b0000});

  for (genvar i = 0; i < ITERATIONS; i++) begin : g_angle
    localparam int STAGE = i / STAGE_ITERATIONS;
    localparam int STEP  = i % STAGE_ITERATIONS;
    localparam int RW    = residue_width(i + 1);

    residue_t      z, z_sext;
    logic [RW-1:0] z_next, constant;

    if (STEP != 0) begin : g_chained
      assign z = g_angle[i-1].z_sext;
    end else if (STAGE == 0) begin : g_first
      assign z = residue_in;
    end else begin : g_registered
      assign z = residue[STAGE-1];
    end

    assign constant = RW'(arctangent(i));

    pnt_add_subtract #(.WIDTH(RW), .SUBTRACT_LEVEL(1'b0)) u_step (
      .a        (z[RW-1:0]),
      .b        (constant),
      .subtract (z[ZW-1]),
      .sum      (z_next)
    );

    assign z_sext = residue_t'($signed(z_next));

    // One register per sense and vector, so each select drives the adder of
    // one vector only. Keep stops synthesis from merging the copies again,
    // which it still did when they were elements of one array.
    for (genvar v = 0; v < VECTORS; v++) begin : g_direction
      logic subtract_x, subtract_y;

      (* keep *)
      always_ff @(posedge clk) begin
        subtract_x <= !z[ZW-1];
        subtract_y <= z[ZW-1];
      end
    end

    if (STEP == STAGE_ITERATIONS - 1 || i == ITERATIONS - 1) begin : g_register
      always_ff @(posedge clk) residue[STAGE] <= z_sext;
    end
  end

  // Vector paths

  for (genvar v = 0; v < VECTORS; v++) begin : g_vector
    vector_t x [STAGES+1];
    vector_t y [STAGES+1];

    // quadrant turn
    logic                  swap, negate_x, negate_y;
    logic signed [WIDTH:0] source_x, source_y, turned_x, turned_y;

    assign swap     = quadrant[0];
    assign negate_x = quadrant[0] ^ quadrant[1];
    assign negate_y = quadrant[1];
    assign source_x = swap ? (WIDTH+1)'(in_q[v]) : (WIDTH+1)'(in_i[v]);
    assign source_y = swap ? (WIDTH+1)'(in_i[v]) : (WIDTH+1)'(in_q[v]);

    pnt_add_subtract #(.WIDTH(WIDTH+1)) u_turn_x (
      .a ('0), .b (source_x), .subtract (negate_x), .sum (turned_x)
    );
    pnt_add_subtract #(.WIDTH(WIDTH+1)) u_turn_y (
      .a ('0), .b (source_y), .subtract (negate_y), .sum (turned_y)
    );

    always_ff @(posedge clk) begin
      x[0] <= vector_t'(turned_x) <<< 2;
      y[0] <= vector_t'(turned_y) <<< 2;
    end

    // iterations
    for (genvar i = 0; i < ITERATIONS; i++) begin : g_iteration
      localparam int STAGE = i / STAGE_ITERATIONS;
      localparam int STEP  = i % STAGE_ITERATIONS;

      vector_t x_in, y_in, x_out, y_out, x_shift, y_shift;

      if (STEP == 0) begin : g_first
        assign x_in = x[STAGE];
        assign y_in = y[STAGE];
      end else begin : g_chained
        assign x_in = g_iteration[i-1].x_out;
        assign y_in = g_iteration[i-1].y_out;
      end

      assign x_shift = x_in >>> i;
      assign y_shift = y_in >>> i;

      pnt_add_subtract #(.WIDTH(XW)) u_x (
        .a (x_in), .b (y_shift), .subtract (g_angle[i].g_direction[v].subtract_x), .sum (x_out)
      );
      pnt_add_subtract #(.WIDTH(XW)) u_y (
        .a (y_in), .b (x_shift), .subtract (g_angle[i].g_direction[v].subtract_y), .sum (y_out)
      );

      if (STEP == STAGE_ITERATIONS - 1 || i == ITERATIONS - 1) begin : g_register
        always_ff @(posedge clk) begin
          x[STAGE+1] <= x_out;
          y[STAGE+1] <= y_out;
        end
      end
    end

    // Gain, 39797 x = 17 x + 4 * 65 * 9 * 17 x. Each adder spans only the
    // bits above the zeros of its shifted operand.
    for (genvar p = 0; p < 2; p++) begin : g_gain
      vector_t                 source;
      logic signed [XW+4:0]    times_17, rounded_17;
      logic signed [XW+8:0]    times_153;
      logic signed [XW+14:0]   times_9945;
      logic signed [XW+15:0]   total;

      assign source   = p ? y[STAGES] : x[STAGES];
      assign times_17 = {(XW+1)'(source >>> 4) + (XW+1)'(source), source[3:0]};

      always_ff @(posedge clk) begin
        times_153  <= {(XW+6)'(times_17 >>> 3) + (XW+6)'(times_17), times_17[2:0]};
        rounded_17 <= {times_17[XW+4:17] + (XW-12)'(1), times_17[16:0]};
      end

      assign times_9945 = {(XW+9)'(times_153 >>> 6) + (XW+9)'(times_153), times_153[5:0]};
      assign total      = (XW+16)'(rounded_17 >>> 2) + (XW+16)'(times_9945);

      always_ff @(posedge clk) begin
        if (p == 0)
          out_i[v] <= (WIDTH+1)'(total >>> 16);
        else
          out_q[v] <= (WIDTH+1)'(total >>> 16);
      end
    end
  end

endmodule
