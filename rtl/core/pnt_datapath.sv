// Datapath between the receive link FIFOs and the transmit link.
//
// Acquisition pairs the links, finds the frame and starts the loop. Each
// vector it hands over goes through the phase generator into the tentative
// path, and the estimator closes the loop from the tentative outputs, which
// the pilot check also sums over each frame. Every vector is also written to
// the block buffer, and the final path re-slices each one N + D + S vectors
// later with the smoothed phases. The parameter
// queue lives in the register bus; we tell it where blocks start and take
// the sets of both paths from it.
module pnt_datapath
  import pnt_pkg::*;
#(
  parameter int N           = FRAME_LENGTH,
  parameter int L           = SUBBLOCK_LENGTH,
  parameter int D           = LOOKAHEAD,
  parameter int U           = UPDATE_DELAY,
  parameter int S           = SMOOTH_ALLOWANCE,
  parameter int KA          = GAIN_SHIFT_PHASE,
  parameter int KB          = GAIN_SHIFT_FREQ,
  parameter int KSA         = SMOOTH_SHIFT_PHASE,
  parameter int KSB         = SMOOTH_SHIFT_FREQ,
  parameter int SYNC_DELAY  = 3072,
  parameter int BLOCK_WIDTH = 8,
  parameter int RESETS      = 1,
  localparam int OFFSET_WIDTH = $clog2(N)
) (
  input  logic                     clk,
  input  logic [RESETS-1:0]        resets,

  // receive link FIFOs, oldest slot shown ahead of the read
  input  logic                     link_a_up,
  input  logic                     link_a_valid,
  input  logic [27:0]              link_a_h,
  input  logic [27:0]              link_a_v,
  output logic                     link_a_read,
  input  logic                     link_b_up,
  input  logic                     link_b_valid,
  input  logic [27:0]              link_b_h,
  input  logic [27:0]              link_b_v,
  output logic                     link_b_read,

  // parameter queue
  output logic                     tentative_advance,
  output logic                     loop_stop,
  input  logic                     start_ready,
  input  logic [W_BITS-1:0]        tentative_coef,
  input  logic [MODE_WIDTH-1:0]    tentative_mode,
  input  logic [63:0]              tentative_angles,
  output logic                     final_open,
  output logic [BLOCK_WIDTH-1:0]   final_block,
  input  logic [W_BITS-1:0]        final_coef,
  input  logic [MODE_WIDTH-1:0]    final_mode,

  // labels and headers to the transmit link
  output logic                     label_write,
  output logic                     label_header,
  output logic [3:0]               label_valid,
  output logic [3:0]               label_frame_start,
  output logic [3:0][11:0]         label,

  // status
  output logic                     acq_paired,
  output logic                     acq_locked,
  output logic                     loop_running,
  output logic                     loop_load,
  output logic [15:0]              acq_faults,
  output logic [15:0]              acq_resyncs,
  output logic                     block_invalid,
  output logic                     smoother_late,
  output logic                     report_valid,
  output logic [5:0]               report_address,
  output logic [31:0]              report_data,
  output logic                     quality_valid,
  output logic [3:0]               quality_address,
  output logic [31:0]              quality_data
);

  localparam int K_WIDTH           = 16;
  localparam int TAG_WIDTH         = K_WIDTH + 5;
  localparam int ESTIMATOR_LATENCY = 3;

  // Link slots
  // A link counts as up for pairing only once a parameter set covers the
  // block in which the loop would start, because the loop cannot run
  // without one.
  logic               pair_a_up, pair_b_up;
  logic signed [11:0] link_a_i [2], link_a_q [2], link_b_i [2], link_b_q [2];

  assign pair_a_up   = link_a_up && start_ready;
  assign pair_b_up   = link_b_up && start_ready;
  // slot bits as the receive link format places them
  assign link_a_i[0] = {link_a_h[26:21], link_a_h[19:14]};
  assign link_a_q[0] = {link_a_h[12:7], link_a_h[5:0]};
  assign link_a_i[1] = {link_a_v[26:21], link_a_v[19:14]};
  assign link_a_q[1] = {link_a_v[12:7], link_a_v[5:0]};
  assign link_b_i[0] = {link_b_h[26:21], link_b_h[19:14]};
  assign link_b_q[0] = {link_b_h[12:7], link_b_h[5:0]};
  assign link_b_i[1] = {link_b_v[26:21], link_b_v[19:14]};
  assign link_b_q[1] = {link_b_v[12:7], link_b_v[5:0]};

  // valid and the reserved control bits are dropped, because the FIFO holds
  // data slots only
  logic unused_slot_bits;
  assign unused_slot_bits = ^{link_a_h[27], link_a_h[20], link_a_h[13], link_a_h[6],
                              link_a_v[27], link_a_v[20], link_a_v[13], link_a_v[6],
                              link_b_h[27], link_b_h[20], link_b_h[13], link_b_h[6],
                              link_b_v[27], link_b_v[20], link_b_v[13], link_b_v[6]};

  // Reset copies, all released in the same cycle: acquisition and block
  // numbers, estimator with its delays, tentative path with its set, block
  // buffer and smoother, final path.
  logic rst, rst_estimator, rst_tentative, rst_buffer, rst_final;

  assign rst           = resets[0];
  assign rst_estimator = resets[1 % RESETS];
  assign rst_tentative = resets[2 % RESETS];
  assign rst_buffer    = resets[3 % RESETS];
  assign rst_final     = resets[4 % RESETS];

  // Pairing, frame sync and acquisition
  logic                    vector_valid;
  logic signed [11:0]      vector_i [4], vector_q [4];
  logic                    unused_locked;
  logic [OFFSET_WIDTH-1:0] vector_offset;
  logic                    vector_advance;
  logic [3:0]              unused_epoch;
  logic                    loop_run;
  logic [K_WIDTH-1:0]      load_subblock;
  logic [31:0]             load_phase [3], load_frequency [3];
  logic                    angle_valid;
  logic [ANGLE_WIDTH-1:0]  angle_d, angle_t0, angle_t1;
  logic [TAG_WIDTH-1:0]    angle_tag;
  logic                    agreement_valid, agreement_fault;

  pnt_acquisition #(
    .N          (N),
    .L          (L),
    .K_WIDTH    (K_WIDTH),
    .SYNC_DELAY (SYNC_DELAY)
  ) u_acquisition (
    .clk, .rst,
    .link_a_up           (pair_a_up),
    .link_a_valid, .link_a_i, .link_a_q, .link_a_read,
    .link_b_up           (pair_b_up),
    .link_b_valid, .link_b_i, .link_b_q, .link_b_read,
    .reference_angles    (tentative_angles),
    .out_valid           (vector_valid),
    .out_i               (vector_i),
    .out_q               (vector_q),
    .out_locked          (unused_locked),
    .out_offset          (vector_offset),
    .out_advance         (vector_advance),
    .out_epoch           (unused_epoch),
    .loop_run            (loop_run),
    .loop_load           (loop_load),
    .loop_load_subblock  (load_subblock),
    .loop_load_phase     (load_phase),
    .loop_load_frequency (load_frequency),
    .angle_valid, .angle_d, .angle_t0, .angle_t1,
    .agreement_valid, .agreement_fault,
    .report_valid, .report_address, .report_data,
    .status_paired       (acq_paired),
    .status_locked       (acq_locked),
    .fault_count         (acq_faults),
    .resync_count        (acq_resyncs)
  );

  // Block numbers
  // The same rule as the parameter queue's: a loop start takes the next
  // unused number, and the last vector of a block moves on to the next one.
  // A reload of the running loop brings no advance, so its frame keeps its
  // number.
  logic [BLOCK_WIDTH-1:0] block_current, block_next, vector_block;
  logic                   vector_frame, block_advance;

  assign vector_frame  = loop_run;
  // Acquisition registers the advance with the vector, so the queue across
  // the die gets it straight from a flip-flop.
  assign block_advance = vector_advance;
  assign vector_block  = loop_load && vector_advance ? block_next : block_current;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      block_current <= '0;
      block_next    <= '0;
    end else if (block_advance) begin
      block_current <= block_next;
      block_next    <= block_next + 1'b1;
    end
  end

  assign tentative_advance = block_advance;

  // one pulse when the loop stops, so that the queue drops the sets of blocks
  // not yet reached
  logic run_before;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      run_before <= 1'b0;
      loop_stop  <= 1'b0;
    end else begin
      run_before <= loop_run;
      loop_stop  <= run_before && !loop_run;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (vector_valid || vector_advance)
      assert (vector_advance == (vector_valid && ((loop_load && !run_before) ||
                                                  (vector_frame && vector_offset == OFFSET_WIDTH'(N - 1)))))
        else $error("pnt_datapath: block advance differs from its vector");
`endif

  // Phase generator and estimator
  logic                   path_valid;
  logic [TAG_WIDTH-1:0]   path_tag;
  logic signed [6:0]      level_i [4], level_q [4];
  logic signed [17:0]     error_i [4], error_q [4];
  logic signed [16:0]     g_i [4], g_q [4];
  logic signed [16:0]     y_i [4], y_q [4];
  logic                   record_valid;
  logic [K_WIDTH-1:0]     record_subblock;
  logic [31:0]            record_estimate [3], record_phase [3], record_frequency [3];

  pnt_estimator #(
    .N (N), .L (L), .D (D), .U (U), .KA (KA), .KB (KB), .K_WIDTH (K_WIDTH)
  ) u_estimator (
    .clk, .rst (rst_estimator),
    .run            (loop_run),
    .active         (loop_running),
    .load           (loop_load),
    .load_subblock,
    .load_phase,
    .load_frequency,
    .in_valid       (vector_valid),
    .in_offset      (vector_offset),
    .angle_valid, .angle_d, .angle_t0, .angle_t1, .angle_tag,
    .path_valid, .path_tag,
    .level_i, .level_q, .error_i, .error_q, .g_i, .g_q,
    .record_valid, .record_subblock, .record_estimate, .record_phase, .record_frequency
  );

  // Vector, offset and set beside the phase generator
  localparam int CARRY_BITS = 8 * SAMPLE_WIDTH + 2;

  logic [CARRY_BITS-1:0]   carry_in, carry_out;
  logic signed [11:0]      path_x_i [4], path_x_q [4];
  logic                    path_set_load;
  logic                    path_load;
  logic [OFFSET_WIDTH-1:0] known_offset;

  always_comb begin
    carry_in = '0;
    for (int s = 0; s < STREAMS; s++)
      carry_in[s * 24 +: 24] = {vector_i[s], vector_q[s]};
    carry_in[CARRY_BITS-2] = vector_valid && loop_load;
    carry_in[CARRY_BITS-1] = vector_valid && vector_frame && vector_offset == '0;
  end

  pnt_delay #(.WIDTH (CARRY_BITS), .DEPTH (ESTIMATOR_LATENCY)) u_carry (
    .clk, .rst (rst_estimator), .in (carry_in), .out (carry_out)
  );

  pnt_delay #(.WIDTH (OFFSET_WIDTH), .DEPTH (ESTIMATOR_LATENCY - 1)) u_known_offset (
    .clk, .rst (rst_estimator), .in (vector_offset), .out (known_offset)
  );

  always_comb begin
    for (int s = 0; s < STREAMS; s++)
      {path_x_i[s], path_x_q[s]} = carry_out[s * 24 +: 24];
    path_load     = carry_out[CARRY_BITS-2];
    path_set_load = path_load || carry_out[CARRY_BITS-1];
  end

  // The tentative set changes exactly with the first vector of its block,
  // which the queue has ready two cycles after the advance.
  logic [W_BITS-1:0]     path_coef;
  logic [MODE_WIDTH-1:0] path_mode;
  logic [W_BITS-1:0]     entry_coef;
  logic [MODE_WIDTH-1:0] entry_mode;

  always_ff @(posedge clk or posedge rst_tentative) begin
    if (rst_tentative)      path_mode <= 3'd1;
    else if (path_set_load) path_mode <= tentative_mode;
  end

  assign entry_mode = path_set_load ? tentative_mode : path_mode;

  // W takes the set load from four kept copies registered from the carry a
  // stage early, one for each quarter, so no single net selects all of W
  // across the tentative path.
  localparam int SET_COPIES = 4;
  localparam int SET_SPAN   = W_BITS / SET_COPIES;

  logic set_load_early;

  pnt_delay #(.WIDTH (1), .DEPTH (ESTIMATOR_LATENCY - 1)) u_set_load (
    .clk, .rst (rst_tentative),
    .in  (carry_in[CARRY_BITS-2] || carry_in[CARRY_BITS-1]),
    .out (set_load_early)
  );

  for (genvar c = 0; c < SET_COPIES; c++) begin : g_set_load
    logic set_load;

    (* keep *)
    always_ff @(posedge clk)
      set_load <= set_load_early;

    always_ff @(posedge clk or posedge rst_tentative) begin
      if (rst_tentative) path_coef[c*SET_SPAN +: SET_SPAN] <= '0;
      else if (set_load) path_coef[c*SET_SPAN +: SET_SPAN] <= tentative_coef[c*SET_SPAN +: SET_SPAN];
    end

    assign entry_coef[c*SET_SPAN +: SET_SPAN] = set_load ? tentative_coef[c*SET_SPAN +: SET_SPAN]
                                                         : path_coef[c*SET_SPAN +: SET_SPAN];

`ifndef SYNTHESIS
    always_ff @(posedge clk)
      if (!$isunknown(path_set_load))
        assert (set_load == path_set_load) else $error("pnt_datapath: set load copy %0d differs", c);
`endif
  end

  logic known;
  logic known_i_negative [STREAMS], known_q_negative [STREAMS];

  pnt_known_symbols #(.FRAME (N), .SUBBLOCK (L)) u_known (
    .clk, .offset (known_offset), .known, .known_i_negative, .known_q_negative
  );

  pnt_tentative_path #(.TAG_WIDTH (TAG_WIDTH)) u_tentative (
    .clk, .rst (rst_tentative),
    .in_valid         (angle_valid),
    .in_tag           (angle_tag),
    .x_i              (path_x_i),
    .x_q              (path_x_q),
    .angle_d, .angle_t0, .angle_t1,
    .known, .known_i_negative, .known_q_negative,
    .mode             (entry_mode),
    .coef             (entry_coef),
    .out_valid        (path_valid),
    .out_tag          (path_tag),
    .level_i, .level_q, .error_i, .error_q, .g_i, .g_q,
    .y_i, .y_q
  );

  // Pilot agreement of each frame
  logic frame_start, run_break;

  assign frame_start = vector_valid && vector_frame && vector_offset == '0;

  pnt_pilot_check #(.N (N), .L (L), .K_WIDTH (K_WIDTH)) u_pilot_check (
    .clk, .rst (rst_tentative),
    .run           (loop_run),
    .in_valid      (path_valid),
    .in_first      (path_tag[0]),
    .in_loop       (path_tag[2]),
    .in_generation (path_tag[4:3]),
    .in_subblock   (path_tag[TAG_WIDTH-1:5]),
    .mode          (path_mode),
    .level_i, .level_q, .y_i, .y_q, .g_i, .g_q,
    .frame_start,
    .result_valid  (agreement_valid),
    .result_fault  (agreement_fault),
    .run_break
  );

  // Block buffer
  logic                    stored_valid;
  logic signed [11:0]      stored_i [4], stored_q [4];
  logic                    stored_data, stored_opens, stored_switch, stored_current;
  logic [BLOCK_WIDTH-1:0]  stored_block;
  logic [OFFSET_WIDTH-1:0] stored_offset;

  pnt_block_buffer #(
    .FRAME_LENGTH     (N),
    .SUBBLOCK_LENGTH  (L),
    .LOOKAHEAD        (D),
    .SMOOTH_ALLOWANCE (S),
    .BLOCK_WIDTH      (BLOCK_WIDTH)
  ) u_buffer (
    .clk, .rst (rst_buffer),
    .in_valid     (vector_valid),
    .in_i         (vector_i),
    .in_q         (vector_q),
    .in_frame     (vector_frame),
    .in_run_start (loop_load || run_break),
    .in_offset    (vector_offset),
    .in_block     (vector_block),
    .out_valid    (stored_valid),
    .out_i        (stored_i),
    .out_q        (stored_q),
    .out_data     (stored_data),
    .out_opens    (stored_opens),
    .out_switch   (stored_switch),
    .out_block    (stored_block),
    .out_current  (stored_current),
    .out_offset   (stored_offset)
  );

  // Smoother and final path
  localparam int SERVE_TAG_WIDTH = 2 * STREAMS * SAMPLE_WIDTH + 5 + OFFSET_WIDTH;

  logic                       block_ready, block_take, serve_valid, smooth_valid;
  logic [OFFSET_WIDTH-1:0]    serve_offset;
  logic [SERVE_TAG_WIDTH-1:0] serve_tag, smooth_tag;
  logic [ANGLE_WIDTH-1:0]     smooth_d, smooth_t0, smooth_t1;
  logic                       unused_take;

  pnt_smoother #(
    .FRAME_LENGTH     (N),
    .SUBBLOCK_LENGTH  (L),
    .LOOKAHEAD        (D),
    .GAIN_SHIFT_PHASE (KSA),
    .GAIN_SHIFT_FREQ  (KSB),
    .SUBBLOCK_WIDTH   (K_WIDTH),
    .TAG_WIDTH        (SERVE_TAG_WIDTH)
  ) u_smoother (
    .clk, .rst (rst_buffer),
    .run_start        (vector_valid && loop_load),
    .symbol_valid     (vector_valid),
    .record_valid, .record_subblock, .record_estimate, .record_phase, .record_frequency,
    .block_ready, .block_take,
    .pass_late        (smoother_late),
    .serve_valid, .serve_offset, .serve_tag,
    .angle_valid      (smooth_valid),
    .angle_d          (smooth_d),
    .angle_t0         (smooth_t0),
    .angle_t1         (smooth_t1),
    .angle_tag        (smooth_tag)
  );

  logic       final_valid, final_header, final_label_valid, final_frame_start;
  logic [11:0] final_label [4];

  pnt_final_path #(
    .FRAME_LENGTH    (N),
    .SUBBLOCK_LENGTH (L),
    .BLOCK_WIDTH     (BLOCK_WIDTH)
  ) u_final (
    .clk, .rst (rst_final),
    .in_valid     (stored_valid),
    .in_i         (stored_i),
    .in_q         (stored_q),
    .in_data      (stored_data),
    .in_opens     (stored_opens),
    .in_switch    (stored_switch),
    .in_block     (stored_block),
    .in_current   (stored_current),
    .in_offset    (stored_offset),
    .block_take, .block_ready,
    .serve_valid, .serve_offset, .serve_tag,
    .angle_valid  (smooth_valid),
    .angle_d      (smooth_d),
    .angle_t0     (smooth_t0),
    .angle_t1     (smooth_t1),
    .angle_tag    (smooth_tag),
    .param_open   (final_open),
    .param_block  (final_block),
    .param_take   (unused_take),
    .param_coef   (final_coef),
    .param_mode   (final_mode),
    .out_valid        (final_valid),
    .out_header       (final_header),
    .out_label_valid  (final_label_valid),
    .out_frame_start  (final_frame_start),
    .out_label        (final_label),
    .quality_valid, .quality_address, .quality_data
  );

  // Labels and headers out
  always_comb begin
    label_write  = final_valid;
    label_header = final_header;
    for (int s = 0; s < STREAMS; s++) begin
      label_valid[s]       = final_label_valid;
      label_frame_start[s] = final_frame_start;
      label[s]             = final_label[s];
    end
  end

  // one pulse for every block that the final path opens outside the current run
  always_ff @(posedge clk or posedge rst_final) begin
    if (rst_final)
      block_invalid <= 1'b0;
    else
      block_invalid <= stored_valid && stored_opens && !stored_current;
  end

endmodule
