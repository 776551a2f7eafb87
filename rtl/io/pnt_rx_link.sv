// Receive link of one antenna: eight lanes on one forwarded clock, lanes 0-3
// polarization H and 4-7 polarization V. Each lane centres itself and numbers
// its words from the training slot. The deskew stage then starts all eight
// lane buffers on the training word of one common superframe and reads them
// in lockstep, so every read is one slot of both polarizations. Data slots
// go into one clock-crossing FIFO entry per slot, H and V together, and
// writing starts on a training slot.
module pnt_rx_link #(
  parameter int ACQUIRE_CONFIRM     = 32,
  parameter int ACQUIRE_TIMEOUT     = 128,
  parameter int MEASURE_SUPERFRAMES = 8,
  parameter int FINAL_CONFIRM       = 16,
  parameter int MISS_LIMIT          = 4,
  parameter int FIFO_DEPTH_LOG2     = 6,
  parameter bit EXTERNAL_IO         = 1'b0
) (
  input  logic            rx_eclk,
  input  logic            rx_sclk,
  input  logic            ddr_reset,
  input  logic            link_reset,
  input  logic [7:0]      rx_data,
  input  logic [7:0][3:0] rx_bits,
  output logic [7:0]      delay_loadn,
  output logic [7:0]      delay_move,
  output logic [7:0]      delay_direction,

  input  logic            dp_clk,
  input  logic            dp_reset,
  input  logic            dp_read,
  output logic            dp_slot_valid,
  output logic [27:0]     dp_slot_h,
  output logic [27:0]     dp_slot_v,
  output logic            dp_aligned,
  output logic [7:0]      dp_lanes_aligned,
  output logic [7:0][7:0] dp_lane_errors,
  output logic [7:0]      dp_overflows,
  output logic [7:0]      dp_alignment_losses
);

  localparam logic [6:0] TRAINING_WORD = 7'b0001111;
  localparam int         LANES         = 8;

  // Receive domain reset, one copy for each lane, one for the deskew and one
  // for the checks. The status counters take theirs from these copies, one
  // relay flip-flop further on (below).
  localparam int RESETS = LANES + 2;

  logic [RESETS-1:0] rx_reset;
  logic [LANES-1:0]  lane_reset;
  logic              deskew_reset;
  logic              check_reset;

  pnt_reset_sync #(.COPIES (RESETS)) rx_reset_sync (
    .clk      (rx_sclk),
    .reset_in (link_reset),
    .reset_out(rx_reset)
  );

  assign lane_reset   = rx_reset[LANES-1:0];
  assign deskew_reset = rx_reset[LANES];
  assign check_reset  = rx_reset[LANES+1];

  // superframe cycle, 28 sclk cycles of 4 bits
  logic [4:0] cycle;

  always_ff @(posedge rx_sclk or posedge deskew_reset)
    if (deskew_reset)
      cycle <= '0;
    else
      cycle <= cycle == 5'd27 ? 5'd0 : cycle + 5'd1;

  // lanes
  logic [LANES-1:0]      lane_aligned;
  logic [LANES-1:0]      lane_word_valid;
  logic [LANES-1:0][6:0] lane_word;
  logic [LANES-1:0][3:0] lane_word_index;
  logic [LANES-1:0]      lane_relock;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    pnt_rx_lane #(
      .ACQUIRE_CONFIRM    (ACQUIRE_CONFIRM),
      .ACQUIRE_TIMEOUT    (ACQUIRE_TIMEOUT),
      .MEASURE_SUPERFRAMES(MEASURE_SUPERFRAMES),
      .FINAL_CONFIRM      (FINAL_CONFIRM),
      .EXTERNAL_IO        (EXTERNAL_IO)
    ) receive_lane (
      .sclk           (rx_sclk),
      .eclk           (rx_eclk),
      .reset          (lane_reset[lane]),
      .ddr_reset      (ddr_reset),
      .pin            (rx_data[lane]),
      .external_bits  (rx_bits[lane]),
      .delay_loadn    (delay_loadn[lane]),
      .delay_move     (delay_move[lane]),
      .delay_direction(delay_direction[lane]),
      .cycle          (cycle),
      .relock         (lane_relock[lane]),
      .aligned        (lane_aligned[lane]),
      .word_valid     (lane_word_valid[lane]),
      .word           (lane_word[lane]),
      .word_index     (lane_word_index[lane])
    );
  end

  // lane words, registered once more before the deskew buffers
  logic [LANES-1:0]      in_valid;
  logic [LANES-1:0][6:0] in_word;
  logic [LANES-1:0]      in_training;
  logic                  in_middle;

  always_ff @(posedge rx_sclk) begin
    in_valid  <= lane_word_valid;
    in_word   <= lane_word;
    in_middle <= lane_word_valid[0] && lane_word_index[0] == 4'd8;
    for (int lane = 0; lane < LANES; lane++)
      in_training[lane] <= lane_word_index[lane] == 4'd0;
  end

  // deskew buffers: word and training flag, 16 deep per lane
  typedef enum logic [1:0] {
    WAIT_LANES,
    ARM,
    FILL,
    RUN
  } deskew_t;

  deskew_t               deskew;
  logic [LANES-1:0]      gate_open;
  logic [LANES-1:0][3:0] write_pointer;
  logic [LANES-1:0][3:0] read_pointer;
  logic [LANES-1:0][4:0] level;
  logic [LANES-1:0][4:0] level_next;
  logic [LANES-1:0]      lane_write;
  logic [LANES-1:0]      lane_nonempty;
  logic [LANES-1:0]      lane_overflow;
  logic [LANES-1:0]      overflow_next;
  logic [1:0]            half_overflow;
  logic [LANES-1:0][6:0] head_word;
  logic [LANES-1:0]      head_training;
  logic                  reading;
  logic                  read_all;
  logic                  arming;
  logic                  any_overflow;

  // The deskew starts when lane 0 is half a superframe from its training
  // word, so every lane's next training word belongs to the same superframe
  // for skews up to seven words either way.
  assign reading  = deskew == FILL || deskew == RUN;
  assign read_all = reading && &lane_nonempty;

  always_ff @(posedge rx_sclk or posedge deskew_reset)
    if (deskew_reset)
      arming <= 1'b0;
    else
      arming <= deskew == ARM && in_middle && !arming;

  for (genvar lane = 0; lane < LANES; lane++) begin : buffers
    logic [7:0] storage [16];

    assign lane_write[lane] = reading && in_valid[lane] && (gate_open[lane] || in_training[lane]);
    // level steps are formed ahead of read_all, which arrives late
    assign level_next[lane] = lane_write[lane] == read_all ? level[lane]
                            : lane_write[lane]             ? level[lane] + 5'd1
                                                           : level[lane] - 5'd1;
    assign overflow_next[lane] = lane_write[lane] && level[lane] == 5'd16;
    assign {head_training[lane], head_word[lane]} = storage[read_pointer[lane]];

    always_ff @(posedge rx_sclk)
      if (lane_write[lane])
        storage[write_pointer[lane]] <= {in_training[lane], in_word[lane]};

    always_ff @(posedge rx_sclk or posedge deskew_reset)
      if (deskew_reset) begin
        gate_open[lane]     <= 1'b0;
        write_pointer[lane] <= '0;
        read_pointer[lane]  <= '0;
        level[lane]         <= '0;
        lane_nonempty[lane] <= 1'b0;
        lane_overflow[lane] <= 1'b0;
      end else if (deskew == WAIT_LANES || arming) begin
        gate_open[lane]     <= 1'b0;
        write_pointer[lane] <= '0;
        read_pointer[lane]  <= '0;
        level[lane]         <= '0;
        lane_nonempty[lane] <= 1'b0;
        lane_overflow[lane] <= 1'b0;
      end else begin
        if (lane_write[lane]) begin
          gate_open[lane]     <= 1'b1;
          write_pointer[lane] <= write_pointer[lane] + 1'b1;
        end
        if (read_all)
          read_pointer[lane] <= read_pointer[lane] + 1'b1;
        level[lane]         <= level_next[lane];
        lane_nonempty[lane] <= lane_write[lane] || level[lane] > 5'd1 ||
                               (level[lane] == 5'd1 && !read_all);
        lane_overflow[lane] <= overflow_next[lane];
      end
  end

  // Overflow flags of lanes 0-3 and 4-7, the same as the lane flags ORed, so
  // the loss decision below sees two flip-flops instead of eight.
  always_ff @(posedge rx_sclk or posedge deskew_reset)
    if (deskew_reset)
      half_overflow <= '0;
    else if (deskew == WAIT_LANES || arming)
      half_overflow <= '0;
    else
      half_overflow <= {|overflow_next[7:4], |overflow_next[3:0]};

  assign any_overflow = |half_overflow;

  // lockstep read: one slot of all eight lanes
  logic                  slot_valid;
  logic [3:0]            slot_index;
  logic [LANES-1:0][6:0] slot_word;
  logic [LANES-1:0]      slot_training;
  logic [LANES-1:0]      slot_training_word;
  logic                  slot_zero;
  logic                  first_read;

  always_ff @(posedge rx_sclk or posedge deskew_reset)
    if (deskew_reset) begin
      slot_valid         <= 1'b0;
      slot_index         <= '0;
      slot_word          <= '0;
      slot_training      <= '0;
      slot_training_word <= '0;
      slot_zero          <= 1'b1;
      first_read         <= 1'b0;
    end else begin
      slot_valid <= read_all;
      if (read_all) begin
        slot_word     <= head_word;
        slot_training <= head_training;
        slot_index    <= deskew == FILL ? 4'd0 : slot_index + 1'b1;
        slot_zero     <= deskew == FILL || slot_index == 4'd15;
        first_read    <= deskew == FILL;
        for (int lane = 0; lane < LANES; lane++)
          slot_training_word[lane] <= head_word[lane] == TRAINING_WORD;
      end
    end

  // Slot checks, registered. The word comparisons are made as the slot is
  // read, and any_miss, miss_run_full and any_lost follow lane_miss,
  // miss_run and lane_lost exactly, so the loss decision below starts from
  // flip-flops. any_lost takes the miss runs as they stand, because a
  // training slot is never read in the cycle after another one is checked.
  // training_clean, first_clean and first_bad are the deskew control's
  // tests of a checked slot, formed here from the slot registers.
  logic                  check_valid;
  logic                  check_training;
  logic                  check_data;
  logic                  check_first;
  logic                  slip;
  logic                  slot_miss;
  logic                  slot_slip;
  logic                  training_clean;
  logic                  first_clean;
  logic                  first_bad;
  logic [LANES-1:0]      lane_miss;
  logic                  any_miss;
  logic [LANES-1:0][6:0] check_word;
  logic [LANES-1:0][2:0] miss_run;
  logic [LANES-1:0]      miss_run_full;
  logic                  any_lost;
  logic [LANES-1:0]      lane_lost;

  assign slot_miss = slot_valid && slot_zero && !(&slot_training_word);
  assign slot_slip = slot_valid && slot_training != {LANES{slot_zero}};

  always_ff @(posedge rx_sclk or posedge check_reset)
    if (check_reset) begin
      check_valid    <= 1'b0;
      check_training <= 1'b0;
      check_data     <= 1'b0;
      check_first    <= 1'b0;
      slip           <= 1'b0;
      lane_miss      <= '0;
      any_miss       <= 1'b0;
      check_word     <= '0;
      training_clean <= 1'b0;
      first_clean    <= 1'b0;
      first_bad      <= 1'b0;
    end else begin
      check_valid    <= slot_valid;
      check_training <= slot_zero;
      check_data     <= slot_valid && !slot_zero && (slot_word[0][6] || slot_word[4][6]);
      check_first    <= first_read;
      check_word     <= slot_word;
      slip           <= slot_slip;
      any_miss       <= slot_miss;
      training_clean <= slot_valid && slot_zero && &slot_training_word;
      first_clean    <= first_read && slot_valid && !slot_miss && !slot_slip;
      first_bad      <= first_read && slot_valid && (slot_miss || slot_slip);
      for (int lane = 0; lane < LANES; lane++)
        lane_miss[lane] <= slot_valid && slot_zero && !slot_training_word[lane];
    end

  for (genvar lane = 0; lane < LANES; lane++) begin : checks
    assign lane_lost[lane] = lane_miss[lane] && miss_run_full[lane];
  end

  always_ff @(posedge rx_sclk or posedge check_reset)
    if (check_reset) begin
      miss_run      <= '0;
      miss_run_full <= {LANES{MISS_LIMIT == 1}};
      any_lost      <= 1'b0;
      lane_relock   <= '0;
    end else begin
      lane_relock <= lane_lost;
      any_lost    <= slot_valid && slot_zero &&
                     |(~slot_training_word & (deskew == RUN ? miss_run_full : {LANES{MISS_LIMIT == 1}}));
      for (int lane = 0; lane < LANES; lane++)
        if (deskew != RUN) begin
          miss_run[lane]      <= '0;
          miss_run_full[lane] <= MISS_LIMIT == 1;
        end else if (check_valid && check_training) begin
          miss_run[lane]      <= lane_miss[lane] ? miss_run[lane] + 1'b1 : 3'd0;
          miss_run_full[lane] <= lane_miss[lane] ? miss_run[lane] + 1'b1 == 3'(MISS_LIMIT - 1)
                                                 : MISS_LIMIT == 1;
        end
    end

  // deskew control
  logic link_aligned;
  logic all_aligned;
  logic alignment_lost;
  logic loss_seen;

  always_ff @(posedge rx_sclk or posedge check_reset)
    if (check_reset) begin
      all_aligned <= 1'b0;
      loss_seen   <= 1'b0;
    end else begin
      all_aligned <= &lane_aligned;
      loss_seen   <= link_aligned && alignment_lost;
    end

  assign alignment_lost = deskew == RUN && (slip || any_lost || any_overflow || !all_aligned);

  always_ff @(posedge rx_sclk or posedge check_reset)
    if (check_reset) begin
      deskew <= WAIT_LANES;
    end else begin
      case (deskew)
        WAIT_LANES: if (all_aligned) deskew <= ARM;
        ARM:        if (!all_aligned) deskew <= WAIT_LANES;
                    else if (arming) deskew <= FILL;
        FILL:       if (!all_aligned || any_overflow) deskew <= WAIT_LANES;
                    else if (read_all) deskew <= RUN;
        RUN:        if (alignment_lost) deskew <= WAIT_LANES;
                    else if (first_bad) deskew <= WAIT_LANES;
        default:    deskew <= WAIT_LANES;
      endcase
    end

  // aligned once the first common training slot has checked clean
  always_ff @(posedge rx_sclk or posedge check_reset)
    if (check_reset)
      link_aligned <= 1'b0;
    else if (deskew != RUN || alignment_lost)
      link_aligned <= 1'b0;
    else if (first_clean)
      link_aligned <= 1'b1;

  // Writes open on a training slot. check_data is the rest of the write
  // condition, formed as the slot is read, so the FIFO's write enable is one
  // gate from flip-flops.
  logic        write_gate;
  logic        write_slot;
  logic        fifo_open;
  logic        fifo_full;
  logic        overflow;
  logic [27:0] slot_h;
  logic [27:0] slot_v;

  assign slot_h     = {check_word[0], check_word[1], check_word[2], check_word[3]};
  assign slot_v     = {check_word[4], check_word[5], check_word[6], check_word[7]};
  assign write_slot = write_gate && check_data;
  assign overflow   = write_slot && fifo_full;

  always_ff @(posedge rx_sclk or posedge check_reset)
    if (check_reset)
      write_gate <= 1'b0;
    else if (!link_aligned || alignment_lost || !fifo_open)
      write_gate <= 1'b0;
    else if (training_clean)
      write_gate <= 1'b1;

  // The FIFO's write side has a reset synchronizer of its own, placed beside
  // it. Two stages are enough, because the FIFO takes no write before its
  // read side answers anyway.
  logic fifo_reset;

  pnt_reset_sync #(.STAGES (2)) fifo_reset_sync (
    .clk      (rx_sclk),
    .reset_in (link_reset),
    .reset_out(fifo_reset)
  );

  pnt_async_fifo #(
    .WIDTH     (56),
    .DEPTH_LOG2(FIFO_DEPTH_LOG2)
  ) crossing (
    .write_clk         (rx_sclk),
    .write_domain_reset(fifo_reset),
    .write_enable      (write_slot),
    .write_data        ({slot_h, slot_v}),
    .write_open        (fifo_open),
    .write_full        (fifo_full),
    .read_clk          (dp_clk),
    .read_domain_reset (dp_reset),
    .read_restart      (1'b0),
    .read_enable       (dp_read),
    .read_data         ({dp_slot_h, dp_slot_v}),
    .read_valid        (dp_slot_valid)
  );

  // status into dp_clk
  // The link reports aligned only once its FIFO writes have opened. Reported
  // a superframe earlier, a link that was already up keeps filling its FIFO
  // meanwhile, and the pairing starts with up to 15 symbols of extra skew.
  // On a link reset the FIFO shuts its read port after its two-flop
  // synchronizer, and the aligner may pop until then. Five stages here let
  // the link report down only after that, with a cycle of margin for the
  // resolution of each synchronizer and for routing, so the last pop never
  // meets the end of the pairing.
  pnt_sync_bit #(.STAGES (5)) aligned_sync (
    .clk  (dp_clk),
    .reset(dp_reset),
    .in   (write_gate),
    .out  (dp_aligned)
  );

  // Status events and counter resets. The counters are read through the
  // register bus, and the placer puts them near it, far from the lanes. So
  // every event is registered here beside the checks and passes a relay
  // flip-flop on its way, and every counter takes its reset from its lane's
  // copy (the check copy for the link counters) through a relay as well. A
  // relay has a single load and can sit halfway, so no path covers the whole
  // distance in one cycle. A reset relay is set asynchronously by its parent
  // and released one cycle after it.
  localparam int COUNTERS = LANES + 2;

  logic [COUNTERS-1:0] status_event;
  logic [COUNTERS-1:0] status_parent;
  logic [COUNTERS-1:0] relay_reset;
  logic [COUNTERS-1:0] relay_event;

  assign status_parent = {check_reset, check_reset, lane_reset};

  always_ff @(posedge rx_sclk or posedge check_reset)
    if (check_reset)
      status_event <= '0;
    else
      status_event <= {loss_seen, overflow, lane_miss & {LANES{link_aligned}}};

  for (genvar counter = 0; counter < COUNTERS; counter++) begin : relays
    (* keep *)
    always_ff @(posedge rx_sclk or posedge status_parent[counter])
      if (status_parent[counter])
        relay_reset[counter] <= 1'b1;
      else
        relay_reset[counter] <= 1'b0;

    always_ff @(posedge rx_sclk or posedge relay_reset[counter])
      if (relay_reset[counter])
        relay_event[counter] <= 1'b0;
      else
        relay_event[counter] <= status_event[counter];
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : status
    pnt_sync_bit lane_aligned_sync (
      .clk  (dp_clk),
      .reset(dp_reset),
      .in   (lane_aligned[lane]),
      .out  (dp_lanes_aligned[lane])
    );

    pnt_sync_counter lane_error_count (
      .source_clk  (rx_sclk),
      .source_reset(relay_reset[lane]),
      .increment   (relay_event[lane]),
      .dest_clk    (dp_clk),
      .dest_reset  (dp_reset),
      .count       (dp_lane_errors[lane])
    );
  end

  pnt_sync_counter overflow_count (
    .source_clk  (rx_sclk),
    .source_reset(relay_reset[LANES]),
    .increment   (relay_event[LANES]),
    .dest_clk    (dp_clk),
    .dest_reset  (dp_reset),
    .count       (dp_overflows)
  );

  pnt_sync_counter loss_count (
    .source_clk  (rx_sclk),
    .source_reset(relay_reset[LANES+1]),
    .increment   (relay_event[LANES+1]),
    .dest_clk    (dp_clk),
    .dest_reset  (dp_reset),
    .count       (dp_alignment_losses)
  );

