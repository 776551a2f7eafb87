// Eight sign-and-add correlators x_r conj(k_s) for the two streams of a link.
//
// Each cycle with enable adds the products of the two input streams with the
// known QPSK signs of the four transmit streams at `offset`, or loads them
// when `clear` is also set. `capture` copies the sums before this cycle's
// update into the shadow set, so a new sum can start while the last one is
// read through `select` ({stream of the link, s}), one cycle after the select.
// Inputs pass two register stages, so the shadow holds the new sums three
// cycles after the capture.
module pnt_acq_correlator (
  input  logic               clk,
  input  logic               enable,
  input  logic               clear,
  input  logic               capture,
  input  logic [6:0]         offset,
  input  logic signed [11:0] x_i [2],
  input  logic signed [11:0] x_q [2],
  input  logic [2:0]         select,
  output logic signed [19:0] read_i,
  output logic signed [19:0] read_q
);

  // preamble signs from the PRBS15 sequence, {q3, i3, ..., q0, i0}
  function automatic logic [191:0] sign_sequence();
    logic [14:0] state;
    logic        next;
    state = 15'h1ace;
    for (int n = 0; n < 192; n++) begin
      next  = state[14] ^ state[13];
      state = {state[13:0], next};
      sign_sequence[n] = next;
    end
  endfunction

  function automatic logic [7:0] preamble_signs(input int o);
    logic [191:0] c;
    logic [3:0]   hadamard [4];
    logic         flip;
    int           n;
    c = sign_sequence();
    hadamard[0] = 4'b0000;
    hadamard[1] = 4'b1010;
    hadamard[2] = 4'b1100;
    hadamard[3] = 4'b0110;
    for (int s = 0; s < 4; s++) begin
      if (o < 64) begin
        n    = 2 * (16 * s + o % 16);
        flip = o >= 48;
      end else begin
        n    = 128 + 2 * (o - 64);
        flip = hadamard[s][(o - 64) % 4];
      end
      preamble_signs[2*s]     = c[n] ^ flip;
      preamble_signs[2*s + 1] = c[n + 1] ^ flip;
    end
  endfunction

  function automatic logic [96*8-1:0] sign_table();
    for (int o = 0; o < 96; o++) sign_table[8*o +: 8] = preamble_signs(o);
  endfunction

  localparam logic [96*8-1:0] SIGNS = sign_table();

  // input stage
  logic               enable_1, clear_1, capture_1;
  logic [7:0]         signs;
  logic signed [11:0] x_i_1 [2];
  logic signed [11:0] x_q_1 [2];

  always_ff @(posedge clk) begin
    enable_1  <= enable;
    clear_1   <= clear;
    capture_1 <= capture;
    signs     <= offset < 7'd96 ? SIGNS[8*offset +: 8] : 8'h00;
    for (int r = 0; r < 2; r++) begin
      x_i_1[r] <= x_i[r];
      x_q_1[r] <= x_q[r];
    end
  end

  // x conj(k): with a = I + Q and b = I - Q, the real part is +-a or +-b and
  // the imaginary part the other one
  logic signed [12:0] sum_part [2];
  logic signed [12:0] difference_part [2];
  logic signed [13:0] product_i [8];
  logic signed [13:0] product_q [8];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      sum_part[r]        = 13'(x_i_1[r]) + 13'(x_q_1[r]);
      difference_part[r] = 13'(x_i_1[r]) - 13'(x_q_1[r]);
      for (int s = 0; s < 4; s++) begin
        logic negative_i, negative_q;
        logic signed [13:0] real_part, imaginary_part;
        negative_i     = signs[2*s];
        negative_q     = signs[2*s + 1];
        real_part      = 14'(negative_i ^ negative_q ? difference_part[r] : sum_part[r]);
        imaginary_part = 14'(negative_i ^ negative_q ? sum_part[r] : difference_part[r]);
        product_i[4*r + s] = negative_i ? -real_part : real_part;
        product_q[4*r + s] = negative_q ? imaginary_part : -imaginary_part;
      end
    end
  end

  // product stage, then the sums
  logic               enable_2, clear_2, capture_2;
  logic signed [13:0] term_i [8];
  logic signed [13:0] term_q [8];
  logic signed [19:0] sum_i [8];
  logic signed [19:0] sum_q [8];
  logic signed [19:0] shadow_i [8];
  logic signed [19:0] shadow_q [8];

  always_ff @(posedge clk) begin
    enable_2  <= enable_1;
    clear_2   <= clear_1;
    capture_2 <= capture_1;
    for (int k = 0; k < 8; k++) begin
      term_i[k] <= product_i[k];
      term_q[k] <= product_q[k];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (capture_2) begin
        shadow_i[k] <= sum_i[k];
        shadow_q[k] <= sum_q[k];
      end
      if (enable_2) begin
        sum_i[k] <= (clear_2 ? '0 : sum_i[k]) + 20'(term_i[k]);
        sum_q[k] <= (clear_2 ? '0 : sum_q[k]) + 20'(term_q[k]);
      end
    end
  end

  // the select is registered, because it reaches every shadow bit
  logic [2:0] select_1;

  always_ff @(posedge clk) select_1 <= select;

  assign read_i = shadow_i[select_1];
  assign read_q = shadow_q[select_1];

endmodule
