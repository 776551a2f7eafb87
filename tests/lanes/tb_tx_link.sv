`timescale 1ps/1ps
// Transmit link testbench: PLL clocks, framer and a decoder that finds its
// word and slot alignment from the training slots alone, with label, header
// and idle slots told apart
module tb_tx_link;

  localparam real REF_HALF_PS = 1.0e6 / 24.0 / 2.0;
  localparam real BIT_PS      = 1.0e6 / 600.0;
  localparam int  SEARCH_SUPERFRAMES = 24;
  localparam int  FRAME_ENTRIES      = 64;
  localparam int  GUARD_SUPERFRAMES  = 32;

  int  seed;
  bit  long_run;
  real traffic_us;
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
    traffic_us  = long_run ? 400.0 : 30.0;
    min_checked = long_run ? 20000 : 1500;
    random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
  end

  // clocks: 300 MHz and 84 MHz from the 24 MHz reference
  logic ref_clk = 1'b0;
  logic pll_eclk;
  logic dp_clk;
  logic eclk_lock;
  logic dp_lock;

  always #(REF_HALF_PS) ref_clk = ~ref_clk;

  EHXPLLL #(
    .CLKI_DIV    (2),
    .CLKFB_DIV   (25),
    .CLKOP_DIV   (2),
    .CLKOP_CPHASE(1)
  ) edge_pll (
    .CLKI(ref_clk), .CLKFB(pll_eclk), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(pll_eclk), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(eclk_lock), .INTLOCK(),
    .REFCLK(), .CLKINTFB()
  );

  EHXPLLL #(
    .CLKI_DIV    (2),
    .CLKFB_DIV   (7),
    .CLKOP_DIV   (8),
    .CLKOP_CPHASE(7)
  ) datapath_pll (
    .CLKI(ref_clk), .CLKFB(dp_clk), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(dp_clk), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(dp_lock), .INTLOCK(),
    .REFCLK(), .CLKINTFB()
  );

  // edge-clock start-up from dp_clk
  logic dp_reset = 1'b1;
  logic start_reset = 1'b1;
  logic eclk_good;
  logic eclk_stop;
  logic ddr_reset;
  logic eclk_running;
  logic tx_eclk;
  logic tx_sclk;
  logic link_reset = 1'b1;

  pnt_sync_bit lock_sync (
    .clk  (dp_clk),
    .reset(start_reset),
    .in   (eclk_lock),
    .out  (eclk_good)
  );

  pnt_eclk_start start_sequence (
    .clk       (dp_clk),
    .reset     (start_reset),
    .stop      (1'b0),
    .clock_good(eclk_good),
    .restart   (1'b0),
    .eclk_stop (eclk_stop),
    .ddr_reset (ddr_reset),
    .running   (eclk_running)
  );

  ECLKSYNCB edge_sync (
    .ECLKI(pll_eclk),
    .STOP (eclk_stop),
    .ECLKO(tx_eclk)
  );

  CLKDIVF divider (
    .CLKI   (tx_eclk),
    .RST    (ddr_reset),
    .ALIGNWD(1'b0),
    .CDIVX  (tx_sclk)
  );

  // link
  logic             dp_link_up = 1'b1;
  logic             dp_write = 1'b0;
  logic             dp_header = 1'b0;
  logic [3:0]       dp_valid = '0;
  logic [3:0]       dp_frame_start = '0;
  logic [3:0][11:0] dp_label = '0;
  logic             dp_ready;
  logic [7:0]       dp_dropped;
  logic [7:0]       tx_data;
  logic             tx_clock;
  logic             tx_idle = 1'b0;
  logic             tx_underflow_clear = 1'b0;
  logic [7:0]       tx_underflows;

  pnt_tx_link dut (
    .tx_eclk       (tx_eclk),
    .tx_sclk       (tx_sclk),
    .ddr_reset     (ddr_reset),
    .link_reset    (link_reset | ~eclk_running),
    .tx_data       (tx_data),
    .tx_clock      (tx_clock),
    .tx_bits       (),
    .tx_idle       (tx_idle),
    .tx_underflow_clear(tx_underflow_clear),
    .tx_underflows (tx_underflows),
    .dp_clk        (dp_clk),
    .dp_reset      (dp_reset),
    .dp_link_up    (dp_link_up),
    .dp_write      (dp_write),
    .dp_header     (dp_header),
    .dp_valid      (dp_valid),
    .dp_frame_start(dp_frame_start),
    .dp_label      (dp_label),
    .dp_ready      (dp_ready),
    .dp_dropped    (dp_dropped)
  );

  // Entry source at 80 MBd from dp_clk, regular like the datapath output: a
  // header, then the frame's label vectors. Each entry written is kept with
  // its slot as the lanes show it, whether it is a header, and whether a
  // refused write or a dp reset before it marks it.
  logic [55:0] expected [$];
  bit          expected_header [$];
  bit          expected_mark [$];
  int          accepted = 0;
  int          refused  = 0;
  int          refused_since_reset = 0;
  bit          mark_pending = 1'b1;
  real         phase    = 0.0;
  real         write_rate = 80.0 / 84.0;
  int          symbol   = 0;
  bit          writing  = 1'b0;

  function automatic logic [55:0] slot_of(input logic header, input logic [3:0] valid, input logic [3:0] frame_start,
                                          input logic [3:0][11:0] label, input logic link_up);
    logic [55:0] slot;
    for (int stream = 0; stream < 4; stream++)
      slot[stream * 14 +: 14] = !link_up ? 14'd0 :
                                header ? {2'b01, label[stream]} :
                                valid[stream] ? {1'b1, frame_start[stream], label[stream]} : 14'd0;
    return slot;
  endfunction

  function automatic bit header_slot(input logic [55:0] slot);
    return slot[13:12] == 2'b01;
  endfunction

  always @(posedge dp_clk) begin
    if (dp_reset) begin
      mark_pending = 1'b1;
    end else if (dp_write) begin
      if (dp_ready) begin
        accepted++;
        if (dp_link_up && (dp_header || |dp_valid)) begin
          expected.push_back(slot_of(dp_header, dp_valid, dp_frame_start, dp_label, dp_link_up));
          expected_header.push_back(dp_header);
          expected_mark.push_back(mark_pending);
        end
        mark_pending = 1'b0;
      end else begin
        refused++;
        if (!dp_header)
          refused_since_reset++;
        mark_pending = 1'b1;
      end
    end
    #1;
    phase = phase + write_rate;
    dp_write = 1'b0;
    if (writing && phase >= 1.0) begin
      phase = phase - 1.0;
      dp_write  = 1'b1;
      dp_header = symbol % FRAME_ENTRIES == 0;
      for (int stream = 0; stream < 4; stream++) begin
        dp_valid[stream]       = random_below(16) != 0;
        dp_frame_start[stream] = symbol % FRAME_ENTRIES == 1;
        dp_label[stream]       = dp_header ? 12'({3'(1 + symbol / FRAME_ENTRIES % 7), 1'b0,
                                                  8'(symbol / FRAME_ENTRIES)})
                                           : 12'(random_below(4096));
      end
      // Every label vector carries a valid label, so an all-zero slot on the
      // lanes means the framer found no entry or held the labels back.
      if (dp_valid == 4'd0)
        dp_valid[symbol % 4] = 1'b1;
      symbol++;
    end
  end

  // decoder: sample every lane half a bit after each clock edge
  logic [7:0] bits [$];
  int   errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10)
      $display("%0t ps: ERROR %s", $realtime, message);
  endtask

  always @(tx_clock) begin
    #(BIT_PS / 2.0);
    bits.push_back(tx_data);
  end

  // forwarded clock keeps running once started
  realtime last_clock_edge = 0.0;
  bit      clock_watch     = 1'b0;

  always @(tx_clock) begin
    if (clock_watch && $realtime - last_clock_edge > 1.5 * BIT_PS)
      fail($sformatf("forwarded clock gap of %0.0f ps", $realtime - last_clock_edge));
    last_clock_edge = $realtime;
  end

  always @(posedge dp_clk)
    if (clock_watch && $realtime - last_clock_edge > 10.0 * BIT_PS)
      fail("forwarded clock stopped");

  function automatic logic [6:0] word_at(input int lane, input int position);
    logic [6:0] word;
    logic [7:0] sample;
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      sample = bits[position + bit_index];
      word[6 - bit_index] = sample[lane];
    end
    return word;
  endfunction

  // first offset at which the training word repeats every 112 bits on
  // every lane, and no other offset within the same superframe does
  function automatic bit training_at(input int offset);
    bit good;
    good = 1'b1;
    for (int frame = 0; frame < SEARCH_SUPERFRAMES; frame++)
      for (int lane = 0; lane < 8; lane++)
        if (word_at(lane, offset + frame * 112) != 7'b0001111)
          good = 1'b0;
    return good;
  endfunction

  function automatic int find_alignment(input int from);
    int found;
    found = -1;
    for (int offset = from; offset < from + 112 * 8; offset++)
      if (found == -1 && training_at(offset)) begin
        found = offset;
        for (int other = offset + 1; other < offset + 112; other++)
          if (training_at(other))
            found = -2;
      end
    return found;
  endfunction

  // resets: slots from after them start at a later index, never earlier
  localparam int RESET_GUARD_BITS = 600;

  int  reset_bit   [$];
  int  reset_index [$];

  task automatic note_reset();
    reset_bit.push_back(bits.size());
    reset_index.push_back(expected.size());
  endtask

  int  checked      = 0;
  int  next_index   = 0;
  bit  synced       = 1'b0;
  int  alignments   = 0;
  int  decode_from  = 0;
  bit  aligned      = 1'b0;
  int  misses       = 0;
  int  training_misses = 0;

  int floor_index = 0;

  // Idle windows in lane bits. Idle acts at the next slot boundary, and the
  // guard covers that slot and the words already on their way out.
  localparam int IDLE_GUARD_BITS = 56;
  localparam int STALE_SLACK     = 4;
  localparam int OPEN_END        = 32'h7FFF_FFFF;

  int idle_on_bit  [$];
  int idle_off_bit [$];
  int idle_end_bit   [$];
  int idle_end_index [$];

  function automatic bit idle_in_force(input int position);
    for (int window = 0; window < idle_on_bit.size(); window++)
      if (position >= idle_on_bit[window] + IDLE_GUARD_BITS && position < idle_off_bit[window])
        return 1'b1;
    return 1'b0;
  endfunction

  // Underflow count expected from the lanes alone: after a valid slot, 256
  // all-zero data slots in a row count once. Slots inside an idle or
  // receive-outage window are not starved.
  int excluded_from [$];
  int excluded_to   [$];
  int model_event_bit  [$];
  bit model_event_clear [$];
  int model_count  = 0;
  bit model_armed  = 1'b0;
  int model_run    = 0;
  int gap_run      = 0;
  localparam int GAP_LIMIT = 1024;
  bit gap_seen [GAP_LIMIT];

  function automatic bit excluded(input int position);
    for (int window = 0; window < excluded_from.size(); window++)
      if (position >= excluded_from[window] && position < excluded_to[window])
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic model_reset_at(input int position);
    model_event_bit.push_back(position);
    model_event_clear.push_back(1'b0);
  endtask

  task automatic model_clear_at(input int position);
    model_event_bit.push_back(position);
    model_event_clear.push_back(1'b1);
  endtask

  task automatic model_slot(input logic [55:0] slot, input int position);
    bit label;
    while (model_event_bit.size() > 0 && position >= model_event_bit[0]) begin
      model_count = 0;
      if (!model_event_clear[0]) begin
        model_armed = 1'b0;
        model_run   = 0;
        gap_run     = 0;
      end
      void'(model_event_bit.pop_front());
      void'(model_event_clear.pop_front());
    end

    label = slot[13] || slot[27] || slot[41] || slot[55];
    if (slot != 0) begin
      if (gap_run > 0 && gap_run < GAP_LIMIT)
        gap_seen[gap_run] = 1'b1;
      if (label)
        model_armed = 1'b1;
      model_run   = 0;
      gap_run     = 0;
    end else if (excluded(position)) begin
      model_run = 0;
      gap_run   = 0;
    end else begin
      gap_run++;
      if (model_armed) begin
        model_run++;
        if (model_run == 256) begin
          model_armed = 1'b0;
          model_run   = 0;
          if (model_count < 255)
            model_count++;
        end
      end
    end
  endtask

  task automatic model_unknown();
    model_run = 0;
    gap_run   = 0;
  endtask

  // Header-sent flag as the order of entries shows it: labels after a
  // marked entry, or after a header sent inside the guard, are held back up
  // to the next header. Idle and resets clear the flag at a time the entry
  // order does not show, so after them the first slot must be a header.
  bit  labels_pass = 1'b0;
  int  headers_checked = 0;
  int  labels_held = 0;

  task automatic skip_held();
    while (next_index < expected.size() && !expected_header[next_index] &&
           (!labels_pass || expected_mark[next_index])) begin
      labels_pass = 1'b0;
      labels_held++;
      next_index++;
    end
  endtask

  task automatic take(input int index, input bit in_guard);
    if (expected_header[index]) begin
      labels_pass = !in_guard;
      headers_checked++;
    end
    synced     = 1'b1;
    next_index = index + 1;
    checked++;
  endtask

  task automatic check_slot(input logic [55:0] slot, input int position, input bit in_guard);
    int  found;
    int  from;
    bit  reset_behind;

    // a reset far enough behind forbids every slot written before it
    while (reset_bit.size() > 0 && position >= reset_bit[0] + RESET_GUARD_BITS) begin
      if (next_index < reset_index[0]) begin
        synced      = 1'b0;
        floor_index = reset_index[0];
      end
      void'(reset_bit.pop_front());
      void'(reset_index.pop_front());
    end
    reset_behind = reset_bit.size() > 0 && position >= reset_bit[0];

    if (idle_in_force(position)) begin
      fail($sformatf("slot %h marked valid at bit %0d while idle", slot, position));
      return;
    end

    // first slot after idle: a header no older than the last few entries
    // written before idle ended, and at most a frame later
    if (idle_end_bit.size() > 0 && position >= idle_end_bit[0]) begin
      from  = idle_end_index[0] - STALE_SLACK;
      found = -1;
      for (int index = from < 0 ? 0 : from; index < expected.size() && found < 0; index++)
        if (expected[index] == slot)
          found = index;
      if (found < 0)
        fail($sformatf("first slot after idle at bit %0d is stale or never written, idle ended at index %0d",
                       position, idle_end_index[0]));
      else if (!expected_header[found])
        fail($sformatf("first slot after idle at bit %0d is label index %0d, not a header", position, found));
      else if (found > idle_end_index[0] + FRAME_ENTRIES + STALE_SLACK)
        fail($sformatf("first slot after idle at bit %0d is index %0d, idle ended at index %0d",
                       position, found, idle_end_index[0]));
      void'(idle_end_bit.pop_front());
      void'(idle_end_index.pop_front());
      if (found >= 0)
        take(found, in_guard);
      return;
    end

    if (synced) begin
      skip_held();
      if (next_index < expected.size() && expected[next_index] == slot) begin
        take(next_index, in_guard);
        return;
      end
    end

    if (synced && !reset_behind) begin
      fail($sformatf("slot %h out of order at bit %0d, expected index %0d", slot, position, next_index));
      synced      = 1'b0;
      floor_index = next_index;
      return;
    end

    // after a reset, or at the start, the first slot is a header
    from  = reset_behind ? reset_index[0] : floor_index;
    found = -1;
    for (int index = from; index < expected.size() && found < 0; index++)
      if (expected[index] == slot)
        found = index;
    if (found < 0) begin
      fail($sformatf("slot %h at bit %0d never written after index %0d", slot, position, from));
      return;
    end
    if (!expected_header[found])
      fail($sformatf("label index %0d at bit %0d before any header since the reset", found, position));
    if (reset_behind) begin
      void'(reset_bit.pop_front());
      void'(reset_index.pop_front());
    end
    take(found, in_guard);
  endtask

  // bit position of the first training slot after the last alignment, where
  // the framer's guard starts
  int guard_from = 0;

  task automatic decode(input int stop_at);
    logic [55:0] slot;
    logic [6:0]  word_even;
    logic [6:0]  word_odd;
    int          position;
    int          found;
    bit          training_ok;
    bit          in_guard;

    position = decode_from;
    while (position + 112 * (SEARCH_SUPERFRAMES + 9) < stop_at) begin
      if (!aligned) begin
        found = find_alignment(position);
        if (found < 0) begin
          fail($sformatf("no unique training alignment after bit %0d (%0d)", position, found));
          decode_from = stop_at;
          return;
        end
        alignments++;
        aligned    = 1'b1;
        misses     = 0;
        position   = found;
        guard_from = found;
      end

      training_ok = 1'b1;
      for (int lane = 0; lane < 8; lane++)
        if (word_at(lane, position) != 7'b0001111)
          training_ok = 1'b0;

      if (!training_ok) begin
        misses++;
        training_misses++;
        model_unknown();
        if (misses >= 2)
          aligned = 1'b0;
      end else begin
        misses   = 0;
        in_guard = (position - guard_from) / 112 < GUARD_SUPERFRAMES;
        for (int slot_number = 1; slot_number < 16; slot_number++) begin
          for (int stream = 0; stream < 4; stream++) begin
            word_even = word_at(2 * stream, position + slot_number * 7);
            word_odd  = word_at(2 * stream + 1, position + slot_number * 7);
            slot[stream * 14 +: 14] = {word_even[6], word_odd[6], word_even[5:0], word_odd[5:0]};
            if (!word_even[6] && !word_odd[6] && (word_odd != 0 || word_even != 0))
              fail($sformatf("stream %0d idle slot carries %h %h", stream, word_even, word_odd));
          end
          // a header is a header on every stream
          if ((header_slot(slot) || slot[27:26] == 2'b01 || slot[41:40] == 2'b01 || slot[55:54] == 2'b01) &&
              !(header_slot(slot) && slot[27:26] == 2'b01 && slot[41:40] == 2'b01 && slot[55:54] == 2'b01))
            fail($sformatf("slot %h mixes a header with other kinds", slot));
          model_slot(slot, position + slot_number * 7);
          if (slot != 0)
            check_slot(slot, position + slot_number * 7, in_guard);
        end
      end
      if (aligned)
        position += 112;
    end
    decode_from = position;
  endtask

  task automatic run_us(input real length);
    #(length * 1.0e6);
  endtask

  // transmit idle and the underflow count
  task automatic set_idle(input bit value);
    @(posedge tx_sclk);
    #1;
    tx_idle = value;
    if (value) begin
      idle_on_bit.push_back(bits.size());
      idle_off_bit.push_back(OPEN_END);
      excluded_from.push_back(bits.size());
      excluded_to.push_back(OPEN_END);
    end else begin
      idle_off_bit[idle_off_bit.size() - 1] = bits.size();
      excluded_to[excluded_to.size() - 1]   = bits.size() + IDLE_GUARD_BITS;
      idle_end_bit.push_back(bits.size());
      idle_end_index.push_back(expected.size());
    end
  endtask

  task automatic set_writing(input bit value);
    @(posedge dp_clk);
    #2;
    writing = value;
    phase   = 0.0;
  endtask

  // The count is compared only after several microseconds of steady
  // traffic, because the last 33 superframes on the lanes are not decoded.
  task automatic check_count(input string when);
    decode(bits.size());
    $display("underflow count %0d %s", tx_underflows, when);
    if (tx_underflows != 8'(model_count))
      fail($sformatf("underflow count %0d %s, %0d expected from the lanes", tx_underflows, when, model_count));
  endtask

  task automatic pulse_clear();
    @(posedge tx_sclk);
    #1;
    tx_underflow_clear = 1'b1;
    model_clear_at(bits.size());
    @(posedge tx_sclk);
    #1;
    tx_underflow_clear = 1'b0;
    if (tx_underflows != 8'd0)
      fail($sformatf("underflow count %0d after a clear", tx_underflows));
  endtask

  // Write stops of dp_cycles to dp_cycles + spread - 1 cycles, each followed
  // by enough traffic to send valid labels again. A stop of k cycles leaves
  // about k - 11 data slots empty, give or take one.
  task automatic starve(input int dp_cycles, input int spread, input int stops, input real traffic);
    for (int stop = 0; stop < stops; stop++) begin
      set_writing(1'b0);
      repeat (dp_cycles + stop % spread) @(posedge dp_clk);
      set_writing(1'b1);
      run_us(traffic);
    end
  endtask

  // watchdog
  initial begin
    #1;
    #(long_run ? 4.0e9 : 2.0e9);
    $fatal(1, "FAIL watchdog: simulation did not finish");
  end

  int checked_before;
  int refused_before;
  int held_before;
  int alignments_before;
  int wait_cycles;
  string gap_list;

  initial begin
    wait (dp_lock);
    repeat (8) @(posedge dp_clk);
    #1;
    start_reset = 1'b0;
    wait (eclk_running);
    repeat (8) @(posedge dp_clk);
    #1;
    dp_reset   = 1'b0;
    link_reset = 1'b0;
    writing    = 1'b1;
    repeat (20) @(posedge tx_sclk);
    clock_watch = 1'b1;

    run_us(traffic_us);
    decode(bits.size());
    $display("%0d slots checked after start", checked);

    // receive side down: every slot goes out with valid clear
    dp_link_up = 1'b0;
    excluded_from.push_back(bits.size());
    excluded_to.push_back(OPEN_END);
    run_us(5.0);
    dp_link_up = 1'b1;
    excluded_to[excluded_to.size() - 1] = bits.size() + 112;
    run_us(traffic_us / 2.0);
    check_count("after the receive outage");

    // idle in mid-traffic, with a write stop longer than the underflow
    // limit inside it: training goes on, the FIFO keeps draining, nothing
    // counts, and the first slot after idle is a fresh header
    refused_before    = refused;
    alignments_before = alignments;
    set_idle(1'b1);
    run_us(3.0);
    set_writing(1'b0);
    run_us(4.0);
    set_writing(1'b1);
    run_us(1.0);
    set_idle(1'b0);
    run_us(8.0);
    check_count("after idle");
    if (refused != refused_before)
      fail($sformatf("%0d writes refused while idle", refused - refused_before));
    if (idle_end_bit.size() != 0)
      fail("no valid slot after idle ended");
    if (alignments != alignments_before)
      fail("decoder lost the training slots while idle");

    // write stops around the limit of 256 data slots, repeated until runs of
    // exactly 255 and 256 have both been seen
    for (int round = 0; round < 4 && !(gap_seen[255] && gap_seen[256]); round++) begin
      starve(264, 5, 10, 0.5);
      run_us(8.0);
      check_count("after the write stops");
    end
    gap_list = "";
    for (int length = 200; length < GAP_LIMIT; length++)
      if (gap_seen[length])
        gap_list = {gap_list, $sformatf(" %0d", length)};
    $display("empty runs seen, in data slots:%s", gap_list);
    if (!gap_seen[255] || !gap_seen[256])
      fail($sformatf("write stops missed the limit, runs of 255 seen %0d, of 256 seen %0d",
                     gap_seen[255], gap_seen[256]));
    if (model_count == 0)
      fail("no underflow in the write stops");

    // the count saturates
    starve(320, 1, 256, 0.3);
    run_us(8.0);
    check_count("after 256 more stops");
    if (tx_underflows != 8'd255)
      fail($sformatf("underflow count %0d after 256 more stops", tx_underflows));

    // a clear alone, then a clear held while an underflow comes: the
    // underflow of the clear's own cycle survives it
    pulse_clear();
    run_us(8.0);
    check_count("after a clear");
    @(posedge tx_sclk);
    #1;
    tx_underflow_clear = 1'b1;
    model_clear_at(bits.size());
    set_writing(1'b0);
    wait_cycles = 0;
    while (tx_underflows == 8'd0 && wait_cycles < 3000) begin
      @(posedge tx_sclk);
      #1;
      wait_cycles++;
    end
    tx_underflow_clear = 1'b0;
    if (tx_underflows != 8'd1)
      fail($sformatf("underflow count %0d with the clear held through an underflow", tx_underflows));
    set_writing(1'b1);
    run_us(8.0);
    check_count("after an underflow met a clear");
    if (training_misses != 0)
      fail($sformatf("%0d training slots missing before any transmit reset", training_misses));

    // dp reset alone, mid-traffic
    checked_before = checked;
    decode(bits.size());
    @(posedge dp_clk);
    #2;
    note_reset();
    dp_reset = 1'b1;
    repeat (24) @(posedge dp_clk);
    #2;
    dp_reset = 1'b0;
    refused_since_reset = 0;
    @(posedge dp_clk);
    #2;
    if (dp_ready !== 1'b0)
      fail("write accepted in the first cycle after dp reset");
    run_us(traffic_us / 2.0);
    check_count("after the dp reset");

    // writes at the full dp_clk rate, faster than the data slots, until the
    // FIFO refuses some: each refusal marks the next entry accepted, and the
    // labels after a mark are held back up to the next header
    refused_before = refused;
    held_before    = labels_held;
    write_rate     = 1.0;
    run_us(16.0);
    write_rate     = 80.0 / 84.0;
    run_us(8.0);
    check_count("after the full-rate writes");
    $display("%0d writes refused at the full rate, %0d labels held back",
             refused - refused_before, labels_held - held_before);
    if (refused == refused_before)
      fail("no write refused at the full rate");
    if (labels_held == held_before)
      fail("no label held back after a refused write");

    // transmit reset alone, mid-traffic: clock keeps running
    decode(bits.size());
    @(posedge dp_clk);
    #2;
    note_reset();
    model_reset_at(bits.size());
    link_reset = 1'b1;
    repeat (40) @(posedge dp_clk);
    #2;
    link_reset = 1'b0;
    if (tx_underflows != 8'd0)
      fail($sformatf("underflow count %0d after the transmit reset", tx_underflows));
    @(posedge dp_clk);
    #2;
    if (dp_ready !== 1'b0)
      fail("write accepted in the first cycle after the transmit reset");
    run_us(traffic_us);
    writing = 1'b0;
    run_us(14.0);
    check_count("after the last stop");
    if (model_count != 1)
      fail($sformatf("%0d underflows expected after the last stop", model_count));
    if (checked - checked_before < min_checked)
      fail($sformatf("only %0d slots checked across the resets", checked - checked_before));

    if (dp_dropped != 8'(refused_since_reset))
      fail($sformatf("dropped count %0d, refused %0d", dp_dropped, refused_since_reset));
    skip_held();
    if (next_index != expected.size())
      fail($sformatf("%0d slots never seen", expected.size() - next_index));
    if (headers_checked == 0 || labels_held == 0)
      fail($sformatf("%0d headers checked, %0d labels held back", headers_checked, labels_held));

    $display("slots checked %0d (%0d headers) of %0d accepted entries, %0d labels held back, %0d refused, %0d alignments, %0.1f us simulated",
             checked, headers_checked, accepted, labels_held, refused, alignments, $realtime / 1.0e6);
    if (errors != 0)
      $fatal(1, "FAIL tb_tx_link seed %0d: %0d errors", seed, errors);
    $display("PASS tb_tx_link seed %0d", seed);
    $finish;
  end

endmodule
