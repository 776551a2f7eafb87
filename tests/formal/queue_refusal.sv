// A set for any block but the start block, judged while the loop is stopped,
// is refused by the present queue: late, not queued, and counted as dropped.
module queue_refusal #(
  parameter int BLOCK_WIDTH = 8
) (
  input logic                           clk,
  input logic                           rst,
  input logic                           image_write,
  input logic [2:0]                     image_row,
  input logic [pnt_pkg::W_BITS-1:0]     image_coef,
  input logic [63:0]                    image_angles,
  input logic [pnt_pkg::MODE_WIDTH-1:0] image_mode,
  input logic                           commit,
  input logic [2:0]                     commit_row,
  input logic [pnt_pkg::MODE_WIDTH-1:0] commit_mode,
  input logic [BLOCK_WIDTH-1:0]         commit_tag,
  input logic                           tentative_advance,
  input logic                           loop_stop,
  input logic                           final_open,
  input logic [BLOCK_WIDTH-1:0]         final_block
);

  import pnt_pkg::*;

  logic [7:0]             rows_live;
  logic [2:0]             result, entries;
  logic [BLOCK_WIDTH-1:0] tentative_block, earliest;
  logic                   start_ready, busy, dropped, drop;
  logic [W_BITS-1:0]      tentative_coef, final_coef;
  logic [MODE_WIDTH-1:0]  tentative_mode, final_mode;
  logic [63:0]            tentative_angles;

  pnt_parameter_queue #(.BLOCK_WIDTH(BLOCK_WIDTH)) present (
    .clk, .rst,
    .write_clk        (clk),
    .image_write, .image_row, .image_coef, .image_angles, .image_mode, .rows_live,
    .commit, .commit_row, .commit_mode, .commit_tag,
    .commit_result    (result),
    .tentative_advance, .loop_stop,
    .tentative_block, .earliest_block (earliest), .start_ready,
    .tentative_coef, .tentative_mode, .tentative_angles,
    .final_open, .final_block, .final_coef, .final_mode,
    .entries, .busy,
    .sets_dropped     (dropped),
    .drop
  );

  // input contract, as for the equivalence
  logic first = 1'b1;
  logic commit_previous;

  always_ff @(posedge clk) begin
    first           <= 1'b0;
    commit_previous <= commit && !rst;
  end

  always_comb begin
    if (first)
      assume (rst);
    if (!rst)
      assume (!(commit && commit_previous));
  end

  // Loop state as the ports show it. The loop is stopped from the reset and
  // each stop to the next advance, and the start block is the earliest tag.
  logic                   stopped;
  logic [BLOCK_WIDTH-1:0] tag_previous;
  logic                   valid_previous;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      stopped <= 1'b1;
    else if (loop_stop)
      stopped <= 1'b1;
    else if (tentative_advance)
      stopped <= 1'b0;

  always_ff @(posedge clk) begin
    tag_previous   <= commit_tag;
    valid_previous <= commit_mode != 3'd0;
  end

  // The judge cycle follows the commit. Neither the mode nor a full queue
  // refuses the set first, and the loop does not advance in that cycle.
  logic       refused_previous;
  logic [2:0] entries_previous;

  always_ff @(posedge clk) begin
    refused_previous <= !rst && commit_previous && valid_previous && !busy && stopped && !tentative_advance &&
                        tag_previous != earliest;
    entries_previous <= entries;
  end

  always_comb
    if (!first && !rst && refused_previous) begin
      assert (result == 3'd3);
      assert (dropped);
      assert (drop);
      assert (entries <= entries_previous);
    end

  // lemmas tying the port view to the queue's registers
  always_comb
    if (!first && !rst) begin
      assert (stopped == present.stopped);
      assert (commit_previous == present.commit_1);
      assert (tag_previous == present.tag_1);
      assert (busy == present.full_1);
      if (present.commit_1)
        assert (valid_previous == !present.invalid_1);
    end

endmodule
