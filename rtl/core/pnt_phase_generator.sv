// Phase generator at the entry of the tentative path.
//
// Every valid symbol is rotated with the running phase of each angle, which
// advances by the frequency once per symbol. A predictor state waits in a
// small queue until its effect sub-block starts and then replaces phase and
// frequency, and an acquisition load does the same at its starting sub-block.
// The sub-block index counts from the first frame start after reset. The
// phases used at the centre of recent sub-blocks are kept for the predictor.
module pnt_phase_generator #(
  parameter int N       = pnt_pkg::FRAME_LENGTH,
  parameter int L       = pnt_pkg::SUBBLOCK_LENGTH,
  parameter int U       = pnt_pkg::UPDATE_DELAY,
  parameter int K_WIDTH = 16,
  localparam int CENTRE_BITS = $clog2(U / L + 1)
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       run,

  // acquisition
  input  logic                       load,
  input  logic [K_WIDTH-1:0]         load_subblock,
  input  logic [31:0]                load_phase [3],
  input  logic [31:0]                load_frequency [3],

  // symbols
  input  logic                       in_valid,
  input  logic [$clog2(N)-1:0]       in_offset,
  output logic                       out_valid,
  output logic [15:0]                out_angle [3],
  output logic                       out_first,
  output logic                       out_last,
  output logic                       out_loop,
  output logic [1:0]                 out_generation,
  output logic [K_WIDTH-1:0]         out_subblock,

  // predictor states
  input  logic                       update_valid,
  input  logic [K_WIDTH-1:0]         update_subblock,
  input  logic [31:0]                update_phase [3],
  input  logic [31:0]                update_frequency [3],

  // centre phases
  input  logic [CENTRE_BITS-1:0]     centre_address,
  output logic [31:0]                centre_phase [3],

  output logic                       active,
  output logic [1:0]                 generation
);

  localparam int L_BITS      = $clog2(L);
  localparam int DEPTH       = U / L + 1;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam logic [K_WIDTH-1:0] FRAME_SUBBLOCKS = K_WIDTH'(N / L);

  if (L != 2 ** L_BITS || L < 2 || N % L != 0 || U % L != 0 || U < L) begin : gen_bad_sizes
    $error("pnt_phase_generator: L must be a power of two from 2 up to U, dividing N and U");
  end

  // symbol index
  logic [K_WIDTH-1:0] frame_base;
  logic [K_WIDTH-1:0] frame_following;
  logic [K_WIDTH-1:0] base_next;
  logic [K_WIDTH-1:0] offset_subblock;
  logic               advance;
  logic               valid_1;
  logic [K_WIDTH-1:0] subblock_1;
  logic [L_BITS-1:0]  position_1;

  // offset decode
  // Zero tests of four bits each are kept as nets, so the frame start is two
  // gates deep.
  localparam int NIBBLES = ($clog2(N) + 3) / 4;

  logic [4*NIBBLES-1:0]         offset_padded;
  (* keep *) logic [NIBBLES-1:0] nibble_zero;
  (* keep *) logic              frame_start, subblock_start;

  assign offset_padded = (4 * NIBBLES)'(in_offset);

  always_comb
    for (int g = 0; g < NIBBLES; g++)
      nibble_zero[g] = offset_padded[4*g +: 4] == '0;

  assign frame_start     = &nibble_zero;
  assign subblock_start  = in_valid && in_offset[L_BITS-1:0] == '0;
  assign advance         = in_valid && frame_start;
  assign offset_subblock = K_WIDTH'(in_offset >> L_BITS);
  assign base_next       = frame_start ? frame_following : frame_base;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      frame_base      <= -FRAME_SUBBLOCKS;
      frame_following <= '0;
      valid_1         <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      if (advance) begin
        frame_base      <= frame_following;
        frame_following <= frame_following + FRAME_SUBBLOCKS;
      end
    end
  end

  always_ff @(posedge clk) begin
    subblock_1 <= base_next + offset_subblock;
    position_1 <= in_offset[L_BITS-1:0];
  end

  // acquisition state
  logic               armed;
  logic [K_WIDTH-1:0] start_subblock;
  logic [31:0]        start_phase [3];
  logic [31:0]        start_frequency [3];
  logic [1:0]         applied_generation;

  always_ff @(posedge clk)
    if (load)
      for (int j = 0; j < 3; j++) begin
        start_phase[j]     <= load_phase[j] + (load_frequency[j] << (L_BITS - 1));
        start_frequency[j] <= load_frequency[j];
        start_subblock     <= load_subblock;
      end

  // incoming state, written into the queue one cycle later
  logic               push;
  logic               pending;
  logic [K_WIDTH-1:0] pending_subblock;
  logic [31:0]        pending_phase [3];
  logic [31:0]        pending_frequency [3];

  assign push = update_valid && run && !load;

  always_ff @(posedge clk) begin
    pending_subblock <= update_subblock;
    for (int j = 0; j < 3; j++) begin
      pending_phase[j]     <= update_phase[j];
      pending_frequency[j] <= update_frequency[j];
    end
  end

  // queue of pending states, head at entry 0
  // A pop is decided a cycle ahead, so the shift, the write position and every
  // entry's enable and select are flip-flops.
  logic [K_WIDTH-1:0]     queue_subblock [DEPTH];
  logic [31:0]            queue_phase [DEPTH][3];
  logic [31:0]            queue_frequency [DEPTH][3];
  logic [COUNT_WIDTH-1:0] count, count_next;
  logic                   shift_next;
  logic [DEPTH:0]         write_next;
  logic                   shift;
  logic [DEPTH-1:0]       entry_enable;
  logic [DEPTH-1:0]       entry_move;
  logic                   pop;

  assign shift_next = pop;
  assign count_next = !run || load ? '0 : count + COUNT_WIDTH'(pending) - COUNT_WIDTH'(shift);

  always_comb
    for (int i = 0; i <= DEPTH; i++)
      write_next[i] = push && count_next == COUNT_WIDTH'(i);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      count        <= '0;
      pending      <= 1'b0;
      shift        <= 1'b0;
      entry_enable <= '0;
      entry_move   <= '0;
    end else begin
      count   <= count_next;
      pending <= push;
      shift   <= shift_next;
      for (int i = 0; i < DEPTH; i++) begin
        entry_enable[i] <= shift_next || write_next[i];
        entry_move[i]   <= i < DEPTH - 1 && shift_next && !write_next[i+1];
      end
    end
  end

  // entry i takes entry i + 1 on a shift, and the pending state at the
  // write position, counted before the shift
  // The selected inputs are kept as nets, so synthesis cannot fold the enable
  // into the select and drive every bit from one gate.
  (* keep *) logic [K_WIDTH-1:0] entry_subblock [DEPTH];
  (* keep *) logic [31:0]        entry_phase [DEPTH][3];
  (* keep *) logic [31:0]        entry_frequency [DEPTH][3];
  logic [K_WIDTH-1:0]            subblock_next [2];

  always_comb
    for (int i = 0; i < DEPTH; i++) begin
      entry_subblock[i] = entry_move[i] ? queue_subblock[(i+1)%DEPTH] : pending_subblock;
      for (int j = 0; j < 3; j++) begin
        entry_phase[i][j]     = entry_move[i] ? queue_phase[(i+1)%DEPTH][j] : pending_phase[j];
        entry_frequency[i][j] = entry_move[i] ? queue_frequency[(i+1)%DEPTH][j] : pending_frequency[j];
      end
    end

  always_ff @(posedge clk)
    for (int i = 0; i < DEPTH; i++)
      if (entry_enable[i]) begin
        queue_subblock[i] <= entry_subblock[i];
        for (int j = 0; j < 3; j++) begin
          queue_phase[i][j]     <= entry_phase[i][j];
          queue_frequency[i][j] <= entry_frequency[i][j];
        end
      end

  always_comb
    for (int k = 0; k < 2; k++)
      subblock_next[k] = entry_enable[k] ? entry_subblock[k] : queue_subblock[k];

  // distances from the frame base
  // The first two entries and the start sub-block are held relative to the
  // frame base, so the decision for a symbol only adds its small offset.
  logic [K_WIDTH-1:0] head_distance [2];
  logic [K_WIDTH-1:0] start_distance;
  logic [K_WIDTH-1:0] start_next;

  assign start_next = load ? load_subblock : start_subblock;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++)
      head_distance[k] <= advance ? subblock_next[k] - frame_following
                                  : subblock_next[k] - frame_base;
    start_distance <= advance ? start_next - frame_following : start_next - frame_base;
  end

  // decision for the entering symbol
  // A symbol that starts a sub-block is decided here, a cycle before it
  // reaches the running phase, so the state is corrected for the shift and
  // the loop start of the symbol ahead. A state still waiting to be written
  // is never due yet, because states must arrive two cycles before the first
  // symbol of their sub-block. The terms that do not depend on the offset are
  // kept as nets, so the offset passes through as few gates as possible.
  localparam int OFFSET_SUBBLOCK_BITS = $clog2(N) - L_BITS;

  logic [K_WIDTH-1:0] offset_reach [2];
  logic [K_WIDTH-1:0] frame_reach [2];
  logic [K_WIDTH-1:0] load_distance;
  logic               reached, matched, due, begin_loop;
  logic               beginning, popping, reloading;
  logic               active_next;
  (* keep *) logic    due_ready, begin_ready, frame_reached, offset_reached;
  (* keep *) logic    start_in_frame, start_at_frame, offset_matched, load_matched;

  always_comb
    for (int k = 0; k < 2; k++) begin
      offset_reach[k] = offset_subblock - head_distance[k];
      frame_reach[k]  = FRAME_SUBBLOCKS - head_distance[k];
    end

  assign due_ready      = run && !load && (active || beginning) && count > COUNT_WIDTH'(shift);
  assign begin_ready    = run && !load && armed && !beginning;
  assign frame_reached  = !frame_reach[shift][K_WIDTH-1];
  assign offset_reached = !offset_reach[shift][K_WIDTH-1];
  assign start_in_frame = start_distance[K_WIDTH-1:OFFSET_SUBBLOCK_BITS] == '0;
  assign start_at_frame = start_distance == FRAME_SUBBLOCKS;
  assign offset_matched = start_in_frame
                          && start_distance[OFFSET_SUBBLOCK_BITS-1:0] == in_offset[$clog2(N)-1:L_BITS];

  // a load may come with the first symbol of its own start sub-block
  assign load_distance = load_subblock - frame_base;
  assign load_matched  = frame_start ? load_subblock == frame_following
                                     : load_distance == offset_subblock;

  assign reached    = frame_start ? frame_reached : offset_reached;
  assign matched    = frame_start ? start_at_frame : offset_matched;
  assign due        = subblock_start && due_ready && reached;
  assign begin_loop = subblock_start && (load ? run && load_matched : begin_ready && matched);
  assign pop        = due && !begin_loop;

  // running phase
  // Phase and frequency keep no reset. They matter only while active, which
  // starts with a load of both, so the angles are forced to zero instead.
  logic        loop_start;
  logic [31:0] phase [3];
  logic [31:0] frequency [3];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      beginning <= 1'b0;
      popping   <= 1'b0;
      reloading <= 1'b0;
    end else begin
      beginning <= begin_loop;
      popping   <= pop;
      reloading <= begin_loop || due;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_1)
      for (int j = 0; j < 3; j++)
        phase[j] <= beginning ? start_phase[j]
                  : popping ? queue_phase[0][j] : phase[j] + frequency[j];
    if (reloading)
      for (int j = 0; j < 3; j++)
        frequency[j] <= beginning ? start_frequency[j] : queue_frequency[0][j];
  end

  assign loop_start  = beginning && run && !load;
  assign active_next = loop_start || active;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      active             <= 1'b0;
      armed              <= 1'b0;
      generation         <= '0;
      applied_generation <= '0;
    end else if (!run) begin
      active <= 1'b0;
      armed  <= 1'b0;
    end else begin
      if (load) begin
        armed      <= 1'b1;
        generation <= generation + 2'd1;
      end
      if (loop_start) begin
        armed              <= 1'b0;
        active             <= 1'b1;
        applied_generation <= generation;
      end
    end
  end

  // tag
  logic               valid_2;
  logic               first_2, last_2, loop_2;
  logic [1:0]         generation_2;
  logic [K_WIDTH-1:0] subblock_2;
  logic               centre_2;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      valid_2 <= 1'b0;
    else
      valid_2 <= valid_1;
  end

  always_ff @(posedge clk) begin
    first_2      <= position_1 == '0;
    last_2       <= position_1 == L_BITS'(L - 1);
    centre_2     <= position_1 == L_BITS'(L / 2);
    loop_2       <= run && active_next && (loop_start || applied_generation == generation);
    generation_2 <= loop_start ? generation : applied_generation;
    subblock_2   <= subblock_1;
  end

  // centre phases
  logic [31:0] centre [2 ** CENTRE_BITS][3];

  always_ff @(posedge clk)
    if (valid_2 && centre_2 && loop_2)
      for (int j = 0; j < 3; j++)
        centre[subblock_2[CENTRE_BITS-1:0]][j] <= phase[j];

  for (genvar j = 0; j < 3; j++) begin : g_centre_phase
    assign centre_phase[j] = centre[centre_address][j];
  end

  // angles
  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      out_valid <= 1'b0;
    else
      out_valid <= valid_2;
  end

  // derot with the rounding folded into one carry chain
  always_ff @(posedge clk) begin
    for (int j = 0; j < 3; j++)
      out_angle[j] <= active ? ~phase[j][31:16] + 16'(!phase[j][15]) : '0;
    out_first      <= first_2;
    out_last       <= last_2;
    out_loop       <= loop_2;
    out_generation <= generation_2;
    out_subblock   <= subblock_2;
  end

