// Receive link I/O: edge clock, divider, input delays and 1:4 DDR gearing.
//
// The forwarded clock drives the bank's ECLKSYNCB directly, or through the
// left-side edge-clock bridge when BRIDGE is set. The same pad also feeds a
// global buffer of its own, which clocks only the activity divider and keeps
// running while ECLKSYNCB holds the edge clock. Each data lane passes a
// DELAYF and an IDDRX2F, and leaves as four bits per sclk cycle with Q0 the
// earliest. The gearing is held in reset together with the divider so that
// both restart on the same edge-clock edge.
module pnt_rx_pins #(
  parameter int    LANES      = 8,
  parameter bit    BRIDGE     = 1'b0,
  parameter string DELAY_MODE = "ECLK_CENTERED"
) (
  input  logic             pad_clock,
  input  logic [LANES-1:0] pad_data,

  input  logic             eclk_stop,
  input  logic             divider_reset,

  input  logic [LANES-1:0] delay_load_n,
  input  logic [LANES-1:0] delay_move,
  input  logic [LANES-1:0] delay_direction,
  output logic [LANES-1:0] delay_limit,

  output logic             sclk,
  output logic             activity_clock,
  output logic [3:0]       data [LANES]
);

  // edge clock
  logic eclk_source;
  logic eclk;

  if (BRIDGE) begin : g_bridge
    // The bridge makes nextpnr give this link edge-clock index 1. Without it
    // the placer takes index 0 in every bank, and links in banks 6 and 7
    // then both need CLKDIV_L0.
    ECLKBRIDGECS bridge (
      .CLK0   (pad_clock),
      .CLK1   (),
      .SEL    (1'b0),
      .ECSOUT (eclk_source)
    );
  end else begin : g_direct
    assign eclk_source = pad_clock;
  end

  ECLKSYNCB eclk_sync (
    .ECLKI (eclk_source),
    .STOP  (eclk_stop),
    .ECLKO (eclk)
  );

  CLKDIVF #(
    .DIV ("2.0")
  ) divider (
    .CLKI    (eclk),
    .RST     (divider_reset),
    .ALIGNWD (1'b0),
    .CDIVX   (sclk)
  );

  // The pad drives the global buffer itself, so nextpnr never promotes the
  // pad net and its way into the edge clock stays on the dedicated PCLK wire.
  DCCA activity_buffer (
    .CLKI (pad_clock),
    .CE   (1'b1),
    .CLKO (activity_clock)
  );

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic delayed;

    DELAYF #(
      .DEL_MODE (DELAY_MODE)
    ) delay (
      .A         (pad_data[lane]),
      .LOADN     (delay_load_n[lane]),
      .MOVE      (delay_move[lane]),
      .DIRECTION (delay_direction[lane]),
      .Z         (delayed),
      .CFLAG     (delay_limit[lane])
    );

    IDDRX2F gearing (
      .D       (delayed),
      .SCLK    (sclk),
      .ECLK    (eclk),
      .RST     (divider_reset),
      .ALIGNWD (1'b0),
      .Q0      (data[lane][0]),
      .Q1      (data[lane][1]),
      .Q2      (data[lane][2]),
      .Q3      (data[lane][3])
    );
  end

endmodule
