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
  logic [3:0] match;
  logic [9:0] history;
  logic [4:0] phase;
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

    match   <= match_early;
    history <= recent_late;
    phase   <= phase_early;
    wrap    <= phase_early == LAST_CYCLE;
  end

  // first match of a cycle when hunting
  logic       any_match;
  logic [1:0] first_sub;

  assign any_match = |match;
  always_comb begin
    first_sub = 2'd0;
    for (int sub = 3; sub >= 0; sub--)
      if (match[sub])
        first_sub = 2'(sub);
  end

  // control
  typedef enum logic [4:0] {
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
    MOVE_LOW
  } state_t;

  state_t     state;
  state_t     after_move;
  state_t     after_settle;
  logic [7:0] superframes;
  logic [1:0] wraps;
  logic [2:0] steady;
  logic [6:0] moves_left;
  logic [1:0] pulse_count;
  logic [2:0] load_count;
  logic [5:0] confirmations;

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

  // Counter comparisons, one cycle old, so that no comparator sits in front
  // of the state decisions. Each one is used only in a state where its
  // counter cannot have moved in the cycle before: the superframe count moves
  // only on wrap, which never comes two cycles running, the confirmations
  // only on a check, the tap and the moves only in other states or pulse
  // phases. The assertions below check this in simulation.
  logic       acquire_timeout;
  logic       sweep_top;
  logic       confirmed;
  logic       measure_done;
  logic       final_done;
  logic       last_tap;
  logic       last_move;

  always_ff @(posedge sclk) begin
    acquire_timeout <= superframes >= 8'(ACQUIRE_TIMEOUT - 1);
    sweep_top       <= tap > 7'(127 - ACQUIRE_STEP);
    confirmed       <= confirmations == 6'(ACQUIRE_CONFIRM - 1);
    measure_done    <= superframes == 8'(MEASURE_SUPERFRAMES - 1);
    final_done      <= superframes == 8'(FINAL_CONFIRM - 1);
    last_tap        <= tap == LAST_TAP;
    last_move       <= moves_left == 7'd1;
  end

  always_ff @(posedge sclk or posedge reset)
    if (reset) begin
      state         <= RESTART;
      after_move    <= HUNT;
      after_settle  <= HUNT;
      superframes   <= '0;
      wraps         <= '0;
      steady        <= '0;
      moves_left    <= '0;
      pulse_count   <= '0;
      load_count    <= '0;
      confirmations <= '0;
      position      <= '0;
      tap           <= '0;
      loadn         <= 1'b1;
      move          <= 1'b0;
      direction     <= 1'b0;
      tap_good      <= 1'b0;
      tap_position  <= '0;
      run_open      <= 1'b0;
      run_start     <= '0;
      run_position  <= '0;
      run_length    <= '0;
      best_start    <= '0;
      best_position <= '0;
      best_length   <= '0;
      target        <= '0;
      offset        <= '0;
      fresh         <= 1'b0;
      run_continues <= 1'b0;
      run_longer    <= 1'b0;
      word_valid    <= 1'b0;
      word          <= '0;
      word_index    <= '0;
    end else begin
      word_valid <= 1'b0;

      if (relock && state != RESTART) begin
        state      <= RESTART;
        load_count <= '0;
      end else begin
        case (state)

          // delay back to tap 0
          RESTART: begin
            loadn      <= 1'b0;
            tap        <= '0;
            load_count <= load_count + 1'b1;
            if (load_count == 3'(LOADN_CYCLES - 1)) begin
              loadn        <= 1'b1;
              load_count   <= '0;
              superframes  <= '0;
              after_settle <= HUNT;
              wraps        <= '0;
              state        <= SETTLE;
            end
          end

          // acquisition at a fixed tap
          HUNT: begin
            if (any_match) begin
              position      <= {phase, first_sub};
              confirmations <= '0;
              fresh         <= 1'b1;
              state         <= CONFIRM;
            end else if (wrap) begin
              superframes <= superframes + 1'b1;
              if (acquire_timeout) begin
                superframes <= '0;
                if (sweep_top) begin
                  load_count <= '0;
                  state      <= RESTART;
                end else begin
                  moves_left   <= 7'(ACQUIRE_STEP);
                  direction    <= 1'b0;
                  after_move   <= SETTLE;
                  after_settle <= HUNT;
                  wraps        <= '0;
                  state        <= MOVE_HIGH;
                end
              end
            end
          end

          CONFIRM: begin
            fresh <= 1'b0;
            if (check_now[1] && !fresh) begin
              if (seen_now[1]) begin
                confirmations <= confirmations + 1'b1;
                if (confirmed)
                  state <= SWEEP_LOAD;
              end else begin
                state <= HUNT;
              end
            end
            if (wrap)
              superframes <= superframes + 1'b1;
          end

          // sweep from tap 0
          SWEEP_LOAD: begin
            loadn       <= 1'b0;
            tap         <= '0;
            run_open    <= 1'b0;
            best_length <= '0;
            load_count  <= load_count + 1'b1;
            if (load_count == 3'(LOADN_CYCLES - 1)) begin
              loadn        <= 1'b1;
              load_count   <= '0;
              after_settle <= MEASURE;
              wraps        <= '0;
              state        <= SETTLE;
            end
          end

          // let the new delay reach the checks
          SETTLE: begin
            if (after_settle != HUNT)
              superframes <= '0;
            steady <= 3'b111;
            if (wrap) begin
              wraps <= wraps + 1'b1;
              if (wraps == 2'd1)
                state <= after_settle;
            end
          end

          MEASURE: begin
            for (int candidate = 0; candidate < 3; candidate++)
              if (check_now[candidate] && !seen_now[candidate])
                steady[candidate] <= 1'b0;
            if (wrap) begin
              superframes <= superframes + 1'b1;
              if (measure_done)
                state <= EVALUATE;
            end
          end

          EVALUATE: begin
            tap_good <= |steady;
            if (steady[1])
              tap_position <= position;
            else if (steady[2])
              tap_position <= position_after;
            else
              tap_position <= position_before;
            state <= COMPARE;
          end

          COMPARE: begin
            run_continues <= run_open && tap_position == run_position;
            run_longer    <= run_length >= best_length;
            state         <= RECORD;
          end

          // longest run of good taps at one position
          RECORD: begin
            if (tap_good) begin
              position <= tap_position;
              run_open <= 1'b1;
              if (run_continues) begin
                run_length <= run_length + 1'b1;
                if (run_longer) begin
                  best_start    <= run_start;
                  best_length   <= run_length + 1'b1;
                  best_position <= tap_position;
                end
              end else begin
                run_start    <= tap;
                run_position <= tap_position;
                run_length   <= 8'd1;
                if (best_length == 8'd0) begin
                  best_start    <= tap;
                  best_length   <= 8'd1;
                  best_position <= tap_position;
                end
              end
            end else begin
              run_open <= 1'b0;
            end

            if (last_tap) begin
              state <= CHOOSE;
            end else begin
              moves_left   <= 7'd1;
              direction    <= 1'b0;
              after_move   <= SETTLE;
              after_settle <= MEASURE;
              wraps        <= '0;
              state        <= MOVE_HIGH;
            end
          end

          CHOOSE: begin
            target   <= best_start + best_length[7:1];
            position <= best_position;
            if (best_length < 8'(MIN_EYE_TAPS)) begin
              load_count <= '0;
              state      <= RESTART;
            end else begin
              state <= CENTRE;
            end
          end

          CENTRE: begin
            direction    <= 1'b1;
            after_move   <= SETTLE;
            after_settle <= FINAL;
            wraps        <= '0;
            if (tap == target) begin
              state <= SETTLE;
            end else begin
              moves_left <= tap - target;
              state      <= MOVE_HIGH;
            end
          end

          // check the chosen tap before handing out words
          FINAL: begin
            if (check_now[1] && !seen_now[1])
              steady[1] <= 1'b0;
            if (wrap) begin
              superframes <= superframes + 1'b1;
              if (final_done) begin
                if (steady[1]) begin
                  state <= SYNC;
                end else begin
                  load_count <= '0;
                  state      <= RESTART;
                end
              end
            end
          end

          // training word ends at the chosen position and is word 0
          SYNC: begin
            if (check_now[1]) begin
              word_valid <= 1'b1;
              word       <= window(history, position[1:0]);
              word_index <= '0;
              offset     <= {1'b0, position[1:0]} + 3'd3;
              state      <= ALIGNED;
            end
          end

          ALIGNED: begin
            if (offset < 3'd4) begin
              word_valid <= 1'b1;
              word       <= window(history, offset[1:0]);
              word_index <= word_index + 1'b1;
              offset     <= offset + 3'd3;
            end else begin
              offset <= offset - 3'd4;
            end
          end

          // one delay step per pulse, direction held around it
          MOVE_HIGH: begin
            move        <= 1'b1;
            pulse_count <= pulse_count + 1'b1;
            if (pulse_count == 2'd1) begin
              pulse_count <= '0;
              state       <= MOVE_LOW;
            end
          end

          MOVE_LOW: begin
            move        <= 1'b0;
            pulse_count <= pulse_count + 1'b1;
            if (pulse_count == 2'd1) begin
              pulse_count <= '0;
              tap         <= direction ? tap - 1'b1 : tap + 1'b1;
              moves_left  <= moves_left - 1'b1;
              if (last_move)
                state <= after_move;
              else
                state <= MOVE_HIGH;
            end
          end

          default: state <= RESTART;
        endcase
      end
    end

  always_ff @(posedge sclk or posedge reset)
    if (reset)
      aligned <= 1'b0;
    else
      aligned <= state == ALIGNED && !relock;

`ifndef SYNTHESIS
  // State is RESTART throughout reset, so no check runs then.
  always_ff @(posedge sclk) begin
    if (state == HUNT && wrap)
      assert (acquire_timeout == (superframes >= 8'(ACQUIRE_TIMEOUT - 1)) &&
              sweep_top == (tap > 7'(127 - ACQUIRE_STEP)))
        else $error("pnt_rx_lane: stale acquisition limits");
    if (state == CONFIRM && check_now[1] && !fresh)
      assert (confirmed == (confirmations == 6'(ACQUIRE_CONFIRM - 1)))
        else $error("pnt_rx_lane: stale confirmation count");
    if (state == MEASURE && wrap)
      assert (measure_done == (superframes == 8'(MEASURE_SUPERFRAMES - 1)))
        else $error("pnt_rx_lane: stale measurement count");
    if (state == FINAL && wrap)
      assert (final_done == (superframes == 8'(FINAL_CONFIRM - 1)))
        else $error("pnt_rx_lane: stale final count");
    if (state == RECORD)
      assert (last_tap == (tap == LAST_TAP)) else $error("pnt_rx_lane: stale last tap");
    if (state == MOVE_LOW && pulse_count == 2'd1)
      assert (last_move == (moves_left == 7'd1)) else $error("pnt_rx_lane: stale move count");
  end
`endif

endmodule