`ifndef SYNTHESIS
  // Nothing is compared before the first reset.
  logic checking;

  always_ff @(posedge rx_sclk or posedge check_reset)
    if (check_reset)
      checking <= 1'b0;
    else
      checking <= 1'b1;

  always_ff @(posedge rx_sclk)
    if (checking) begin
      assert (any_miss == |lane_miss) else $error("pnt_rx_link: any_miss");
      assert (any_lost == |lane_lost) else $error("pnt_rx_link: any_lost");
      assert (check_data == (check_valid && !check_training && (slot_h[27] || slot_v[27])))
        else $error("pnt_rx_link: check_data");
      for (int lane = 0; lane < LANES; lane++)
        assert (miss_run_full[lane] == (miss_run[lane] == 3'(MISS_LIMIT - 1)))
          else $error("pnt_rx_link: miss_run_full");
      assert (training_clean == (check_valid && check_training && !any_miss))
        else $error("pnt_rx_link: training_clean");
      assert (first_clean == (check_first && check_valid && !any_miss && !slip))
        else $error("pnt_rx_link: first_clean");
      assert (first_bad == (check_first && check_valid && (any_miss || slip)))
        else $error("pnt_rx_link: first_bad");
    end

  // The overflow halves are checked from the deskew's own reset on.
  logic buffers_checking;

  always_ff @(posedge rx_sclk or posedge deskew_reset)
    if (deskew_reset)
      buffers_checking <= 1'b0;
    else
      buffers_checking <= 1'b1;

  always_ff @(posedge rx_sclk)
    if (buffers_checking) begin
      assert (half_overflow == {|lane_overflow[7:4], |lane_overflow[3:0]})
        else $error("pnt_rx_link: half_overflow");
    end
`endif

endmodule
