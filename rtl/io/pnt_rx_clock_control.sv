// Receive clock supervision and edge-clock start-up, run from dp_clk.
// A divider on the raw forwarded clock, outside every link reset, toggles its
// top bit every 32 cycles. dp_clk counts those toggles over a fixed window to
// decide whether the clock is present, starts the edge clock when it is, and
// retries the start-up when the link stays unaligned for too long. Every
// loss of the clock, time-out and restart request counts one restart.
module pnt_rx_clock_control #(
  parameter int DIVIDER_BITS    = 6,
  parameter int WINDOW_CYCLES   = 256,
  parameter int MIN_TOGGLES     = 20,
  parameter int MAX_TOGGLES     = 40,
  parameter int STEP_CYCLES     = 16,
  parameter int ALIGN_TIMEOUT   = 65536
) (
  input  logic rx_clock,

  input  logic dp_clk,
  input  logic dp_reset,
  input  logic link_aligned,
  input  logic restart_request,
  output logic eclk_stop,
  output logic ddr_reset,
  output logic link_reset,
  output logic clock_active,
  output logic [7:0] restarts
);

  // The divider has no reset at all, only its power-up value, so that a lost
  // clock can always be seen to return.
  // verilator lint_off PROCASSINIT
  logic [DIVIDER_BITS-1:0] divider = '0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge rx_clock)
    divider <= divider + 1'b1;

  // toggle into dp_clk
  logic toggle_sync;
  logic toggle_last;
  logic toggle_seen;

  pnt_sync_bit #(.STAGES(3)) toggle_synchronizer (
    .clk  (dp_clk),
    .reset(dp_reset),
    .in   (divider[DIVIDER_BITS-1]),
    .out  (toggle_sync)
  );

  always_ff @(posedge dp_clk or posedge dp_reset)
    if (dp_reset)
      toggle_last <= 1'b0;
    else
      toggle_last <= toggle_sync;

  assign toggle_seen = toggle_sync ^ toggle_last;

  // toggles per window
  localparam int WINDOW_WIDTH = $clog2(WINDOW_CYCLES);
  localparam int COUNT_WIDTH  = $clog2(MAX_TOGGLES + 2);

  logic [WINDOW_WIDTH-1:0] window_count;
  logic [COUNT_WIDTH-1:0]  toggle_count;
  logic                    window_end;
  logic                    window_good;
  logic                    last_window_good;
  logic                    clock_lost;

  assign window_end  = window_count == WINDOW_WIDTH'(WINDOW_CYCLES - 1);
  assign window_good = toggle_count >= COUNT_WIDTH'(MIN_TOGGLES) &&
                       toggle_count <= COUNT_WIDTH'(MAX_TOGGLES);
  assign clock_lost  = window_end && clock_active && !(window_good && last_window_good);

  always_ff @(posedge dp_clk or posedge dp_reset)
    if (dp_reset) begin
      window_count     <= '0;
      toggle_count     <= '0;
      last_window_good <= 1'b0;
      clock_active     <= 1'b0;
    end else begin
      window_count <= window_count + 1'b1;
      if (window_end) begin
        toggle_count     <= '0;
        last_window_good <= window_good;
        clock_active     <= window_good && last_window_good;
      end else if (toggle_seen && toggle_count != COUNT_WIDTH'(MAX_TOGGLES + 1)) begin
        toggle_count <= toggle_count + 1'b1;
      end
    end

  // alignment timeout
  localparam int TIMEOUT_WIDTH = $clog2(ALIGN_TIMEOUT + 1);

  logic                     running;
  logic [TIMEOUT_WIDTH-1:0] unaligned_cycles;
  logic                     timed_out;
  logic                     restart;

  // a request from the register bus holds the link in its start-up state
  logic request_last;
  logic request_new;

  assign request_new = restart_request && !request_last;

  // running lags clock_active by a cycle. The time-out waits for both, so
  // that a loss is not counted a second time as a time-out just after it.
  assign timed_out = !restart_request && running && clock_active && !link_aligned &&
                     unaligned_cycles == TIMEOUT_WIDTH'(ALIGN_TIMEOUT - 1);

  always_ff @(posedge dp_clk or posedge dp_reset)
    if (dp_reset) begin
      unaligned_cycles <= '0;
      restart          <= 1'b0;
      request_last     <= 1'b0;
    end else begin
      restart      <= restart_request || timed_out;
      request_last <= restart_request;
      if (restart_request || !running || !clock_active || link_aligned || timed_out)
        unaligned_cycles <= '0;
      else
        unaligned_cycles <= unaligned_cycles + 1'b1;
    end

  // Losses, time-outs and requests share one count, and any of them meeting
  // in one cycle count once.
  always_ff @(posedge dp_clk or posedge dp_reset)
    if (dp_reset)
      restarts <= '0;
    else if (clock_lost || timed_out || request_new)
      restarts <= restarts + 1'b1;

  // start-up
  pnt_eclk_start #(.STEP_CYCLES(STEP_CYCLES)) start_sequence (
    .clk       (dp_clk),
    .reset     (dp_reset),
    .stop      (1'b0),
    .clock_good(clock_active),
    .restart   (restart),
    .eclk_stop (eclk_stop),
    .ddr_reset (ddr_reset),
    .running   (running)
  );

  assign link_reset = ~running;

endmodule
