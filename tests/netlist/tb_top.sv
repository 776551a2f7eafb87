`timescale 1ps/1ps
// Top-level testbench on the synthesized netlist: the pins of pnt_top brought out to the C++ harness
module tb_top (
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
  // the links are paired. The netlist keeps these nets under their
  // flattened names.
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

  pnt_top dut (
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
  // Synthesis merges the aligner's registered pairing flag into another
  // flip-flop, so the testbench registers the flag it is taken from.
  logic paired_copy;

  always @(posedge dut.dp_clk or posedge dut.\core.datapath.rst )
    if (dut.\core.datapath.rst )
      paired_copy <= 1'b0;
    else
      paired_copy <= dut.\core.datapath.u_acquisition.aligner.link_paired ;

  assign observe_paired = paired_copy;
  assign observe_pop    = dut.\core.datapath.u_acquisition.aligner.pop ;
  assign observe_a      = dut.\core.datapath.u_acquisition.aligner.word_a ;
  assign observe_b      = dut.\core.datapath.u_acquisition.aligner.word_b ;

  assign observe_bus_reset = dut.bus_reset;

  // The lock output of the link PLL's model is forced low while its clocks
  // keep running, as in the RTL testbench.
  always @(link_pll_unlock)
    if (link_pll_unlock)
      force dut.\clock_gen.link_pll .LOCK = 1'b0;
    else
      release dut.\clock_gen.link_pll .LOCK;

endmodule
