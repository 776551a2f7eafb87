// Phase estimator of the decision-directed loop.
//
// The phase generator gives each symbol entering the tentative path its three
// rotator angles and a tag, counting sub-blocks from the frame offset of the
// symbol (in_offset) since the first frame start after reset. The tag comes
// back with the tentative path's outputs, the builder sums the normal
// equations of each sub-block, the solver turns them into phase steps and the
// predictor queues the new state for index kL + L + U. Until an acquisition
// load, or while run is low, the angles are zero and the loop is idle.
module pnt_estimator #(
  parameter int N       = pnt_pkg::FRAME_LENGTH,
  parameter int L       = pnt_pkg::SUBBLOCK_LENGTH,
  parameter int D       = pnt_pkg::LOOKAHEAD,
  parameter int U       = pnt_pkg::UPDATE_DELAY,
  parameter int KA      = pnt_pkg::GAIN_SHIFT_PHASE,
  parameter int KB      = pnt_pkg::GAIN_SHIFT_FREQ,
  parameter int K_WIDTH = 16,
  localparam int TAG_WIDTH = K_WIDTH + 5
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   run,
  output logic                   active,

  // acquisition
  input  logic                   load,
  input  logic [K_WIDTH-1:0]     load_subblock,
  input  logic [31:0]            load_phase [3],
  input  logic [31:0]            load_frequency [3],

  // entry of the tentative path
  input  logic                   in_valid,
  input  logic [$clog2(N)-1:0]   in_offset,
  output logic                   angle_valid,
  output logic [15:0]            angle_d,
  output logic [15:0]            angle_t0,
  output logic [15:0]            angle_t1,
  output logic [TAG_WIDTH-1:0]   angle_tag,

  // exit of the tentative path
  input  logic                   path_valid,
  input  logic [TAG_WIDTH-1:0]   path_tag,
  input  logic signed [6:0]      level_i [4],
  input  logic signed [6:0]      level_q [4],
  input  logic signed [17:0]     error_i [4],
  input  logic signed [17:0]     error_q [4],
  input  logic signed [16:0]     g_i [4],
  input  logic signed [16:0]     g_q [4],

  // smoother
  output logic                   record_valid,
  output logic [K_WIDTH-1:0]     record_subblock,
  output logic [31:0]            record_estimate [3],
  output logic [31:0]            record_phase [3],
  output logic [31:0]            record_frequency [3]
);

  localparam int LATENCY     = 3;
  localparam int CENTRE_BITS = $clog2(U / L + 1);
  localparam int META_WIDTH  = K_WIDTH + 2;

  if (D % L != 0 || 96 % L != 0) begin : gen_bad_sizes
    $error("pnt_estimator: L must divide D and the preamble");
  end

  // phase generator
  logic [15:0]            angle [3];
  logic                   tag_first, tag_last, tag_loop;
  logic [1:0]             tag_generation;
  logic [K_WIDTH-1:0]     tag_subblock;
  logic [1:0]             generation;
  logic                   update_valid;
  logic [K_WIDTH-1:0]     update_subblock;
  logic [31:0]            update_phase [3];
  logic [31:0]            update_frequency [3];
  logic [CENTRE_BITS-1:0] centre_address;
  logic [31:0]            centre_phase [3];

  pnt_phase_generator #(.N(N), .L(L), .U(U), .K_WIDTH(K_WIDTH)) generator (
    .clk, .rst, .run,
    .load, .load_subblock, .load_phase, .load_frequency,
    .in_valid, .in_offset,
    .out_valid(angle_valid), .out_angle(angle),
    .out_first(tag_first), .out_last(tag_last), .out_loop(tag_loop),
    .out_generation(tag_generation), .out_subblock(tag_subblock),
    .update_valid, .update_subblock, .update_phase, .update_frequency,
    .centre_address, .centre_phase,
    .active, .generation
  );

  assign angle_d   = angle[0];
  assign angle_t0  = angle[1];
  assign angle_t1  = angle[2];
  assign angle_tag = {tag_subblock, tag_generation, tag_loop, tag_last, tag_first};

  // normal equations
  logic                          built;
  logic [META_WIDTH-1:0]         built_meta;
  logic        [14+$clog2(2*L)-1:0] sum_a [2];
  logic signed [25+$clog2(2*L)-1:0] sum_c [2];
  logic signed [26+$clog2(2*L)-1:0] sum_b [2];
  logic        [34+$clog2(4*L)-1:0] sum_ad;
  logic signed [36+$clog2(4*L)-1:0] sum_bd;

  pnt_ne_builder #(.N(N), .L(L), .META_WIDTH(META_WIDTH)) builder (
    .clk, .rst,
    .in_valid(path_valid), .in_first(path_tag[0]), .in_last(path_tag[1]),
    .in_loop(path_tag[2]), .in_meta(path_tag[TAG_WIDTH-1:3]),
    .level_i, .level_q, .error_i, .error_q, .g_i, .g_q,
    .done(built), .done_meta(built_meta),
    .sum_a, .sum_c, .sum_b, .sum_ad, .sum_bd
  );

  // solve
  logic                  solved;
  logic [META_WIDTH-1:0] solved_meta;
  logic [31:0]           step [3];

  pnt_solver #(.L(L), .META_WIDTH(META_WIDTH)) solver (
    .clk, .rst,
    .start(built), .start_meta(built_meta),
    .sum_a, .sum_c, .sum_b, .sum_ad, .sum_bd,
    .done(solved), .done_meta(solved_meta), .step
  );

  // predict
  pnt_predictor #(
    .L(L), .U(U), .KA(KA), .KB(KB), .K_WIDTH(K_WIDTH), .CENTRE_BITS(CENTRE_BITS)
  ) predictor (
    .clk, .rst, .run, .active, .generation,
    .load, .load_phase, .load_frequency,
    .solve_valid(solved), .solve_subblock(solved_meta[META_WIDTH-1:2]),
    .solve_generation(solved_meta[1:0]), .solve_step(step),
    .centre_address, .centre_phase,
    .update_valid, .update_subblock, .update_phase, .update_frequency,
    .record_valid, .record_subblock, .record_estimate, .record_phase, .record_frequency
  );

`ifndef SYNTHESIS
  // angles follow their symbols by exactly LATENCY cycles
  logic [LATENCY-1:0] entered;
  logic               checking;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      entered  <= '0;
      checking <= 1'b0;
    end else begin
      entered  <= {entered[LATENCY-2:0], in_valid};
      checking <= 1'b1;
    end
  end

  // An unknown reset at power-up leaves checking unknown, so nothing is
  // compared before the first real reset.
  always_ff @(posedge clk)
    if (checking)
      assert (angle_valid == entered[LATENCY-1]) else $error("pnt_estimator: angle latency");
`endif

endmodule
