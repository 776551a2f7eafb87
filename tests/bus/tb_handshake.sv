`timescale 1ps/1ps
// Register-bus handshake with each side's reset inside the other's clock period
module tb_handshake;

  logic datapath_complete;
  logic transmit_complete;
  int   datapath_errors;
  int   transmit_errors;

  // into dp_clk, as the register bus uses it
  handshake_reset_case #(
    .NAME          ("datapath"),
    .FAR_HALF_PS   (5952),
    .RESPONSE_DELAY(2),
    .RESPONSE_WIDTH(16)
  ) datapath (
    .complete(datapath_complete),
    .errors  (datapath_errors)
  );

  // into tx_sclk
  handshake_reset_case #(
    .NAME          ("transmit"),
    .FAR_HALF_PS   (3333),
    .RESPONSE_DELAY(1),
    .RESPONSE_WIDTH(8)
  ) transmit (
    .complete(transmit_complete),
    .errors  (transmit_errors)
  );

  initial begin
    #1;
    #1.0e9;
    $fatal(1, "FAIL watchdog: simulation did not finish");
  end

  initial begin
    wait (datapath_complete && transmit_complete);
    if (datapath_errors + transmit_errors != 0)
      $fatal(1, "FAIL tb_handshake: %0d errors", datapath_errors + transmit_errors);
    $display("PASS tb_handshake");
    $finish;
  end

endmodule

module handshake_reset_case #(
  parameter string NAME           = "handshake",
  parameter int    FAR_HALF_PS    = 5952,
  parameter int    RESPONSE_DELAY = 1,
  parameter int    RESPONSE_WIDTH = 8
) (
  output logic complete,
  output int   errors
);

  localparam int BUS_HALF_PS = 10000;
  localparam int POINTS = 7;
  localparam int HOLD_CYCLES = 8;
  localparam int TRANSFER_LIMIT = 100;
  localparam int RESUME_CYCLES = 200;
  localparam int RESUME_MINIMUM = 5;
  localparam int SHOWN = 6;

  // bus_clk at 50 MHz, far clock free-running against it
  logic clk = 1'b0;
  logic far_clk = 1'b0;

  initial #(BUS_HALF_PS / 3) forever #(BUS_HALF_PS) clk = ~clk;
  initial #(FAR_HALF_PS / 7) forever #(FAR_HALF_PS) far_clk = ~far_clk;

  logic                      reset = 1'b1;
  logic                      start = 1'b0;
  logic                      ready;
  logic                      done;
  logic                      refused;
  logic                      in_reset;
  logic [RESPONSE_WIDTH-1:0] response;
  logic                      far_reset = 1'b1;
  logic                      far_strobe;
  logic [RESPONSE_WIDTH-1:0] far_response = '0;

  pnt_handshake #(
    .RESPONSE_WIDTH(RESPONSE_WIDTH),
    .RESPONSE_DELAY(RESPONSE_DELAY)
  ) dut (
    .clk         (clk),
    .reset       (reset),
    .start       (start),
    .ready       (ready),
    .done        (done),
    .refused     (refused),
    .in_reset    (in_reset),
    .response    (response),
    .far_clk     (far_clk),
    .far_reset   (far_reset),
    .far_strobe  (far_strobe),
    .far_response(far_response)
  );

  // checks and their failures
  typedef enum int {
    NEAR_EDGE,
    FAR_EDGE,
    ONE_DONE,
    OWN_RESPONSE,
    ONE_STROBE,
    STROBE_IN_RESET,
    RESUME,
    PLACEMENT,
    CHECK_COUNT
  } check_t;

  string check_names [CHECK_COUNT] = '{
    "near-end outputs change only at a rising clk edge",
    "far_strobe changes only at a rising far_clk edge",
    "every transfer ends with exactly one done",
    "done carries the far response of its own transfer",
    "far_strobe fires at most once per transfer",
    "far_strobe never fires while far_reset is asserted",
    "transfers resume after each reset",
    "each reset lands where it is meant to"
  };

  int failures [CHECK_COUNT];

  initial begin
    complete = 1'b0;
    errors   = 0;
    foreach (failures[check])
      failures[check] = 0;
  end

  task automatic fail(input check_t check, input string message);
    errors++;
    failures[check]++;
    if (failures[check] <= SHOWN)
      $display("%0t ps: ERROR %s: %s: %s", $realtime, NAME, check_names[check], message);
  endtask

  int unsigned random_state = 32'h1357_9bdf;

  function automatic int unsigned random_below(input int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % limit;
  endfunction

  // output timing
  realtime bus_rise = -1.0;
  realtime far_rise = -1.0;
  bit      watch = 1'b0;
  bit      driving = 1'b0;

  always @(posedge clk)
    bus_rise = $realtime;

  always @(posedge far_clk)
    far_rise = $realtime;

  task automatic near_edge(input string name);
    if (watch && reset !== 1'b1 && !(clk === 1'b1 && $realtime == bus_rise))
      fail(NEAR_EDGE, $sformatf("%s changed %0.0f ps after the rising clk edge, far_reset %b",
                                name, $realtime - bus_rise, far_reset));
  endtask

  always @(ready)    near_edge("ready");
  always @(done)     near_edge("done");
  always @(refused)  near_edge("refused");
  always @(in_reset) near_edge("in_reset");
  always @(response) near_edge("response");

  always @(far_strobe)
    if (watch && far_reset !== 1'b1 && !(far_clk === 1'b1 && $realtime == far_rise))
      fail(FAR_EDGE, $sformatf("far_strobe changed %0.0f ps after the rising far_clk edge, reset %b",
                               $realtime - far_rise, reset));

  // Transfers start whenever ready allows, with an idle cycle now and then.
  // A transfer cut by the bus end's own reset has no done to give.
  bit open = 1'b0;
  int open_number = 0;
  int open_cycles = 0;
  int open_strobes = 0;
  int started = 0;
  int answered = 0;
  int refusals = 0;
  int cut = 0;
  int strobes = 0;

  always @(posedge clk) begin
    if (done === 1'b1) begin
      if (!open) begin
        fail(ONE_DONE, "done with no transfer open");
      end else begin
        if (refused === 1'b1) begin
          refusals++;
        end else begin
          answered++;
          if (response !== RESPONSE_WIDTH'(open_number))
            fail(OWN_RESPONSE, $sformatf("transfer %0d ended with response %0h", open_number, response));
        end
        open = 1'b0;
      end
    end

    if (open) begin
      open_cycles++;
      if (open_cycles == TRANSFER_LIMIT)
        fail(ONE_DONE, $sformatf("transfer %0d has no done after %0d cycles", open_number, open_cycles));
    end

    if (start === 1'b1 && ready === 1'b1 && reset === 1'b0) begin
      if (open)
        fail(ONE_DONE, $sformatf("transfer %0d started while transfer %0d is open", started + 1, open_number));
      started++;
      open         = 1'b1;
      cut_pending  = 1'b0;
      open_number  = started;
      open_cycles  = 0;
      open_strobes = 0;
    end

    start <= driving && random_below(8) != 0;
  end

  // The far end can still take a cut transfer while the bus reset reaches
  // it, so that transfer keeps its strobe count until the next one starts.
  bit cut_pending = 1'b0;

  always @(posedge reset)
    if (open) begin
      cut++;
      open        = 1'b0;
      cut_pending = 1'b1;
    end

  // far end answers each strobe with the number of its transfer
  always @(posedge far_clk) begin
    if (far_strobe === 1'b1) begin
      strobes++;
      if (far_reset === 1'b1)
        fail(STROBE_IN_RESET, "far_strobe high at a far_clk edge");
      if (!open && !cut_pending) begin
        fail(ONE_STROBE, "far_strobe with no transfer open");
      end else begin
        open_strobes++;
        if (open_strobes > 1)
          fail(ONE_STROBE, $sformatf("far_strobe %0d times in transfer %0d", open_strobes, open_number));
        far_response <= RESPONSE_WIDTH'(open_number);
      end
    end
  end

  always @(posedge far_strobe)
    if (far_reset === 1'b1)
      fail(STROBE_IN_RESET, "far_strobe rose");

  // Resets. A far reset is asserted `offset` ps after a rising clk edge,
  // either with a transfer open or in the tail after its done, where ready
  // waits for the acknowledge to fall. A bus reset is asserted `offset` ps
  // after a rising far_clk edge, with a transfer open or during far_strobe.
  int placed = 0;

  task automatic check_resume(input string what);
    int answered_before;
    answered_before = answered;
    repeat (RESUME_CYCLES) @(posedge clk);
    if (answered - answered_before < RESUME_MINIMUM)
      fail(RESUME, $sformatf("%0d answered transfers in %0d cycles after the %s",
                             answered - answered_before, RESUME_CYCLES, what));
  endtask

  task automatic far_reset_at(input int offset, input bit tail);
    int  cycles;
    bit  hit;
    cycles = 0;
    do begin
      @(posedge clk);
      #(offset);
      cycles++;
      hit = tail ? (!open && done !== 1'b1 && ready === 1'b0) : open;
    end while (!hit && cycles < 2000);
    if (hit)
      placed++;
    else
      fail(PLACEMENT, $sformatf("far reset at %0d ps found no %s", offset, tail ? "tail" : "open transfer"));

    far_reset = 1'b1;
    repeat (HOLD_CYCLES) @(posedge clk);
    @(posedge far_clk);
    #1;
    far_reset = 1'b0;
    check_resume($sformatf("far reset at %0d ps", offset));
  endtask

  task automatic bus_reset_at(input int offset, input bit on_strobe);
    int  cycles;
    bit  hit;
    cycles = 0;
    do begin
      @(posedge far_clk);
      #(offset);
      cycles++;
      hit = on_strobe ? far_strobe === 1'b1 : open;
    end while (!hit && cycles < 4000);
    if (hit)
      placed++;
    else
      fail(PLACEMENT, $sformatf("bus reset at %0d ps found no %s", offset, on_strobe ? "strobe" : "open transfer"));

    reset = 1'b1;
    repeat (HOLD_CYCLES) @(posedge clk);
    #1;
    reset = 1'b0;
    check_resume($sformatf("bus reset at %0d ps", offset));
  endtask

  initial begin
    int offset;
    int bad;

    repeat (4) @(posedge far_clk);
    #1;
    far_reset = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    reset = 1'b0;
    watch   = 1'b1;
    driving = 1'b1;
    check_resume("start");

    // points spread over the other clock's period, never on its edges
    for (int point = 0; point < POINTS; point++) begin
      offset = (2 * BUS_HALF_PS * (2 * point + 1)) / (2 * POINTS);
      far_reset_at(offset, 1'b0);
      far_reset_at(offset, 1'b1);
      offset = (2 * FAR_HALF_PS * (2 * point + 1)) / (2 * POINTS);
      bus_reset_at(offset, 1'b0);
      bus_reset_at(offset, 1'b1);
    end

    // last transfer drains
    driving = 1'b0;
    repeat (TRANSFER_LIMIT) @(posedge clk);
    if (open)
      fail(ONE_DONE, $sformatf("transfer %0d still open at the end", open_number));
    if (placed != 4 * POINTS)
      fail(PLACEMENT, $sformatf("%0d of %0d resets placed", placed, 4 * POINTS));

    $display("%s: %0d transfers, %0d answered, %0d refused, %0d cut by the bus reset, %0d strobes, %0d resets",
             NAME, started, answered, refusals, cut, strobes, placed);
    for (int check = 0; check < CHECK_COUNT; check++) begin
      bad = failures[check];
      if (bad == 0)
        $display("%s: PASS %s", NAME, check_names[check]);
      else
        $display("%s: FAIL %s (%0d errors)", NAME, check_names[check], bad);
    end
    complete = 1'b1;
  end

endmodule
