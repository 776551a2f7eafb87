// Reset asserted asynchronously, released on clk
module pnt_reset_sync #(
  parameter int STAGES = 3,
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              reset_in,
  // verilator lint_off PROCASSINIT
  output logic [COPIES-1:0] reset_out = '1
);

  // Every stage powers up asserted. Synthesis accepts no other power-up value
  // for a flip-flop with an asynchronous set, and the netlist is the same
  // with or without it. A simulation needs it for a source that is high from
  // time zero and falls before the first clock edge, as the datapath PLL's
  // lock can, because such a source never shows the edge that sets the stages.
  (* async_reg = "true" *) logic [STAGES-2:0] stages = '1;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk or posedge reset_in)
    if (reset_in)
      stages <= '1;
    else
      stages <= stages << 1;

  // Every copy of the last stage is its own flip-flop, placed next to the
  // logic it resets. The keep stops synthesis from merging the copies.
  for (genvar copy = 0; copy < COPIES; copy++) begin : copies
    (* keep *)
    always_ff @(posedge clk or posedge reset_in)
      if (reset_in)
        reset_out[copy] <= 1'b1;
      else
        reset_out[copy] <= stages[STAGES-2];
  end

endmodule
