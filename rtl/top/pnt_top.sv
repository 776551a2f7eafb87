// Receive processor top level: pins, clocks, resets and the core.
//
// This level holds everything that is tied to the package and the clock
// network (the I/O cells, both PLLs, the edge clocks and the reset tree) and
// one instance of pnt_core with the lanes, the datapath and the register bus.
// Every clock that crosses into the core arrives with the data it times, and
// every domain reset comes from pnt_reset_tree.
module pnt_top #(
  // product sizes; simulation shortens the frame and the timeouts
  parameter int N             = pnt_pkg::FRAME_LENGTH,
  parameter int L             = pnt_pkg::SUBBLOCK_LENGTH,
  parameter int D             = pnt_pkg::LOOKAHEAD,
  parameter int U             = pnt_pkg::UPDATE_DELAY,
  parameter int S             = pnt_pkg::SMOOTH_ALLOWANCE,
  parameter int SYNC_DELAY    = 3072,
  parameter int ALIGN_TIMEOUT = 65536
) (
  // board
  input  logic       ref_clk,
  input  logic       rst_n,

  // board controller
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output wire        spi_miso,
  output wire        irq_n,

  // receive link A (antenna 0)
  input  logic       rx_a_clk,
  input  logic [7:0] rx_a_data,

  // receive link B (antenna 1)
  input  logic       rx_b_clk,
  input  logic [7:0] rx_b_data,

  // transmit link
  output logic       tx_clk,
  output logic [7:0] tx_data
);

  // clocks
  logic bus_clk;
  logic dp_clk;
  logic tx_eclk;
  logic tx_sclk;
  logic rx_a_sclk;
  logic rx_b_sclk;
  logic rx_a_activity_clock;
  logic rx_b_activity_clock;
  logic link_pll_locked;
  logic dp_pll_locked;
  logic tx_divider_reset;
  logic tx_started;
  logic board_reset;

  assign board_reset = ~rst_n;

  pnt_clocking clock_gen (
    .ref_clk          (ref_clk),
    .board_reset      (board_reset),
    .bus_clk          (bus_clk),
    .dp_clk           (dp_clk),
    .tx_eclk          (tx_eclk),
    .tx_sclk          (tx_sclk),
    .link_pll_locked  (link_pll_locked),
    .dp_pll_locked    (dp_pll_locked),
    .tx_divider_reset (tx_divider_reset),
    .tx_started       (tx_started)
  );

  // resets
  // The datapath reset is built in kept copies released in the same cycle,
  // one per group of units, because a single flip-flop cannot reach every
  // dp_clk register across the die within one period.
  localparam int DP_RESETS = 8;

  logic bus_reset;
  logic [DP_RESETS-1:0] dp_reset;
  logic tx_reset;
  logic rx_a_reset;
  logic rx_b_reset;
  logic dp_request;
  logic tx_request;
  logic rx_a_request;
  logic rx_b_request;

  pnt_reset_tree #(.DP_RESETS (DP_RESETS)) resets (
    .board_reset     (board_reset),
    .link_pll_locked (link_pll_locked),
    .dp_pll_locked   (dp_pll_locked),
    .tx_started      (tx_started),
    .dp_request      (dp_request),
    .tx_request      (tx_request),
    .rx_a_request    (rx_a_request),
    .rx_b_request    (rx_b_request),
    .bus_clk         (bus_clk),
    .dp_clk          (dp_clk),
    .tx_sclk         (tx_sclk),
    .rx_a_sclk       (rx_a_sclk),
    .rx_b_sclk       (rx_b_sclk),
    .bus_reset       (bus_reset),
    .dp_reset        (dp_reset),
    .tx_reset        (tx_reset),
    .rx_a_reset      (rx_a_reset),
    .rx_b_reset      (rx_b_reset)
  );

  // receive link A, bank 7, ECLKSYNC0 and CLKDIV_L0
  logic [3:0] rx_a_lanes [8];
  logic [7:0] rx_a_delay_load_n;
  logic [7:0] rx_a_delay_move;
  logic [7:0] rx_a_delay_direction;
  logic [7:0] rx_a_delay_limit;
  logic       rx_a_eclk_stop;
  logic       rx_a_divider_reset;

  pnt_rx_pins #(
    .BRIDGE     (1'b0),
    .DELAY_MODE ("ECLK_CENTERED")
  ) rx_a_pins (
    .pad_clock       (rx_a_clk),
    .pad_data        (rx_a_data),
    .eclk_stop       (rx_a_eclk_stop),
    .divider_reset   (rx_a_divider_reset),
    .delay_load_n    (rx_a_delay_load_n),
    .delay_move      (rx_a_delay_move),
    .delay_direction (rx_a_delay_direction),
    .delay_limit     (rx_a_delay_limit),
    .sclk            (rx_a_sclk),
    .activity_clock  (rx_a_activity_clock),
    .data            (rx_a_lanes)
  );

  // receive link B, bank 6, ECLKSYNC1 through the bridge and CLKDIV_L1
  logic [3:0] rx_b_lanes [8];
  logic [7:0] rx_b_delay_load_n;
  logic [7:0] rx_b_delay_move;
  logic [7:0] rx_b_delay_direction;
  logic [7:0] rx_b_delay_limit;
  logic       rx_b_eclk_stop;
  logic       rx_b_divider_reset;

  pnt_rx_pins #(
    .BRIDGE     (1'b1),
    .DELAY_MODE ("ECLKBRIDGE_CENTERED")
  ) rx_b_pins (
    .pad_clock       (rx_b_clk),
    .pad_data        (rx_b_data),
    .eclk_stop       (rx_b_eclk_stop),
    .divider_reset   (rx_b_divider_reset),
    .delay_load_n    (rx_b_delay_load_n),
    .delay_move      (rx_b_delay_move),
    .delay_direction (rx_b_delay_direction),
    .delay_limit     (rx_b_delay_limit),
    .sclk            (rx_b_sclk),
    .activity_clock  (rx_b_activity_clock),
    .data            (rx_b_lanes)
  );

  // transmit link, bank 2
  logic [3:0] tx_lanes [8];

  pnt_tx_pins tx_pins (
    .eclk          (tx_eclk),
    .sclk          (tx_sclk),
    .divider_reset (tx_divider_reset),
    .data          (tx_lanes),
    .pad_data      (tx_data),
    .pad_clock     (tx_clk)
  );

  // board controller pins
  logic spi_miso_out;
  logic spi_miso_enable;
  logic irq;

  assign spi_miso = spi_miso_enable ? spi_miso_out : 1'bz;
  assign irq_n    = irq ? 1'b0 : 1'bz;

  // core
  pnt_core #(
    .N (N), .L (L), .D (D), .U (U), .S (S),
    .SYNC_DELAY (SYNC_DELAY), .ALIGN_TIMEOUT (ALIGN_TIMEOUT), .DP_RESETS (DP_RESETS)
  ) core (
    .bus_clk              (bus_clk),
    .bus_reset            (bus_reset),
    .dp_clk               (dp_clk),
    .dp_reset             (dp_reset),
    .tx_sclk              (tx_sclk),
    .tx_reset             (tx_reset),
    .rx_a_sclk            (rx_a_sclk),
    .rx_a_reset           (rx_a_reset),
    .rx_b_sclk            (rx_b_sclk),
    .rx_b_reset           (rx_b_reset),

    .link_pll_locked      (link_pll_locked),
    .dp_pll_locked        (dp_pll_locked),
    .tx_divider_reset     (tx_divider_reset),

    .rx_a_clock_raw       (rx_a_activity_clock),
    .rx_a_lanes           (rx_a_lanes),
    .rx_a_delay_load_n    (rx_a_delay_load_n),
    .rx_a_delay_move      (rx_a_delay_move),
    .rx_a_delay_direction (rx_a_delay_direction),
    .rx_a_delay_limit     (rx_a_delay_limit),
    .rx_a_eclk_stop       (rx_a_eclk_stop),
    .rx_a_divider_reset   (rx_a_divider_reset),
    .rx_a_request         (rx_a_request),

    .rx_b_clock_raw       (rx_b_activity_clock),
    .rx_b_lanes           (rx_b_lanes),
    .rx_b_delay_load_n    (rx_b_delay_load_n),
    .rx_b_delay_move      (rx_b_delay_move),
    .rx_b_delay_direction (rx_b_delay_direction),
    .rx_b_delay_limit     (rx_b_delay_limit),
    .rx_b_eclk_stop       (rx_b_eclk_stop),
    .rx_b_divider_reset   (rx_b_divider_reset),
    .rx_b_request         (rx_b_request),

    .tx_lanes             (tx_lanes),

    .dp_request           (dp_request),
    .tx_request           (tx_request),

    .spi_sclk             (spi_sclk),
    .spi_cs_n             (spi_cs_n),
    .spi_mosi             (spi_mosi),
    .spi_miso             (spi_miso_out),
    .spi_miso_enable      (spi_miso_enable),
    .irq                  (irq)
  );

endmodule
