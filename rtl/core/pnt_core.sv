// Everything behind the pins and clocks: both receive links with their clock
// control, the datapath, the register bus and the transmit link. The I/O
// cells sit in the top level, so the links see four bits per lane and cycle.
module pnt_core
  import pnt_pkg::*;
#(
  parameter int N           = FRAME_LENGTH,
  parameter int L           = SUBBLOCK_LENGTH,
  parameter int D           = LOOKAHEAD,
  parameter int U           = UPDATE_DELAY,
  parameter int S           = SMOOTH_ALLOWANCE,
  parameter int KA          = GAIN_SHIFT_PHASE,
  parameter int KB          = GAIN_SHIFT_FREQ,
  parameter int KSA         = SMOOTH_SHIFT_PHASE,
  parameter int KSB         = SMOOTH_SHIFT_FREQ,
  parameter int SYNC_DELAY  = 3072,
  parameter int ALIGN_TIMEOUT = 65536,
  parameter int DP_RESETS   = 1
) (
  input  logic       bus_clk,
  input  logic       bus_reset,
  input  logic       dp_clk,
  input  logic [DP_RESETS-1:0] dp_reset,
  input  logic       tx_sclk,
  input  logic       tx_reset,
  input  logic       rx_a_sclk,
  input  logic       rx_a_reset,
  input  logic       rx_b_sclk,
  input  logic       rx_b_reset,

  input  logic       link_pll_locked,
  input  logic       dp_pll_locked,
  input  logic       tx_divider_reset,

  input  logic       rx_a_clock_raw,
  input  logic [3:0] rx_a_lanes [8],
  output logic [7:0] rx_a_delay_load_n,
  output logic [7:0] rx_a_delay_move,
  output logic [7:0] rx_a_delay_direction,
  input  logic [7:0] rx_a_delay_limit,
  output logic       rx_a_eclk_stop,
  output logic       rx_a_divider_reset,
  output logic       rx_a_request,

  input  logic       rx_b_clock_raw,
  input  logic [3:0] rx_b_lanes [8],
  output logic [7:0] rx_b_delay_load_n,
  output logic [7:0] rx_b_delay_move,
  output logic [7:0] rx_b_delay_direction,
  input  logic [7:0] rx_b_delay_limit,
  output logic       rx_b_eclk_stop,
  output logic       rx_b_divider_reset,
  output logic       rx_b_request,

  output logic [3:0] tx_lanes [8],

  output logic       dp_request,
  output logic       tx_request,

  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       spi_miso_enable,
  output logic       irq
);

  // Receive link A
  logic            restart_a, restart_b;
  logic [7:0][3:0] rx_a_bits;
  logic            rx_a_read, rx_a_valid, rx_a_aligned, rx_a_active;
  logic [27:0]     rx_a_h, rx_a_v;
  logic [7:0]      rx_a_lanes_aligned, rx_a_overflows, rx_a_losses, rx_a_restarts;
  logic [7:0][7:0] rx_a_lane_errors;

  always_comb
    for (int lane = 0; lane < 8; lane++)
      rx_a_bits[lane] = rx_a_lanes[lane];

  // datapath reset copies: each receive link, the bus and transmit ports,
  // and five groups of the datapath
  localparam int RESET_RX_A = 0 % DP_RESETS;
  localparam int RESET_RX_B = 1 % DP_RESETS;
  localparam int RESET_BUS  = 2 % DP_RESETS;

  logic [4:0] datapath_resets;

  always_comb
    for (int group = 0; group < 5; group++)
      datapath_resets[group] = dp_reset[(3 + group) % DP_RESETS];

  pnt_rx_clock_control #(.ALIGN_TIMEOUT (ALIGN_TIMEOUT)) rx_a_control (
    .rx_clock     (rx_a_clock_raw),
    .dp_clk, .dp_reset (dp_reset[RESET_RX_A]),
    .link_aligned (rx_a_aligned),
    .restart_request (restart_a),
    .eclk_stop    (rx_a_eclk_stop),
    .ddr_reset    (rx_a_divider_reset),
    .link_reset   (rx_a_request),
    .clock_active (rx_a_active),
    .restarts     (rx_a_restarts)
  );

  pnt_rx_link #(.EXTERNAL_IO (1'b1)) rx_a_link (
    .rx_eclk             (1'b0),
    .rx_sclk             (rx_a_sclk),
    .ddr_reset           (rx_a_reset),
    .link_reset          (rx_a_reset),
    .rx_data             ('0),
    .rx_bits             (rx_a_bits),
    .delay_loadn         (rx_a_delay_load_n),
    .delay_move          (rx_a_delay_move),
    .delay_direction     (rx_a_delay_direction),
    .dp_clk, .dp_reset (dp_reset[RESET_RX_A]),
    .dp_read             (rx_a_read),
    .dp_slot_valid       (rx_a_valid),
    .dp_slot_h           (rx_a_h),
    .dp_slot_v           (rx_a_v),
    .dp_aligned          (rx_a_aligned),
    .dp_lanes_aligned    (rx_a_lanes_aligned),
    .dp_lane_errors      (rx_a_lane_errors),
    .dp_overflows        (rx_a_overflows),
    .dp_alignment_losses (rx_a_losses)
  );

  // Receive link B
  logic [7:0][3:0] rx_b_bits;
  logic            rx_b_read, rx_b_valid, rx_b_aligned, rx_b_active;
  logic [27:0]     rx_b_h, rx_b_v;
  logic [7:0]      rx_b_lanes_aligned, rx_b_overflows, rx_b_losses, rx_b_restarts;
  logic [7:0][7:0] rx_b_lane_errors;

  always_comb
    for (int lane = 0; lane < 8; lane++)
      rx_b_bits[lane] = rx_b_lanes[lane];

  pnt_rx_clock_control #(.ALIGN_TIMEOUT (ALIGN_TIMEOUT)) rx_b_control (
    .rx_clock     (rx_b_clock_raw),
    .dp_clk, .dp_reset (dp_reset[RESET_RX_B]),
    .link_aligned (rx_b_aligned),
    .restart_request (restart_b),
    .eclk_stop    (rx_b_eclk_stop),
    .ddr_reset    (rx_b_divider_reset),
    .link_reset   (rx_b_request),
    .clock_active (rx_b_active),
    .restarts     (rx_b_restarts)
  );

  pnt_rx_link #(.EXTERNAL_IO (1'b1)) rx_b_link (
    .rx_eclk             (1'b0),
    .rx_sclk             (rx_b_sclk),
    .ddr_reset           (rx_b_reset),
    .link_reset          (rx_b_reset),
    .rx_data             ('0),
    .rx_bits             (rx_b_bits),
    .delay_loadn         (rx_b_delay_load_n),
    .delay_move          (rx_b_delay_move),
    .delay_direction     (rx_b_delay_direction),
    .dp_clk, .dp_reset (dp_reset[RESET_RX_B]),
    .dp_read             (rx_b_read),
    .dp_slot_valid       (rx_b_valid),
    .dp_slot_h           (rx_b_h),
    .dp_slot_v           (rx_b_v),
    .dp_aligned          (rx_b_aligned),
    .dp_lanes_aligned    (rx_b_lanes_aligned),
    .dp_lane_errors      (rx_b_lane_errors),
    .dp_overflows        (rx_b_overflows),
    .dp_alignment_losses (rx_b_losses)
  );

  // Datapath
  // Without loop enable the links never pair, so acquisition cannot start
  // the loop. Without output enable every label leaves invalid.
  logic                   loop_enable, output_enable;
  logic                   tentative_advance, loop_stop, start_ready, final_open;
  logic [7:0]             final_block;
  logic [W_BITS-1:0]      tentative_coef, final_coef;
  logic [MODE_WIDTH-1:0]  tentative_mode, final_mode;
  logic [63:0]            tentative_angles;
  logic                   label_write, label_header;
  logic [3:0]             label_valid, label_frame_start;
  logic [3:0][11:0]       label;
  logic                   acq_paired, acq_locked, loop_running, loop_load;
  logic [15:0]            acq_faults, acq_resyncs;
  logic                   block_invalid, smoother_late;
  logic                   report_valid;
  logic [5:0]             report_address;
  logic [31:0]            report_data;
  logic                   quality_valid;
  logic [3:0]             quality_address;
  logic [31:0]            quality_data;

  pnt_datapath #(
    .N (N), .L (L), .D (D), .U (U), .S (S), .KA (KA), .KB (KB), .KSA (KSA), .KSB (KSB),
    .SYNC_DELAY (SYNC_DELAY), .RESETS (5)
  ) datapath (
    .clk (dp_clk), .resets (datapath_resets),
    .link_a_up    (rx_a_aligned && loop_enable),
    .link_a_valid (rx_a_valid),
    .link_a_h     (rx_a_h),
    .link_a_v     (rx_a_v),
    .link_a_read  (rx_a_read),
    .link_b_up    (rx_b_aligned && loop_enable),
    .link_b_valid (rx_b_valid),
    .link_b_h     (rx_b_h),
    .link_b_v     (rx_b_v),
    .link_b_read  (rx_b_read),
    .tentative_advance, .loop_stop, .start_ready, .tentative_coef, .tentative_mode, .tentative_angles,
    .final_open, .final_block, .final_coef, .final_mode,
    .label_write, .label_header, .label_valid, .label_frame_start, .label,
    .acq_paired, .acq_locked, .loop_running, .loop_load, .acq_faults, .acq_resyncs,
    .block_invalid, .smoother_late,
    .report_valid, .report_address, .report_data,
    .quality_valid, .quality_address, .quality_data
  );

  // Transmit link
  // Labels already past the final path when a receive link drops still leave
  // valid, because they were sliced from vectors received before the loss.
  // No vector enters while a link is down, so every later slot is invalid.
  logic [7:0][3:0] tx_bits;
  logic [7:0]      output_dropped;
  logic            tx_idle, tx_underflow_clear;
  logic [7:0]      tx_underflows;
  logic            unused_ready;
  logic [7:0]      unused_tx_data;
  logic            unused_tx_clock;

  // The serializer is reset only with the transmit cells, which the start-up
  // sequence does with the edge clock stopped. Any other reset silences the
  // framer at a word boundary instead, because a slot cut after its valid
  // bit would reach the decoder as a valid label.
  localparam int TX_RESETS = 5;

  logic [TX_RESETS-1:0] tx_clock_reset;

  pnt_reset_sync #(.COPIES (TX_RESETS)) tx_clock_sync (
    .clk       (tx_sclk),
    .reset_in  (tx_divider_reset),
    .reset_out (tx_clock_reset)
  );

  // A label held back by output enable would shift the rest of its frame,
  // so the frame's later labels are held back too, up to the next header.
  logic output_open;

  always_ff @(posedge dp_clk or posedge dp_reset[RESET_BUS])
    if (dp_reset[RESET_BUS])
      output_open <= 1'b1;
    else if (label_write && label_header)
      output_open <= 1'b1;
    else if (label_write && |label_valid && !output_enable)
      output_open <= 1'b0;

  pnt_tx_link #(.EXTERNAL_IO (1'b1), .DDR_RESETS (TX_RESETS)) tx_link (
    .tx_eclk        (1'b0),
    .tx_sclk,
    .ddr_reset      (tx_clock_reset),
    .link_reset     (tx_reset),
    .tx_data        (unused_tx_data),
    .tx_clock       (unused_tx_clock),
    .tx_bits,
    .tx_idle,
    .tx_underflow_clear,
    .tx_underflows,
    .dp_clk, .dp_reset (dp_reset[RESET_BUS]),
    .dp_link_up     (1'b1),
    .dp_write       (label_write),
    .dp_header      (label_header),
    .dp_valid       (label_valid & {4{output_enable && output_open}}),
    .dp_frame_start (label_frame_start),
    .dp_label       (label),
    .dp_ready       (unused_ready),
    .dp_dropped     (output_dropped)
  );

  always_comb
    for (int lane = 0; lane < 8; lane++)
      tx_lanes[lane] = tx_bits[lane];

  // Register bus
  logic [7:0] unused_tentative_block;

  pnt_register_bus register_bus (
    .bus_clk, .bus_reset,
    .spi_sclk, .spi_cs_n, .spi_mosi, .spi_miso, .spi_miso_enable, .irq,
    .dp_request, .tx_request,
    .dp_clk, .dp_reset (dp_reset[RESET_BUS]),
    .rx_a_restart          (restart_a),
    .rx_b_restart          (restart_b),
    .loop_enable           (loop_enable),
    .output_enable         (output_enable),
    .rx_a_clock_active     (rx_a_active),
    .rx_a_aligned,
    .rx_a_lanes_aligned,
    .rx_a_restarts,
    .rx_a_alignment_losses (rx_a_losses),
    .rx_a_overflows,
    .rx_a_lane_errors,
    .rx_b_clock_active     (rx_b_active),
    .rx_b_aligned,
    .rx_b_lanes_aligned,
    .rx_b_restarts,
    .rx_b_alignment_losses (rx_b_losses),
    .rx_b_overflows,
    .rx_b_lane_errors,
    .acq_paired, .acq_locked,
    .loop_running, .loop_load,
    .acq_faults, .acq_resyncs,
    .block_invalid,
    .output_dropped,
    .report_valid, .report_address, .report_data,
    .quality_valid, .quality_address, .quality_data,
    .tentative_advance,
    .loop_stop,
    .tentative_block       (unused_tentative_block),
    .start_ready,
    .tentative_coef, .tentative_mode, .tentative_angles,
    .final_open, .final_block, .final_coef, .final_mode,
    .tx_sclk, .tx_reset,
    .tx_idle,
    .tx_underflow_clear,
    .tx_underflows
  );

  // clocking status is read by nobody yet
  logic unused_status;
  assign unused_status = ^{link_pll_locked, dp_pll_locked, smoother_late,
                           rx_a_delay_limit, rx_b_delay_limit, unused_ready,
                           unused_tx_data, unused_tx_clock};

endmodule
