// Edge-clock start-up sequence for one ECLKSYNCB and CLKDIVF pair.
// The divider and the DDR cells leave reset while the edge clock is stopped,
// so they start on the same edge when it is let through. Losing clock_good or
// a restart request returns to the held state, and the sequence runs again.
// With DRAIN set, the pair drives output cells, and a stop request takes the
// graceful way back: the edge clock runs on while the link drains, then it is
// stopped, and only then are the DDR cells reset, so no slot is cut short.
module pnt_eclk_start #(
  parameter int STEP_CYCLES = 16,
  parameter bit DRAIN       = 1'b0
) (
  input  logic clk,
  input  logic reset,
  // verilator lint_off SYNCASYNCNET
  input  logic stop,
  // verilator lint_on SYNCASYNCNET
  input  logic clock_good,
  input  logic restart,
  output logic eclk_stop,
  output logic ddr_reset,
  output logic running
);

  typedef enum logic [2:0] {
    HOLD,
    STOP,
    RELEASE,
    START,
    RUN,
    FLUSH,
    HALT,
    PARK
  } state_t;

  localparam int STEP_WIDTH = $clog2(STEP_CYCLES + 1);

  // Power-up values equal the reset values. Without DRAIN the reset sets
  // them, and with it they are the only start-up state.
  // verilator lint_off PROCASSINIT
  state_t                state      = HOLD;
  logic [STEP_WIDTH-1:0] step_count = '0;
  logic                  running_q  = 1'b0;
  // verilator lint_on PROCASSINIT
  logic                  step_done;
  logic                  hold;

  assign step_done = step_count == STEP_WIDTH'(STEP_CYCLES - 1);

  // stop request
  logic stop_held;
  logic stop_seen;

  if (DRAIN) begin : g_drain
    // A stop is taken at once and held until the sequence is back in HOLD,
    // so the running flag falls at the request and never rises again before
    // the cells have been reset. The request reaches the state machine
    // through two stages, because it may come at any time.
    // verilator lint_off PROCASSINIT
    logic                            held_flag = 1'b1;
    (* async_reg = "true" *) logic [1:0] seen_stages = '1;
    // verilator lint_on PROCASSINIT

    always_ff @(posedge clk or posedge stop)
      if (stop)
        held_flag <= 1'b1;
      else if (stop_seen && state == HOLD)
        held_flag <= 1'b0;

    always_ff @(posedge clk)
      seen_stages <= {seen_stages[0], held_flag};

    assign stop_held = held_flag;
    assign stop_seen = seen_stages[1];
  end else begin : g_no_drain
    assign stop_held = 1'b0;
    assign stop_seen = 1'b0;

    logic unused_stop;
    assign unused_stop = stop;
  end

  assign hold = !clock_good || restart || stop_seen;

  // With DRAIN, a stop from START or RUN runs FLUSH with the edge clock
  // going and the DDR cells free, HALT with the edge clock stopped, and PARK
  // with the cells reset as well, then waits in HOLD. Once begun, that way
  // runs to its end.
  logic graceful;

  assign graceful = DRAIN && (state == FLUSH || state == HALT || state == PARK ||
                              (hold && (state == START || state == RUN)));

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      state      <= HOLD;
      step_count <= '0;
    end else if (graceful) begin
      step_count <= state == START || state == RUN || step_done ? '0 : step_count + 1'b1;
      case (state)
        FLUSH:   if (step_done) state <= HALT;
        HALT:    if (step_done) state <= PARK;
        PARK:    if (step_done) state <= HOLD;
        default: state <= FLUSH;
      endcase
    end else if (hold) begin
      if (DRAIN && state == RELEASE)
        state <= PARK;
      else
        state <= HOLD;
      step_count <= '0;
    end else begin
      step_count <= step_done ? '0 : step_count + 1'b1;
      case (state)
        HOLD:    if (step_done) state <= STOP;
        STOP:    if (step_done) state <= RELEASE;
        RELEASE: if (step_done) state <= START;
        START:   if (step_done) state <= RUN;
        default: step_count <= '0;
      endcase
    end

  // The outputs have no power-up value. Their first clock edge then gives
  // the cells and the framer a rising reset, which a simulation needs.
  logic eclk_stop_q;
  logic ddr_reset_q;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      eclk_stop_q <= 1'b0;
      ddr_reset_q <= 1'b1;
      running_q   <= 1'b0;
    end else begin
      eclk_stop_q <= state == STOP || state == RELEASE || state == HALT || state == PARK;
      ddr_reset_q <= state == HOLD || state == STOP || state == PARK;
      running_q   <= state == RUN && !hold;
    end

  assign eclk_stop = eclk_stop_q;
  assign ddr_reset = ddr_reset_q;
  assign running   = running_q && !stop_held;

endmodule