`ifndef SYNTHESIS
  // a state must be queued two cycles before the first symbol of its effect
  // sub-block enters
  logic [K_WIDTH-1:0] entered_subblock;
  logic [K_WIDTH-1:0] seen_subblock;
  logic               seen;
  logic [K_WIDTH-1:0] late_distance;

  assign entered_subblock = base_next + offset_subblock;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      seen <= 1'b0;
    else if (in_valid)
      seen <= 1'b1;
  end

  always_ff @(posedge clk)
    if (in_valid)
      seen_subblock <= entered_subblock;

  assign late_distance = (in_valid ? entered_subblock : seen_subblock) - pending_subblock;

  // a write past the last entry must meet a shift
  logic written_last;

  always_ff @(posedge clk)
    written_last <= write_next[DEPTH];

  always_ff @(posedge clk) begin
    if (pending && (seen || in_valid))
      assert (late_distance[K_WIDTH-1])
        else $error("pnt_phase_generator: state for sub-block %0d queued after it began", pending_subblock);
    if (written_last)
      assert (shift) else $error("pnt_phase_generator: state queue full");
  end

  // The phase is loaded before the load of the same cycle is seen, so a load
  // must not fall on the cycle in which an armed loop starts.
  always_ff @(posedge clk)
    if (load && run)
      assert (!beginning) else $error("pnt_phase_generator: load in the cycle a loop starts");
`endif

endmodule
