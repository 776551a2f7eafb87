// Frame sync: coarse detection on each link, then the exact symbol.
//
// Each link's delay-and-correlate metric opens a peak window at the first
// crossing of the threshold, and the window's first maximum is the coarse
// position of that link's offset 63. Once both links have one within the skew
// limit and the later template is stored, we correlate the stored vectors of
// link A and then of link B with the known sequences at every candidate start
// around its coarse position. The candidate with the largest sum of squared
// correlations is the link's exact frame start, and the decision gives the
// link delays, the switch index and the frame offset of the switch vector.
// A start on the first or last candidate may lie beyond the span, so the
// decision is then invalid, like one with a skew beyond the limit.
module pnt_frame_sync #(
  parameter int N              = pnt_pkg::FRAME_LENGTH,
  parameter int THRESHOLD      = 1536,
  parameter int WARMUP         = 80,
  parameter int WINDOW         = 40,
  parameter int PAIR_TIMEOUT   = 32,
  parameter int FINE_SPAN      = 8,
  parameter int FINE_FIRST     = 32,
  parameter int SKEW_LIMIT     = 15,
  parameter int SYNC_DELAY     = 3072,
  localparam int OFFSET_WIDTH  = $clog2(N)
) (
  input  logic                    clk,
  input  logic                    rst,

  // aligned vectors
  input  logic                    in_valid,
  input  logic [15:0]             in_index,
  input  logic signed [11:0]      in_i [4],
  input  logic signed [11:0]      in_q [4],

  // search from restart_index on
  input  logic                    restart,
  input  logic [15:0]             restart_index,

  // stored vectors, one cycle read latency
  output logic                    freeze,
  output logic [8:0]              read_address,
  input  logic signed [11:0]      read_i [4],
  input  logic signed [11:0]      read_q [4],

  // correlator bank
  output logic                    bank_enable,
  output logic                    bank_clear,
  output logic                    bank_capture,
  output logic [6:0]              bank_offset,
  output logic signed [11:0]      bank_i [2],
  output logic signed [11:0]      bank_q [2],
  output logic [2:0]              bank_select,
  input  logic signed [19:0]      bank_read_i,
  input  logic signed [19:0]      bank_read_q,

  // decision
  output logic                    decision_valid,
  output logic                    decision_ok,
  output logic [15:0]             switch_index,
  output logic [OFFSET_WIDTH-1:0] switch_offset,
  output logic [3:0]              delay_a,
  output logic [3:0]              delay_b
);

  localparam int TEMPLATE = 96 - FINE_FIRST;
  localparam int COARSE   = 5;
  localparam int EVENT    = COARSE + 1;
  localparam int FLUSH    = EVENT + 1;

  if (FINE_SPAN < 1 || FINE_SPAN > 15 || SKEW_LIMIT < 1 || SKEW_LIMIT > 15 || WINDOW < 3 || WINDOW > 63
      || TEMPLATE < 2 || SYNC_DELAY < 2816) begin : g_bad
    $error("pnt_frame_sync: search sizes out of range");
  end

  // coarse metrics, with the index of their vector; both detectors see the
  // same valid, so only link A's is used
  logic               metric_valid [2];
  logic signed [15:0] metric [2];
  logic [1:0]         metric_high;
  logic [15:0]        index_line [EVENT];
  logic [15:0]        event_index;

  pnt_acq_coarse #(.THRESHOLD(THRESHOLD)) coarse_a (
    .clk, .rst, .in_valid, .in_i('{in_i[0], in_i[1]}), .in_q('{in_q[0], in_q[1]}),
    .metric_valid(metric_valid[0]), .metric(metric[0]), .metric_high(metric_high[0])
  );

  pnt_acq_coarse #(.THRESHOLD(THRESHOLD)) coarse_b (
    .clk, .rst, .in_valid, .in_i('{in_i[2], in_i[3]}), .in_q('{in_q[2], in_q[3]}),
    .metric_valid(metric_valid[1]), .metric(metric[1]), .metric_high(metric_high[1])
  );

  always_ff @(posedge clk) begin
    index_line[0] <= in_index;
    for (int k = 1; k < EVENT; k++) index_line[k] <= index_line[k-1];
  end

  assign event_index = index_line[EVENT-1];

  // peak windows, with flags for a window not yet open, open, and at its
  // last vector
  logic        searching, pending, fine_start;
  logic [15:0] start;
  logic [2:0]  flush;
  logic        quiet;
  logic [5:0]  window_left [2];
  logic [1:0]  found, idle, active, last;
  logic signed [15:0] best [2];
  logic [15:0] peak [2];
  logic [15:0] peak_ahead;
  logic [15:0] first_found;

  logic        event_valid, armed, armed_next;
  logic [15:0] age;
  logic [1:0]  open_now, close_now, take_now;

  // The window step takes each metric a cycle after the detector, with its
  // compares against the best so far and against the metric before it
  // already registered. The second one applies when that metric was taken
  // in the cycle before.
  logic               event_metric_valid;
  logic signed [15:0] event_metric [2];
  logic [1:0]         event_high, above_best, above_last, took, above;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) event_metric_valid <= 1'b0;
    else     event_metric_valid <= metric_valid[0];
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (metric_valid[0]) begin
        event_metric[l] <= metric[l];
        event_high[l]   <= metric_high[l];
      end
      above_best[l] <= metric[l] > best[l];
      above_last[l] <= metric[l] > event_metric[l];
      took[l]       <= event_valid && take_now[l];
    end
  end

  // pair rules: a snapshot of the state after a vector's window step, then
  // the decision a cycle later
  logic        snap_valid, settle_valid, settle_restart, restart_apply;
  logic [15:0] snap_index, snap_base, settle_next, later_peak;
  logic [1:0]  snap_found, snap_stored;
  logic        snap_timed_out, snap_far, snap_later_a;
  logic        template_stored;
  logic [15:0] span, wait_age;
  logic        peak_b_first;

  // armed is registered from the stage before; a restart disarms the next
  // vector, which is right because WARMUP is above one
  assign event_valid = event_metric_valid && searching && quiet && !restart_apply;
  assign age         = index_line[EVENT-2] - start;
  assign armed_next  = !age[15] && age >= 16'(WARMUP);

  always_ff @(posedge clk) armed <= armed_next && !restart && !restart_apply;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      above[l]     = took[l] ? above_last[l] : above_best[l];
      open_now[l]  = idle[l] && armed && event_high[l];
      take_now[l]  = open_now[l] || (active[l] && above[l]);
      close_now[l] = last[l];
    end
  end

  // A restart decided here reaches the windows three cycles after its
  // vector, so the windows may have taken two more vectors by then. Those
  // fall inside the warm-up of the new search, so the model ignores them,
  // and the restart clears what they did and drops their pair decisions.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      snap_valid   <= 1'b0;
      settle_valid <= 1'b0;
    end else begin
      snap_valid   <= event_valid;
      settle_valid <= snap_valid && searching && !restart_apply && !restart;
    end
  end

  // The pair rules are evaluated on the snapshot, so the decision cycle
  // only combines flags: a time-out, a skew beyond the limit, and whether
  // each link's template is stored.
  assign peak_b_first = 16'(peak[1] - peak[0]) >= 16'h8000;
  assign span         = peak_ahead - peak[0];
  assign wait_age     = snap_index - first_found;

  always_ff @(posedge clk) begin
    snap_index     <= event_index;
    snap_base      <= event_index - 16'(32 + FINE_SPAN);
    settle_next    <= snap_index + 16'd1;
    snap_found     <= found;
    snap_timed_out <= found[0] != found[1] && (found[0] ? window_left[1] == '0 : window_left[0] == '0)
                      && wait_age >= 16'(PAIR_TIMEOUT);
    snap_far       <= span[15:5] != '0 || span[4:0] > 5'(2 * SKEW_LIMIT);
    snap_later_a   <= peak_b_first;
    later_peak     <= peak_b_first ? peak[0] : peak[1];
    for (int l = 0; l < 2; l++) snap_stored[l] <= 16'(snap_base - peak[l]) < 16'h8000;
  end

  assign template_stored = snap_later_a ? snap_stored[0] : snap_stored[1];
  assign settle_restart  = settle_valid && searching && !restart_apply && !restart
                           && (snap_timed_out || (snap_found == 2'b11 && !pending && snap_far));

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      searching     <= 1'b0;
      pending       <= 1'b0;
      fine_start    <= 1'b0;
      restart_apply <= 1'b0;
      flush         <= '0;
      quiet         <= 1'b1;
      found         <= '0;
      idle          <= '1;
      active        <= '0;
      last          <= '0;
      window_left[0] <= '0;
      window_left[1] <= '0;
    end else begin
      fine_start    <= 1'b0;
      restart_apply <= settle_restart;
      if (flush != '0) flush <= flush - 3'd1;
      quiet <= !restart && flush <= 3'd1;

      if (restart || restart_apply) begin
        searching      <= 1'b1;
        pending        <= 1'b0;
        found          <= '0;
        idle           <= '1;
        active         <= '0;
        last           <= '0;
        window_left[0] <= '0;
        window_left[1] <= '0;
        if (restart) flush <= 3'(FLUSH);
      end else begin
        if (event_valid) begin
          for (int l = 0; l < 2; l++) begin
            if (open_now[l])
              window_left[l] <= 6'(WINDOW - 1);
            else if (window_left[l] != '0)
              window_left[l] <= window_left[l] - 6'd1;
            idle[l]   <= idle[l] && !open_now[l];
            active[l] <= open_now[l] || (active[l] && !last[l]);
            last[l]   <= active[l] && window_left[l] == 6'd2;
          end
          found <= found | close_now;
        end
        if (settle_valid && searching && snap_found == 2'b11 && !settle_restart) begin
          pending <= 1'b1;
          if (pending && template_stored) begin
            searching  <= 1'b0;
            pending    <= 1'b0;
            fine_start <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      start <= restart_index;
    end else if (settle_restart) begin
      start <= settle_next;
    end
    if (event_valid) begin
      for (int l = 0; l < 2; l++) begin
        if (take_now[l]) begin
          best[l] <= event_metric[l];
          peak[l] <= event_index;
        end
      end
      if (take_now[1]) peak_ahead <= event_index + 16'(SKEW_LIMIT);
      if (close_now != '0 && (found | close_now) != 2'b11)
        first_found <= event_index;
    end
  end

  // fine search, all candidates of link A and then of link B, with flags
  // for the first and last read of a candidate and for the last candidate
  logic        fine_active, reading, squaring, link;
  logic [15:0] tau;
  logic [6:0]  offset_count;
  logic [4:0]  candidates_left;
  logic        first_read, last_read, last_candidate;

  assign freeze = fine_active;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fine_active <= 1'b0;
      reading     <= 1'b0;
    end else if (restart) begin
      fine_active <= 1'b0;
      reading     <= 1'b0;
    end else begin
      if (fine_start) begin
        fine_active <= 1'b1;
        reading     <= 1'b1;
      end else if (reading && last_read && last_candidate && link) begin
        reading <= 1'b0;
      end
      if (decision_valid) fine_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fine_start) begin
      link            <= 1'b0;
      tau             <= peak[0] - 16'(63 + FINE_SPAN);
      offset_count    <= 7'(FINE_FIRST);
      first_read      <= 1'b1;
      last_read       <= 1'b0;
      candidates_left <= 5'(2 * FINE_SPAN);
      last_candidate  <= 1'b0;
    end else if (reading) begin
      if (!last_read) begin
        offset_count <= offset_count + 7'd1;
        first_read   <= 1'b0;
        last_read    <= offset_count == 7'd94;
      end else begin
        offset_count <= 7'(FINE_FIRST);
        first_read   <= 1'b1;
        last_read    <= 1'b0;
        if (!last_candidate) begin
          tau             <= tau + 16'd1;
          candidates_left <= candidates_left - 5'd1;
          last_candidate  <= candidates_left == 5'd1;
        end else begin
          link            <= 1'b1;
          tau             <= peak[1] - 16'(63 + FINE_SPAN);
          candidates_left <= 5'(2 * FINE_SPAN);
          last_candidate  <= 1'b0;
        end
      end
    end
  end

  assign read_address = tau[8:0] + 9'(offset_count);

  // bank drive one cycle after the read
  logic        read_valid, read_first, read_last, read_link, read_final, read_edge;
  logic [6:0]  read_offset;
  logic [15:0] read_tau;

  // bank_clear leaves the unit, so its register is reset and qualified,
  // because the counters behind first_read start unknown
  always_ff @(posedge clk or posedge rst) begin
    if (rst)          read_valid <= 1'b0;
    else if (restart) read_valid <= 1'b0;
    else              read_valid <= reading;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) read_first <= 1'b0;
    else     read_first <= reading && first_read;
  end

  always_ff @(posedge clk) begin
    read_last   <= last_read;
    read_link   <= link;
    read_final  <= link && last_candidate;
    read_edge   <= candidates_left == 5'(2 * FINE_SPAN) || last_candidate;
    read_offset <= offset_count;
    read_tau    <= tau;
  end

  assign bank_enable = read_valid;
  assign bank_clear  = read_first;
  assign bank_offset = read_offset;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      bank_i[p] = read_link ? read_i[2 + p] : read_i[p];
      bank_q[p] = read_link ? read_q[2 + p] : read_q[p];
    end
  end

  // the last product of a candidate is in the sums one cycle after it
  logic        sums_done, sums_link, sums_final, sums_edge;
  logic [15:0] sums_tau;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)          sums_done <= 1'b0;
    else if (restart) sums_done <= 1'b0;
    else              sums_done <= read_valid && read_last;
  end

  always_ff @(posedge clk) begin
    if (read_valid && read_last) begin
      sums_tau   <= read_tau;
      sums_link  <= read_link;
      sums_final <= read_final;
      sums_edge  <= read_edge;
    end
  end

  assign bank_capture = sums_done;

  // the shadow holds the sums three cycles after the capture request
  logic [1:0]  captured;
  logic        shadow_ready;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)          captured <= '0;
    else if (restart) captured <= '0;
    else              captured <= {captured[0], sums_done};
  end

  assign shadow_ready = captured[1];

  // squares of the captured sums, I and Q in parallel: select, read a cycle
  // later, operand, product, sum of both, energy
  logic [3:0]  square_count;
  logic [15:0] square_tau;
  logic        square_link, square_final, square_edge;
  logic        select_valid, select_first, select_last;
  logic        operand_valid, operand_first, operand_last;
  logic        product_valid, product_first, product_last;
  logic        both_valid, both_first, both_last;
  logic        accumulate_valid, accumulate_last;
  logic signed [31:0] square_i, square_q;
  logic [32:0] both;
  logic [35:0] energy;
  logic [15:0] best_tau [2];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      squaring     <= 1'b0;
      square_count <= '0;
    end else if (restart) begin
      squaring <= 1'b0;
    end else if (shadow_ready) begin
      squaring     <= 1'b1;
      square_count <= '0;
    end else if (squaring) begin
      square_count <= square_count + 4'd1;
      if (square_count == 4'd7) squaring <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (shadow_ready) begin
      square_tau   <= sums_tau;
      square_link  <= sums_link;
      square_final <= sums_final;
      square_edge  <= sums_edge;
    end
  end

  assign bank_select = square_count[2:0];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      select_valid     <= 1'b0;
      operand_valid    <= 1'b0;
      product_valid    <= 1'b0;
      both_valid       <= 1'b0;
      accumulate_valid <= 1'b0;
    end else if (restart) begin
      select_valid     <= 1'b0;
      operand_valid    <= 1'b0;
      product_valid    <= 1'b0;
      both_valid       <= 1'b0;
      accumulate_valid <= 1'b0;
    end else begin
      select_valid     <= squaring;
      operand_valid    <= select_valid;
      product_valid    <= operand_valid;
      both_valid       <= product_valid;
      accumulate_valid <= both_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_first    <= square_count == 4'd0;
    select_last     <= square_count == 4'd7;
    operand_first   <= select_first;
    operand_last    <= select_last;
    product_first   <= operand_first;
    product_last    <= operand_valid && operand_last;
    both_first      <= product_first;
    both_last       <= product_last;
    both            <= 33'(unsigned'(square_i)) + 33'(unsigned'(square_q));
    accumulate_last <= both_last;
    if (both_valid)
      energy <= (both_first ? '0 : energy) + 36'(both);
  end

  // The squares use the multipliers' own operand and product registers, so
  // the product never crosses the die to a fabric register.
  pnt_multiply #(.A_WIDTH(16), .B_WIDTH(16)) square_i_multiply (
    .clk, .a(16'(bank_read_i >>> 4)), .b(16'(bank_read_i >>> 4)), .product(square_i)
  );

  pnt_multiply #(.A_WIDTH(16), .B_WIDTH(16)) square_q_multiply (
    .clk, .a(16'(bank_read_q >>> 4)), .b(16'(bank_read_q >>> 4)), .product(square_q)
  );

  // first maximum per link: compare in one cycle, keep in the next
  logic        candidate_done, compare_valid, better, compare_link, compare_final, compare_edge;
  logic        best_edge [2];
  logic [15:0] compare_tau;
  logic [35:0] compare_energy, top_energy;
  logic        top_seen, top_link;

  assign candidate_done = accumulate_valid && accumulate_last;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)          compare_valid <= 1'b0;
    else if (restart) compare_valid <= 1'b0;
    else              compare_valid <= candidate_done;
  end

  always_ff @(posedge clk) begin
    better         <= !top_seen || top_link != square_link || energy > top_energy;
    compare_link   <= square_link;
    compare_final  <= square_final;
    compare_tau    <= square_tau;
    compare_edge   <= square_edge;
    compare_energy <= energy;
    if (fine_start) begin
      top_seen <= 1'b0;
    end else if (compare_valid && better) begin
      top_seen                   <= 1'b1;
      top_link                   <= compare_link;
      top_energy                 <= compare_energy;
      best_tau[compare_link]     <= compare_tau;
      best_edge[compare_link]    <= compare_edge;
    end
  end

  // decision over three steps (skew, distance to the later start, then its
  // reduction modulo N by subtraction)
  logic [15:0] skew, remaining;
  logic [1:0]  decide_step;
  logic        skew_near;
  logic [15:0] skew_ahead;

  assign skew_ahead = skew + 16'(SKEW_LIMIT);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      decide_step    <= '0;
      decision_valid <= 1'b0;
    end else if (restart) begin
      decide_step    <= '0;
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= 1'b0;
      case (decide_step)
        2'd0: if (compare_valid && compare_final) decide_step <= 2'd1;
        2'd1: decide_step <= 2'd2;
        2'd2: decide_step <= 2'd3;
        default:
          if (remaining < 16'(N)) begin
            decide_step    <= 2'd0;
            decision_valid <= 1'b1;
          end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (decide_step == 2'd1) begin
      skew         <= best_tau[1] - best_tau[0];
      switch_index <= later_peak + 16'(SYNC_DELAY);
    end
    if (decide_step == 2'd2) begin
      remaining <= switch_index - (skew[15] ? best_tau[0] : best_tau[1]);
      skew_near <= skew_ahead[15:5] == '0 && skew_ahead[4:0] <= 5'(2 * SKEW_LIMIT);
    end
    else if (decide_step == 2'd3 && remaining >= 16'(N))
      remaining <= remaining - 16'(N);
    if (decide_step == 2'd3 && remaining < 16'(N)) begin
      decision_ok   <= skew_near && !best_edge[0] && !best_edge[1];
      delay_a       <= skew[15] ? 4'd0 : skew[3:0];
      delay_b       <= skew[15] ? 4'(-skew) : 4'd0;
      switch_offset <= remaining[OFFSET_WIDTH-1:0];
    end
  end

endmodule
