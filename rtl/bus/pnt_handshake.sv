// Request and acknowledge handshake from bus_clk into another PLL domain.
// The bus side holds its payload while the transfer runs, the far side sees
// far_strobe once and hands back far_response RESPONSE_DELAY cycles later,
// and the bus side gets it with done. Both ends are held in reset by either domain's
// reset, so a request never outlives a reset on one side. While its end is
// in reset, a transfer completes at once with in_reset set. An end takes its
// own domain's reset at once and the other domain's through a synchronizer,
// so its outputs follow a reset of the other side only on its own edges.
module pnt_handshake #(
  parameter int RESPONSE_WIDTH = 8,
  parameter int RESPONSE_DELAY = 1
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      start,
  output logic                      ready,
  output logic                      done,
  output logic                      refused,
  output logic                      in_reset,
  output logic [RESPONSE_WIDTH-1:0] response,

  input  logic                      far_clk,
  input  logic                      far_reset,
  output logic                      far_strobe,
  input  logic [RESPONSE_WIDTH-1:0] far_response
);

  // ends in reset together
  // The other domain's reset is caught by a reset synchronizer in this clock,
  // which sees any pulse, and passes two more stages before it asserts, so
  // that it never clears an end between that end's own clock edges.
  logic far_reset_caught, far_reset_seen, reset_caught, reset_seen;
  logic far_end_reset;
  // verilator lint_off SYNCASYNCNET
  logic near_end_reset;
  // verilator lint_on SYNCASYNCNET

  pnt_reset_sync #(.STAGES(2)) far_reset_catch (.clk(clk), .reset_in(far_reset), .reset_out(far_reset_caught));
  pnt_sync_bit #(.RESET_VALUE(1'b1)) far_reset_sync (
    .clk(clk), .reset(reset), .in(far_reset_caught), .out(far_reset_seen)
  );

  pnt_reset_sync #(.STAGES(2)) reset_catch (.clk(far_clk), .reset_in(reset), .reset_out(reset_caught));
  pnt_sync_bit #(.RESET_VALUE(1'b1)) reset_sync (
    .clk(far_clk), .reset(far_reset), .in(reset_caught), .out(reset_seen)
  );

  assign near_end_reset = reset || far_reset_seen;
  assign far_end_reset  = far_reset || reset_seen;

  // The end's reset asserts asynchronously, so it is synchronized again
  // before the transfer logic reads it as data.
  pnt_sync_bit #(.RESET_VALUE(1'b1)) in_reset_sync (
    .clk(clk), .reset(reset), .in(near_end_reset), .out(in_reset)
  );

  logic                      request, acknowledge_seen, acknowledge_last, active;
  logic                      request_seen, request_last, acknowledge;
  logic [RESPONSE_DELAY:0]   strobe_delay;
  logic [RESPONSE_WIDTH-1:0] far_hold;

  // bus end

  pnt_sync_bit acknowledge_sync (
    .clk(clk), .reset(near_end_reset), .in(acknowledge), .out(acknowledge_seen)
  );

  always_ff @(posedge clk or posedge near_end_reset) begin
    if (near_end_reset) begin
      request          <= 1'b0;
      acknowledge_last <= 1'b0;
    end else begin
      acknowledge_last <= acknowledge_seen;
      if (acknowledge_seen)
        request <= 1'b0;
      else if (active && !in_reset)
        request <= 1'b1;
    end
  end

  assign ready = !active && !request && !acknowledge_seen;

  // Active belongs to the bus domain alone, so a transfer cut by a far reset
  // still ends with done. The request rises one cycle after active, and only
  // outside reset, so a transfer that starts as the reset ends is carried out.
  logic finish_acknowledged, finish_in_reset;

  assign finish_acknowledged = active && acknowledge_seen && !acknowledge_last;
  assign finish_in_reset     = active && in_reset;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      active   <= 1'b0;
      done     <= 1'b0;
      refused  <= 1'b0;
      response <= '0;
    end else begin
      done <= 1'b0;
      if (start && ready)
        active <= 1'b1;
      else if (finish_in_reset || finish_acknowledged) begin
        active   <= 1'b0;
        done     <= 1'b1;
        refused  <= finish_in_reset;
        response <= finish_in_reset ? '0 : far_hold;
      end
    end
  end

  // far end
  pnt_sync_bit request_sync (
    .clk(far_clk), .reset(far_end_reset), .in(request), .out(request_seen)
  );

  always_ff @(posedge far_clk or posedge far_end_reset) begin
    if (far_end_reset) begin
      request_last <= 1'b0;
      strobe_delay[RESPONSE_DELAY:1] <= '0;
      acknowledge  <= 1'b0;
    end else begin
      request_last <= request_seen;
      strobe_delay[RESPONSE_DELAY:1] <= strobe_delay[RESPONSE_DELAY-1:0];
      if (strobe_delay[RESPONSE_DELAY]) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // The held response keeps its value through a far reset, because the bus
  // end can still take an acknowledge that was under way when the reset came
  // and only sees the reset a few cycles later.
  always_ff @(posedge far_clk)
    if (strobe_delay[RESPONSE_DELAY])
      far_hold <= far_response;

  assign far_strobe      = request_seen && !request_last;
  assign strobe_delay[0] = far_strobe;

endmodule
