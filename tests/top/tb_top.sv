`timescale 1ps/1ps
// Top-level testbench: pnt_top with its pins brought out to the C++ harness
module tb_top #(
  parameter int N          = 4096,
  parameter int L          = 32,
  parameter int D          = 256,
  parameter int U          = 96,
  parameter int S          = 768,
  parameter int SYNC_DELAY = 3072
) (
  input  logic        ref_clk,
  input  logic        rst_n,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq_n,

  input  logic        rx_a_clk,
  input  logic [7:0]  rx_a_data,
  input  logic        rx_b_clk,
  input  logic [7:0]  rx_b_data,

  output logic        tx_clk,
  output logic [7:0]  tx_data,

  // loss of lock of the link PLL while high
  input  logic        link_pll_unlock,

  // Read only to find the link symbols with which the model starts after
  // the links are paired. No check is made on them.
  output logic        observe_dp_clk,
  output logic        observe_paired,
  output logic        observe_pop,
  output logic [47:0] observe_a,
  output logic [47:0] observe_b,

  // read only to time the first access after a bus reset
  output logic        observe_bus_reset
);

  // board pull-ups on the open-drain and tristate pins
  tri1 miso_pin;
  tri1 irq_pin;

  pnt_top #(
    .N          (N),
    .L          (L),
    .D          (D),
    .U          (U),
    .S          (S),
    .SYNC_DELAY (SYNC_DELAY)
  ) dut (
    .ref_clk   (ref_clk),
    .rst_n     (rst_n),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (miso_pin),
    .irq_n     (irq_pin),
    .rx_a_clk  (rx_a_clk),
    .rx_a_data (rx_a_data),
    .rx_b_clk  (rx_b_clk),
    .rx_b_data (rx_b_data),
    .tx_clk    (tx_clk),
    .tx_data   (tx_data)
  );

  assign spi_miso = miso_pin;
  assign irq_n    = irq_pin;

  assign observe_dp_clk = dut.dp_clk;
  assign observe_paired = dut.core.datapath.u_acquisition.aligner.paired;
  assign observe_pop    = dut.core.datapath.u_acquisition.aligner.pop;
  assign observe_a      = dut.core.datapath.u_acquisition.aligner.word_a;
  assign observe_b      = dut.core.datapath.u_acquisition.aligner.word_b;

  assign observe_bus_reset = dut.bus_reset;

  // The lock output of the link PLL is forced low while its clocks keep
  // running, so the bus and transmit domains see a loss of lock and the
  // datapath does not.
  always @(link_pll_unlock)
    if (link_pll_unlock)
      force dut.clock_gen.link_pll.LOCK = 1'b0;
    else
      release dut.clock_gen.link_pll.LOCK;

  // clock activity while each edge clock is stopped
  tb_activity_check #(.LINK ("A")) activity_a (
    .pad_clock  (rx_a_clk),
    .edge_clock (dut.rx_a_pins.eclk),
    .eclk_stop  (dut.rx_a_eclk_stop),
    .divider    (dut.core.rx_a_control.divider)
  );

  tb_activity_check #(.LINK ("B")) activity_b (
    .pad_clock  (rx_b_clk),
    .edge_clock (dut.rx_b_pins.eclk),
    .eclk_stop  (dut.rx_b_eclk_stop),
    .divider    (dut.core.rx_b_control.divider)
  );

endmodule

// Over every interval in which the start-up sequence holds STOP, the activity
// divider must advance by the pad edges of that interval, modulo its length.
// At least one interval must have the pad clock running and the edge clock
// stopped, so the divider is seen to run on a clock that STOP does not reach.
module tb_activity_check #(
  parameter string LINK  = "A",
  parameter int    WIDTH = 6
) (
  input logic             pad_clock,
  input logic             edge_clock,
  input logic             eclk_stop,
  input logic [WIDTH-1:0] divider
);

  localparam int MODULUS = 2 ** WIDTH;

  int               pad_edges  = 0;
  int               edge_edges = 0;
  int               intervals  = 0;
  int               held       = 0;
  logic [WIDTH-1:0] divider_at_stop;

  always @(posedge pad_clock)
    if (eclk_stop)
      pad_edges++;

  always @(posedge edge_clock)
    if (eclk_stop)
      edge_edges++;

  always @(posedge eclk_stop) begin
    pad_edges       = 0;
    edge_edges      = 0;
    divider_at_stop = divider;
  end

  // One pad edge either way is allowed, because STOP and the pad clock are
  // asynchronous and may change in the same time step.
  always @(negedge eclk_stop) begin
    int advance;
    int difference;
    advance    = int'(WIDTH'(divider - divider_at_stop));
    difference = (advance - pad_edges % MODULUS + MODULUS) % MODULUS;
    intervals++;
    if (difference > 1 && difference < MODULUS - 1)
      $fatal(1, "link %s: activity divider advanced %0d with %0d pad edges while STOP was held",
             LINK, advance, pad_edges);
    if (pad_edges > 8 && edge_edges < 2)
      held++;
  end

  final begin
    $display("tb_top: link %s, %0d STOP intervals checked, %0d with the pad clock running and the edge clock held",
             LINK, intervals, held);
    if (held == 0)
      $fatal(1, "link %s: the activity divider was never seen running while its edge clock was held", LINK);
  end

endmodule
