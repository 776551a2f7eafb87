// Register bus of the board controller. The SPI slave reads and writes the
// registers in bus_clk, while two handshakes run back to back into dp_clk
// and tx_sclk, each carrying the control bits out and a status snapshot back.
// A commit first writes the staged parameter set into a free row of the
// queue's set memory and then rides on the next dp transfer with the row
// number. Snapshots start only while the SPI select is high, so
// every read in one frame sees the same snapshot.
module pnt_register_bus #(
  parameter int BLOCK_WIDTH = 8
) (
  // bus_clk
  input  logic                            bus_clk,
  input  logic                            bus_reset,
  input  logic                            spi_sclk,
  input  logic                            spi_cs_n,
  input  logic                            spi_mosi,
  output logic                            spi_miso,
  output logic                            spi_miso_enable,
  output logic                            irq,
  output logic                            dp_request,
  output logic                            tx_request,

  // dp_clk: controls
  input  logic                            dp_clk,
  input  logic                            dp_reset,
  output logic                            rx_a_restart,
  output logic                            rx_b_restart,
  output logic                            loop_enable,
  output logic                            output_enable,

  // dp_clk: receive links
  input  logic                            rx_a_clock_active,
  input  logic                            rx_a_aligned,
  input  logic [7:0]                      rx_a_lanes_aligned,
  input  logic [7:0]                      rx_a_restarts,
  input  logic [7:0]                      rx_a_alignment_losses,
  input  logic [7:0]                      rx_a_overflows,
  input  logic [7:0][7:0]                 rx_a_lane_errors,
  input  logic                            rx_b_clock_active,
  input  logic                            rx_b_aligned,
  input  logic [7:0]                      rx_b_lanes_aligned,
  input  logic [7:0]                      rx_b_restarts,
  input  logic [7:0]                      rx_b_alignment_losses,
  input  logic [7:0]                      rx_b_overflows,
  input  logic [7:0][7:0]                 rx_b_lane_errors,

  // dp_clk: acquisition, loop and output
  input  logic                            acq_paired,
  input  logic                            acq_locked,
  input  logic                            loop_running,
  input  logic                            loop_load,
  input  logic [15:0]                     acq_faults,
  input  logic [15:0]                     acq_resyncs,
  input  logic                            block_invalid,
  input  logic [7:0]                      output_dropped,
  input  logic                            report_valid,
  input  logic [5:0]                      report_address,
  input  logic [31:0]                     report_data,
  input  logic                            quality_valid,
  input  logic [3:0]                      quality_address,
  input  logic [31:0]                     quality_data,

  // dp_clk: parameter sets
  input  logic                            tentative_advance,
  input  logic                            loop_stop,
  output logic [BLOCK_WIDTH-1:0]          tentative_block,
  output logic                            start_ready,
  output logic [pnt_pkg::W_BITS-1:0]      tentative_coef,
  output logic [pnt_pkg::MODE_WIDTH-1:0]  tentative_mode,
  output logic [63:0]                     tentative_angles,
  input  logic                            final_open,
  input  logic [BLOCK_WIDTH-1:0]          final_block,
  output logic [pnt_pkg::W_BITS-1:0]      final_coef,
  output logic [pnt_pkg::MODE_WIDTH-1:0]  final_mode,

  // tx_sclk
  input  logic                            tx_sclk,
  input  logic                            tx_reset,
  output logic                            tx_idle,
  output logic                            tx_underflow_clear,
  input  logic [7:0]                      tx_underflows
);

  import pnt_pkg::*;

  // register map
  localparam logic [6:0] ADDRESS_ID           = 7'h00;
  localparam logic [6:0] ADDRESS_VERSION      = 7'h01;
  localparam logic [6:0] ADDRESS_SCRATCH      = 7'h03;
  localparam logic [6:0] ADDRESS_CONTROL      = 7'h04;
  localparam logic [6:0] ADDRESS_IRQ_PENDING  = 7'h05;
  localparam logic [6:0] ADDRESS_IRQ_ENABLE   = 7'h06;
  localparam logic [6:0] ADDRESS_BUS_STATUS   = 7'h07;
  localparam logic [6:0] ADDRESS_LINK_A       = 7'h08;
  localparam logic [6:0] ADDRESS_LINK_B       = 7'h09;
  localparam logic [6:0] ADDRESS_LOOP         = 7'h0A;
  localparam logic [6:0] ADDRESS_QUEUE        = 7'h0B;
  localparam logic [6:0] ADDRESS_REPORT       = 7'h0C;
  localparam logic [6:0] ADDRESS_SNAPSHOT     = 7'h0D;
  localparam logic [6:0] ADDRESS_QUALITY      = 7'h0E;
  localparam logic [6:0] ADDRESS_COUNTS_A     = 7'h10;
  localparam logic [6:0] ADDRESS_COUNTS_B     = 7'h11;
  localparam logic [6:0] ADDRESS_ERRORS_A0    = 7'h12;
  localparam logic [6:0] ADDRESS_ERRORS_A1    = 7'h13;
  localparam logic [6:0] ADDRESS_ERRORS_B0    = 7'h14;
  localparam logic [6:0] ADDRESS_ERRORS_B1    = 7'h15;
  localparam logic [6:0] ADDRESS_CHECKS       = 7'h16;
  localparam logic [6:0] ADDRESS_LOOP_COUNTS  = 7'h17;
  localparam logic [6:0] ADDRESS_OUTPUT       = 7'h18;
  localparam logic [6:0] ADDRESS_W            = 7'h20;
  localparam logic [6:0] ADDRESS_ANGLES_0     = 7'h40;
  localparam logic [6:0] ADDRESS_ANGLES_1     = 7'h41;
  localparam logic [6:0] ADDRESS_MODE         = 7'h42;
  localparam logic [6:0] ADDRESS_COMMIT       = 7'h43;
  localparam logic [6:0] ADDRESS_REPORT_DATA  = 7'h50;
  localparam int         REPORT_WORDS         = 34;
  localparam logic [6:0] ADDRESS_QUALITY_DATA = 7'h72;
  localparam int         QUALITY_WORDS        = 9;

  localparam logic [31:0] IDENTIFICATION = 32'h504E_5431;
  localparam logic [31:0] VERSION        = 32'h0002_0001;
  localparam logic [8:0]  CONTROL_RESET  = 9'h030;

  localparam logic [2:0] RESULT_IN_RESET = 3'd5;

  // interrupt sources
  localparam int IRQ_LINK_A    = 0;
  localparam int IRQ_LINK_B    = 1;
  localparam int IRQ_LOAD      = 2;
  localparam int IRQ_CHECK     = 3;
  localparam int IRQ_RESYNC    = 4;
  localparam int IRQ_INVALID   = 5;
  localparam int IRQ_OVERFLOW  = 6;
  localparam int IRQ_REPORT    = 7;
  localparam int IRQ_COMMIT    = 8;
  localparam int IRQ_FREE      = 9;
  localparam int IRQ_RESET     = 10;
  localparam int IRQ_DROP      = 11;
  localparam int IRQ_QUALITY   = 12;
  localparam int IRQ_BITS      = 13;

  typedef struct packed {
    logic        clock_active;
    logic        aligned;
    logic [7:0]  lanes_aligned;
    logic [7:0]  restarts;
    logic [7:0]  alignment_losses;
    logic [7:0]  overflows;
    logic [63:0] lane_errors;
  } link_status_t;

  typedef struct packed {
    link_status_t           link_a;
    link_status_t           link_b;
    logic                   paired;
    logic                   locked;
    logic                   running;
    logic [15:0]            faults;
    logic [15:0]            resyncs;
    logic [15:0]            loads;
    logic [15:0]            invalid_blocks;
    logic [7:0]             dropped;
    logic [2:0]             entries;
    logic                   busy;
    logic                   start_ready;
    logic                   sets_dropped;
    logic [3:0]             drops;
    logic [BLOCK_WIDTH-1:0] earliest;
    logic [BLOCK_WIDTH-1:0] tentative_block;
    logic [BLOCK_WIDTH-1:0] final_block;
    logic                   report_held;
    logic [1:0]             report_bank;
    logic [7:0]             report_count;
    logic                   quality_held;
    logic [1:0]             quality_bank;
    logic [7:0]             quality_count;
  } dp_status_t;

  // ---------------------------------------------------------------- bus_clk

  // SPI slave
  logic        frame_active;
  logic        spi_write, spi_read;
  logic [6:0]  spi_write_address, spi_read_address;
  logic [31:0] spi_write_data, read_data;
  logic [7:0]  spi_status;

  pnt_spi_slave #(.READ_LATENCY(2)) spi (
    .clk             (bus_clk),
    .reset           (bus_reset),
    .spi_sclk        (spi_sclk),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .spi_miso_enable (spi_miso_enable),
    .status          (spi_status),
    .frame_active    (frame_active),
    .write_valid     (spi_write),
    .write_address   (spi_write_address),
    .write_data      (spi_write_data),
    .read_valid      (spi_read),
    .read_address    (spi_read_address),
    .read_data       (read_data)
  );

  // handshakes
  logic            transfer_start;
  logic            dp_ready, dp_done, dp_refused, dp_in_reset, dp_strobe;
  logic            tx_ready, tx_done, tx_refused, tx_in_reset, tx_strobe;
  dp_status_t      dp_response, dp_status;
  logic [7:0]      dp_response_rows, queue_rows;
  logic [2:0]      dp_response_result, queue_result;
  logic [7:0]      tx_response, tx_status;

  // The queue judges a commit over two cycles.
  pnt_handshake #(.RESPONSE_WIDTH($bits(dp_status_t) + 8 + 3), .RESPONSE_DELAY(2)) dp_handshake (
    .clk          (bus_clk),
    .reset        (bus_reset),
    .start        (transfer_start),
    .ready        (dp_ready),
    .done         (dp_done),
    .refused      (dp_refused),
    .in_reset     (dp_in_reset),
    .response     ({dp_response, dp_response_rows, dp_response_result}),
    .far_clk      (dp_clk),
    .far_reset    (dp_reset),
    .far_strobe   (dp_strobe),
    .far_response ({dp_status, queue_rows, queue_result})
  );

  pnt_handshake #(.RESPONSE_WIDTH(8)) tx_handshake (
    .clk          (bus_clk),
    .reset        (bus_reset),
    .start        (transfer_start),
    .ready        (tx_ready),
    .done         (tx_done),
    .refused      (tx_refused),
    .in_reset     (tx_in_reset),
    .response     (tx_response),
    .far_clk      (tx_sclk),
    .far_reset    (tx_reset),
    .far_strobe   (tx_strobe),
    .far_response (tx_status)
  );

  // registers
  logic [31:0]          scratch;
  logic [8:0]           control;
  logic [IRQ_BITS-1:0]  irq_pending, irq_enable, events;
  logic [COEF_WIDTH-1:0] stage_coef [32];
  logic [63:0]          stage_angles;
  logic [2:0]           stage_mode;
  logic [7:0]           commit_tag;
  logic                 commit_pending, commit_active, commit_ready;
  logic [2:0]           commit_result;
  logic [7:0]           commit_count;
  logic                 clear_pending, clear_write;

  // payload, held while a transfer runs
  logic [3:0]           payload_control;
  logic                 payload_commit, payload_snapshot, payload_idle, payload_clear;

  assign transfer_start = dp_ready && tx_ready;

  // snapshot shadow
  dp_status_t           shadow;
  logic [7:0]           shadow_tx;
  logic                 shadow_dp_valid, shadow_tx_valid, shadow_seen_dp, shadow_seen_tx;
  logic                 shadow_tx_cleared;
  logic [7:0]           snapshot_count;

  // Staging writes and commits wait while a commit is under way, so the set
  // stays still until the datapath has taken it. One waiting write is
  // enough, because a commit takes well under one SPI word.
  logic                 deferred_valid;
  logic [6:0]           deferred_address;
  logic [31:0]          deferred_data;
  logic                 write_valid, staging_write, committing;
  logic [6:0]           write_address;
  logic [31:0]          write_data;

  assign committing    = commit_pending || commit_active;
  assign staging_write = spi_write_address >= ADDRESS_W && spi_write_address <= ADDRESS_COMMIT;
  assign clear_write   = write_valid && write_address == ADDRESS_OUTPUT;

  always_comb begin
    write_valid   = 1'b0;
    write_address = spi_write_address;
    write_data    = spi_write_data;
    if (spi_write && !(staging_write && committing)) begin
      write_valid = 1'b1;
    end else if (!spi_write && deferred_valid && !committing) begin
      write_valid   = 1'b1;
      write_address = deferred_address;
      write_data    = deferred_data;
    end
  end

  always_ff @(posedge bus_clk or posedge bus_reset) begin
    if (bus_reset) begin
      deferred_valid   <= 1'b0;
      deferred_address <= '0;
      deferred_data    <= '0;
    end else if (spi_write && staging_write && committing) begin
      deferred_valid   <= 1'b1;
      deferred_address <= spi_write_address;
      deferred_data    <= spi_write_data;
    end else if (!spi_write && deferred_valid && !committing) begin
      deferred_valid <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge bus_clk) begin
    if (spi_write && staging_write && committing && deferred_valid)
      $error("staging write lost behind a running commit");
  end
