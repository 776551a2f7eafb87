// Link aligner: pairs the H/V symbols of links A and B into vectors.
//
// While either link is down, every FIFO entry is drained and dropped. Once
// both links are up, both FIFOs are read together whenever both hold an entry.
// The read words, the pop and the pairing flags pass one register stage
// before the unit sees them, so the pop that drives every vector register
// comes straight from a flip-flop. Each link then passes through a 16-entry
// delay line so that the earlier link can be held back by whole symbols, and
// the vector leaves one cycle after that pop, two after the FIFO read.
module pnt_link_aligner (
  input  logic               clk,
  input  logic               rst,

  input  logic               link_a_up,
  input  logic               link_a_valid,
  input  logic signed [11:0] link_a_i [2],
  input  logic signed [11:0] link_a_q [2],
  output logic               link_a_read,

  input  logic               link_b_up,
  input  logic               link_b_valid,
  input  logic signed [11:0] link_b_i [2],
  input  logic signed [11:0] link_b_q [2],
  output logic               link_b_read,

  // delay of each pop: the line delay when line_select is set, else none
  input  logic [3:0]         line_delay_a,
  input  logic [3:0]         line_delay_b,
  input  logic               line_select_a,
  input  logic               line_select_b,

  output logic               link_paired,
  output logic               pair_next,
  output logic               paired,
  output logic               pair_start,
  output logic               pair_stop,
  output logic               pop,

  output logic               out_valid,
  output logic signed [11:0] out_i [4],
  output logic signed [11:0] out_q [4]
);

  // verilator lint_off UNUSEDPARAM
  localparam int LATENCY = 2;
  // verilator lint_on UNUSEDPARAM

  // pairing on the FIFO side
  logic both_up, link_start, link_pop;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      both_up     <= 1'b0;
      link_paired <= 1'b0;
    end else begin
      both_up     <= link_a_up && link_b_up;
      link_paired <= both_up && link_a_up && link_b_up;
    end
  end

  assign link_start  = link_paired == 1'b0 && both_up && link_a_up && link_b_up;
  assign link_pop    = link_paired && link_a_valid && link_b_valid;
  assign pair_next   = link_start;
  assign link_a_read = link_paired ? link_pop : link_a_valid;
  assign link_b_read = link_paired ? link_pop : link_b_valid;

  // input stage
  logic [47:0] word_a, word_b;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      paired     <= 1'b0;
      pair_start <= 1'b0;
      pair_stop  <= 1'b1;
    end else begin
      paired     <= link_paired;
      pair_start <= link_start;
      pair_stop  <= link_start || !link_paired;
    end
  end

  // The unit's pop and the delay lines' pop below are separate copies, and
  // the keep attribute on both stops synthesis from merging them.
  (* keep *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst) pop <= 1'b0;
    else     pop <= link_pop;
  end

  always_ff @(posedge clk) begin
    word_a <= {link_a_q[1], link_a_i[1], link_a_q[0], link_a_i[0]};
    word_b <= {link_b_q[1], link_b_i[1], link_b_q[0], link_b_i[0]};
  end

  // delay lines, written and advanced by their own copy of the pop
  logic        line_pop;
  logic [47:0] line_a [16];
  logic [47:0] line_b [16];
  logic [3:0]  head, head_next;

  (* keep *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst) line_pop <= 1'b0;
    else     line_pop <= link_pop;
  end

  always_ff @(posedge clk) begin
    if (line_pop) begin
      line_a[head] <= word_a;
      line_b[head] <= word_b;
    end
  end

  assign head_next = line_pop ? head + 4'd1 : head;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      head      <= '0;
      out_valid <= 1'b0;
    end else begin
      out_valid <= line_pop;
      head      <= head_next;
    end
  end

  // The read pointers follow the head a cycle ahead, so each read comes from
  // a registered address. A new line delay reaches its pointer a cycle after
  // it is set, and the unit never selects the line that soon.
  logic [3:0]  read_a, read_b;
  logic [47:0] delayed_a, delayed_b;

  always_ff @(posedge clk) begin
    read_a <= head_next - line_delay_a;
    read_b <= head_next - line_delay_b;
  end

  // this pop's own write lands only at the clock edge, so no delay takes the
  // input word
  always_ff @(posedge clk) begin
    if (line_pop) begin
      delayed_a <= line_select_a ? line_a[read_a] : word_a;
      delayed_b <= line_select_b ? line_b[read_b] : word_b;
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      out_i[p]     = delayed_a[24*p +: 12];
      out_q[p]     = delayed_a[24*p + 12 +: 12];
      out_i[2 + p] = delayed_b[24*p +: 12];
      out_q[2 + p] = delayed_b[24*p + 12 +: 12];
    end
  end

endmodule
