// Clock generation for the receive processor.
//
// Two PLLs run from the 24 MHz board reference with a 12 MHz phase detector.
// The link PLL takes the reference on its dedicated input and gives the
// 300 MHz transmit edge clock, the 50 MHz register bus clock and a 24 MHz
// copy of the reference, which reaches the datapath PLL through a global
// buffer and gives the 84 MHz datapath clock. The transmit edge clock goes
// through the bank 2 ECLKSYNCB and CLKDIVF, and the edge-clock start-up
// sequence runs in the bus domain so that the 150 MHz transmit clock and the
// ODDRX2F gearing begin in step.
module pnt_clocking (
  input  logic ref_clk,
  input  logic board_reset,

  output logic bus_clk,
  output logic dp_clk,
  output logic tx_eclk,
  output logic tx_sclk,

  output logic link_pll_locked,
  output logic dp_pll_locked,
  output logic tx_divider_reset,
  output logic tx_started
);

  // link PLL: VCO 600 MHz, CLKOP 300 MHz, CLKOS 50 MHz, CLKOS2 24 MHz
  logic link_clkop;
  logic link_clkos2;

  EHXPLLL #(
    .CLKI_DIV        (2),
    .CLKFB_DIV       (25),
    .CLKOP_DIV       (2),
    .CLKOS_DIV       (12),
    .CLKOS2_DIV      (25),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS2_ENABLE   ("ENABLED"),
    .CLKOP_CPHASE    (1),
    .CLKOS_CPHASE    (1),
    .CLKOS2_CPHASE   (1),
    .FEEDBK_PATH     ("CLKOP")
  ) link_pll (
    .CLKI         (ref_clk),
    .CLKFB        (link_clkop),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (link_clkop),
    .CLKOS        (bus_clk),
    .CLKOS2       (link_clkos2),
    .CLKOS3       (),
    .LOCK         (link_pll_locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // The reference pin has a dedicated path to the link PLL only, so the
  // datapath PLL takes the link PLL's 24 MHz copy over the primary clock
  // network rather than the reference over general routing.
  logic dp_reference;

  DCCA dp_reference_buffer (
    .CLKI (link_clkos2),
    .CE   (1'b1),
    .CLKO (dp_reference)
  );

  // datapath PLL: VCO 672 MHz, CLKOP 84 MHz
  EHXPLLL #(
    .CLKI_DIV        (2),
    .CLKFB_DIV       (7),
    .CLKOP_DIV       (8),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_CPHASE    (4),
    .FEEDBK_PATH     ("CLKOP")
  ) dp_pll (
    .CLKI         (dp_reference),
    .CLKFB        (dp_clk),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (dp_clk),
    .CLKOS        (),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (dp_pll_locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // transmit edge clock and divider
  logic tx_eclk_stop;

  ECLKSYNCB tx_eclk_sync (
    .ECLKI (link_clkop),
    .STOP  (tx_eclk_stop),
    .ECLKO (tx_eclk)
  );

  CLKDIVF #(
    .DIV ("2.0")
  ) tx_divider (
    .CLKI    (tx_eclk),
    .RST     (tx_divider_reset),
    .ALIGNWD (1'b0),
    .CDIVX   (tx_sclk)
  );

  // start-up sequence
  logic bus_reset;

  pnt_reset_sync bus_reset_sync (
    .clk       (bus_clk),
    .reset_in  (board_reset | ~link_pll_locked),
    .reset_out (bus_reset)
  );

  // A board reset or a loss of lock is a stop request, not a reset of the
  // sequence, so the transmit link finishes its slot and drains before its
  // DDR cells are reset.
  pnt_eclk_start #(.DRAIN(1'b1)) tx_start (
    .clk        (bus_clk),
    .reset      (1'b0),
    .stop       (bus_reset),
    .clock_good (1'b1),
    .restart    (1'b0),
    .eclk_stop  (tx_eclk_stop),
    .ddr_reset  (tx_divider_reset),
    .running    (tx_started)
  );

endmodule