`endif

  // register writes and transfers
  always_ff @(posedge bus_clk or posedge bus_reset) begin
    if (bus_reset) begin
      scratch          <= '0;
      control          <= CONTROL_RESET;
      irq_enable       <= '0;
      stage_angles     <= '0;
      stage_mode       <= 3'd1;
      commit_tag       <= '0;
      commit_pending   <= 1'b0;
      commit_active    <= 1'b0;
      commit_result    <= '0;
      commit_count     <= '0;
      clear_pending    <= 1'b0;
      payload_control  <= '0;
      payload_commit   <= 1'b0;
      payload_snapshot <= 1'b0;
      payload_idle     <= 1'b0;
      payload_clear    <= 1'b0;
      for (int i = 0; i < 32; i++)
        stage_coef[i] <= '0;
    end else begin
      if (write_valid) begin
        case (write_address)
          ADDRESS_SCRATCH:    scratch    <= write_data;
          ADDRESS_CONTROL:    control    <= write_data[8:0];
          ADDRESS_IRQ_ENABLE: irq_enable <= write_data[IRQ_BITS-1:0];
          ADDRESS_ANGLES_0:   stage_angles[31:0]  <= write_data;
          ADDRESS_ANGLES_1:   stage_angles[63:32] <= write_data;
          ADDRESS_MODE:       stage_mode <= write_data[2:0];
          ADDRESS_COMMIT: begin
            commit_tag     <= write_data[7:0];
            commit_pending <= 1'b1;
          end
          default:
            if (write_address[6:5] == ADDRESS_W[6:5])
              stage_coef[write_address[4:0]] <= write_data[COEF_WIDTH-1:0];
        endcase
      end

      // A COMMIT write in the cycle of a transfer start waits for the next
      // transfer, because this one has already latched its payload. So does
      // a commit whose set is not yet in the set memory.
      if (transfer_start) begin
        payload_control  <= {control[5], control[4], control[3], control[2]};
        payload_commit   <= commit_ready;
        payload_snapshot <= !frame_active;
        payload_idle     <= control[8];
        payload_clear    <= clear_pending || clear_write;
        clear_pending    <= 1'b0;
        commit_active    <= commit_ready;
        if (commit_ready)
          commit_pending <= 1'b0;
        else if (write_valid && write_address == ADDRESS_COMMIT)
          commit_pending <= 1'b1;
      end else if (clear_write) begin
        clear_pending <= 1'b1;
      end

      if (dp_done && commit_active) begin
        commit_active <= 1'b0;
        commit_result <= dp_refused ? RESULT_IN_RESET : dp_response_result;
        commit_count  <= commit_count + 8'd1;
      end
    end
  end

  assign dp_request = control[0];
  assign tx_request = control[1];

  // snapshots and the events they show
  always_ff @(posedge bus_clk or posedge bus_reset) begin
    if (bus_reset) begin
      shadow          <= '0;
      shadow_tx       <= '0;
      shadow_dp_valid <= 1'b0;
      shadow_tx_valid <= 1'b0;
      shadow_seen_dp  <= 1'b0;
      shadow_seen_tx  <= 1'b0;
      shadow_tx_cleared <= 1'b0;
      snapshot_count  <= '0;
    end else begin
      if (dp_done && payload_snapshot) begin
        shadow          <= dp_response;
        shadow_dp_valid <= !dp_refused;
        shadow_seen_dp  <= 1'b1;
        snapshot_count  <= snapshot_count + 8'd1;
      end
      if (tx_done && payload_snapshot) begin
        shadow_tx       <= tx_response;
        shadow_tx_valid <= !tx_refused;
        shadow_seen_tx  <= 1'b1;
      end
      if (tx_done && payload_snapshot)
        shadow_tx_cleared <= 1'b0;
      else if (tx_done && payload_clear)
        shadow_tx_cleared <= 1'b1;
    end
  end

  // A snapshot refused because its domain is in reset carries zeros, so it
  // is compared with nothing, and the first snapshot after the reset is the
  // new reference. Event 10 reports the reset itself.
  always_comb begin
    events = '0;
    if (dp_done && payload_snapshot && shadow_seen_dp && shadow_dp_valid && !dp_refused) begin
      events[IRQ_LINK_A]   = {dp_response.link_a.clock_active, dp_response.link_a.aligned,
                              dp_response.link_a.restarts, dp_response.link_a.alignment_losses} !=
                             {shadow.link_a.clock_active, shadow.link_a.aligned,
                              shadow.link_a.restarts, shadow.link_a.alignment_losses};
      events[IRQ_LINK_B]   = {dp_response.link_b.clock_active, dp_response.link_b.aligned,
                              dp_response.link_b.restarts, dp_response.link_b.alignment_losses} !=
                             {shadow.link_b.clock_active, shadow.link_b.aligned,
                              shadow.link_b.restarts, shadow.link_b.alignment_losses};
      events[IRQ_LOAD]     = dp_response.loads != shadow.loads;
      events[IRQ_CHECK]    = dp_response.faults != shadow.faults;
      events[IRQ_RESYNC]   = dp_response.resyncs != shadow.resyncs;
      events[IRQ_INVALID]  = dp_response.invalid_blocks != shadow.invalid_blocks;
      events[IRQ_OVERFLOW] = dp_response.link_a.overflows != shadow.link_a.overflows ||
                             dp_response.link_b.overflows != shadow.link_b.overflows ||
                             dp_response.dropped != shadow.dropped;
      events[IRQ_REPORT]   = dp_response.report_count != shadow.report_count;
      events[IRQ_FREE]     = shadow.busy && !dp_response.busy;
      events[IRQ_DROP]     = dp_response.drops != shadow.drops;
      events[IRQ_QUALITY]  = dp_response.quality_count != shadow.quality_count;
    end
    if (dp_done && payload_snapshot && dp_refused && shadow_dp_valid)
      events[IRQ_RESET] = 1'b1;
    // A snapshot after an underflow clear is compared with zero, so the
    // clear alone raises no event.
    if (tx_done && payload_snapshot && shadow_seen_tx && shadow_tx_valid && !tx_refused)
      events[IRQ_OVERFLOW] = events[IRQ_OVERFLOW] ||
                             tx_response != (shadow_tx_cleared || payload_clear ? 8'd0 : shadow_tx);
    if (tx_done && payload_snapshot && tx_refused && shadow_tx_valid)
      events[IRQ_RESET] = 1'b1;
    events[IRQ_COMMIT] = dp_done && commit_active;
  end

  // interrupt, a new event winning over a clear in the same cycle
  always_ff @(posedge bus_clk or posedge bus_reset) begin
    if (bus_reset) begin
      irq_pending <= '0;
      irq         <= 1'b0;
    end else begin
      if (write_valid && write_address == ADDRESS_IRQ_PENDING)
        irq_pending <= (irq_pending & ~write_data[IRQ_BITS-1:0]) | events;
      else
        irq_pending <= irq_pending | events;
      irq <= |(irq_pending & irq_enable);
    end
  end

  assign spi_status = {irq, committing, shadow.busy, dp_in_reset, 4'b0101};

  // reads, two cycles from request to data
  logic [6:0]  read_address;
  logic [31:0] report_word, quality_word;
  logic [5:0]  report_index;
  logic [3:0]  quality_index;

  assign report_index  = 6'(spi_read_address - ADDRESS_REPORT_DATA);
  assign quality_index = 4'(spi_read_address - ADDRESS_QUALITY_DATA);

  always_ff @(posedge bus_clk or posedge bus_reset) begin
    if (bus_reset)
      read_address <= '0;
    else if (spi_read)
      read_address <= spi_read_address;
  end

  always_ff @(posedge bus_clk or posedge bus_reset) begin
    if (bus_reset) begin
      read_data <= '0;
    end else begin
      read_data <= '0;
      case (read_address)
        ADDRESS_ID:          read_data <= IDENTIFICATION;
        ADDRESS_VERSION:     read_data <= VERSION;
        ADDRESS_SCRATCH:     read_data <= scratch;
        ADDRESS_CONTROL:     read_data <= 32'(control);
        ADDRESS_IRQ_PENDING: read_data <= 32'(irq_pending);
        ADDRESS_IRQ_ENABLE:  read_data <= 32'(irq_enable);
        ADDRESS_BUS_STATUS:  read_data <= {29'd0, committing, tx_in_reset, dp_in_reset};
        ADDRESS_LINK_A:      read_data <= {16'd0, shadow.link_a.lanes_aligned, 6'd0,
                                           shadow.link_a.aligned, shadow.link_a.clock_active};
        ADDRESS_LINK_B:      read_data <= {16'd0, shadow.link_b.lanes_aligned, 6'd0,
                                           shadow.link_b.aligned, shadow.link_b.clock_active};
        ADDRESS_LOOP:        read_data <= {8'd0, 8'(shadow.final_block), 8'(shadow.tentative_block), 5'd0,
                                           shadow.running, shadow.locked, shadow.paired};
        ADDRESS_QUEUE:       read_data <= {14'd0, shadow.sets_dropped, shadow.start_ready, 8'(shadow.earliest),
                                           4'd0, shadow.busy, shadow.entries};
        ADDRESS_REPORT:      read_data <= {16'd0, shadow.report_count, 7'd0, shadow.report_held};
        ADDRESS_SNAPSHOT:    read_data <= {16'd0, snapshot_count, 6'd0, shadow_tx_valid, shadow_dp_valid};
        ADDRESS_QUALITY:     read_data <= {16'd0, shadow.quality_count, 7'd0, shadow.quality_held};
        ADDRESS_COUNTS_A:    read_data <= {8'd0, shadow.link_a.overflows, shadow.link_a.alignment_losses,
                                           shadow.link_a.restarts};
        ADDRESS_COUNTS_B:    read_data <= {8'd0, shadow.link_b.overflows, shadow.link_b.alignment_losses,
                                           shadow.link_b.restarts};
        ADDRESS_ERRORS_A0:   read_data <= shadow.link_a.lane_errors[31:0];
        ADDRESS_ERRORS_A1:   read_data <= shadow.link_a.lane_errors[63:32];
        ADDRESS_ERRORS_B0:   read_data <= shadow.link_b.lane_errors[31:0];
        ADDRESS_ERRORS_B1:   read_data <= shadow.link_b.lane_errors[63:32];
        ADDRESS_CHECKS:      read_data <= {shadow.resyncs, shadow.faults};
        ADDRESS_LOOP_COUNTS: read_data <= {shadow.invalid_blocks, shadow.loads};
        ADDRESS_OUTPUT:      read_data <= {16'd0, shadow_tx, shadow.dropped};
        ADDRESS_ANGLES_0:    read_data <= stage_angles[31:0];
        ADDRESS_ANGLES_1:    read_data <= stage_angles[63:32];
        ADDRESS_MODE:        read_data <= {29'd0, stage_mode};
        ADDRESS_COMMIT:      read_data <= {8'd0, commit_count, committing, 4'd0, commit_result, commit_tag};
        default: begin
          if (read_address[6:5] == ADDRESS_W[6:5])
            read_data <= 32'(signed'(stage_coef[read_address[4:0]]));
          else if (read_address >= ADDRESS_REPORT_DATA && read_address < ADDRESS_REPORT_DATA + 7'(REPORT_WORDS)
                   && shadow.report_held)
            read_data <= report_word;
          else if (read_address >= ADDRESS_QUALITY_DATA && read_address < ADDRESS_QUALITY_DATA + 7'(QUALITY_WORDS)
                   && shadow.quality_held)
            read_data <= quality_word;
        end
      endcase
    end
  end

  // Commit image. The COMMIT write stores the staged set in one cycle into a
  // row of the queue's set memory that no live set holds, and the commit
  // carries the row number. The rows in use come with every dp response, and
  // only a commit, whose own response shows it, can add one. After a bus
  // reset they are unknown until the first response. The handshake's reset
  // flag, once the bus's own reset has passed through it (under 8 cycles),
  // means that the datapath was reset, so the queue is empty then.
  logic [W_BITS-1:0] stage_w;
  logic [7:0]        rows_in_use;
  logic [2:0]        image_row, free_row;
  logic [3:0]        reset_age;
  logic              image_ready, image_write, reset_settled;

  assign reset_settled = &reset_age;
  assign image_write   = commit_pending && !image_ready && !(&rows_in_use);
  assign commit_ready  = commit_pending && image_ready;

  always_comb begin
    free_row = '0;
    for (int i = 7; i >= 0; i--)
      if (!rows_in_use[i])
        free_row = 3'(i);
    for (int i = 0; i < 32; i++)
      stage_w[i * COEF_WIDTH +: COEF_WIDTH] = stage_coef[i];
  end

  always_ff @(posedge bus_clk or posedge bus_reset) begin
    if (bus_reset) begin
      reset_age   <= '0;
      rows_in_use <= '1;
      image_ready <= 1'b0;
      image_row   <= '0;
    end else begin
      if (!reset_settled)
        reset_age <= reset_age + 4'd1;

      if (dp_done && !dp_refused)
        rows_in_use <= dp_response_rows;
      else if (dp_in_reset && reset_settled)
        rows_in_use <= '0;

      if (image_write) begin
        image_ready <= 1'b1;
        image_row   <= free_row;
      end else if (transfer_start && commit_ready) begin
        image_ready <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------- dp_clk

  // controls mirror the bus register, disabled until the first transfer
  always_ff @(posedge dp_clk or posedge dp_reset) begin
    if (dp_reset)
      {output_enable, loop_enable, rx_b_restart, rx_a_restart} <= '0;
    else if (dp_strobe)
      {output_enable, loop_enable, rx_b_restart, rx_a_restart} <= payload_control;
  end

  // parameter sets
  logic [2:0]             queue_entries;
  logic                   queue_busy, queue_dropped, queue_drop;
  logic [BLOCK_WIDTH-1:0] earliest_block, last_final_block;

  pnt_parameter_queue #(.BLOCK_WIDTH(BLOCK_WIDTH)) queue (
    .clk               (dp_clk),
    .rst               (dp_reset),
    .write_clk         (bus_clk),
    .image_write       (image_write),
    .image_row         (free_row),
    .image_coef        (stage_w),
    .image_angles      (stage_angles),
    .image_mode        (stage_mode),
    .rows_live         (queue_rows),
    .commit            (dp_strobe && payload_commit),
    .commit_row        (image_row),
    .commit_mode       (stage_mode),
    .commit_tag        (BLOCK_WIDTH'(commit_tag)),
    .commit_result     (queue_result),
    .tentative_advance (tentative_advance),
    .loop_stop         (loop_stop),
    .tentative_block   (tentative_block),
    .earliest_block    (earliest_block),
    .start_ready       (start_ready),
    .tentative_coef    (tentative_coef),
    .tentative_mode    (tentative_mode),
    .tentative_angles  (tentative_angles),
    .final_open        (final_open),
    .final_block       (final_block),
    .final_coef        (final_coef),
    .final_mode        (final_mode),
    .entries           (queue_entries),
    .busy              (queue_busy),
    .sets_dropped      (queue_dropped),
    .drop              (queue_drop)
  );

  always_ff @(posedge dp_clk or posedge dp_reset) begin
    if (dp_reset)
      last_final_block <= '0;
    else if (final_open)
      last_final_block <= final_block;
  end

  // event counters
  logic [15:0] load_count, invalid_count;
  logic [3:0]  drop_count;

  always_ff @(posedge dp_clk or posedge dp_reset) begin
    if (dp_reset) begin
      load_count    <= '0;
      invalid_count <= '0;
      drop_count    <= '0;
    end else begin
      load_count    <= load_count + 16'(loop_load);
      invalid_count <= invalid_count + 16'(block_invalid);
      drop_count    <= drop_count + 4'(queue_drop);
    end
  end

  // pilot reports
  logic       report_held;
  logic [1:0] report_bank;
  logic [7:0] report_count;

  pnt_report_store reports (
    .dp_clk         (dp_clk),
    .dp_reset       (dp_reset),
    .report_valid   (report_valid),
    .report_address (report_address),
    .report_data    (report_data),
    .hold           (dp_strobe && payload_snapshot),
    .held_valid     (report_held),
    .held_bank      (report_bank),
    .report_count   (report_count),
    .bus_clk        (bus_clk),
    .read_bank      (shadow.report_bank),
    .read_address   (report_index),
    .read_data      (report_word)
  );

  // Quality reports, registered on arrival because the final path sits at
  // the far edge of the device
  logic        quality_write;
  logic [3:0]  quality_write_address;
  logic [31:0] quality_write_data;
  logic        quality_held;
  logic [1:0]  quality_bank;
  logic [7:0]  quality_count;

  always_ff @(posedge dp_clk or posedge dp_reset) begin
    if (dp_reset) quality_write <= 1'b0;
    else          quality_write <= quality_valid;
  end

  always_ff @(posedge dp_clk) begin
    quality_write_address <= quality_address;
    quality_write_data    <= quality_data;
  end

  pnt_report_store #(
    .ADDRESS_WIDTH (4),
    .LAST_WORD     (QUALITY_WORDS - 1)
  ) quality_reports (
    .dp_clk         (dp_clk),
    .dp_reset       (dp_reset),
    .report_valid   (quality_write),
    .report_address (quality_write_address),
    .report_data    (quality_write_data),
    .hold           (dp_strobe && payload_snapshot),
    .held_valid     (quality_held),
    .held_bank      (quality_bank),
    .report_count   (quality_count),
    .bus_clk        (bus_clk),
    .read_bank      (shadow.quality_bank),
    .read_address   (quality_index),
    .read_data      (quality_word)
  );

  // snapshot, taken in the cycle after the strobe
  always_comb begin
    dp_status.link_a.clock_active     = rx_a_clock_active;
    dp_status.link_a.aligned          = rx_a_aligned;
    dp_status.link_a.lanes_aligned    = rx_a_lanes_aligned;
    dp_status.link_a.restarts         = rx_a_restarts;
    dp_status.link_a.alignment_losses = rx_a_alignment_losses;
    dp_status.link_a.overflows        = rx_a_overflows;
    dp_status.link_a.lane_errors      = rx_a_lane_errors;
    dp_status.link_b.clock_active     = rx_b_clock_active;
    dp_status.link_b.aligned          = rx_b_aligned;
    dp_status.link_b.lanes_aligned    = rx_b_lanes_aligned;
    dp_status.link_b.restarts         = rx_b_restarts;
    dp_status.link_b.alignment_losses = rx_b_alignment_losses;
    dp_status.link_b.overflows        = rx_b_overflows;
    dp_status.link_b.lane_errors      = rx_b_lane_errors;
    dp_status.paired                  = acq_paired;
    dp_status.locked                  = acq_locked;
    dp_status.running                 = loop_running;
    dp_status.faults                  = acq_faults;
    dp_status.resyncs                 = acq_resyncs;
    dp_status.loads                   = load_count;
    dp_status.invalid_blocks          = invalid_count;
    dp_status.dropped                 = output_dropped;
    dp_status.entries                 = queue_entries;
    dp_status.busy                    = queue_busy;
    dp_status.start_ready             = start_ready;
    dp_status.sets_dropped            = queue_dropped;
    dp_status.drops                   = drop_count;
    dp_status.earliest                = earliest_block;
    dp_status.tentative_block         = tentative_block;
    dp_status.final_block             = last_final_block;
    dp_status.report_held             = report_held;
    dp_status.report_bank             = report_bank;
    dp_status.report_count            = report_count;
    dp_status.quality_held            = quality_held;
    dp_status.quality_bank            = quality_bank;
    dp_status.quality_count           = quality_count;
  end

  // ---------------------------------------------------------------- tx_sclk

  always_ff @(posedge tx_sclk or posedge tx_reset) begin
    if (tx_reset)
      tx_idle <= 1'b0;
    else if (tx_strobe)
      tx_idle <= payload_idle;
  end

  // The count is cleared at the strobe itself, so the status sampled on the
  // next cycle for this transfer already shows it.
  assign tx_underflow_clear = tx_strobe && payload_clear;

  assign tx_status = tx_underflows;

endmodule
