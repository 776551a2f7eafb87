// Transmit link: four output streams on two lanes each, plus the forwarded
// clock. Label vectors and block headers cross from dp_clk through a FIFO, one
// entry per data slot. The framer puts the training word in slot 0 of every
// superframe, an entry in each data slot that has one ready and an idle slot
// otherwise, and the gearbox cuts the 7-bit words into the four bits per sclk
// cycle of the ODDRX2F cells. Labels leave valid only while the header-sent
// flag is set, which a header sets and idle, a reset or a refused entry
// clears. A link reset silences the framer at a word boundary, so no slot is
// cut short. Transmit idle blanks every data slot while entries are still
// taken and thrown away, and 256 empty data slots after a valid label count
// one underflow. The forwarded clock comes from its own ODDRX2F sending 1010,
// which only the start-up sequence ever resets.
module pnt_tx_link #(
  parameter int FIFO_DEPTH_LOG2 = 5,
  parameter bit EXTERNAL_IO     = 1'b0,
  parameter int DDR_RESETS      = 1
) (
  input  logic             tx_eclk,
  input  logic             tx_sclk,
  input  logic [DDR_RESETS-1:0] ddr_reset,
  // link_reset sets the domain's reset synchronizer asynchronously and
  // reaches the framer and the FIFO through a data synchronizer, on purpose.
  // verilator lint_off SYNCASYNCNET
  input  logic             link_reset,
  // verilator lint_on SYNCASYNCNET
  output logic [7:0]       tx_data,
  output logic             tx_clock,
  output logic [7:0][3:0]  tx_bits,
  input  logic             tx_idle,
  input  logic             tx_underflow_clear,
  output logic [7:0]       tx_underflows,

  input  logic             dp_clk,
  input  logic             dp_reset,
  input  logic             dp_link_up,
  input  logic             dp_write,
  input  logic             dp_header,
  input  logic [3:0]       dp_valid,
  input  logic [3:0]       dp_frame_start,
  input  logic [3:0][11:0] dp_label,
  output logic             dp_ready,
  output logic [7:0]       dp_dropped
);

  localparam logic [6:0] TRAINING_WORD = 7'b0001111;
  localparam int         STREAMS       = 4;
  localparam int         LANES         = 8;
  localparam int         STARVED_SLOTS = 256;
  localparam int         GUARD_SUPERFRAMES = 32;
  localparam int         ENTRY_WIDTH   = STREAMS * 14 + 2;

  // transmit domain reset
  logic tx_reset;

  pnt_reset_sync tx_reset_sync (
    .clk      (tx_sclk),
    .reset_in (link_reset),
    .reset_out(tx_reset)
  );

  // dp side: an entry is a label vector or a block header. A label with valid
  // clear carries nothing else, and a header carries its word with valid
  // clear and frame start set on every stream. Bit 57 marks an entry that
  // follows a refused one, and bit 56 a header.
  logic [STREAMS-1:0][13:0] slots;
  logic [ENTRY_WIDTH-1:0]   entry;
  logic                     header;
  logic                     mark;
  logic                     fifo_open;
  logic                     fifo_full;

  assign header = dp_header & dp_link_up;

  for (genvar stream = 0; stream < STREAMS; stream++) begin : pack
    logic valid;
    assign valid         = dp_valid[stream] & dp_link_up & ~dp_header;
    assign slots[stream] = valid  ? {1'b1, dp_frame_start[stream], dp_label[stream]} :
                           header ? {2'b01, dp_label[stream]} : 14'd0;
  end

  assign entry    = {mark, header, slots};
  assign dp_ready = fifo_open & ~fifo_full;

  // A refusal cannot travel through the FIFO, so it marks the next entry
  // accepted. A reset of the dp side marks the first entry after it.
  always_ff @(posedge dp_clk or posedge dp_reset)
    if (dp_reset)
      mark <= 1'b1;
    else if (dp_write)
      mark <= !dp_ready;

  always_ff @(posedge dp_clk or posedge dp_reset)
    if (dp_reset)
      dp_dropped <= '0;
    else if (dp_write && !dp_header && !dp_ready)
      dp_dropped <= dp_dropped + 1'b1;

  // Copy 0 of the start-up reset holds the framer, and the others the lanes,
  // two neighbouring lanes to a copy, so that no one net spans the link.
  logic framer_reset;

  assign framer_reset = ddr_reset[0];

  // link reset and transmit idle in step with tx_sclk for the framer
  logic quiet_early;
  logic quiet;
  logic idle;

  pnt_sync_bit #(.RESET_VALUE(1'b1)) quiet_sync (
    .clk  (tx_sclk),
    .reset(framer_reset),
    .in   (link_reset),
    .out  (quiet_early)
  );

  always_ff @(posedge tx_sclk or posedge framer_reset)
    if (framer_reset) begin
      quiet <= 1'b1;
      idle  <= 1'b0;
    end else begin
      quiet <= quiet_early;
      idle  <= tx_idle;
    end

  // The framer takes the FIFO's read port, so the FIFO's read side shares
  // the framer's reset, and a link reset restarts it in step with tx_sclk.
  logic                   slot_ready;
  logic                   slot_take;
  logic [ENTRY_WIDTH-1:0] slot_entry;

  pnt_async_fifo #(
    .WIDTH     (ENTRY_WIDTH),
    .DEPTH_LOG2(FIFO_DEPTH_LOG2)
  ) crossing (
    .write_clk         (dp_clk),
    .write_domain_reset(dp_reset),
    .write_enable      (dp_write),
    .write_data        (entry),
    .write_open        (fifo_open),
    .write_full        (fifo_full),
    .read_clk          (tx_sclk),
    .read_domain_reset (framer_reset),
    .read_restart      (quiet_early),
    .read_enable       (slot_take),
    .read_data         (slot_entry),
    .read_valid        (slot_ready)
  );

  // The framer's decisions for a cycle are made one cycle ahead and held in
  // flip-flops, so that the FIFO take and the word choice of all eight lanes
  // are driven by registers. quiet and idle are delayed by one cycle for
  // this, so their next values are known.
  logic [3:0]             slot_index;
  logic [2:0]             held;
  logic                   load;
  logic                   slot_first;
  logic                   hold_valid;
  logic                   send_training;
  logic                   send_entry;
  logic [2:0]             held_next;
  logic                   load_next;
  logic                   slot_first_next;
  logic                   hold_valid_next;
  logic                   send_entry_next;
  logic                   data_slot;
  logic [LANES-1:0][6:0]  next_word;
  logic [LANES-1:0][6:0]  gear_word;
  logic [LANES-1:0][12:0] buffer;
  logic [LANES-1:0][12:0] combined;
  logic [LANES-1:0][3:0]  lane_bits;
  logic [LANES-1:0][3:0]  ddr_bits;

  assign held_next       = load ? held + 3'd3 : held - 3'd4;
  assign load_next       = held_next < 3'd4;
  assign slot_first_next = quiet || (load ? slot_index == 4'd15 : slot_first);
  assign hold_valid_next = !quiet && (slot_take ? slot_ready : hold_valid);

  // Header-sent flag. A data slot uses up the held entry, sent or not. A
  // marked entry clears the flag before it is sent, and a header sets it
  // once the decoder has had GUARD_SUPERFRAMES of training since the reset.
  logic [ENTRY_WIDTH-1:0] hold_entry;
  logic                   hold_header;
  logic                   hold_mark;
  logic                   header_sent;
  logic                   header_sent_next;
  logic                   header_next;
  logic                   mark_next;
  logic                   guard_done;
  logic [5:0]             guard_count;

  assign hold_header      = hold_entry[ENTRY_WIDTH-2];
  assign hold_mark        = hold_entry[ENTRY_WIDTH-1];
  assign header_next      = slot_take ? slot_entry[ENTRY_WIDTH-2] : hold_header;
  assign mark_next        = slot_take ? slot_entry[ENTRY_WIDTH-1] : hold_mark;
  assign header_sent_next = !quiet && !idle &&
                            (data_slot && hold_valid ? (hold_header ? guard_done : header_sent && !hold_mark)
                                                     : header_sent);
  assign send_entry_next  = !quiet_early && !slot_first_next && hold_valid_next && !tx_idle &&
                            (header_next || (header_sent_next && !mark_next));

  always_ff @(posedge tx_sclk or posedge framer_reset)
    if (framer_reset) begin
      header_sent <= 1'b0;
      guard_done  <= 1'b0;
      guard_count <= '0;
    end else begin
      header_sent <= header_sent_next;
      if (quiet) begin
        guard_done  <= 1'b0;
        guard_count <= '0;
      end else if (load && slot_first && !guard_done) begin
        guard_done  <= guard_count == 6'(GUARD_SUPERFRAMES);
        guard_count <= guard_count + 1'b1;
      end
    end

  // Reset only at start-up. A link reset lets the words already loaded
  // drain and restarts the superframe with a training slot.
  always_ff @(posedge tx_sclk or posedge framer_reset)
    if (framer_reset) begin
      slot_index    <= '0;
      held          <= '0;
      load          <= 1'b1;
      slot_first    <= 1'b1;
      slot_take     <= 1'b0;
      hold_valid    <= 1'b0;
      send_training <= 1'b0;
      send_entry    <= 1'b0;
      data_slot     <= 1'b0;
      gear_word     <= '0;
    end else begin
      if (quiet)
        slot_index <= '0;
      else if (load)
        slot_index <= slot_index + 1'b1;
      held          <= held_next;
      load          <= load_next;
      slot_first    <= slot_first_next;
      slot_take     <= !quiet_early && (!hold_valid_next || (load_next && !slot_first_next));
      hold_valid    <= hold_valid_next;
      send_training <= !quiet_early && slot_first_next;
      send_entry    <= send_entry_next;
      data_slot     <= !quiet_early && !slot_first_next && load_next;
      gear_word     <= next_word;
    end

  // The lanes see the entry only in the holding register, so an entry is
  // either sent whole or not at all.
  always_ff @(posedge tx_sclk)
    if (slot_take)
      hold_entry <= slot_entry;

  // Framer: four words every seven cycles, earliest bit highest. The
  // gearbox runs one cycle behind the framer, on registered words.
  // While idle, each data slot still uses up its entry and sends zeros, so
  // the FIFO keeps draining and nothing stale is left when idle ends. Labels
  // without the flag go the same way.
  for (genvar lane = 0; lane < LANES; lane++) begin : framing
    logic [13:0] lane_slot;

    assign lane_slot = hold_entry[(lane / 2) * 14 +: 14];

    always_comb
      if (send_training)
        next_word[lane] = TRAINING_WORD;
      else if (!send_entry)
        next_word[lane] = '0;
      else if (lane % 2 == 0)
        next_word[lane] = {lane_slot[13], lane_slot[11:6]};
      else
        next_word[lane] = {lane_slot[12], lane_slot[5:0]};

    // Each lane has its own kept copy of the gearbox load and fill, so the
    // shift decode is not shared across lanes that sit at their own pins.
    logic       lane_reset;
    logic       gear_load;
    logic [2:0] gear_held;

    assign lane_reset = ddr_reset[DDR_RESETS == 1 ? 0 : 1 + (lane / 2) % (DDR_RESETS - 1)];

    (* keep *)
    always_ff @(posedge tx_sclk or posedge lane_reset)
      if (lane_reset) begin
        gear_load <= 1'b0;
        gear_held <= '0;
      end else begin
        gear_load <= load;
        gear_held <= held;
      end

    logic [12:0] lane_buffer;
    logic [3:0]  lane_ddr;

    always_ff @(posedge tx_sclk or posedge lane_reset)
      if (lane_reset) begin
        lane_buffer <= '0;
        lane_ddr    <= '0;
      end else begin
        lane_buffer <= combined[lane] << 4;
        lane_ddr    <= lane_bits[lane];
      end

    assign buffer[lane]   = lane_buffer;
    assign ddr_bits[lane] = lane_ddr;

    assign combined[lane]  = gear_load ? buffer[lane] | ({gear_word[lane], 6'd0} >> gear_held) : buffer[lane];
    assign lane_bits[lane] = combined[lane][12:9];
  end

  // starvation and underflow count
  logic [STREAMS-1:0] hold_labels;
  logic               slot_starved;
  logic               slot_sends_label;
  logic               armed;
  logic [7:0]         starved_run;
  logic               underflow;

  for (genvar stream = 0; stream < STREAMS; stream++) begin : label_flags
    assign hold_labels[stream] = hold_entry[stream * 14 + 13];
  end

  assign slot_starved     = data_slot && !idle && !hold_valid;
  assign slot_sends_label = data_slot && send_entry && |hold_labels;
  assign underflow        = slot_starved && armed && starved_run == 8'(STARVED_SLOTS - 1);

  // One count per interruption, so the run only restarts once a valid label
  // has gone out again.
  always_ff @(posedge tx_sclk or posedge tx_reset)
    if (tx_reset) begin
      armed       <= 1'b0;
      starved_run <= '0;
    end else begin
      if (underflow)
        armed <= 1'b0;
      else if (slot_sends_label)
        armed <= 1'b1;

      if (underflow || (data_slot && !slot_starved))
        starved_run <= '0;
      else if (slot_starved && armed)
        starved_run <= starved_run + 1'b1;
    end

  // The count sits with the register bus, so an underflow reaches it a
  // cycle later through a register here. A clear meeting an underflow keeps
  // the new one.
  logic underflow_seen;

  always_ff @(posedge tx_sclk or posedge tx_reset)
    if (tx_reset) begin
      underflow_seen <= 1'b0;
      tx_underflows  <= '0;
    end else begin
      underflow_seen <= underflow;
      if (tx_underflow_clear)
        tx_underflows <= 8'(underflow_seen);
      else if (underflow_seen && tx_underflows != 8'hFF)
        tx_underflows <= tx_underflows + 1'b1;
    end


  // With EXTERNAL_IO the top level owns the ODDRX2F cells and takes the bits
  // with bit 0 sent first.
  if (EXTERNAL_IO) begin : g_external_io
    for (genvar lane = 0; lane < LANES; lane++) begin : lanes
      assign tx_bits[lane] = {ddr_bits[lane][0], ddr_bits[lane][1], ddr_bits[lane][2], ddr_bits[lane][3]};
    end
    assign tx_data  = '0;
    assign tx_clock = 1'b0;

    logic unused_cell_inputs;
    assign unused_cell_inputs = tx_eclk;
  end else begin : g_internal_io
    assign tx_bits = '0;

    for (genvar lane = 0; lane < LANES; lane++) begin : serializers
      ODDRX2F output_ddr (
        .SCLK(tx_sclk),
        .ECLK(tx_eclk),
        .RST (framer_reset),
        .D0  (ddr_bits[lane][3]),
        .D1  (ddr_bits[lane][2]),
        .D2  (ddr_bits[lane][1]),
        .D3  (ddr_bits[lane][0]),
        .Q   (tx_data[lane])
      );
    end

    ODDRX2F clock_ddr (
      .SCLK(tx_sclk),
      .ECLK(tx_eclk),
      .RST (framer_reset),
      .D0  (1'b1),
      .D1  (1'b0),
      .D2  (1'b1),
      .D3  (1'b0),
      .Q   (tx_clock)
    );
  end

`ifndef SYNTHESIS
  // The decisions made a cycle ahead match the conditions they stand for.
  logic checking;

  always_ff @(posedge tx_sclk or posedge framer_reset)
    if (framer_reset)
      checking <= 1'b0;
    else
      checking <= 1'b1;

  always_ff @(posedge tx_sclk)
    if (checking) begin
      assert (load == (held < 3'd4)) else $error("pnt_tx_link: load");
      assert (slot_first == (slot_index == 4'd0)) else $error("pnt_tx_link: slot_first");
      assert (slot_take == (!quiet && (!hold_valid || (load && !slot_first))))
        else $error("pnt_tx_link: slot_take");
      assert (send_training == (!quiet && slot_first)) else $error("pnt_tx_link: send_training");
      assert (send_entry == (!quiet && !slot_first && hold_valid && !idle &&
                             (hold_header || (header_sent && !hold_mark))))
        else $error("pnt_tx_link: send_entry");
      assert (data_slot == (load && !slot_first && !quiet)) else $error("pnt_tx_link: data_slot");
    end
`endif

endmodule
