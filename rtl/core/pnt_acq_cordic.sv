// Vectoring CORDIC: angle of a 20-bit complex value in 2^-16 turn. The angle
// is valid with done 16 cycles after start.
module pnt_acq_cordic (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic signed [19:0] x,
  input  logic signed [19:0] y,
  output logic               done,
  output logic [15:0]        angle
);

  // verilator lint_off UNUSEDPARAM
  localparam int LATENCY = 16;
  // verilator lint_on UNUSEDPARAM

  function automatic logic signed [21:0] arctangent(input logic [3:0] i);
    case (i)
      4'd0:    return 22'sd131072;
      4'd1:    return 22'sd77376;
      4'd2:    return 22'sd40884;
      4'd3:    return 22'sd20753;
      4'd4:    return 22'sd10417;
      4'd5:    return 22'sd5213;
      4'd6:    return 22'sd2607;
      4'd7:    return 22'sd1304;
      4'd8:    return 22'sd652;
      4'd9:    return 22'sd326;
      4'd10:   return 22'sd163;
      4'd11:   return 22'sd81;
      4'd12:   return 22'sd41;
      default: return 22'sd20;
    endcase
  endfunction

  // The iterations are unrolled, one register stage each, so every stage
  // shifts by a constant and holds one add or subtract. A start abandons the
  // angles still in flight, as the iterative form did.
  localparam int STEPS = 14;

  // 20-bit inputs times 16, grown by 1.65 and sqrt(2), fit 26 bits
  logic signed [25:0] vx [STEPS+1];
  logic signed [25:0] vy [STEPS+1];
  logic signed [21:0] z  [STEPS+1];
  logic [STEPS:0]     live;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      live <= '0;
      done <= 1'b0;
    end else begin
      live <= start ? (STEPS+1)'(1) : {live[STEPS-1:0], 1'b0};
      done <= live[STEPS];
    end
  end

  // half-turn pre-rotation into the right half plane
  always_ff @(posedge clk) begin
    if (start) begin
      vx[0] <= x[19] ? -(26'(x) <<< 4) : 26'(x) <<< 4;
      vy[0] <= x[19] ? -(26'(y) <<< 4) : 26'(y) <<< 4;
      z[0]  <= x[19] ? 22'sd524288 : 22'sd0;
    end
  end

  for (genvar i = 0; i < STEPS; i++) begin : g_step
    always_ff @(posedge clk) begin
      if (!vy[i][25]) begin
        vx[i+1] <= vx[i] + (vy[i] >>> i);
        vy[i+1] <= vy[i] - (vx[i] >>> i);
        z[i+1]  <= z[i] + arctangent(4'(i));
      end else begin
        vx[i+1] <= vx[i] - (vy[i] >>> i);
        vy[i+1] <= vy[i] + (vx[i] >>> i);
        z[i+1]  <= z[i] - arctangent(4'(i));
      end
    end
  end

  always_ff @(posedge clk)
    if (live[STEPS])
      angle <= 16'((z[STEPS] + 22'sd8) >>> 4);

endmodule
