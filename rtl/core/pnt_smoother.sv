// Smoother. The estimator's sub-block records go into a ring, and the record
// whose sub-block ends D symbols into block B + 1 starts the backward pass of
// block B, provided the records from the last sub-block of block B - 1 on
// arrived without a gap. The pass runs the three angles interleaved through
// one three-stage recursion, one sub-block every three cycles, and writes
// each smoothed phase with its step to the next one into one bank of a double
// buffered table. The final path takes the bank when it starts reading the
// block and asks for the angles of every symbol with its frame offset.
module pnt_smoother
#(
  parameter int FRAME_LENGTH     = pnt_pkg::FRAME_LENGTH,
  parameter int SUBBLOCK_LENGTH  = pnt_pkg::SUBBLOCK_LENGTH,
  parameter int LOOKAHEAD        = pnt_pkg::LOOKAHEAD,
  parameter int GAIN_SHIFT_PHASE = pnt_pkg::SMOOTH_SHIFT_PHASE,
  parameter int GAIN_SHIFT_FREQ  = pnt_pkg::SMOOTH_SHIFT_FREQ,
  parameter int SUBBLOCK_WIDTH   = 16,
  parameter int TAG_WIDTH        = 1,
  localparam int OFFSET_WIDTH    = $clog2(FRAME_LENGTH)
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          run_start,
  input  logic                          symbol_valid,

  input  logic                          record_valid,
  input  logic [SUBBLOCK_WIDTH-1:0]     record_subblock,
  input  logic [31:0]                   record_estimate  [3],
  input  logic [31:0]                   record_phase     [3],
  input  logic [31:0]                   record_frequency [3],

  output logic                          block_ready,
  input  logic                          block_take,
  output logic                          pass_late,

  input  logic                          serve_valid,
  input  logic [OFFSET_WIDTH-1:0]       serve_offset,
  input  logic [TAG_WIDTH-1:0]          serve_tag,

  output logic                          angle_valid,
  output logic [pnt_pkg::ANGLE_WIDTH-1:0]        angle_d,
  output logic [pnt_pkg::ANGLE_WIDTH-1:0]        angle_t0,
  output logic [pnt_pkg::ANGLE_WIDTH-1:0]        angle_t1,
  output logic [TAG_WIDTH-1:0]          angle_tag
);

  localparam int LOG2L        = $clog2(SUBBLOCK_LENGTH);
  localparam int SUBBLOCKS    = FRAME_LENGTH / SUBBLOCK_LENGTH;
  localparam int PASS_LENGTH  = (FRAME_LENGTH + LOOKAHEAD) / SUBBLOCK_LENGTH;
  localparam int LAST_INDEX   = LOOKAHEAD / SUBBLOCK_LENGTH - 1;
  localparam int STEPS        = PASS_LENGTH + 1;
  localparam int STEP_WIDTH   = $clog2(STEPS + 1);
  localparam int TABLE_WIDTH  = $clog2(SUBBLOCKS + 1);
  localparam int PASS_CYCLES  = 3 * STEPS + 8;
  localparam int RING_WIDTH   = $clog2(STEPS + PASS_CYCLES / SUBBLOCK_LENGTH + 2);
  localparam int WINDOW_WIDTH = OFFSET_WIDTH + 1;
  localparam int LATENCY      = LOG2L + 3;

  localparam int PRODUCT_WIDTH = pnt_pkg::PHASE_WIDTH + LOG2L;
  localparam logic signed [33:0] FREQUENCY_HIGH = 34'sd134217727;
  localparam logic signed [33:0] FREQUENCY_LOW  = -34'sd134217728;

  if (SUBBLOCK_LENGTH != 2 ** LOG2L || LOOKAHEAD < SUBBLOCK_LENGTH || LOOKAHEAD % SUBBLOCK_LENGTH != 0)
  begin : g_check
    $error("pnt_smoother needs a power-of-two L and D a nonzero multiple of L");
  end

  typedef logic [pnt_pkg::PHASE_WIDTH-1:0]        phase_t;
  typedef logic signed [pnt_pkg::PHASE_WIDTH-1:0] signed_phase_t;

  // Record chain
  // The run start comes from acquisition, which may sit across the die, so
  // it is registered here and clears the chain a cycle late. A record in
  // that cycle sees the chain as empty, and a record with the run start
  // itself is cleared after it, so the chain counts exactly as with the
  // immediate clear.

  logic [SUBBLOCK_WIDTH-1:0] last_subblock;
  logic [STEP_WIDTH-1:0]     chain, chain_next;
  logic                      chain_contiguous, chain_top;
  (* keep *) logic           run_start_1;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      run_start_1 <= 1'b0;
    else
      run_start_1 <= run_start;

  assign chain_contiguous = !run_start_1 && chain != 0 && record_subblock == last_subblock + 1'b1;
  assign chain_top        = record_valid && 32'(record_subblock % SUBBLOCK_WIDTH'(SUBBLOCKS)) == LAST_INDEX;

  always_comb begin
    if (!chain_contiguous)
      chain_next = STEP_WIDTH'(1);
    else if (32'(chain) < STEPS)
      chain_next = chain + 1'b1;
    else
      chain_next = chain;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      chain <= '0;
    end else if (record_valid) begin
      chain <= chain_next;
    end else if (run_start_1) begin
      chain <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (record_valid) last_subblock <= record_subblock;
  end

  // Record ring writer, one angle per cycle

  phase_t                 hold_m  [3];
  phase_t                 hold_th [3];
  logic [1:0]             write_angle;
  logic                   writing;
  logic [RING_WIDTH-1:0]  ring_write;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      writing     <= 1'b0;
      write_angle <= '0;
      ring_write  <= '0;
    end else if (record_valid) begin
      writing     <= 1'b1;
      write_angle <= '0;
    end else if (writing) begin
      write_angle <= write_angle + 1'b1;
      if (write_angle == 2'd2) begin
        writing    <= 1'b0;
        ring_write <= ring_write + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (record_valid) begin
      for (int a = 0; a < 3; a++) begin
        hold_m[a]  <= record_estimate[a];
        hold_th[a] <= record_phase[a];
      end
    end
  end

  // Pass control
  // The pass starts a cycle after its record, once the registered run start
  // shows that no run began with the record, and so it ends a cycle later
  // too. ring_write still points at the record's entry then, because a
  // record restarts the ring writer.

  logic                   pass_ready, pass_pending, pass_start, issuing, bank;
  logic [STEP_WIDTH-1:0]  step;
  logic [1:0]             issue_angle;
  logic [RING_WIDTH-1:0]  ring_top;
  phase_t                 start_th [3];
  signed_phase_t          start_w  [3];

  assign pass_ready = chain_top && 32'(chain_next) == STEPS;
  assign pass_start = pass_pending && !run_start_1;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      pass_pending <= 1'b0;
    else
      pass_pending <= pass_ready;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      issuing     <= 1'b0;
      step        <= '0;
      issue_angle <= '0;
      bank        <= 1'b0;
      ring_top    <= '0;
    end else if (pass_start) begin
      issuing     <= 1'b1;
      step        <= '0;
      issue_angle <= '0;
      bank        <= !bank;
      ring_top    <= ring_write;
    end else if (issuing) begin
      issue_angle <= (issue_angle == 2'd2) ? 2'd0 : issue_angle + 1'b1;
      if (issue_angle == 2'd2) begin
        step <= step + 1'b1;
        if (32'(step) == STEPS - 1) issuing <= 1'b0;
      end
    end
  end

  // The start state is loaded in the cycle of the pass start, from the record
  // held from the cycle before, so its 192 enables come from one flip-flop
  // rather than from the chain compare. A run start with the record cancels
  // the pass but not the load, which is harmless because only the first step
  // of a pass reads the start state, and the pass before read it a whole
  // block of records earlier. The first read comes four cycles after the load.
  phase_t record_th_held [3], record_w_held [3];

  always_ff @(posedge clk) begin
    for (int a = 0; a < 3; a++) begin
      record_th_held[a] <= record_phase[a];
      record_w_held[a]  <= record_frequency[a];
    end
    if (pass_pending) begin
      for (int a = 0; a < 3; a++) begin
        start_th[a] <= record_th_held[a];
        start_w[a]  <= signed_phase_t'(record_w_held[a]);
      end
    end
  end

  // Record ring

  logic [RING_WIDTH+1:0]   ring_write_address, ring_read_address;
  logic [2*pnt_pkg::PHASE_WIDTH-1:0] ring_data;

  assign ring_write_address = {ring_write, write_angle};
  assign ring_read_address  = {ring_top - RING_WIDTH'(step), issue_angle};

  pnt_ram_sdp #(
    .WIDTH (2 * pnt_pkg::PHASE_WIDTH),
    .DEPTH (2 ** (RING_WIDTH + 2))
  ) u_ring (
    .clk           (clk),
    .write_enable  (writing),
    .write_address (ring_write_address),
    .write_data    ({hold_m[write_angle], hold_th[write_angle]}),
    .read_address  (ring_read_address),
    .read_data     (ring_data)
  );

  // Step metadata beside the ring read

  logic                  issued_valid, issued_first;
  logic [1:0]            issued_angle;
  logic [STEP_WIDTH-1:0] issued_step;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      issued_valid <= 1'b0;
    end else begin
      issued_valid <= issuing;
    end
  end

  always_ff @(posedge clk) begin
    issued_first <= step == 0;
    issued_angle <= issue_angle;
    issued_step  <= step;
  end

  // Backward recursion. The stages X, Y and Z form a loop of three registers,
  // so each angle meets its own state again exactly three cycles later.

  phase_t                x_pr, x_m, x_th, y_pr, y_th, z_tb, z_th;
  signed_phase_t         x_wb, y_wb, y_ep, z_wb;
  logic                  x_valid, x_first, y_valid, y_first, z_valid;
  logic [1:0]            x_angle, y_angle, z_angle;
  logic [STEP_WIDTH-1:0] x_step, y_step, z_step;

  // X: prediction
  always_ff @(posedge clk) begin
    x_pr    <= z_tb - phase_t'(z_wb <<< LOG2L);
    x_wb    <= z_wb;
    x_m     <= ring_data[pnt_pkg::PHASE_WIDTH +: pnt_pkg::PHASE_WIDTH];
    x_th    <= ring_data[0 +: pnt_pkg::PHASE_WIDTH];
    x_first <= issued_first;
    x_angle <= issued_angle;
    x_step  <= issued_step;
  end

  // Y: error
  always_ff @(posedge clk) begin
    y_ep    <= signed_phase_t'(x_m - x_pr);
    y_pr    <= x_pr;
    y_wb    <= x_wb;
    y_th    <= x_th;
    y_first <= x_first;
    y_angle <= x_angle;
    y_step  <= x_step;
  end

  // Z: update, or the start state on the first step
  logic signed [33:0] frequency;

  assign frequency = 34'(y_wb) - 34'(y_ep >>> GAIN_SHIFT_FREQ);

  always_ff @(posedge clk) begin
    if (y_first) begin
      z_tb <= start_th[y_angle];
      z_wb <= start_w[y_angle];
      z_th <= start_th[y_angle];
    end else begin
      z_tb <= y_pr + phase_t'(y_ep >>> GAIN_SHIFT_PHASE);
      z_wb <= (frequency > FREQUENCY_HIGH) ? signed_phase_t'(FREQUENCY_HIGH)
            : (frequency < FREQUENCY_LOW)  ? signed_phase_t'(FREQUENCY_LOW)
            : signed_phase_t'(frequency);
      z_th <= y_th;
    end
    z_angle <= y_angle;
    z_step  <= y_step;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      x_valid <= 1'b0;
      y_valid <= 1'b0;
      z_valid <= 1'b0;
    end else begin
      x_valid <= issued_valid;
      y_valid <= x_valid;
      z_valid <= y_valid;
    end
  end

`ifndef SYNTHESIS
  // the start state as read against its plain form, loaded with the plain
  // pass start below
  logic   pass_start_plain;
  phase_t start_th_plain [3], start_w_plain [3];

  always_ff @(posedge clk)
    if (pass_start_plain)
      for (int a = 0; a < 3; a++) begin
        start_th_plain[a] <= record_phase[a];
        start_w_plain[a]  <= record_frequency[a];
      end

  always_ff @(posedge clk)
    if (y_valid && y_first)
      assert (start_th[y_angle] == start_th_plain[y_angle] && start_w[y_angle] == start_w_plain[y_angle])
        else $error("pnt_smoother: start state of angle %0d differs from its plain form", y_angle);
`endif

  // Smoothed phase and the step to the next sub-block

  phase_t                s1_delta, s1_th, s2_phase;
  phase_t                s2_history [3];
  logic                  s1_valid, s2_valid;
  logic [1:0]            s1_angle, s2_angle;
  logic [STEP_WIDTH-1:0] s1_step, s2_step;

  always_ff @(posedge clk) begin
    s1_delta <= z_tb - z_th;
    s1_th    <= z_th;
    s1_angle <= z_angle;
    s1_step  <= z_step;
    s2_phase <= s1_th + phase_t'(signed_phase_t'(s1_delta) >>> 1);
    s2_angle <= s1_angle;
    s2_step  <= s1_step;
    s2_history[0] <= s2_phase;
    s2_history[1] <= s2_history[0];
    s2_history[2] <= s2_history[1];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_valid <= z_valid;
      s2_valid <= s1_valid;
    end
  end

  // Word (j - jlo) holds s_j and s_(j+1) - s_j. The first step (j = jhi) only
  // seeds the history, and words past N / L + 1 are never read.
  logic                   table_write;
  logic [TABLE_WIDTH:0]   table_write_address;
  logic [2*pnt_pkg::PHASE_WIDTH-1:0] table_write_data;
  logic [STEP_WIDTH-1:0]  table_word;

  assign table_word          = STEP_WIDTH'(PASS_LENGTH) - s2_step;
  assign table_write         = s2_valid && 32'(s2_step) >= PASS_LENGTH - SUBBLOCKS;
  assign table_write_address = {bank, table_word[TABLE_WIDTH-1:0]};
  assign table_write_data    = {s2_phase, s2_history[2] - s2_phase};

  // Result state. A finished pass may be taken once, within one frame of
  // symbols after its start record, and only by the block start it serves.

  logic                    complete, running, pass_end;
  logic [WINDOW_WIDTH-1:0] window;
  logic                    serve_bank;

  assign pass_end = s2_valid && s2_angle == 2'd2 && 32'(s2_step) == STEPS - 1;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      running    <= 1'b0;
      complete   <= 1'b0;
      window     <= '0;
      serve_bank <= 1'b0;
      pass_late  <= 1'b0;
    end else begin
      pass_late <= block_take && running;

      if (symbol_valid && 32'(window) < FRAME_LENGTH) window <= window + 1'b1;

      if (block_take && complete) serve_bank <= bank;

      if (chain_top) begin
        running  <= 1'b0;
        complete <= 1'b0;
        window   <= '0;
      end else if (pass_start) begin
        running  <= 1'b1;
      end else if (block_take) begin
        running  <= 1'b0;
        complete <= 1'b0;
      end else if (32'(window) >= FRAME_LENGTH) begin
        running  <= 1'b0;
        complete <= 1'b0;
      end else if (pass_end && running) begin
        running  <= 1'b0;
        complete <= 1'b1;
      end
    end
  end

  assign block_ready = complete;

`ifndef SYNTHESIS
  // the chain and the pass start against their plain form, in which the run
  // start acts in its own cycle
  logic [STEP_WIDTH-1:0] chain_plain, chain_next_plain;
  logic                  pass_start_plain_1;

  always_comb begin
    if (!(chain_plain != 0 && record_subblock == last_subblock + 1'b1))
      chain_next_plain = STEP_WIDTH'(1);
    else if (32'(chain_plain) < STEPS)
      chain_next_plain = chain_plain + 1'b1;
    else
      chain_next_plain = chain_plain;
  end

  assign pass_start_plain = chain_top && !run_start && 32'(chain_next_plain) == STEPS;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      chain_plain        <= '0;
      pass_start_plain_1 <= 1'b0;
    end else begin
      if (run_start)
        chain_plain <= '0;
      else if (record_valid)
        chain_plain <= chain_next_plain;
      pass_start_plain_1 <= pass_start_plain;
    end
  end

  always_ff @(posedge clk)
    if (!$isunknown({pass_start, pass_start_plain_1}))
      assert (pass_start == pass_start_plain_1)
        else $error("pnt_smoother: pass start %0b, plain form a cycle earlier %0b", pass_start, pass_start_plain_1);

  // The pass runs a cycle behind its plain form, and a take can only tell
  // in the cycle of the pass start or of the last step.
  always_ff @(posedge clk)
    if (block_take)
      assert (!pass_start && !(pass_end && running))
        else $error("pnt_smoother: take at the start or the last step of a pass");
`endif

  // Serving. The table word of offset o is (o + L/2) >> log2 L, which is the
  // sub-block k below o plus one, and the low bits are the distance i from
  // the centre of k.

  logic [OFFSET_WIDTH:0]  position;
  logic [TABLE_WIDTH:0]   table_read_address;
  logic                   read_bank;

  assign position           = {1'b0, serve_offset} + (OFFSET_WIDTH + 1)'(SUBBLOCK_LENGTH / 2);
  assign read_bank          = (block_take && complete) ? bank : serve_bank;
  assign table_read_address = {read_bank, TABLE_WIDTH'(position >> LOG2L)};

  logic [LOG2L-1:0] fraction_0;

  always_ff @(posedge clk) begin
    fraction_0 <= position[LOG2L-1:0];
  end

  phase_t angle_phase [3];

  for (genvar a = 0; a < 3; a++) begin : g_angle
    logic [2*pnt_pkg::PHASE_WIDTH-1:0] table_read_data;

    pnt_ram_sdp #(
      .WIDTH (2 * pnt_pkg::PHASE_WIDTH),
      .DEPTH (2 ** (TABLE_WIDTH + 1))
    ) u_table (
      .clk           (clk),
      .write_enable  (table_write && 32'(s2_angle) == a),
      .write_address (table_write_address),
      .write_data    (table_write_data),
      .read_address  (table_read_address),
      .read_data     (table_read_data)
    );

    // (s_(k+1) - s_k) i, one bit of i per stage
    logic signed [PRODUCT_WIDTH-1:0] product  [LOG2L];
    signed_phase_t                   step_d   [LOG2L];
    phase_t                          base     [LOG2L];
    logic [LOG2L-1:0]                fraction [LOG2L];

    for (genvar m = 0; m < LOG2L; m++) begin : g_bit
      logic signed [PRODUCT_WIDTH-1:0] previous, addend;
      signed_phase_t                   step_in;
      phase_t                          base_in;
      logic [LOG2L-1:0]                fraction_in;

      if (m == 0) begin : g_first
        assign previous    = '0;
        assign step_in     = signed_phase_t'(table_read_data[0 +: pnt_pkg::PHASE_WIDTH]);
        assign base_in     = table_read_data[pnt_pkg::PHASE_WIDTH +: pnt_pkg::PHASE_WIDTH];
        assign fraction_in = fraction_0;
      end else begin : g_next
        assign previous    = product[m-1];
        assign step_in     = step_d[m-1];
        assign base_in     = base[m-1];
        assign fraction_in = fraction[m-1];
      end

      assign addend = fraction_in[m] ? PRODUCT_WIDTH'(step_in) <<< m : '0;

      always_ff @(posedge clk) begin
        product[m]  <= previous + addend;
        step_d[m]   <= step_in;
        base[m]     <= base_in;
        fraction[m] <= fraction_in;
      end
    end

    always_ff @(posedge clk) begin
      angle_phase[a] <= base[LOG2L-1] + phase_t'(product[LOG2L-1] >>> LOG2L);
    end
  end

  always_ff @(posedge clk) begin
    angle_d  <= pnt_pkg::derot(angle_phase[0]);
    angle_t0 <= pnt_pkg::derot(angle_phase[1]);
    angle_t1 <= pnt_pkg::derot(angle_phase[2]);
  end

  pnt_delay #(
    .WIDTH (1),
    .DEPTH (LATENCY),
    .RESET (1'b1)
  ) u_valid_delay (
    .clk (clk),
    .rst (rst),
    .in  (serve_valid),
    .out (angle_valid)
  );

  pnt_delay #(
    .WIDTH (TAG_WIDTH),
    .DEPTH (LATENCY)
  ) u_tag_delay (
    .clk (clk),
    .rst (rst),
    .in  (serve_tag),
    .out (angle_tag)
  );

endmodule
