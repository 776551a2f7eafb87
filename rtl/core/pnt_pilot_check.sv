// Pilot agreement of each frame, from the tentative path's outputs. Each
// pilot after the preamble is correlated with its known signs per transmit
// antenna, in the part g that turns with d + t_b and the part y - g that
// turns with t_b, one stream per cycle. When the pilot at N - 2L closes the
// frame, a part outside 45 degrees or below a quarter of its magnitude sum
// makes the frame a fault for acquisition, and a window of the frame, or the
// last window of the frame before, whose sum y lies outside the mode's limit
// ends the block buffer's run at the next frame start.
module pnt_pilot_check
  import pnt_pkg::*;
#(
  parameter int N       = FRAME_LENGTH,
  parameter int L       = SUBBLOCK_LENGTH,
  parameter int K_WIDTH = 16
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          run,

  // tentative path outputs with their tag fields
  input  logic                          in_valid,
  input  logic                          in_first,
  input  logic                          in_loop,
  input  logic [1:0]                    in_generation,
  input  logic [K_WIDTH-1:0]            in_subblock,
  input  logic [MODE_WIDTH-1:0]         mode,
  input  logic signed [LEVEL_WIDTH-1:0] level_i [STREAMS],
  input  logic signed [LEVEL_WIDTH-1:0] level_q [STREAMS],
  input  logic signed [Y_WIDTH-1:0]     y_i [STREAMS],
  input  logic signed [Y_WIDTH-1:0]     y_q [STREAMS],
  input  logic signed [Y_WIDTH-1:0]     g_i [STREAMS],
  input  logic signed [Y_WIDTH-1:0]     g_q [STREAMS],

  // the vector at frame offset 0 enters the datapath
  input  logic                          frame_start,

  output logic                          result_valid,
  output logic                          result_fault,
  output logic                          run_break
);

  localparam int FRAME_SUBBLOCKS = N / L;
  localparam int FRAME_BITS      = $clog2(FRAME_SUBBLOCKS);
  localparam int FIRST_PILOT     = PREAMBLE_LENGTH / L;
  localparam int CLOSING_PILOT   = FRAME_SUBBLOCKS - 2;
  localparam int GROWTH          = $clog2(2 * FRAME_SUBBLOCKS);
  localparam int TERM_WIDTH      = Y_WIDTH + 2;
  localparam int FAR_WIDTH       = Y_WIDTH + 3;
  localparam int NEAR_SUM_WIDTH  = TERM_WIDTH + GROWTH;
  localparam int FAR_SUM_WIDTH   = FAR_WIDTH + GROWTH;
  localparam int MAG_SUM_WIDTH   = FAR_WIDTH + 1 + GROWTH;
  localparam int WINDOW          = (CLOSING_PILOT - FIRST_PILOT + 1) / 4;

  if (N % L != 0 || FRAME_SUBBLOCKS != 2 ** FRAME_BITS || PREAMBLE_LENGTH % L != 0 || WINDOW < 1
      || 4 * WINDOW != CLOSING_PILOT - FIRST_PILOT + 1) begin : g_check
    $error("pnt_pilot_check needs N / L a power of two and four equal windows of pilots");
  end

  // Input registers. The tentative path sits on a multiplier row, so its
  // outputs get a register here before they fan out.

  logic                          a_valid, a_first, a_loop;
  logic [1:0]                    a_generation;
  logic [FRAME_BITS-1:0]         position;
  logic [STREAMS-1:0]            a_i_negative, a_q_negative;
  logic signed [Y_WIDTH-1:0]     a_y_i [STREAMS], a_y_q [STREAMS], a_g_i [STREAMS], a_g_q [STREAMS];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) a_valid <= 1'b0;
    else     a_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    a_first      <= in_first;
    a_loop       <= in_loop;
    a_generation <= in_generation;
    position     <= in_subblock[FRAME_BITS-1:0];
    for (int s = 0; s < STREAMS; s++) begin
      a_i_negative[s] <= level_i[s][LEVEL_WIDTH-1];
      a_q_negative[s] <= level_q[s][LEVEL_WIDTH-1];
      a_y_i[s]        <= y_i[s];
      a_y_q[s]        <= y_q[s];
      a_g_i[s]        <= g_i[s];
      a_g_q[s]        <= g_q[s];
    end
  end

  // Classify the symbol

  logic                  was_loop;
  logic [1:0]            generation;
  logic                  starting, beginning, pilot, closing, window_end;
  logic                  restart, frame_begin;

  assign starting    = a_valid && run && a_loop && (!was_loop || a_generation != generation);
  assign beginning   = a_valid && run && a_loop && a_first && position == '0;
  assign pilot       = a_valid && run && a_loop && a_first && 32'(position) >= FIRST_PILOT
                       && 32'(position) <= CLOSING_PILOT;
  assign closing     = pilot && 32'(position) == CLOSING_PILOT;
  assign window_end  = pilot && (32'(position) == FIRST_PILOT + WINDOW - 1
                                 || 32'(position) == FIRST_PILOT + 2 * WINDOW - 1
                                 || 32'(position) == FIRST_PILOT + 3 * WINDOW - 1 || closing);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      was_loop   <= 1'b0;
      generation <= '0;
    end else if (!run) begin
      was_loop <= 1'b0;
    end else if (a_valid) begin
      was_loop <= a_loop;
      if (starting) generation <= a_generation;
    end
  end

  // The clears reach every sum from a register, a cycle before the first
  // stream of the same pilot is added.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      restart     <= 1'b0;
      frame_begin <= 1'b0;
    end else begin
      restart     <= starting;
      frame_begin <= beginning;
    end
  end

  // Capture a pilot, then one stream per cycle

  logic signed [Y_WIDTH-1:0] held_y_i [STREAMS], held_y_q [STREAMS];
  logic signed [Y_WIDTH-1:0] held_g_i [STREAMS], held_g_q [STREAMS];
  logic [STREAMS-1:0]        held_i_negative, held_q_negative;
  logic [2:0]                stream;
  logic                      held_closing, held_window_end;

  always_ff @(posedge clk) begin
    if (pilot) begin
      for (int s = 0; s < STREAMS; s++) begin
        held_y_i[s] <= a_y_i[s];
        held_y_q[s] <= a_y_q[s];
        held_g_i[s] <= a_g_i[s];
        held_g_q[s] <= a_g_q[s];
      end
      held_i_negative <= a_i_negative;
      held_q_negative <= a_q_negative;
      held_closing    <= closing;
      held_window_end <= window_end;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                   stream <= 3'd4;
    else if (!run)             stream <= 3'd4;
    else if (pilot)            stream <= 3'd0;
    else if (stream != 3'd4)   stream <= stream + 3'd1;
  end

  // The picked stream is registered before the correlation, because the
  // held registers sit beside the tentative path and the pick would otherwise
  // share a cycle with two adders (the worst dp_clk path of release 2.0).

  logic                      pick_valid, pick_last, pick_window_end, pick_antenna;
  logic signed [Y_WIDTH-1:0] pick_y_i, pick_y_q, pick_g_i, pick_g_q;
  logic                      pick_i_negative, pick_q_negative;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) pick_valid <= 1'b0;
    else     pick_valid <= run && stream != 3'd4;
  end

  always_ff @(posedge clk) begin
    pick_y_i        <= held_y_i[stream[1:0]];
    pick_y_q        <= held_y_q[stream[1:0]];
    pick_g_i        <= held_g_i[stream[1:0]];
    pick_g_q        <= held_g_q[stream[1:0]];
    pick_i_negative <= held_i_negative[stream[1:0]];
    pick_q_negative <= held_q_negative[stream[1:0]];
    pick_last       <= held_closing && stream == 3'd3;
    pick_window_end <= held_window_end && stream == 3'd3;
    pick_antenna    <= stream[1];
  end

  function automatic logic signed [TERM_WIDTH-1:0] signed_term(input logic signed [TERM_WIDTH-1:0] value,
                                                               input logic negative);
    return negative ? -value : value;
  endfunction

  // Correlate. x conj(k) for k = (+-1, +-1) is (+-(xi + xq), +-(xi - xq)) or
  // the same with sum and difference swapped, so one sum and one difference
  // serve both parts of the stream.

  logic                         term_valid, term_last, term_window_end, term_antenna;
  logic signed [TERM_WIDTH-1:0] total_i, total_q, near_i, near_q;
  logic signed [TERM_WIDTH-1:0] y_sum, y_difference, g_sum, g_difference;
  logic                         same_signs;

  assign y_sum        = TERM_WIDTH'(pick_y_i) + TERM_WIDTH'(pick_y_q);
  assign y_difference = TERM_WIDTH'(pick_y_i) - TERM_WIDTH'(pick_y_q);
  assign g_sum        = TERM_WIDTH'(pick_g_i) + TERM_WIDTH'(pick_g_q);
  assign g_difference = TERM_WIDTH'(pick_g_i) - TERM_WIDTH'(pick_g_q);
  assign same_signs   = pick_i_negative == pick_q_negative;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) term_valid <= 1'b0;
    else     term_valid <= run && pick_valid;
  end

  // The real part takes the sum when both signs are equal and is negated with
  // the I sign, the imaginary part takes the other one and is negated unless
  // the Q sign is negative.
  always_ff @(posedge clk) begin
    total_i         <= signed_term(same_signs ? y_sum : y_difference, pick_i_negative);
    total_q         <= signed_term(same_signs ? y_difference : y_sum, !pick_q_negative);
    near_i          <= signed_term(same_signs ? g_sum : g_difference, pick_i_negative);
    near_q          <= signed_term(same_signs ? g_difference : g_sum, !pick_q_negative);
    term_last       <= pick_last;
    term_window_end <= pick_window_end;
    term_antenna    <= pick_antenna;
  end

  // Split the parts

  logic                         part_valid, part_last, part_window_end, part_antenna;
  logic signed [FAR_WIDTH-1:0]  far_i, far_q;
  logic signed [TERM_WIDTH-1:0] part_near_i, part_near_q, part_total_i, part_total_q;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) part_valid <= 1'b0;
    else     part_valid <= run && term_valid;
  end

  always_ff @(posedge clk) begin
    far_i        <= FAR_WIDTH'(total_i) - FAR_WIDTH'(near_i);
    far_q        <= FAR_WIDTH'(total_q) - FAR_WIDTH'(near_q);
    part_near_i  <= near_i;
    part_near_q  <= near_q;
    part_total_i <= total_i;
    part_total_q <= total_q;
    part_last    <= term_last;
    part_window_end <= term_window_end;
    part_antenna <= term_antenna;
  end

  // Magnitudes

  logic                         mag_valid, mag_last, mag_window_end, mag_antenna;
  logic signed [FAR_WIDTH-1:0]  mag_far_i, mag_far_q;
  logic signed [TERM_WIDTH-1:0] mag_near_i, mag_near_q, mag_total_i, mag_total_q;
  logic [FAR_WIDTH:0]           far_magnitude;
  logic [TERM_WIDTH:0]          near_magnitude;

  function automatic logic [FAR_WIDTH-1:0] absolute(input logic signed [FAR_WIDTH-1:0] value);
    return value < 0 ? -value : value;
  endfunction

  always_ff @(posedge clk or posedge rst) begin
    if (rst) mag_valid <= 1'b0;
    else     mag_valid <= run && part_valid;
  end

  always_ff @(posedge clk) begin
    far_magnitude  <= (FAR_WIDTH + 1)'(absolute(far_i)) + (FAR_WIDTH + 1)'(absolute(far_q));
    near_magnitude <= (TERM_WIDTH + 1)'(absolute(FAR_WIDTH'(part_near_i)))
                    + (TERM_WIDTH + 1)'(absolute(FAR_WIDTH'(part_near_q)));
    mag_far_i      <= far_i;
    mag_far_q      <= far_q;
    mag_near_i     <= part_near_i;
    mag_near_q     <= part_near_q;
    mag_total_i    <= part_total_i;
    mag_total_q    <= part_total_q;
    mag_last       <= part_last;
    mag_window_end <= part_window_end;
    mag_antenna    <= part_antenna;
  end

  // Frame sums per antenna, cleared at each frame start and loop start

  logic signed [FAR_SUM_WIDTH-1:0]  sum_far_i [2], sum_far_q [2];
  logic signed [NEAR_SUM_WIDTH-1:0] sum_near_i [2], sum_near_q [2];
  logic [MAG_SUM_WIDTH-1:0]         sum_far_magnitude [2], sum_near_magnitude [2];
  logic                             sums_closed;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (restart || frame_begin) begin
        sum_far_i[b]          <= '0;
        sum_far_q[b]          <= '0;
        sum_near_i[b]         <= '0;
        sum_near_q[b]         <= '0;
        sum_far_magnitude[b]  <= '0;
        sum_near_magnitude[b] <= '0;
      end else if (mag_valid && mag_antenna == 1'(b)) begin
        sum_far_i[b]          <= sum_far_i[b] + FAR_SUM_WIDTH'(mag_far_i);
        sum_far_q[b]          <= sum_far_q[b] + FAR_SUM_WIDTH'(mag_far_q);
        sum_near_i[b]         <= sum_near_i[b] + NEAR_SUM_WIDTH'(mag_near_i);
        sum_near_q[b]         <= sum_near_q[b] + NEAR_SUM_WIDTH'(mag_near_q);
        sum_far_magnitude[b]  <= sum_far_magnitude[b] + MAG_SUM_WIDTH'(far_magnitude);
        sum_near_magnitude[b] <= sum_near_magnitude[b] + MAG_SUM_WIDTH'(near_magnitude);
      end
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) sums_closed <= 1'b0;
    else     sums_closed <= run && mag_valid && mag_last;
  end

  // Window sums of y per antenna, read and cleared by the same edge

  logic signed [FAR_SUM_WIDTH-1:0] window_i [2], window_q [2];
  logic                            window_closed;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (restart || frame_begin || window_closed) begin
        window_i[b] <= '0;
        window_q[b] <= '0;
      end else if (mag_valid && mag_antenna == 1'(b)) begin
        window_i[b] <= window_i[b] + FAR_SUM_WIDTH'(mag_total_i);
        window_q[b] <= window_q[b] + FAR_SUM_WIDTH'(mag_total_q);
      end
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) window_closed <= 1'b0;
    else     window_closed <= run && mag_valid && mag_window_end;
  end

  // Frame tests, in two stages that run on every cycle and are read when the
  // last window's test ends. Every compare is between signed values, the
  // magnitudes widened by a zero bit first.

  localparam int SHIFT_MAX = 8;
  localparam int SCALED_WIDTH = MAG_SUM_WIDTH + 3;

  logic signed [SCALED_WIDTH-1:0]  part_i [4], part_abs_q [4], part_scaled_i [4], part_magnitude [4];
  logic [3:0]                      shift;
  logic [3:0]                      agree_sector, agree_magnitude;
  logic                            frame_fault;

  function automatic logic signed [SCALED_WIDTH-1:0] magnitude_of(input logic signed [SCALED_WIDTH-1:0] value);
    return value < 0 ? -value : value;
  endfunction

  // the shift grows with the mode, up to 8 for 4096-QAM and above, and the
  // steady test's shift is two less but at least 2
  logic [3:0] steady_step;

  always_ff @(posedge clk) begin
    shift       <= (32'(mode) < 6) ? 4'(mode) + 4'd2 : 4'(SHIFT_MAX);
    steady_step <= (32'(mode) < 2) ? 4'd2 : (32'(mode) < 6) ? 4'(mode) : 4'(SHIFT_MAX - 2);
  end

  // parts 2b and 2b + 1 are the far and near parts of antenna b
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      part_i[2*b]           <= SCALED_WIDTH'(sum_far_i[b]);
      part_i[2*b+1]         <= SCALED_WIDTH'(sum_near_i[b]);
      part_abs_q[2*b]       <= magnitude_of(SCALED_WIDTH'(sum_far_q[b]));
      part_abs_q[2*b+1]     <= magnitude_of(SCALED_WIDTH'(sum_near_q[b]));
      part_scaled_i[2*b]    <= SCALED_WIDTH'(sum_far_i[b]) <<< 2;
      part_scaled_i[2*b+1]  <= SCALED_WIDTH'(sum_near_i[b]) <<< 2;
      part_magnitude[2*b]   <= SCALED_WIDTH'({1'b0, sum_far_magnitude[b]});
      part_magnitude[2*b+1] <= SCALED_WIDTH'({1'b0, sum_near_magnitude[b]});
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      agree_sector[p]    <= part_i[p] > part_abs_q[p];
      agree_magnitude[p] <= part_scaled_i[p] > part_magnitude[p];
    end
  end

  always_ff @(posedge clk)
    frame_fault <= !(&agree_sector && &agree_magnitude);

  // Window tests: settled within atan(2^-shift), steady within four times
  // that but never beyond atan(1/4). A window's |Im| is shifted up one place
  // per cycle instead of in a barrel shifter, because windows are at least
  // 32 vectors apart. The steady test is taken after steady_step places and
  // the settled one after shift places, and the frame's result waits for its
  // last window. A loop error at the end of a frame is pulled back only after
  // the next preamble, so the last window's results also start the next
  // frame's.

  localparam int WINDOW_WIDE = FAR_SUM_WIDTH + SHIFT_MAX + 2;

  logic signed [WINDOW_WIDE-1:0] window_test_i [2], window_shifted_q [2];
  logic [3:0]                    window_step;
  logic                          window_busy, window_last;
  logic                          frame_settled, frame_steady, frame_done;

  function automatic logic signed [WINDOW_WIDE-1:0] window_magnitude(input logic signed [WINDOW_WIDE-1:0] value);
    return value < 0 ? -value : value;
  endfunction

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      window_busy <= 1'b0;
      frame_done  <= 1'b0;
    end else begin
      frame_done <= run && window_busy && window_last && window_step == shift;
      if (!run)
        window_busy <= 1'b0;
      else if (window_closed)
        window_busy <= 1'b1;
      else if (window_step == shift)
        window_busy <= 1'b0;
    end
  end

  // the sums clear as they are taken, so the test keeps its own copies
  always_ff @(posedge clk) begin
    if (window_closed) begin
      for (int b = 0; b < 2; b++) begin
        window_test_i[b]    <= WINDOW_WIDE'(window_i[b]);
        window_shifted_q[b] <= window_magnitude(WINDOW_WIDE'(window_q[b]));
      end
      window_step <= '0;
      window_last <= sums_closed;
    end else if (window_busy && window_step != shift) begin
      for (int b = 0; b < 2; b++)
        window_shifted_q[b] <= window_shifted_q[b] <<< 1;
      window_step <= window_step + 4'd1;
    end
  end

  logic last_settled, last_steady;

  always_ff @(posedge clk) begin
    if (restart) begin
      frame_settled <= 1'b1;
      frame_steady  <= 1'b1;
      last_settled  <= 1'b1;
      last_steady   <= 1'b1;
    end else if (frame_begin) begin
      frame_settled <= last_settled;
      frame_steady  <= last_steady;
    end else begin
      if (window_closed && sums_closed) begin
        last_settled <= 1'b1;
        last_steady  <= 1'b1;
      end
      if (window_busy) begin
        for (int b = 0; b < 2; b++) begin
          if (window_step == steady_step && window_shifted_q[b] > window_test_i[b]) begin
            frame_steady <= 1'b0;
            if (window_last) last_steady <= 1'b0;
          end
          if (window_step == shift && window_shifted_q[b] > window_test_i[b]) begin
            frame_settled <= 1'b0;
            if (window_last) last_settled <= 1'b0;
          end
        end
      end
    end
  end

  // Results

  logic settled, pending;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      result_valid <= 1'b0;
      result_fault <= 1'b0;
      settled      <= 1'b0;
      pending      <= 1'b0;
    end else if (!run || restart) begin
      result_valid <= 1'b0;
      result_fault <= 1'b0;
      settled      <= 1'b0;
      pending      <= 1'b0;
    end else begin
      if (frame_done) begin
        result_valid <= 1'b1;
        result_fault <= frame_fault;
        settled      <= settled || frame_settled;
        pending      <= settled ? !frame_steady : !frame_settled;
      end else if (frame_start) begin
        pending <= 1'b0;
      end
    end
  end

  assign run_break = pending && frame_start;

  // A frame's result must be in before the vector at offset 0 of the next
  // frame enters, or its break would land a frame late.
`ifndef SYNTHESIS
  logic closing_busy;

  always_ff @(posedge clk)
    if (run !== 1'b1 || frame_done) closing_busy <= 1'b0;
    else if (closing)               closing_busy <= 1'b1;

  always_ff @(posedge clk)
    if (run === 1'b1)
      assert (!(closing_busy && frame_start)) else $error("pnt_pilot_check: a frame start came before its result");
`endif

  logic unused;
  assign unused = ^in_subblock[K_WIDTH-1:FRAME_BITS];

endmodule
