// Both receive links on their own clocks, for out-of-context timing only
module ooc_rx_links (
  input  logic            rx_a_eclk,
  input  logic            rx_a_sclk,
  input  logic            rx_a_ddr_reset,
  input  logic            rx_a_link_reset,
  input  logic [7:0]      rx_a_data,
  input  logic            rx_b_eclk,
  input  logic            rx_b_sclk,
  input  logic            rx_b_ddr_reset,
  input  logic            rx_b_link_reset,
  input  logic [7:0]      rx_b_data,

  input  logic            dp_clk,
  input  logic            dp_reset,
  input  logic [1:0]      dp_read,
  output logic [1:0]      dp_slot_valid,
  output logic [1:0][27:0] dp_slot_h,
  output logic [1:0][27:0] dp_slot_v,
  output logic [1:0]      dp_aligned,
  output logic [1:0][7:0] dp_lanes_aligned,
  output logic [1:0][7:0][7:0] dp_lane_errors,
  output logic [1:0][7:0] dp_overflows,
  output logic [1:0][7:0] dp_alignment_losses
);

  logic [1:0]      eclk;
  logic [1:0]      sclk;
  logic [1:0]      ddr_reset;
  logic [1:0]      link_reset;
  logic [1:0][7:0] data;

  assign eclk       = {rx_b_eclk, rx_a_eclk};
  assign sclk       = {rx_b_sclk, rx_a_sclk};
  assign ddr_reset  = {rx_b_ddr_reset, rx_a_ddr_reset};
  assign link_reset = {rx_b_link_reset, rx_a_link_reset};
  assign data       = {rx_b_data, rx_a_data};

  for (genvar link = 0; link < 2; link++) begin : links
    // verilator lint_off PINCONNECTEMPTY
    pnt_rx_link receive_link (
      .rx_eclk            (eclk[link]),
      .rx_sclk            (sclk[link]),
      .ddr_reset          (ddr_reset[link]),
      .link_reset         (link_reset[link]),
      .rx_data            (data[link]),
      .rx_bits            ('0),
      .delay_loadn        (),
      .delay_move         (),
      .delay_direction    (),
      .dp_clk             (dp_clk),
      .dp_reset           (dp_reset),
      .dp_read            (dp_read[link]),
      .dp_slot_valid      (dp_slot_valid[link]),
      .dp_slot_h          (dp_slot_h[link]),
      .dp_slot_v          (dp_slot_v[link]),
      .dp_aligned         (dp_aligned[link]),
      .dp_lanes_aligned   (dp_lanes_aligned[link]),
      .dp_lane_errors     (dp_lane_errors[link]),
      .dp_overflows       (dp_overflows[link]),
      .dp_alignment_losses(dp_alignment_losses[link])
    );
    // verilator lint_on PINCONNECTEMPTY
  end

endmodule
