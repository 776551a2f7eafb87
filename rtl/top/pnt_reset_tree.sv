// Per-domain resets of the receive processor.
//
// Every domain has its own reset, asserted asynchronously by any of its
// sources and released on two to three edges of its own clock once every
// source has cleared. A domain is released only when its clock runs and the
// clocks of the logic it talks to are up, so no port sees a transfer while the
// logic behind it is still in reset. Requests from other domains are combined
// here without a handshake because reset assertion is asynchronous anyway.
module pnt_reset_tree #(
  parameter int DP_RESETS = 1
) (
  input  logic board_reset,
  input  logic link_pll_locked,
  input  logic dp_pll_locked,
  input  logic tx_started,

  input  logic dp_request,
  input  logic tx_request,
  input  logic rx_a_request,
  input  logic rx_b_request,

  input  logic bus_clk,
  input  logic dp_clk,
  input  logic tx_sclk,
  input  logic rx_a_sclk,
  input  logic rx_b_sclk,

  output logic bus_reset,
  output logic [DP_RESETS-1:0] dp_reset,
  output logic tx_reset,
  output logic rx_a_reset,
  output logic rx_b_reset
);

  // sources per domain
  logic link_down;
  logic dp_down;
  logic bus_source;
  logic dp_source;
  logic tx_source;
  logic rx_a_source;
  logic rx_b_source;

  assign link_down   = board_reset | ~link_pll_locked;
  assign dp_down     = board_reset | ~dp_pll_locked;

  assign bus_source  = link_down;
  assign dp_source   = dp_down | dp_request;
  assign tx_source   = link_down | ~tx_started | tx_request;
  assign rx_a_source = dp_down | rx_a_request;
  assign rx_b_source = dp_down | rx_b_request;

  // synchronizers
  pnt_reset_sync bus_sync  (.clk(bus_clk),    .reset_in(bus_source),   .reset_out(bus_reset));
  pnt_reset_sync #(.COPIES(DP_RESETS)) dp_sync (.clk(dp_clk), .reset_in(dp_source), .reset_out(dp_reset));
  pnt_reset_sync tx_sync   (.clk(tx_sclk),    .reset_in(tx_source),    .reset_out(tx_reset));
  pnt_reset_sync rx_a_sync (.clk(rx_a_sclk),  .reset_in(rx_a_source),  .reset_out(rx_a_reset));
  pnt_reset_sync rx_b_sync (.clk(rx_b_sclk),  .reset_in(rx_b_source),  .reset_out(rx_b_reset));

endmodule
