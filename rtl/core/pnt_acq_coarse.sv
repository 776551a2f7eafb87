// Delay-and-correlate detector on the sign bits of one link's two streams.
//
// P(n) sums x~(n) conj(x~(n-16)) over the last 16 vectors and both streams,
// with x~ the signs of I and Q. The metric -Re{(P(n-32) + P(n-16)) conj P(n)}
// peaks on the last symbol of the short sequence, where the negated fourth
// copy meets two plain ones. It is valid with metric_valid five cycles after
// the vector, together with a flag for a metric of at least THRESHOLD.
module pnt_acq_coarse #(
  parameter int THRESHOLD = 1536
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic signed [11:0] in_i [2],
  input  logic signed [11:0] in_q [2],
  output logic               metric_valid,
  output logic signed [15:0] metric,
  output logic               metric_high
);

  // verilator lint_off UNUSEDPARAM
  localparam int LATENCY = 5;
  // verilator lint_on UNUSEDPARAM

  // sign history, {vQ, vI, hQ, hI}
  logic [3:0] signs_now;
  logic [3:0] signs [16];
  logic [3:0] signs_then;

  assign signs_now  = {in_q[1][11], in_i[1][11], in_q[0][11], in_i[0][11]};
  assign signs_then = signs[15];

  // x~(n) conj(x~(n - 16)) for each stream: the real part is 2 less twice
  // the sign mismatches of I with I and Q with Q, the imaginary part twice
  // the difference of the I-Q and Q-I mismatches
  logic signed [3:0] term_i, term_q;

  always_comb begin
    term_i = '0;
    term_q = '0;
    for (int p = 0; p < 2; p++) begin
      logic same_i, same_q, cross_iq, cross_qi;
      same_i   = signs_now[2*p] ^ signs_then[2*p];
      same_q   = signs_now[2*p + 1] ^ signs_then[2*p + 1];
      cross_iq = signs_now[2*p] ^ signs_then[2*p + 1];
      cross_qi = signs_now[2*p + 1] ^ signs_then[2*p];
      term_i = term_i + 4'sd2 - (same_i ? 4'sd2 : 4'sd0) - (same_q ? 4'sd2 : 4'sd0);
      term_q = term_q + (cross_iq ? 4'sd2 : 4'sd0) - (cross_qi ? 4'sd2 : 4'sd0);
    end
  end

  // running sum over the last 16 terms, kept equal to the shift register
  // from reset on; the new and the leaving term are registered first
  logic signed [3:0] terms_i [16];
  logic signed [3:0] terms_q [16];
  logic signed [3:0] enter_i, enter_q, leave_i, leave_q;
  logic signed [7:0] sum_i, sum_q;
  logic              valid_1, valid_2;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int k = 0; k < 16; k++) begin
        signs[k]   <= '0;
        terms_i[k] <= '0;
        terms_q[k] <= '0;
      end
      enter_i <= '0;
      enter_q <= '0;
      leave_i <= '0;
      leave_q <= '0;
      sum_i   <= '0;
      sum_q   <= '0;
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      if (in_valid) begin
        signs[0]   <= signs_now;
        terms_i[0] <= term_i;
        terms_q[0] <= term_q;
        for (int k = 1; k < 16; k++) begin
          signs[k]   <= signs[k-1];
          terms_i[k] <= terms_i[k-1];
          terms_q[k] <= terms_q[k-1];
        end
        enter_i <= term_i;
        enter_q <= term_q;
        leave_i <= terms_i[15];
        leave_q <= terms_q[15];
      end
      if (valid_1) begin
        sum_i <= sum_i + 8'(enter_i) - 8'(leave_i);
        sum_q <= sum_q + 8'(enter_q) - 8'(leave_q);
      end
    end
  end

  // P(n - 16) and P(n - 32) from two 16-deep lines
  logic [15:0] line_old [16];
  logic [15:0] line_older [16];
  logic [3:0]  head;
  logic [15:0] old, older;

  assign old   = line_old[head];
  assign older = line_older[head];

  always_ff @(posedge clk) begin
    if (valid_2) begin
      line_old[head]   <= {sum_q, sum_i};
      line_older[head] <= old;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) head <= '0;
    else if (valid_2) head <= head + 4'd1;
  end

  // metric: the sums, the products with P(n) negated, then their sum
  logic signed [8:0]  pair_i, pair_q;
  logic signed [8:0]  now_i, now_q;
  logic [15:0]        product_i, product_q, total;
  logic               valid_3, valid_4;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      valid_2      <= 1'b0;
      valid_3      <= 1'b0;
      valid_4      <= 1'b0;
      metric_valid <= 1'b0;
    end else begin
      valid_2      <= valid_1;
      valid_3      <= valid_2;
      valid_4      <= valid_3;
      metric_valid <= valid_4;
    end
  end

  assign total = product_i + product_q;

  always_ff @(posedge clk) begin
    pair_i      <= 9'($signed(older[7:0])) + 9'($signed(old[7:0]));
    pair_q      <= 9'($signed(older[15:8])) + 9'($signed(old[15:8]));
    now_i       <= -9'(sum_i);
    now_q       <= -9'(sum_q);
    product_i   <= 16'(pair_i) * 16'(now_i);
    product_q   <= 16'(pair_q) * 16'(now_q);
    metric      <= total;
    metric_high <= $signed(total) >= 16'(THRESHOLD);
  end

endmodule
