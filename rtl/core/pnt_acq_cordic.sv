// Iterative vectoring CORDIC: angle of a 20-bit complex value in 2^-16 turn.
// One iteration per cycle, the angle is valid with done 16 cycles after start.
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

  // 20-bit inputs times 16, grown by 1.65 and sqrt(2), fit 26 bits
  logic signed [25:0] vx, vy;
  logic signed [21:0] z;
  logic [3:0]         step, step_next;
  logic signed [21:0] turn;
  logic               busy, finish;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      busy   <= 1'b0;
      finish <= 1'b0;
      done   <= 1'b0;
    end else begin
      done   <= finish;
      finish <= busy && step == 4'd13;
      if (start) busy <= 1'b1;
      else if (step == 4'd13) busy <= 1'b0;
    end
  end

  // The iteration runs on when idle, so its registers need no enable. The
  // angle is taken from z before that extra step lands. The arctangent of a
  // step is looked up a cycle ahead.
  assign step_next = start ? 4'd0 : step + 4'd1;

  always_ff @(posedge clk) begin
    step <= step_next;
    turn <= arctangent(step_next);
    if (start) begin
      // half-turn pre-rotation into the right half plane
      vx <= x[19] ? -(26'(x) <<< 4) : 26'(x) <<< 4;
      vy <= x[19] ? -(26'(y) <<< 4) : 26'(y) <<< 4;
      z  <= x[19] ? 22'sd524288 : 22'sd0;
    end else if (!vy[25]) begin
      vx <= vx + (vy >>> step);
      vy <= vy - (vx >>> step);
      z  <= z + turn;
    end else begin
      vx <= vx - (vy >>> step);
      vy <= vy + (vx >>> step);
      z  <= z - turn;
    end
    if (finish) angle <= 16'((z + 22'sd8) >>> 4);
  end

endmodule
