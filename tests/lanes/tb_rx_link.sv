`timescale 1ps/1ps
// Receive link testbench: serial far end, clock supervision and link
module tb_rx_link;

  localparam real BIT_PS      = 1.0e6 / 600.0;
  localparam real DP_HALF_PS  = 1.0e6 / 84.0 / 2.0;
  localparam int  JITTER_PS   = 40;
  localparam real WORD_PS     = 7.0 * BIT_PS;

  // per-lane trace delays: every bit offset, V one word behind H
  localparam real DELAY_0 = 0.0 * BIT_PS + 137.0;
  localparam real DELAY_1 = 1.0 * BIT_PS + 611.0;
  localparam real DELAY_2 = 2.0 * BIT_PS + 1290.0;
  localparam real DELAY_3 = 3.0 * BIT_PS + 40.0;
  localparam real DELAY_4 = WORD_PS + 4.0 * BIT_PS + 420.0;
  localparam real DELAY_5 = WORD_PS + 5.0 * BIT_PS + 900.0;
  localparam real DELAY_6 = WORD_PS + 6.0 * BIT_PS + 1500.0;
  localparam real DELAY_7 = WORD_PS + 0.0 * BIT_PS + 777.0;

  real lane_delay [8];

  initial begin
    lane_delay[0] = DELAY_0;
    lane_delay[1] = DELAY_1;
    lane_delay[2] = DELAY_2;
    lane_delay[3] = DELAY_3;
    lane_delay[4] = DELAY_4;
    lane_delay[5] = DELAY_5;
    lane_delay[6] = DELAY_6;
    lane_delay[7] = DELAY_7;
  end

  // run options
  int  seed;
  bit  long_run;
  bit  losses_run;
  real traffic_us;
  real outage_us;
  int  min_checked;

  // xorshift generator, the same sequence in every simulator
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_below(input int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % limit;
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    long_run    = $test$plusargs("long");
    losses_run  = $test$plusargs("losses");
    traffic_us  = long_run ? 400.0 : 25.0;
    outage_us   = long_run ? 1000.0 : 15.0;
    min_checked = long_run ? 20000 : 1000;
    random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
  end

  // dp clock and resets
  logic dp_clk = 1'b0;
  logic dp_reset = 1'b1;
  logic control_reset = 1'b1;

  always #(DP_HALF_PS) dp_clk = ~dp_clk;

  // far end
  logic       raw_clock = 1'b0;
  logic [7:0] raw_data = '0;
  logic       rx_clock_pin;
  logic [7:0] rx_data_pins;

  bit   generator_on    = 1'b0;
  real  ppm_offset      = 60.0;
  real  ppm_swing       = 40.0;
  bit   small_payload   = 1'b0;
  bit   inject          = 1'b0;
  bit   no_training     = 1'b0;
  int   superframe      = 0;
  int   training_flips [8];
  int   last_flip      [8];
  int   data_flips      = 0;

  logic [55:0] sent_data [$];
  bit          sent_first[$];

  logic [6:0] frame_words [8][16];

  assign rx_clock_pin = raw_clock;

  tb_delay #(.DELAY_PS(DELAY_0), .JITTER_PS(JITTER_PS), .STREAM(0)) trace_0 (.in(raw_data[0]), .out(rx_data_pins[0]));
  tb_delay #(.DELAY_PS(DELAY_1), .JITTER_PS(JITTER_PS), .STREAM(1)) trace_1 (.in(raw_data[1]), .out(rx_data_pins[1]));
  tb_delay #(.DELAY_PS(DELAY_2), .JITTER_PS(JITTER_PS), .STREAM(2)) trace_2 (.in(raw_data[2]), .out(rx_data_pins[2]));
  tb_delay #(.DELAY_PS(DELAY_3), .JITTER_PS(JITTER_PS), .STREAM(3)) trace_3 (.in(raw_data[3]), .out(rx_data_pins[3]));
  tb_delay #(.DELAY_PS(DELAY_4), .JITTER_PS(JITTER_PS), .STREAM(4)) trace_4 (.in(raw_data[4]), .out(rx_data_pins[4]));
  tb_delay #(.DELAY_PS(DELAY_5), .JITTER_PS(JITTER_PS), .STREAM(5)) trace_5 (.in(raw_data[5]), .out(rx_data_pins[5]));
  tb_delay #(.DELAY_PS(DELAY_6), .JITTER_PS(JITTER_PS), .STREAM(6)) trace_6 (.in(raw_data[6]), .out(rx_data_pins[6]));
  tb_delay #(.DELAY_PS(DELAY_7), .JITTER_PS(JITTER_PS), .STREAM(7)) trace_7 (.in(raw_data[7]), .out(rx_data_pins[7]));

  function automatic logic [11:0] sample_value();
    int value;
    if (small_payload) begin
      value = (random_below(2) == 1 ? 512 : -512) + int'(random_below(127)) - 63;
      return 12'(value);
    end
    return 12'(random_below(4096));
  endfunction

  task automatic build_superframe();
    logic [11:0] part [4];
    logic [27:0] slot_h;
    logic [27:0] slot_v;
    bit          first;
    int          bit_index;

    for (int lane = 0; lane < 8; lane++)
      frame_words[lane][0] = no_training ? 7'b0000000 : 7'b0001111;

    for (int slot = 1; slot < 16; slot++) begin
      if (random_below(200) == 0) begin
        for (int lane = 0; lane < 8; lane++)
          frame_words[lane][slot] = '0;
      end else begin
        for (int pol = 0; pol < 2; pol++) begin
          part[0] = sample_value();
          part[1] = sample_value();
          frame_words[pol * 4 + 0][slot] = {1'b1, part[0][11:6]};
          frame_words[pol * 4 + 1][slot] = {1'b0, part[0][5:0]};
          frame_words[pol * 4 + 2][slot] = {1'b0, part[1][11:6]};
          frame_words[pol * 4 + 3][slot] = {1'b0, part[1][5:0]};
        end
      end
    end

    // bit errors, never on two training words of a lane in a row
    if (inject) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (random_below(64) == 0 && last_flip[lane] < superframe - 1) begin
          bit_index = random_below(7);
          frame_words[lane][0][bit_index] = ~frame_words[lane][0][bit_index];
          training_flips[lane]++;
          last_flip[lane] = superframe;
        end
        for (int slot = 1; slot < 16; slot++)
          if (random_below(400) == 0) begin
            bit_index = random_below(7);
            frame_words[lane][slot][bit_index] = ~frame_words[lane][slot][bit_index];
            data_flips++;
          end
      end
    end

    // what the receiver must deliver
    first = 1'b1;
    for (int slot = 1; slot < 16; slot++) begin
      slot_h = {frame_words[0][slot], frame_words[1][slot], frame_words[2][slot], frame_words[3][slot]};
      slot_v = {frame_words[4][slot], frame_words[5][slot], frame_words[6][slot], frame_words[7][slot]};
      if (slot_h[27] || slot_v[27]) begin
        sent_data.push_back({slot_h, slot_v});
        sent_first.push_back(first);
        first = 1'b0;
      end
    end
    superframe++;
  endtask

  // centre-aligned DDR: clock edge in the middle of every bit
  initial begin
    real half;
    int  bit_in_superframe;
    bit_in_superframe = 0;
    for (int lane = 0; lane < 8; lane++) begin
      training_flips[lane] = 0;
      last_flip[lane]      = -10;
    end
    forever begin
      if (!generator_on)
        @(posedge generator_on);
      half = BIT_PS * (1.0 + 1.0e-6 * (ppm_offset + ppm_swing *
             $sin(2.0 * 3.14159265 * $realtime / 60.0e6))) / 2.0;
      if (bit_in_superframe == 0)
        build_superframe();
      for (int lane = 0; lane < 8; lane++)
        raw_data[lane] = frame_words[lane][bit_in_superframe / 7][6 - bit_in_superframe % 7];
      #(half);
      raw_clock = ~raw_clock;
      #(half);
      bit_in_superframe = bit_in_superframe == 111 ? 0 : bit_in_superframe + 1;
    end
  end

  // receiver
  logic       restart_request = 1'b0;
  logic       eclk_stop;
  logic       ddr_reset;
  logic       link_reset;
  logic       clock_active;
  logic [7:0] restarts;
  logic       rx_eclk;
  logic       rx_sclk;

  logic            dp_read = 1'b0;
  logic            dp_slot_valid;
  logic [27:0]     dp_slot_h;
  logic [27:0]     dp_slot_v;
  logic            dp_aligned;
  logic [7:0]      dp_lanes_aligned;
  logic [7:0][7:0] dp_lane_errors;
  logic [7:0]      dp_overflows;
  logic [7:0]      dp_alignment_losses;

  pnt_rx_clock_control control (
    .rx_clock    (rx_clock_pin),
    .dp_clk      (dp_clk),
    .dp_reset    (control_reset),
    .link_aligned(dp_aligned),
    .restart_request(restart_request),
    .eclk_stop   (eclk_stop),
    .ddr_reset   (ddr_reset),
    .link_reset  (link_reset),
    .clock_active(clock_active),
    .restarts    (restarts)
  );

  ECLKSYNCB edge_sync (
    .ECLKI(rx_clock_pin),
    .STOP (eclk_stop),
    .ECLKO(rx_eclk)
  );

  CLKDIVF divider (
    .CLKI   (rx_eclk),
    .RST    (ddr_reset),
    .ALIGNWD(1'b0),
    .CDIVX  (rx_sclk)
  );

  // delay and DDR cells inside the link, or outside as in the top level
  logic [7:0][3:0] external_bits;
  logic [7:0]      delay_loadn;
  logic [7:0]      delay_move;
  logic [7:0]      delay_direction;

`ifdef EXTERNAL_IO
  localparam bit EXTERNAL_IO = 1'b1;

  for (genvar lane = 0; lane < 8; lane++) begin : cells
    logic delayed;

    DELAYF input_delay (
      .A(rx_data_pins[lane]), .LOADN(delay_loadn[lane]), .MOVE(delay_move[lane]),
      .DIRECTION(delay_direction[lane]), .Z(delayed), .CFLAG()
    );

    IDDRX2F input_ddr (
      .D(delayed), .SCLK(rx_sclk), .ECLK(rx_eclk), .RST(ddr_reset), .ALIGNWD(1'b0),
      .Q0(external_bits[lane][0]), .Q1(external_bits[lane][1]),
      .Q2(external_bits[lane][2]), .Q3(external_bits[lane][3])
    );
  end
`else
  localparam bit EXTERNAL_IO = 1'b0;

  assign external_bits = '0;
`endif

  pnt_rx_link #(.EXTERNAL_IO(EXTERNAL_IO)) dut (
    .rx_eclk            (rx_eclk),
    .rx_sclk            (rx_sclk),
    .ddr_reset          (ddr_reset),
    .link_reset         (link_reset),
    .rx_data            (rx_data_pins),
    .rx_bits            (external_bits),
    .delay_loadn        (delay_loadn),
    .delay_move         (delay_move),
    .delay_direction    (delay_direction),
    .dp_clk             (dp_clk),
    .dp_reset           (dp_reset),
    .dp_read            (dp_read),
    .dp_slot_valid      (dp_slot_valid),
    .dp_slot_h          (dp_slot_h),
    .dp_slot_v          (dp_slot_v),
    .dp_aligned         (dp_aligned),
    .dp_lanes_aligned   (dp_lanes_aligned),
    .dp_lane_errors     (dp_lane_errors),
    .dp_overflows       (dp_overflows),
    .dp_alignment_losses(dp_alignment_losses)
  );

  logic [7:0][6:0] taps;

  for (genvar lane = 0; lane < 8; lane++) begin : tap_view
    assign taps[lane] = dut.lanes[lane].receive_lane.tap;
  end

  // checker: every slot in order, H and V together, nothing stale
  int  errors      = 0;
  int  checked     = 0;
  int  next_index  = 0;
  bit  synced      = 1'b0;
  bit  allow_drain = 1'b0;
  int  resync_from = 0;
  int  resyncs     = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10)
      $display("%0t ps: ERROR %s", $realtime, message);
  endtask

  function automatic int find_entry(input logic [55:0] entry, input int from);
    for (int index = from; index < sent_data.size(); index++)
      if (sent_data[index] == entry)
        return index;
    return -1;
  endfunction

  always @(posedge dp_clk) begin
    if (dp_reset && dp_slot_valid === 1'b1)
      fail("slot offered during dp reset");
    if (!dp_reset && $isunknown(dp_slot_valid))
      fail("unknown slot valid after reset");
    if (!dp_reset && dp_read && dp_slot_valid && !losses_run) begin
      logic [55:0] entry;
      int          found;
      entry = {dp_slot_h, dp_slot_v};
      if (synced && next_index < sent_data.size() && sent_data[next_index] == entry) begin
        next_index++;
        checked++;
      end else if (!synced || allow_drain) begin
        found = find_entry(entry, resync_from);
        if (found < 0) begin
          fail($sformatf("slot %h %h not sent after index %0d", dp_slot_h, dp_slot_v, resync_from));
        end else begin
          if (!sent_first[found])
            fail($sformatf("writing resumed inside a superframe at index %0d", found));
          next_index  = found + 1;
          synced      = 1'b1;
          allow_drain = 1'b0;
          resyncs++;
          checked++;
        end
      end else begin
        fail($sformatf("slot %h %h out of order, expected index %0d", dp_slot_h, dp_slot_v, next_index));
        synced = 1'b0;
        resync_from = next_index;
      end
    end
  end

  // reader with occasional stalls
  always @(posedge dp_clk)
    dp_read <= random_below(50) != 0;

  // centring against the ideal sampling points
  task automatic check_taps();
    real offset;
    real error_ps;
    for (int lane = 0; lane < 8; lane++) begin
      offset   = lane_delay[lane] + taps[lane] * 25.0;
      error_ps = offset - BIT_PS * $floor(offset / BIT_PS + 0.5);
      $display("lane %0d: tap %0d, sampling %0.0f ps from the bit centre", lane, taps[lane], error_ps);
      if (error_ps > 200.0 || error_ps < -200.0)
        fail($sformatf("lane %0d centred %0.0f ps off", lane, error_ps));
    end
  endtask

  task automatic check_lane_errors();
    for (int lane = 0; lane < 8; lane++)
      if (dp_lane_errors[lane] != 8'(training_flips[lane]))
        fail($sformatf("lane %0d: %0d training errors counted, %0d injected",
                       lane, dp_lane_errors[lane], training_flips[lane]));
  endtask

  task automatic wait_aligned(input real limit_us, output real took_us);
    realtime start;
    start = $realtime;
    while (!dp_aligned && $realtime - start < limit_us * 1.0e6)
      @(posedge dp_clk);
    took_us = ($realtime - start) / 1.0e6;
    if (!dp_aligned)
      fail($sformatf("no alignment within %0.0f us", limit_us));
  endtask

  task automatic run_us(input real length);
    #(length * 1.0e6);
  endtask

  // watchdog
  initial begin
    #1;
    #(long_run ? 5.0e9 : losses_run ? 4.0e9 : 1.5e9);
    $fatal(1, "FAIL watchdog: simulation did not finish");
  end

  task automatic finish_run();
    if (errors != 0)
      $fatal(1, "FAIL tb_rx_link seed %0d: %0d errors", seed, errors);
    $display("PASS tb_rx_link seed %0d", seed);
    $finish;
  endtask

  // Restart count over three losses of the link: the forwarded clock stops
  // for 20 us, a restart request, and an alignment time-out while the far
  // end sends no training words. Each counts exactly one. Slots are not
  // checked here.
  task automatic count_losses();
    int      count_before;
    real     took_us;
    realtime start;

    // forwarded clock lost
    count_before = restarts;
    generator_on = 1'b0;
    start = $realtime;
    while (clock_active && $realtime - start < 20.0e6)
      @(posedge dp_clk);
    if (clock_active)
      fail("clock active still set 20 us after the forwarded clock stopped");
    else
      $display("clock active cleared %0.1f us after the forwarded clock stopped", ($realtime - start) / 1.0e6);
    #(start + 20.0e6 - $realtime);
    if (dp_aligned)
      fail("link still aligned 20 us after the forwarded clock stopped");
    generator_on = 1'b1;
    wait_aligned(1000.0, took_us);
    $display("aligned %0.1f us after the clock returned, restart count %0d, %0d before", took_us, restarts,
             count_before);
    if (restarts != 8'(count_before + 1))
      fail($sformatf("restart count %0d after the forwarded clock was lost for 20 us, %0d before", restarts,
                     count_before));

    // restart request, as CONTROL bit 2 or 3 gives it
    count_before = restarts;
    @(posedge dp_clk);
    #1;
    restart_request = 1'b1;
    repeat (24) @(posedge dp_clk);
    #1;
    if (dp_aligned)
      fail("link still aligned during the restart request");
    restart_request = 1'b0;
    wait_aligned(1000.0, took_us);
    $display("aligned %0.1f us after the restart request, restart count %0d, %0d before", took_us, restarts,
             count_before);
    if (restarts != 8'(count_before + 1))
      fail($sformatf("restart count %0d after a restart request, %0d before", restarts, count_before));

    // alignment time-out, then training words again
    count_before = restarts;
    no_training = 1'b1;
    start = $realtime;
    while (restarts == count_before && $realtime - start < 2000.0e6)
      @(posedge dp_clk);
    $display("restart count %0d %0.1f us after the training words stopped, %0d before", restarts,
             ($realtime - start) / 1.0e6, count_before);
    no_training = 1'b0;
    wait_aligned(1000.0, took_us);
    $display("aligned %0.1f us after the training words returned, restart count %0d", took_us, restarts);
    if (restarts != 8'(count_before + 1))
      fail($sformatf("restart count %0d after an alignment time-out, %0d before", restarts, count_before));
  endtask

  // scenario
  real first_align_us;
  real resume_us;
  int  checked_before;

  initial begin
    repeat (20) @(posedge dp_clk);
    #1;
    dp_reset      = 1'b0;
    control_reset = 1'b0;
    #1234;
    generator_on = 1'b1;

    // start-up at 4096-QAM-like payload
    wait_aligned(1000.0, first_align_us);
    $display("aligned %0.1f us after the clock started", first_align_us);
    check_taps();
    if (restarts != 0)
      fail($sformatf("%0d start-up retries", restarts));
    if (losses_run) begin
      count_losses();
      finish_run();
    end
    for (int lane = 0; lane < 8; lane++)
      training_flips[lane] = 0;
    inject = 1'b1;
    run_us(traffic_us);
    checked_before = checked;

    // dp reset alone, mid-traffic
    @(posedge dp_clk);
    #1;
    dp_reset    = 1'b1;
    synced      = 1'b0;
    allow_drain = 1'b0;
    resync_from = sent_data.size();
    repeat (24) @(posedge dp_clk);
    #1;
    dp_reset = 1'b0;
    @(posedge dp_clk);
    #1;
    if (dp_slot_valid !== 1'b0)
      fail("slot offered in the first cycle after dp reset");
    run_us(traffic_us);
    if (checked - checked_before < min_checked)
      fail($sformatf("only %0d slots after the dp reset", checked - checked_before));
    inject = 1'b0;
    run_us(3.0);
    check_lane_errors();
    $display("before outage: %0d slots checked, %0d data bit errors injected", checked, data_flips);
    if (restarts != 0)
      fail($sformatf("%0d edge-clock restarts before the outage", restarts));

    // forwarded clock lost, back with a new phase, offset and payload
    generator_on = 1'b0;
    allow_drain  = 1'b1;
    resync_from  = sent_data.size();
    run_us(outage_us);
    #(777);
    ppm_offset    = -80.0;
    small_payload = 1'b1;
    checked_before = checked;
    generator_on = 1'b1;
    wait_aligned(1000.0, resume_us);
    $display("aligned %0.1f us after the clock returned", resume_us);
    check_taps();
    for (int lane = 0; lane < 8; lane++)
      training_flips[lane] = 0;
    inject = 1'b1;
    run_us(traffic_us);
    inject = 1'b0;
    run_us(3.0);
    check_lane_errors();
    if (checked - checked_before < min_checked)
      fail($sformatf("only %0d slots after the outage", checked - checked_before));

    if (dp_overflows != 0)
      fail($sformatf("%0d FIFO overflows", dp_overflows));
    if (dp_alignment_losses != 0)
      fail($sformatf("%0d alignment losses", dp_alignment_losses));
    if (restarts != 1)
      fail($sformatf("%0d edge-clock restarts, the clock outage alone should count one", restarts));

    $display("slots checked %0d, resynchronizations %0d, data bit errors %0d",
             checked, resyncs, data_flips);
    finish_run();
  end

endmodule
