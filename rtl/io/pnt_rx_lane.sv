// One receive lane: input delay, 1:4 deserializer, delay centring and word
// extraction. The lane first finds the training word at a fixed place in the
// superframe, then sweeps all delay taps, measuring at each tap whether the
// word is still seen steadily at that place or one bit either side. The
// longest run of good taps at one bit position is the eye, and the delay is
// set to its centre. Words are then cut at the boundaries given by that
// position and numbered from the training slot (index 0).
module pnt_rx_lane #(
  parameter int ACQUIRE_CONFIRM     = 32,
  parameter int ACQUIRE_TIMEOUT     = 128,
  parameter int ACQUIRE_STEP        = 16,
  parameter int MEASURE_SUPERFRAMES = 8,
  parameter int FINAL_CONFIRM       = 16,
  parameter int MIN_EYE_TAPS        = 8,
  parameter bit EXTERNAL_IO         = 1'b0
) (
  input  logic       sclk,
  input  logic       eclk,
  input  logic       reset,
  input  logic       ddr_reset,
  input  logic       pin,
  input  logic [3:0] external_bits,
  output logic       delay_loadn,
  output logic       delay_move,
  output logic       delay_direction,
  input  logic [4:0] cycle,
  input  logic       relock,

  output logic       aligned,
  output logic       word_valid,
  output logic [6:0] word,
  output logic [3:0] word_index
);

  localparam logic [6:0] TRAINING_WORD = 7'b0001111;
  localparam logic [4:0] LAST_CYCLE    = 5'd27;
  localparam logic [6:0] LAST_TAP      = 7'd127;
  localparam int         LOADN_CYCLES  = 4;

  // delay and deserializer
  logic       loadn;
  logic       move;
  logic       direction;
  logic       delayed;
  logic [3:0] ddr_bits;

  assign delay_loadn     = loadn;
  assign delay_move      = move;
  assign delay_direction = direction;

  // cells here, or outside with their bits and controls on ports
  if (EXTERNAL_IO) begin : external_cells
    logic unused_cell_inputs;

    assign ddr_bits           = external_bits;
    assign delayed            = 1'b0;
    assign unused_cell_inputs = ^{eclk, ddr_reset, pin, delayed};
  end else begin : cells
    logic unused_external;

    assign unused_external = ^external_bits;

    // verilator lint_off PINCONNECTEMPTY
    DELAYF input_delay (
      .A        (pin),
      .LOADN    (loadn),
      .MOVE     (move),
      .DIRECTION(direction),
      .Z        (delayed),
      .CFLAG    ()
    );
    // verilator lint_on PINCONNECTEMPTY

    IDDRX2F input_ddr (
      .D      (delayed),
      .SCLK   (sclk),
      .ECLK   (eclk),
      .RST    (ddr_reset),
      .ALIGNWD(1'b0),
      .Q0     (ddr_bits[0]),
      .Q1     (ddr_bits[1]),
      .Q2     (ddr_bits[2]),
      .Q3     (ddr_bits[3])
    );
  end

  // bit history, oldest bit highest
  logic [9:0] recent;
  logic [9:0] recent_late;
  logic [3:0] match_early;
  logic [4:0] cycle_early;
  logic [4:0] phase_early;

  always_ff @(posedge sclk) begin
    recent      <= {recent[5:0], ddr_bits[0], ddr_bits[1], ddr_bits[2], ddr_bits[3]};
    cycle_early <= cycle;
    recent_late <= recent;
    phase_early <= cycle_early;
    for (int sub = 0; sub < 4; sub++)
      match_early[sub] <= recent[9 - sub -: 7] == TRAINING_WORD;
  end

  function automatic logic [6:0] window(input logic [9:0] bits, input logic [1:0] sub);
    return bits[4'd9 - {2'b00, sub} -: 7];
  endfunction

  function automatic logic [6:0] next_position(input logic [6:0] position);
    return position == 7'd111 ? 7'd0 : position + 7'd1;
  endfunction

  function automatic logic [6:0] previous_position(input logic [6:0] position);
    return position == 7'd0 ? 7'd111 : position - 7'd1;
  endfunction

  // candidate positions: the training word ends at bit (cycle * 4 + sub).
  // The checks are registered, so they follow a change of position two
  // cycles late; no state looks at them that soon after a change.
  logic [6:0] position;
  logic [6:0] position_before;
  logic [6:0] position_after;
  logic [2:0] check_now;
  logic [2:0] seen_now;
  logic       any_match;
  logic [1:0] first_sub;
  logic [9:0] history;
  logic [4:0] phase;
  logic       wrap_next;
  logic       wrap;

  always_ff @(posedge sclk) begin
    position_before <= previous_position(position);
    position_after  <= next_position(position);

    check_now[0] <= phase_early == position_before[6:2];
    check_now[1] <= phase_early == position[6:2];
    check_now[2] <= phase_early == position_after[6:2];
    seen_now[0]  <= match_early[position_before[1:0]];
    seen_now[1]  <= match_early[position[1:0]];
    seen_now[2]  <= match_early[position_after[1:0]];

    // first match of a cycle when hunting
    any_match <= |match_early;
    first_sub <= 2'd0;
    for (int sub = 3; sub >= 0; sub--)
      if (match_early[sub])
        first_sub <= 2'(sub);

    history   <= recent_late;
    phase     <= phase_early;
    wrap_next <= cycle_early == LAST_CYCLE;
    wrap      <= wrap_next;
  end

  // Control, one flip-flop per state. Every next-state and enable term is
  // built from flip-flops only, and a relock leaves RESTART alone but takes
  // every other state there.
  typedef enum int {
    RESTART,
    HUNT,
    CONFIRM,
    SWEEP_LOAD,
    SETTLE,
    MEASURE,
    EVALUATE,
    COMPARE,
    RECORD,
    CHOOSE,
    CENTRE,
    FINAL,
    SYNC,
    ALIGNED,
    MOVE_HIGH,
    MOVE_LOW,
    STATES
  } state_t;

  localparam int LOAD_WIDTH = $clog2(LOADN_CYCLES);

  (* fsm_encoding = "none" *)
  logic [STATES-1:0]     state;
  logic [STATES-1:0]     state_next;
  logic                  settle_measure;
  logic                  settle_final;
  logic                  settle_half;
  logic [7:0]            superframes;
  logic [2:0]            steady;
  logic [6:0]            moves_left;
  logic                  pulse_phase;
  logic [LOAD_WIDTH-1:0] load_count;
  logic [5:0]            confirmations;

  logic       tap_good;
  logic [6:0] tap_position;
  logic       run_open;
  logic [6:0] run_start;
  logic [6:0] run_position;
  logic [7:0] run_length;
  logic [6:0] best_start;
  logic [6:0] best_position;
  logic [7:0] best_length;
  logic [6:0] target;
  logic [6:0] tap;

  logic [2:0] offset;
  logic       fresh;
  logic       run_continues;
  logic       run_longer;
  logic       run_wide;
  logic       best_empty;
  logic       eye_wide;

  // Decisions made a cycle ahead, so that no comparator sits in front of the
  // state flip-flops. The superframe count moves only at a wrap, which never
  // comes two cycles running, or in RESTART and SETTLE, which never hand over
  // to a counting state outside a wrap. The confirmations move only on a
  // check, the tap and the moves only in other states or pulse phases, and
  // the eye sums only in RECORD and SWEEP_LOAD. The assertions below check
  // each flag where it is used.
  logic acquire_timeout;
  logic sweep_top;
  logic confirmed;
  logic measure_done;
  logic final_done;
  logic last_tap;
  logic last_move;
  logic target_top;

  always_ff @(posedge sclk) begin
    acquire_timeout <= wrap_next && superframes >= 8'(ACQUIRE_TIMEOUT - 1);
    sweep_top       <= tap > 7'(127 - ACQUIRE_STEP);
    confirmed       <= confirmations == 6'(ACQUIRE_CONFIRM - 1);
    measure_done    <= wrap_next && superframes == 8'(MEASURE_SUPERFRAMES - 1);
    final_done      <= wrap_next && superframes == 8'(FINAL_CONFIRM - 1);
    last_tap        <= tap == LAST_TAP;
    last_move       <= moves_left == 7'd1;
    target_top      <= (best_start ^ best_length[7:1]) == LAST_TAP;
  end

  // state terms
  logic run;
  logic load_end;
  logic hunt_timeout;
  logic confirm_check;
  logic settle_end;
  logic emit;

  assign run           = !relock;
  assign load_end      = load_count == LOAD_WIDTH'(LOADN_CYCLES - 1);
  assign hunt_timeout  = state[HUNT] && !any_match && acquire_timeout;
  assign confirm_check = state[CONFIRM] && check_now[1] && !fresh;
  assign settle_end    = state[SETTLE] && wrap && settle_half;
  assign emit          = run && (state[SYNC] && check_now[1] || state[ALIGNED] && !offset[2]);

  always_comb begin
    state_next = '0;

    state_next[RESTART] = state[RESTART] ? !load_end
                        : relock || hunt_timeout && sweep_top ||
                          state[CHOOSE] && !eye_wide || state[FINAL] && final_done && !steady[1];

    if (run) begin
      state_next[HUNT]       = state[HUNT] && !any_match && !acquire_timeout ||
                               confirm_check && !seen_now[1] ||
                               settle_end && !settle_measure && !settle_final;
      state_next[CONFIRM]    = state[HUNT] && any_match ||
                               state[CONFIRM] && !(check_now[1] && !fresh && (!seen_now[1] || confirmed));
      state_next[SWEEP_LOAD] = confirm_check && seen_now[1] && confirmed ||
                               state[SWEEP_LOAD] && !load_end;
      state_next[SETTLE]     = state[SWEEP_LOAD] && load_end ||
                               state[CENTRE] && target_top ||
                               state[MOVE_LOW] && pulse_phase && last_move ||
                               state[SETTLE] && !(wrap && settle_half);
      state_next[MEASURE]    = settle_end && settle_measure || state[MEASURE] && !measure_done;
      state_next[EVALUATE]   = state[MEASURE] && measure_done;
      state_next[COMPARE]    = state[EVALUATE];
      state_next[RECORD]     = state[COMPARE];
      state_next[CHOOSE]     = state[RECORD] && last_tap;
      state_next[CENTRE]     = state[CHOOSE] && eye_wide;
      state_next[FINAL]      = settle_end && settle_final || state[FINAL] && !final_done;
      state_next[SYNC]       = state[FINAL] && final_done && steady[1] || state[SYNC] && !check_now[1];
      state_next[ALIGNED]    = state[SYNC] && check_now[1] || state[ALIGNED];
      state_next[MOVE_HIGH]  = hunt_timeout && !sweep_top ||
                               state[RECORD] && !last_tap ||
                               state[CENTRE] && !target_top ||
                               state[MOVE_LOW] && pulse_phase && !last_move ||
                               state[MOVE_HIGH] && !pulse_phase;
      state_next[MOVE_LOW]   = state[MOVE_HIGH] && pulse_phase || state[MOVE_LOW] && !pulse_phase;
    end

    state_next[SETTLE] = state_next[SETTLE] || state[RESTART] && load_end;
  end

  always_ff @(posedge sclk or posedge reset)
    if (reset)
      state <= STATES'(1) << RESTART;
    else
      state <= state_next;

  // Where SETTLE hands over. Only the value written on leaving RESTART,
  // HUNT, SWEEP_LOAD, RECORD or CENTRE is ever read, so these states write
  // it in every cycle.
  always_ff @(posedge sclk or posedge reset)
    if (reset) begin
      settle_measure <= 1'b0;
      settle_final   <= 1'b0;
    end else if (state[RESTART] || state[HUNT] || state[SWEEP_LOAD] || state[RECORD] || state[CENTRE]) begin
      settle_measure <= state[SWEEP_LOAD] || state[RECORD];
      settle_final   <= state[CENTRE];
    end

  // superframe and settling counts
  logic superframes_clear;
  logic superframes_count;

  assign superframes_clear = state[RESTART] || state[SETTLE] || hunt_timeout;
  assign superframes_count = wrap && (state[HUNT] && !any_match || state[CONFIRM] ||
                                      state[MEASURE] || state[FINAL]);

  always_ff @(posedge sclk or posedge reset)
    if (reset) begin
      superframes <= '0;
      settle_half <= 1'b0;
    end else begin
      if (superframes_clear)
        superframes <= '0;
      else if (superframes_count)
        superframes <= superframes + 1'b1;
      settle_half <= state[SETTLE] && (settle_half || wrap);
    end

  // delay load and move pulses
  always_ff @(posedge sclk or posedge reset)
    if (reset) begin
      load_count  <= '0;
      loadn       <= 1'b1;
      pulse_phase <= 1'b0;
      move        <= 1'b0;
      direction   <= 1'b0;
    end else begin
      if ((state[RESTART] || run && state[SWEEP_LOAD]) && !load_end)
        load_count <= load_count + 1'b1;
      else
        load_count <= '0;

      if (state[RESTART] || run && state[SWEEP_LOAD])
        loadn <= load_end;

      if (run && (state[MOVE_HIGH] || state[MOVE_LOW]))
        pulse_phase <= !pulse_phase;

      if (run && state[MOVE_HIGH])
        move <= 1'b1;
      else if (run && state[MOVE_LOW])
        move <= 1'b0;

      if (run && (hunt_timeout && !sweep_top || state[RECORD] && !last_tap || state[CENTRE]))
        direction <= state[CENTRE];
    end

  // Tap and moves. CENTRE is entered only from the last tap, so the distance
  // to the target is LAST_TAP - target. The moves are loaded in every cycle
  // of the states that start a move, and only the value loaded on leaving
  // is used.
  always_ff @(posedge sclk or posedge reset)
    if (reset) begin
      tap        <= '0;
      moves_left <= '0;
    end else begin
      if (state[RESTART] || run && state[SWEEP_LOAD])
        tap <= '0;
      else if (run && state[MOVE_LOW] && pulse_phase)
        tap <= tap + (direction ? 7'h7f : 7'h01);

      if (state[MOVE_LOW] && pulse_phase)
        moves_left <= moves_left - 1'b1;
      else if (state[HUNT])
        moves_left <= 7'(ACQUIRE_STEP);
      else if (state[RECORD])
        moves_left <= 7'd1;
      else if (state[CENTRE])
        moves_left <= LAST_TAP - target;
    end

  // Acquisition. The position and count are loaded in every HUNT cycle and
  // only read in CONFIRM, which is entered from HUNT alone.
  always_ff @(posedge sclk or posedge reset)
    if (reset) begin
      confirmations <= '0;
      fresh         <= 1'b0;
      position      <= '0;
    end else begin
      fresh <= state[HUNT];

      if (state[HUNT])
        confirmations <= '0;
      else if (confirm_check && seen_now[1])
        confirmations <= confirmations + 1'b1;

      if (state[HUNT])
        position <= {phase, first_sub};
      else if (state[RECORD] && tap_good)
        position <= tap_position;
      else if (state[CHOOSE])
        position <= best_position;
    end

  // tap measurement
  always_ff @(posedge sclk or posedge reset)
    if (reset) begin
      steady        <= '0;
      tap_good      <= 1'b0;
      tap_position  <= '0;
      run_continues <= 1'b0;
      run_longer    <= 1'b0;
      run_wide      <= 1'b0;
      best_empty    <= 1'b0;
    end else begin
      for (int candidate = 0; candidate < 3; candidate++)
        if (state[SETTLE])
          steady[candidate] <= 1'b1;
        else if ((state[MEASURE] || state[FINAL] && candidate == 1) &&
                 check_now[candidate] && !seen_now[candidate])
          steady[candidate] <= 1'b0;

      if (state[EVALUATE]) begin
        tap_good <= |steady;
        if (steady[1])
          tap_position <= position;
        else if (steady[2])
          tap_position <= position_after;
        else
          tap_position <= position_before;
      end

      if (state[COMPARE]) begin
        run_continues <= run_open && tap_position == run_position;
        run_longer    <= run_length >= best_length;
        run_wide      <= run_length >= 8'(MIN_EYE_TAPS - 1);
        best_empty    <= best_length == '0;
      end
    end

  // Longest run of good taps at one position. A relock in RECORD may leave
  // the sums changed, which is harmless because SWEEP_LOAD clears the run and
  // the best length before they are read again.
  logic new_best;

  assign new_best = state[RECORD] && tap_good && (run_continues ? run_longer : best_empty);

  always_ff @(posedge sclk or posedge reset)
    if (reset) begin
      run_open      <= 1'b0;
      run_start     <= '0;
      run_position  <= '0;
      run_length    <= '0;
      best_start    <= '0;
      best_position <= '0;
      best_length   <= '0;
      eye_wide      <= 1'b0;
      target        <= '0;
    end else begin
      if (state[SWEEP_LOAD])
        run_open <= 1'b0;
      else if (state[RECORD])
        run_open <= tap_good;

      if (state[RECORD] && tap_good) begin
        run_length <= run_continues ? run_length + 1'b1 : 8'd1;
        if (!run_continues) begin
          run_start    <= tap;
          run_position <= tap_position;
        end
      end

      if (state[SWEEP_LOAD]) begin
        best_length <= '0;
        eye_wide    <= 1'b0;
      end else if (new_best) begin
        best_start    <= run_continues ? run_start : tap;
        best_length   <= run_continues ? run_length + 1'b1 : 8'd1;
        best_position <= tap_position;
        eye_wide      <= run_continues ? run_wide : MIN_EYE_TAPS <= 1;
      end

      if (state[CHOOSE])
        target <= best_start + best_length[7:1];
    end

  // Words. The training word ends at the chosen position and is word 0.
  // Outside ALIGNED the offset holds the position's sub-bit, so SYNC and
  // ALIGNED cut the word and step the offset alike.
  always_ff @(posedge sclk or posedge reset)
    if (reset) begin
      offset     <= '0;
      word_valid <= 1'b0;
      word       <= '0;
      word_index <= '0;
      aligned    <= 1'b0;
    end else begin
      word_valid <= emit;
      if (emit) begin
        word       <= window(history, offset[1:0]);
        word_index <= state[SYNC] ? 4'd0 : word_index + 1'b1;
      end

      if (run && (state[SYNC] && check_now[1] || state[ALIGNED]))
        offset <= offset[2] ? offset - 3'd4 : offset + 3'd3;
      else if (!state[ALIGNED])
        offset <= {1'b0, position[1:0]};

      aligned <= state[ALIGNED] && run;
    end

`ifndef SYNTHESIS
  // State is RESTART throughout reset, so no check but the first runs then.
  logic checking;

  always_ff @(posedge sclk or posedge reset)
    if (reset)
      checking <= 1'b0;
    else
      checking <= 1'b1;

  always_ff @(posedge sclk) begin
    if (checking)
      assert ($onehot(state)) else $error("pnt_rx_lane: state not one-hot");
    if (state[HUNT])
      assert (acquire_timeout == (wrap && superframes >= 8'(ACQUIRE_TIMEOUT - 1)) &&
              (!wrap || sweep_top == (tap > 7'(127 - ACQUIRE_STEP))))
        else $error("pnt_rx_lane: stale acquisition limits");
    if (confirm_check)
      assert (confirmed == (confirmations == 6'(ACQUIRE_CONFIRM - 1)))
        else $error("pnt_rx_lane: stale confirmation count");
    if (state[MEASURE])
      assert (measure_done == (wrap && superframes == 8'(MEASURE_SUPERFRAMES - 1)))
        else $error("pnt_rx_lane: stale measurement count");
    if (state[FINAL])
      assert (final_done == (wrap && superframes == 8'(FINAL_CONFIRM - 1)))
        else $error("pnt_rx_lane: stale final count");
    if (state[RECORD])
      assert (last_tap == (tap == LAST_TAP)) else $error("pnt_rx_lane: stale last tap");
    if (state[MOVE_LOW] && pulse_phase)
      assert (last_move == (moves_left == 7'd1)) else $error("pnt_rx_lane: stale move count");
    if (state[RECORD])
      assert (run_continues == (run_open && tap_position == run_position) &&
              run_longer == (run_length >= best_length) &&
              run_wide == (run_length >= 8'(MIN_EYE_TAPS - 1)) &&
              best_empty == (best_length == '0))
        else $error("pnt_rx_lane: stale run comparison");
    if (state[CHOOSE])
      assert (eye_wide == (best_length >= 8'(MIN_EYE_TAPS))) else $error("pnt_rx_lane: stale eye width");
    if (state[CENTRE])
      assert (tap == LAST_TAP && target_top == (target == LAST_TAP))
        else $error("pnt_rx_lane: stale centring target");
    if (state[SYNC])
      assert (offset == {1'b0, position[1:0]}) else $error("pnt_rx_lane: stale word offset");
  end
`endif

endmodule
