`timescale 1ps/1ps
// ECP5 global clock buffer, behavioural model for simulation only.
// CE is taken while CLKI is low, so the output never glitches.
module DCCA (
  input  CLKI,
  input  CE,
  output CLKO
);

  reg enabled = 1'b1;

  always @(negedge CLKI)
    enabled <= CE !== 1'b0;

  assign CLKO = CLKI & enabled;

endmodule
