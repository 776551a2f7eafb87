// Tentative decisions for the phase loop. The antenna-0 streams are turned by
// the receive difference d, the equalizer forms u and the antenna-0 partial
// sum p0, and both are turned by the transmit angle of their antenna. The
// slicer result, or the known point on preamble and pilot symbols, then gives
// the error against the equalized symbol.
module pnt_tentative_path
  import pnt_pkg::*;
#(
  parameter int TAG_WIDTH = 1
) (
  input  logic                           clk,
  input  logic                           rst,

  input  logic                           in_valid,
  input  logic [TAG_WIDTH-1:0]           in_tag,
  input  logic signed [SAMPLE_WIDTH-1:0] x_i [STREAMS],
  input  logic signed [SAMPLE_WIDTH-1:0] x_q [STREAMS],
  input  logic [ANGLE_WIDTH-1:0]         angle_d,
  input  logic [ANGLE_WIDTH-1:0]         angle_t0,
  input  logic [ANGLE_WIDTH-1:0]         angle_t1,
  input  logic                           known,
  input  logic                           known_i_negative [STREAMS],
  input  logic                           known_q_negative [STREAMS],
  input  logic [MODE_WIDTH-1:0]          mode,
  input  logic [W_BITS-1:0]              coef,

  output logic                           out_valid,
  output logic [TAG_WIDTH-1:0]           out_tag,
  output logic signed [LEVEL_WIDTH-1:0]  level_i [STREAMS],
  output logic signed [LEVEL_WIDTH-1:0]  level_q [STREAMS],
  output logic signed [ERROR_WIDTH-1:0]  error_i [STREAMS],
  output logic signed [ERROR_WIDTH-1:0]  error_q [STREAMS],
  output logic signed [Y_WIDTH-1:0]      g_i [STREAMS],
  output logic signed [Y_WIDTH-1:0]      g_q [STREAMS],
  output logic signed [Y_WIDTH-1:0]      y_i [STREAMS],
  output logic signed [Y_WIDTH-1:0]      y_q [STREAMS]
);

  localparam int LATENCY = 1 + 2 * ROTATOR_LATENCY + EQUALIZER_LATENCY + SLICER_LATENCY + 1;

  if (LATENCY != TENTATIVE_LATENCY) begin : g_latency_check
    $error("pnt_tentative_path latency differs from pnt_pkg");
  end

  // Input registers

  logic signed [SAMPLE_WIDTH-1:0] x_i_reg [STREAMS];
  logic signed [SAMPLE_WIDTH-1:0] x_q_reg [STREAMS];
  logic [ANGLE_WIDTH-1:0]         angle_d_reg, angle_t0_reg, angle_t1_reg;
  logic [2*STREAMS:0]             known_reg;
  logic [MODE_WIDTH-1:0]          mode_reg;
  logic [TAG_WIDTH-1:0]           tag_reg;
  logic                           valid_reg;

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      x_i_reg[s] <= x_i[s];
      x_q_reg[s] <= x_q[s];
    end
    angle_d_reg  <= angle_d;
    angle_t0_reg <= angle_t0;
    angle_t1_reg <= angle_t1;
    mode_reg     <= mode;
    tag_reg      <= in_tag;
    known_reg[0] <= known;
    for (int s = 0; s < STREAMS; s++) begin
      known_reg[2*s+1] <= known_i_negative[s];
      known_reg[2*s+2] <= known_q_negative[s];
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      valid_reg <= 1'b0;
    else
      valid_reg <= in_valid;
  end

  // Coefficients for the equalizer
  //
  // W must reach the equalizer with the symbol it came with, ROTATOR_LATENCY
  // cycles after the input registers. A full delay line would cost 544 bits
  // per cycle, so we hold the newest W and move it to the equalizer once its
  // first symbol gets there. W may therefore change at most once in any
  // ROTATOR_LATENCY cycles, which block boundaries always satisfy.
  //
  // The change is found four cycles late, by group compares between two
  // registered copies and two registered stages of the OR over the groups,
  // and the countdown is four shorter to match. A compare on the input itself
  // put the datapath's set multiplexer and the compare tree into one path
  // across the die. After a reset the W in hand goes through at once.
  //
  // The load enable of the 544 W registers is itself a register, set when
  // the countdown is about to reach 1, with one copy for each quarter of W.
  localparam int GROUP        = 8;
  localparam int GROUPS       = W_BITS / GROUP;
  localparam int PART         = 16;
  localparam int PARTS        = (GROUPS + PART - 1) / PART;
  localparam int APPLY_COPIES = 4;
  localparam int APPLY_SPAN   = W_BITS / APPLY_COPIES;

  logic [W_BITS-1:0]       coef_next, coef_held, coef_applied;
  logic [GROUPS-1:0]       coef_group_changed;
  logic [PARTS*PART-1:0]   coef_group_padded;
  logic [PARTS-1:0]        coef_part_changed;
  logic [3:0]              coef_countdown, coef_countdown_next;
  logic [3:0]              coef_settle;
  logic [APPLY_COPIES-1:0] coef_apply;
  logic                    coef_restart, coef_changed;

  always_ff @(posedge clk) begin
    coef_next <= coef;
    coef_held <= coef_next;
    for (int k = 0; k < GROUPS; k++)
      coef_group_changed[k] <= coef_next[k*GROUP +: GROUP] != coef_held[k*GROUP +: GROUP];
    for (int k = 0; k < PARTS; k++)
      coef_part_changed[k] <= |coef_group_padded[k*PART +: PART];
    coef_changed <= |coef_part_changed;
  end

  assign coef_group_padded = (PARTS*PART)'(coef_group_changed);

  for (genvar c = 0; c < APPLY_COPIES; c++) begin : g_apply
    always_ff @(posedge clk) begin
      if (coef_apply[c])
        coef_applied[c*APPLY_SPAN +: APPLY_SPAN] <= coef_next[c*APPLY_SPAN +: APPLY_SPAN];
    end
  end

  // The countdown ignores the change flags of the first four cycles out of
  // reset, which the load of the W in hand already covers.
  always_comb begin
    if (coef_restart)
      coef_countdown_next = 4'd1;
    else if (coef_settle[3])
      coef_countdown_next = 4'd0;
    else if (coef_changed)
      coef_countdown_next = 4'(ROTATOR_LATENCY - 4);
    else if (coef_countdown != '0)
      coef_countdown_next = coef_countdown - 4'd1;
    else
      coef_countdown_next = coef_countdown;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      coef_restart   <= 1'b1;
      coef_settle    <= '1;
      coef_countdown <= 4'd1;
    end else begin
      coef_restart   <= 1'b0;
      coef_settle    <= {coef_settle[2:0], 1'b0};
      coef_countdown <= coef_countdown_next;
    end
  end

  for (genvar c = 0; c < APPLY_COPIES; c++) begin : g_apply_copy
    (* keep *)
    always_ff @(posedge clk or posedge rst) begin
      if (rst) coef_apply[c] <= 1'b1;
      else     coef_apply[c] <= coef_countdown_next == 4'd1;
    end
  end

`ifndef SYNTHESIS
  // A change less than ROTATOR_LATENCY cycles after the previous one is
  // flagged before, or up to three cycles after, the load of the previous W.
  // The loads right after a reset do not count.
  logic [2:0] coef_recent;

  always_ff @(posedge clk) begin
    coef_recent <= {coef_recent[1:0], coef_countdown == 4'd1 && !coef_settle[3]};
    if (!coef_restart && !coef_settle[3] && coef_changed &&
        (coef_countdown > 4'd0 || coef_recent != '0))
      $error("W changed again before the previous W reached the equalizer");
  end
`endif

  // Receive rotators, antenna 0 only

  logic signed [SAMPLE_WIDTH-1:0]  receive_in_i  [2];
  logic signed [SAMPLE_WIDTH-1:0]  receive_in_q  [2];
  logic signed [ROTATED_WIDTH-1:0] receive_out_i [2];
  logic signed [ROTATED_WIDTH-1:0] receive_out_q [2];

  for (genvar r = 0; r < 2; r++) begin : g_receive_in
    assign receive_in_i[r] = x_i_reg[r];
    assign receive_in_q[r] = x_q_reg[r];
  end

  pnt_rotator_bank #(
    .WIDTH   (SAMPLE_WIDTH),
    .VECTORS (2)
  ) u_receive_rotators (
    .clk   (clk),
    .angle (angle_d_reg),
    .in_i  (receive_in_i),
    .in_q  (receive_in_q),
    .out_i (receive_out_i),
    .out_q (receive_out_q)
  );

  // Antenna 1 is the phase reference and waits unrotated
  logic [2*ROTATED_WIDTH-1:0] reference_in  [2];
  logic [2*ROTATED_WIDTH-1:0] reference_out [2];

  for (genvar r = 0; r < 2; r++) begin : g_reference
    assign reference_in[r] = {ROTATED_WIDTH'(x_i_reg[r+2]), ROTATED_WIDTH'(x_q_reg[r+2])};

    pnt_delay #(
      .WIDTH (2 * ROTATED_WIDTH),
      .DEPTH (ROTATOR_LATENCY)
    ) u_delay (
      .clk (clk),
      .rst (rst),
      .in  (reference_in[r]),
      .out (reference_out[r])
    );
  end

  // Equalizer

  logic signed [ROTATED_WIDTH-1:0] z_i [STREAMS];
  logic signed [ROTATED_WIDTH-1:0] z_q [STREAMS];
  logic signed [EQ_WIDTH-1:0]      u_i [STREAMS];
  logic signed [EQ_WIDTH-1:0]      u_q [STREAMS];
  logic signed [EQ_WIDTH-1:0]      p0_i [STREAMS];
  logic signed [EQ_WIDTH-1:0]      p0_q [STREAMS];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      z_i[r]   = receive_out_i[r];
      z_q[r]   = receive_out_q[r];
      z_i[r+2] = reference_out[r][2*ROTATED_WIDTH-1:ROTATED_WIDTH];
      z_q[r+2] = reference_out[r][ROTATED_WIDTH-1:0];
    end
  end

  pnt_equalizer #(
    .PARTIAL (1'b1)
  ) u_equalizer (
    .clk  (clk),
    .coef (coef_applied),
    .z_i  (z_i),
    .z_q  (z_q),
    .u_i  (u_i),
    .u_q  (u_q),
    .p0_i (p0_i),
    .p0_q (p0_q)
  );

  // Transmit rotators, u and p0 of both streams of an antenna on one angle

  logic [2*ANGLE_WIDTH-1:0] transmit_angles;

  pnt_delay #(
    .WIDTH (2 * ANGLE_WIDTH),
    .DEPTH (ROTATOR_LATENCY + EQUALIZER_LATENCY)
  ) u_angle_delay (
    .clk (clk),
    .rst (rst),
    .in  ({angle_t1_reg, angle_t0_reg}),
    .out (transmit_angles)
  );

  logic signed [Y_WIDTH-1:0] y_new_i [STREAMS];
  logic signed [Y_WIDTH-1:0] y_new_q [STREAMS];
  logic signed [Y_WIDTH-1:0] g_new_i [STREAMS];
  logic signed [Y_WIDTH-1:0] g_new_q [STREAMS];

  for (genvar b = 0; b < 2; b++) begin : g_transmit
    logic signed [EQ_WIDTH-1:0] bank_in_i  [4];
    logic signed [EQ_WIDTH-1:0] bank_in_q  [4];
    logic signed [Y_WIDTH-1:0]  bank_out_i [4];
    logic signed [Y_WIDTH-1:0]  bank_out_q [4];

    assign bank_in_i = '{u_i[2*b], p0_i[2*b], u_i[2*b+1], p0_i[2*b+1]};
    assign bank_in_q = '{u_q[2*b], p0_q[2*b], u_q[2*b+1], p0_q[2*b+1]};

    pnt_rotator_bank #(
      .WIDTH   (EQ_WIDTH),
      .VECTORS (4)
    ) u_rotators (
      .clk   (clk),
      .angle (transmit_angles[b*ANGLE_WIDTH +: ANGLE_WIDTH]),
      .in_i  (bank_in_i),
      .in_q  (bank_in_q),
      .out_i (bank_out_i),
      .out_q (bank_out_q)
    );

    assign y_new_i[2*b]   = bank_out_i[0];
    assign y_new_q[2*b]   = bank_out_q[0];
    assign g_new_i[2*b]   = bank_out_i[1];
    assign g_new_q[2*b]   = bank_out_q[1];
    assign y_new_i[2*b+1] = bank_out_i[2];
    assign y_new_q[2*b+1] = bank_out_q[2];
    assign g_new_i[2*b+1] = bank_out_i[3];
    assign g_new_q[2*b+1] = bank_out_q[3];
  end

  // Slicers

  // The slicers take the mode one cycle ahead of their values, and the known
  // level follows it to the slicer outputs
  logic [MODE_WIDTH-1:0]          slicer_mode_ahead, slicer_mode;
  logic [2*STREAMS:0]             error_known;
  logic signed [LEVEL_WIDTH-1:0]  decision_i [STREAMS];
  logic signed [LEVEL_WIDTH-1:0]  decision_q [STREAMS];
  logic [5:0]                     unused_index_i [STREAMS];
  logic [5:0]                     unused_index_q [STREAMS];

  pnt_delay #(
    .WIDTH (MODE_WIDTH),
    .DEPTH (2 * ROTATOR_LATENCY + EQUALIZER_LATENCY - 1)
  ) u_mode_delay (
    .clk (clk),
    .rst (rst),
    .in  (mode_reg),
    .out (slicer_mode_ahead)
  );

  pnt_delay #(
    .WIDTH (MODE_WIDTH),
    .DEPTH (SLICER_LATENCY)
  ) u_known_mode_delay (
    .clk (clk),
    .rst (rst),
    .in  (slicer_mode_ahead),
    .out (slicer_mode)
  );

  pnt_delay #(
    .WIDTH (2 * STREAMS + 1),
    .DEPTH (2 * ROTATOR_LATENCY + EQUALIZER_LATENCY + SLICER_LATENCY)
  ) u_known_delay (
    .clk (clk),
    .rst (rst),
    .in  (known_reg),
    .out (error_known)
  );

  for (genvar s = 0; s < STREAMS; s++) begin : g_slicer
    pnt_slicer u_slicer (
      .clk     (clk),
      .mode    (slicer_mode_ahead),
      .value_i (y_new_i[s]),
      .value_q (y_new_q[s]),
      .level_i (decision_i[s]),
      .level_q (decision_q[s]),
      .index_i (unused_index_i[s]),
      .index_q (unused_index_q[s])
    );
  end

  logic signed [Y_WIDTH-1:0] y_slice_i [STREAMS];
  logic signed [Y_WIDTH-1:0] y_slice_q [STREAMS];
  logic signed [Y_WIDTH-1:0] g_slice_i [STREAMS];
  logic signed [Y_WIDTH-1:0] g_slice_q [STREAMS];

  for (genvar s = 0; s < STREAMS; s++) begin : g_slice_delay
    pnt_delay #(
      .WIDTH (4 * Y_WIDTH),
      .DEPTH (SLICER_LATENCY)
    ) u_delay (
      .clk (clk),
      .rst (rst),
      .in  ({y_new_i[s], y_new_q[s], g_new_i[s], g_new_q[s]}),
      .out ({y_slice_i[s], y_slice_q[s], g_slice_i[s], g_slice_q[s]})
    );
  end

  // Known points and error

  logic signed [LEVEL_WIDTH-1:0] known_point, known_negative;
  logic signed [LEVEL_WIDTH-1:0] point_i [STREAMS];
  logic signed [LEVEL_WIDTH-1:0] point_q [STREAMS];

  always_ff @(posedge clk) begin
    known_point    <= known_level(slicer_mode);
    known_negative <= -known_level(slicer_mode);
  end

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      if (error_known[0]) begin
        point_i[s] = error_known[2*s+1] ? known_negative : known_point;
        point_q[s] = error_known[2*s+2] ? known_negative : known_point;
      end else begin
        point_i[s] = decision_i[s];
        point_q[s] = decision_q[s];
      end
    end
  end

  // e = y - 256 a leaves the low eight bits of y alone
  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      level_i[s] <= point_i[s];
      level_q[s] <= point_q[s];
      error_i[s] <= {(ERROR_WIDTH-8)'($signed(y_slice_i[s][Y_WIDTH-1:8])) - (ERROR_WIDTH-8)'(point_i[s]),
                     y_slice_i[s][7:0]};
      error_q[s] <= {(ERROR_WIDTH-8)'($signed(y_slice_q[s][Y_WIDTH-1:8])) - (ERROR_WIDTH-8)'(point_q[s]),
                     y_slice_q[s][7:0]};
    end
    for (int s = 0; s < STREAMS; s++) begin
      y_i[s] <= y_slice_i[s];
      y_q[s] <= y_slice_q[s];
      g_i[s] <= g_slice_i[s];
      g_q[s] <= g_slice_q[s];
    end
  end

  // Sideband

  pnt_delay #(
    .WIDTH (1),
    .DEPTH (LATENCY - 1),
    .RESET (1'b1)
  ) u_valid_delay (
    .clk (clk),
    .rst (rst),
    .in  (valid_reg),
    .out (out_valid)
  );

  pnt_delay #(
    .WIDTH (TAG_WIDTH),
    .DEPTH (LATENCY - 1)
  ) u_tag_delay (
    .clk (clk),
    .rst (rst),
    .in  (tag_reg),
    .out (out_tag)
  );

endmodule
