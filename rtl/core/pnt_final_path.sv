// Final path. Each buffered vector asks the smoother for its three angles,
// then goes through the receive rotators, the equalizer and the transmit
// rotators and is sliced, and only data symbols leave. A current vector at
// offset 0 starts a block and takes the smoother's pass, and the block stays
// good until a vector arrives that is not current. The parameter set is taken
// when the first pilot of the preamble enters the equalizer, so that every
// vector inside the equalizer at the switch belongs to the new preamble.
// Every block read gets a header entry in the slot of its switch vector,
// ahead of its first label, current or not. Each frame read whole gets a
// quality report after its last vector.
module pnt_final_path #(
  parameter int FRAME_LENGTH      = pnt_pkg::FRAME_LENGTH,
  parameter int SUBBLOCK_LENGTH   = pnt_pkg::SUBBLOCK_LENGTH,
  parameter int BLOCK_WIDTH       = 8,
  localparam int OFFSET_WIDTH     = $clog2(FRAME_LENGTH),
  localparam int TAG_WIDTH        = 2 * pnt_pkg::STREAMS * pnt_pkg::SAMPLE_WIDTH + 5 + OFFSET_WIDTH
) (
  input  logic                                    clk,
  input  logic                                    rst,

  // block buffer
  input  logic                                    in_valid,
  input  logic signed [pnt_pkg::SAMPLE_WIDTH-1:0] in_i [pnt_pkg::STREAMS],
  input  logic signed [pnt_pkg::SAMPLE_WIDTH-1:0] in_q [pnt_pkg::STREAMS],
  input  logic                                    in_data,
  input  logic                                    in_opens,
  input  logic                                    in_switch,
  input  logic [BLOCK_WIDTH-1:0]                  in_block,
  input  logic                                    in_current,
  input  logic [OFFSET_WIDTH-1:0]                 in_offset,

  // smoother
  output logic                                    block_take,
  input  logic                                    block_ready,
  output logic                                    serve_valid,
  output logic [OFFSET_WIDTH-1:0]                 serve_offset,
  output logic [TAG_WIDTH-1:0]                    serve_tag,
  input  logic                                    angle_valid,
  input  logic [pnt_pkg::ANGLE_WIDTH-1:0]         angle_d,
  input  logic [pnt_pkg::ANGLE_WIDTH-1:0]         angle_t0,
  input  logic [pnt_pkg::ANGLE_WIDTH-1:0]         angle_t1,
  input  logic [TAG_WIDTH-1:0]                    angle_tag,

  // parameter set queue
  output logic                                    param_open,
  output logic [BLOCK_WIDTH-1:0]                  param_block,
  output logic                                    param_take,
  input  logic [pnt_pkg::W_BITS-1:0]              param_coef,
  input  logic [pnt_pkg::MODE_WIDTH-1:0]          param_mode,

  // labels and headers
  output logic                                    out_valid,
  output logic                                    out_header,
  output logic                                    out_label_valid,
  output logic                                    out_frame_start,
  output logic [pnt_pkg::LABEL_WIDTH-1:0]         out_label [pnt_pkg::STREAMS],

  // quality report words
  output logic                                    quality_valid,
  output logic [3:0]                              quality_address,
  output logic [31:0]                             quality_data
);

  localparam int ROTATOR_LATENCY   = pnt_pkg::ROTATOR_LATENCY;
  localparam int EQUALIZER_LATENCY = pnt_pkg::EQUALIZER_LATENCY;
  localparam int SLICER_LATENCY    = pnt_pkg::SLICER_LATENCY;

  localparam int STREAMS       = pnt_pkg::STREAMS;
  localparam int SAMPLE_WIDTH  = pnt_pkg::SAMPLE_WIDTH;
  localparam int ROTATED_WIDTH = pnt_pkg::ROTATED_WIDTH;
  localparam int EQ_WIDTH      = pnt_pkg::EQ_WIDTH;
  localparam int Y_WIDTH       = pnt_pkg::Y_WIDTH;
  localparam int ANGLE_WIDTH   = pnt_pkg::ANGLE_WIDTH;
  localparam int MODE_WIDTH    = pnt_pkg::MODE_WIDTH;
  localparam int FIRST_DATA    = pnt_pkg::PREAMBLE_LENGTH + 1;
  localparam int SWITCH_OFFSET = pnt_pkg::SHORT_LENGTH;
  localparam int WORD_WIDTH    = 2 * STREAMS * SAMPLE_WIDTH;

  if (SWITCH_OFFSET < EQUALIZER_LATENCY || SUBBLOCK_LENGTH < 2 || BLOCK_WIDTH < 8) begin : g_check
    $error("pnt_final_path needs L >= 2, 8 block bits and the equalizer latency within the short sequence");
  end

  // Block tracking

  logic                    a_valid, a_current, a_data, a_opens, a_start, a_first, a_switch, a_header;
  logic                    a_last;
  logic [WORD_WIDTH-1:0]   a_word;
  logic [OFFSET_WIDTH-1:0] a_offset;
  logic [BLOCK_WIDTH-1:0]  a_block;
  logic                    block_clean, block_good, label_valid, set_take;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      a_valid   <= 1'b0;
      a_current <= 1'b0;
      a_data    <= 1'b0;
      a_opens   <= 1'b0;
      a_header  <= 1'b0;
    end else begin
      a_valid   <= in_valid;
      a_current <= in_valid && in_current;
      a_data    <= in_valid && in_data;
      a_opens   <= in_valid && in_opens;
      a_header  <= in_valid && in_switch;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++)
      a_word[s * 2 * SAMPLE_WIDTH +: 2 * SAMPLE_WIDTH] <= {in_i[s], in_q[s]};
    a_offset <= in_offset;
    a_block  <= in_block;
    a_start  <= in_offset == '0;
    a_first  <= 32'(in_offset) == FIRST_DATA;
    a_switch <= 32'(in_offset) == SWITCH_OFFSET;
    a_last   <= 32'(in_offset) == FRAME_LENGTH - 1;
  end

  // The smoother acts on block_take in this same cycle, so block_ready is
  // sampled here and not one stage earlier. Offset 0 is never a data symbol.
  assign block_take  = a_current && a_start;
  assign label_valid = a_current && a_data && block_good;
  assign set_take    = a_current && a_switch && block_clean;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      block_clean <= 1'b0;
      block_good  <= 1'b0;
    end else if (a_valid) begin
      if (!a_current) begin
        block_clean <= 1'b0;
        block_good  <= 1'b0;
      end else if (a_start) begin
        block_clean <= 1'b1;
        block_good  <= block_ready;
      end
    end
  end

  // parameter queue follows every block the path reads
  always_ff @(posedge clk or posedge rst) begin
    if (rst) param_open <= 1'b0;
    else     param_open <= a_opens;
  end

  // The block is shown a cycle ahead of the open, because the queue compares
  // its tags with it in that cycle.
  always_ff @(posedge clk) begin
    if (in_valid && in_opens) param_block <= in_block;
  end

  // The queue has had the block's set since the open, at least 64 vectors
  // back, and the word holds until the next switch, a frame later.
  logic [pnt_pkg::LABEL_WIDTH-1:0] header_word;

  always_ff @(posedge clk) begin
    if (a_header) header_word <= {param_mode, 1'b0, a_block[7:0]};
  end

  // A frame is read whole when its block is still clean at its last vector.
  // The state is kept until the next frame ends, long after the report of
  // this one has been written.
  logic       frame_whole, frame_good;
  logic [7:0] frame_block;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      frame_whole <= 1'b0;
      frame_good  <= 1'b0;
    end else if (a_valid && a_last) begin
      frame_whole <= a_current && block_clean;
      frame_good  <= block_good;
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid && a_last) frame_block <= header_word[7:0];
  end

  assign serve_valid  = a_valid;
  assign serve_offset = a_offset;
  assign serve_tag    = {a_offset, a_word, a_header, a_data, label_valid, label_valid && a_first, set_take};

  // Receive rotators on antenna 0

  logic signed [SAMPLE_WIDTH-1:0]  r_in_i  [2], r_in_q  [2];
  logic signed [ROTATED_WIDTH-1:0] r_out_i [2], r_out_q [2];
  logic [OFFSET_WIDTH-1:0]         tag_offset;
  logic [WORD_WIDTH-1:0]           tag_word;
  logic [4:0]                      tag_flags;

  assign {tag_offset, tag_word, tag_flags} = angle_tag;

  for (genvar s = 0; s < 2; s++) begin : g_receive_in
    assign {r_in_i[s], r_in_q[s]} = tag_word[s * 2 * SAMPLE_WIDTH +: 2 * SAMPLE_WIDTH];
  end

  pnt_rotator_bank #(
    .WIDTH   (SAMPLE_WIDTH),
    .VECTORS (2)
  ) u_receive (
    .clk   (clk),
    .angle (angle_d),
    .in_i  (r_in_i),
    .in_q  (r_in_q),
    .out_i (r_out_i),
    .out_q (r_out_q)
  );

  // Antenna 1 and the transmit angles wait beside the rotators

  logic [4*SAMPLE_WIDTH-1:0] antenna_1;
  logic [2*ANGLE_WIDTH-1:0]  transmit_angles;
  logic [4:1]                e_flags;
  logic                      e_valid;

  pnt_delay #(
    .WIDTH (4 * SAMPLE_WIDTH + 2 * ANGLE_WIDTH),
    .DEPTH (ROTATOR_LATENCY)
  ) u_antenna_1_delay (
    .clk (clk),
    .rst (rst),
    .in  ({tag_word[2 * 2 * SAMPLE_WIDTH +: 4 * SAMPLE_WIDTH], angle_t0, angle_t1}),
    .out ({antenna_1, transmit_angles})
  );

  // The set load enables 547 registers, so it comes straight from its own
  // register, one copy for each quarter of W. It is set a stage ahead of the
  // other flags, so that the switch vector itself enters the equalizer with
  // the new set and is sliced with its mode.
  localparam int LOAD_COPIES = 4;
  localparam int LOAD_SPAN   = pnt_pkg::W_BITS / LOAD_COPIES;

  logic [4:1]             d_flags;
  logic                   d_valid, c_take;
  logic [LOAD_COPIES-1:0] set_load;

  pnt_delay #(
    .WIDTH (5),
    .DEPTH (ROTATOR_LATENCY - 1),
    .RESET (1'b1)
  ) u_receive_flags (
    .clk (clk),
    .rst (rst),
    .in  ({angle_valid, angle_valid ? tag_flags[4:1] : 4'b0000}),
    .out ({d_valid, d_flags})
  );

  pnt_delay #(
    .WIDTH (1),
    .DEPTH (ROTATOR_LATENCY - 2),
    .RESET (1'b1)
  ) u_take_delay (
    .clk (clk),
    .rst (rst),
    .in  (angle_valid && tag_flags[0]),
    .out (c_take)
  );

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      e_valid <= 1'b0;
      e_flags <= '0;
    end else begin
      e_valid <= d_valid;
      e_flags <= d_flags;
    end
  end

  for (genvar c = 0; c < LOAD_COPIES; c++) begin : g_set_load_copy
    (* keep *)
    always_ff @(posedge clk or posedge rst) begin
      if (rst) set_load[c] <= 1'b0;
      else     set_load[c] <= c_take;
    end
  end

  // Equalizer, with the set taken at the switch

  logic signed [ROTATED_WIDTH-1:0] z_i [STREAMS], z_q [STREAMS];
  logic signed [EQ_WIDTH-1:0]      u_i [STREAMS], u_q [STREAMS];
  logic signed [EQ_WIDTH-1:0]      unused_p0_i [STREAMS], unused_p0_q [STREAMS];
  logic [pnt_pkg::W_BITS-1:0]      coef;
  logic [MODE_WIDTH-1:0]           mode;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      z_i[s] = r_out_i[s];
      z_q[s] = r_out_q[s];
    end
    for (int s = 2; s < STREAMS; s++) begin
      z_i[s] = ROTATED_WIDTH'(signed'(antenna_1[(s - 2) * 2 * SAMPLE_WIDTH + SAMPLE_WIDTH +: SAMPLE_WIDTH]));
      z_q[s] = ROTATED_WIDTH'(signed'(antenna_1[(s - 2) * 2 * SAMPLE_WIDTH +: SAMPLE_WIDTH]));
    end
  end

  for (genvar c = 0; c < LOAD_COPIES; c++) begin : g_set_load
    always_ff @(posedge clk) begin
      if (set_load[c])
        coef[c*LOAD_SPAN +: LOAD_SPAN] <= param_coef[c*LOAD_SPAN +: LOAD_SPAN];
    end
  end

  always_ff @(posedge clk) begin
    if (set_load[0])
      mode <= param_mode;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) param_take <= 1'b0;
    else     param_take <= set_load[0];
  end

  pnt_equalizer #(
    .PARTIAL (1'b0)
  ) u_equalizer (
    .clk  (clk),
    .coef (coef),
    .z_i  (z_i),
    .z_q  (z_q),
    .u_i  (u_i),
    .u_q  (u_q),
    .p0_i (unused_p0_i),
    .p0_q (unused_p0_q)
  );

  logic [2*ANGLE_WIDTH-1:0] t_angles;
  logic [MODE_WIDTH-1:0]    t_mode;
  logic [3:0]               t_flags;
  logic                     t_valid;

  pnt_delay #(
    .WIDTH (2 * ANGLE_WIDTH + MODE_WIDTH),
    .DEPTH (EQUALIZER_LATENCY)
  ) u_equalizer_delay (
    .clk (clk),
    .rst (rst),
    .in  ({transmit_angles, mode}),
    .out ({t_angles, t_mode})
  );

  pnt_delay #(
    .WIDTH (5),
    .DEPTH (EQUALIZER_LATENCY),
    .RESET (1'b1)
  ) u_equalizer_flags (
    .clk (clk),
    .rst (rst),
    .in  ({e_valid, e_flags}),
    .out ({t_valid, t_flags})
  );

  // Transmit rotators, one bank per transmit antenna

  logic signed [Y_WIDTH-1:0] y_i [STREAMS], y_q [STREAMS];

  for (genvar b = 0; b < 2; b++) begin : g_transmit
    logic signed [EQ_WIDTH-1:0] bank_in_i  [2], bank_in_q  [2];
    logic signed [Y_WIDTH-1:0]  bank_out_i [2], bank_out_q [2];

    for (genvar v = 0; v < 2; v++) begin : g_stream
      assign bank_in_i[v]      = u_i[2 * b + v];
      assign bank_in_q[v]      = u_q[2 * b + v];
      assign y_i[2 * b + v]    = bank_out_i[v];
      assign y_q[2 * b + v]    = bank_out_q[v];
    end

    pnt_rotator_bank #(
      .WIDTH   (EQ_WIDTH),
      .VECTORS (2)
    ) u_bank (
      .clk   (clk),
      .angle (t_angles[(1 - b) * ANGLE_WIDTH +: ANGLE_WIDTH]),
      .in_i  (bank_in_i),
      .in_q  (bank_in_q),
      .out_i (bank_out_i),
      .out_q (bank_out_q)
    );
  end

  logic [MODE_WIDTH-1:0] s_mode;
  logic [3:0]            s_flags;
  logic                  s_valid;

  pnt_delay #(
    .WIDTH (MODE_WIDTH),
    .DEPTH (ROTATOR_LATENCY - 1)
  ) u_transmit_delay (
    .clk (clk),
    .rst (rst),
    .in  (t_mode),
    .out (s_mode)
  );

  pnt_delay #(
    .WIDTH (5),
    .DEPTH (ROTATOR_LATENCY + SLICER_LATENCY),
    .RESET (1'b1)
  ) u_transmit_flags (
    .clk (clk),
    .rst (rst),
    .in  ({t_valid, t_flags}),
    .out ({s_valid, s_flags})
  );

  // Slicers

  logic [5:0]                             index_i [STREAMS], index_q [STREAMS];
  logic signed [pnt_pkg::LEVEL_WIDTH-1:0] level_i [STREAMS], level_q [STREAMS];

  // Every slicer registers its own bounds from the mode, which it takes one
  // cycle ahead of its value.
  for (genvar s = 0; s < STREAMS; s++) begin : g_slice
    pnt_slicer u_slicer (
      .clk     (clk),
      .mode    (s_mode),
      .value_i (y_i[s]),
      .value_q (y_q[s]),
      .level_i (level_i[s]),
      .level_q (level_q[s]),
      .index_i (index_i[s]),
      .index_q (index_q[s])
    );
  end

  // Signal quality, with the offset and mode a cycle ahead of the slicer
  // outputs and the values delayed to meet them

  logic [OFFSET_WIDTH-1:0]   quality_offset;
  logic [MODE_WIDTH-1:0]     quality_mode;
  logic signed [Y_WIDTH-1:0] sliced_i [STREAMS], sliced_q [STREAMS];

  pnt_delay #(
    .WIDTH (OFFSET_WIDTH),
    .DEPTH (2 * ROTATOR_LATENCY + EQUALIZER_LATENCY + SLICER_LATENCY - 1)
  ) u_offset_delay (
    .clk (clk),
    .rst (rst),
    .in  (tag_offset),
    .out (quality_offset)
  );

  pnt_delay #(
    .WIDTH (MODE_WIDTH),
    .DEPTH (SLICER_LATENCY)
  ) u_quality_mode_delay (
    .clk (clk),
    .rst (rst),
    .in  (s_mode),
    .out (quality_mode)
  );

  for (genvar s = 0; s < STREAMS; s++) begin : g_sliced
    pnt_delay #(
      .WIDTH (2 * Y_WIDTH),
      .DEPTH (SLICER_LATENCY)
    ) u_value_delay (
      .clk (clk),
      .rst (rst),
      .in  ({y_i[s], y_q[s]}),
      .out ({sliced_i[s], sliced_q[s]})
    );
  end

  pnt_quality #(
    .FRAME    (FRAME_LENGTH),
    .SUBBLOCK (SUBBLOCK_LENGTH)
  ) u_quality (
    .clk             (clk),
    .rst             (rst),
    .offset          (quality_offset),
    .mode            (quality_mode),
    .in_valid        (s_valid),
    .y_i             (sliced_i),
    .y_q             (sliced_q),
    .level_i         (level_i),
    .level_q         (level_q),
    .frame_whole     (frame_whole),
    .frame_good      (frame_good),
    .frame_block     (frame_block),
    .quality_valid   (quality_valid),
    .quality_address (quality_address),
    .quality_data    (quality_data)
  );

  // Labels, zero unless valid, and the header word on every stream

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      out_valid       <= 1'b0;
      out_header      <= 1'b0;
      out_label_valid <= 1'b0;
      out_frame_start <= 1'b0;
    end else begin
      out_valid       <= s_valid && (s_flags[3] || s_flags[2]);
      out_header      <= s_valid && s_flags[3];
      out_label_valid <= s_valid && s_flags[1];
      out_frame_start <= s_valid && s_flags[0];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++)
      out_label[s] <= s_flags[1] ? {index_i[s], index_q[s]} : s_flags[3] ? header_word : '0;
  end

endmodule
