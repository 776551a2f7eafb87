// A set for any block but the start block, judged while the loop is stopped,
// is refused by the present queue: late, not queued, and counted as dropped.
// A second set for the start block is accepted in the first one's place.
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

  // Input contract, as for the equivalence. The bus commits only a row that
  // no live set holds.
  logic first = 1'b1;
  logic commit_previous;
  logic [2:0] row_previous;

  always_ff @(posedge clk) begin
    first           <= 1'b0;
    commit_previous <= commit && !rst;
    row_previous    <= commit_row;
  end

  always_comb begin
    if (first)
      assume (rst);
    if (!rst)
      assume (!(commit && commit_previous));
    if (commit)
      assume (!rows_live[commit_row]);
    if (image_write)
      assume (!rows_live[image_row] && !(commit && commit_row == image_row) &&
              !(commit_previous && row_previous == image_row));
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

  // Start set as the ports show it: a set for the start block accepted while
  // the loop is stopped and kept until it advances. Its result comes in the
  // cycle after the judge.
  logic       start_judge, start_judged, start_taken, start_held, start_view;
  logic [2:0] judged_row, start_row, start_row_view;

  assign start_judge = !first && !rst && commit_previous && valid_previous && stopped && !tentative_advance &&
                       !loop_stop && tag_previous == earliest;

  always_ff @(posedge clk) begin
    start_judged <= start_judge;
    judged_row   <= row_previous;
  end

  assign start_taken    = start_judged && result == 3'd1;
  assign start_view     = start_held || start_taken;
  assign start_row_view = start_taken ? judged_row : start_row;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      start_held <= 1'b0;
    else
      start_held <= !tentative_advance && start_view;

  always_ff @(posedge clk)
    if (start_taken)
      start_row <= judged_row;

  // The start set committed again is accepted even with four sets held. It
  // adds no set, its row replaces the old one in the newest slot, bit 17
  // clears and bit 16 sets. The tentative outputs carry it a cycle later.
  logic       again, again_previous, again_loaded;
  logic [2:0] old_row, loaded_row;
  logic [1:0] newest, newest_previous;

  assign again  = start_judge && start_view;
  assign newest = present.head + 2'(entries) - 2'd1;

  always_ff @(posedge clk) begin
    again_previous  <= again;
    again_loaded    <= again_previous && !rst;
    loaded_row      <= judged_row;
    old_row         <= start_row_view;
    newest_previous <= newest;
  end

  always_comb
    if (!first && !rst && again_previous) begin
      assert (result == 3'd1);
      assert (!dropped);
      assert (start_ready);
      assert (entries <= entries_previous);
      assert (newest == newest_previous);
      assert (present.slot_row[newest] == judged_row);
      assert (present.slot_tag[newest] == earliest);
      assert (rows_live[judged_row] && !rows_live[old_row]);
    end

  always_comb
    if (!rst && again_loaded)
      assert ({tentative_coef, tentative_angles, tentative_mode} == present.set_memory[loaded_row]);

  // lemmas tying the port view to the queue's registers
  always_comb
    if (!first && !rst) begin
      assert (stopped == present.stopped);
      assert (commit_previous == present.commit_1);
      assert (tag_previous == present.tag_1);
      assert (busy == present.full_1);
      if (present.commit_1) begin
        assert (valid_previous == !present.invalid_1);
        assert (row_previous == present.row_1);
        assert (!rows_live[present.row_1]);
      end
      assert (entries <= 3'd4);
      assert (present.write_slot == present.head + 2'(entries));
      assert (start_view == present.start_queued);
      if (present.start_queued) begin
        assert (present.stopped && entries != 3'd0);
        assert (present.slot_reached[newest] && present.slot_tag[newest] == present.next);
        assert (present.slot_row[newest] == start_row_view);
      end
      for (int i = 0; i < 4; i++)
        for (int j = 0; j < 4; j++)
          if (i != j && 3'(2'(2'(i) - present.head)) < entries && 3'(2'(2'(j) - present.head)) < entries)
            assert (present.slot_row[i] != present.slot_row[j]);
    end

  // Queue order, which the start set's slot rests on across a stop. The sets
  // reached form a prefix, and while the loop is stopped every set is
  // reached. The others have tags from the next block on, in order, and the
  // newest of them is the one that the late test compares with.
  function automatic logic earlier(input logic [BLOCK_WIDTH-1:0] a, input logic [BLOCK_WIDTH-1:0] b);
    logic [BLOCK_WIDTH-1:0] difference;
    difference = a - b;
    return difference[BLOCK_WIDTH-1];
  endfunction

  always_comb
    if (!first && !rst) begin
      for (int k = 0; k < 4; k++) begin
        logic [1:0] slot, older;
        slot   = present.head + 2'(k);
        older  = slot - 2'd1;
        if (3'(k) < entries) begin
          assert (present.at_next[slot] == (present.slot_tag[slot] == present.next));
          if (present.stopped)
            assert (present.slot_reached[slot]);
          if (k > 0 && present.slot_reached[slot])
            assert (present.slot_reached[older]);
          if (!present.slot_reached[slot]) begin
            assert (!earlier(present.slot_tag[slot], present.next));
            if (k > 0 && !present.slot_reached[older])
              assert (earlier(present.slot_tag[older], present.slot_tag[slot]));
          end
        end
      end
      if (present.newest_pending)
        assert (entries != 3'd0 && present.newest_tag == present.slot_tag[newest] &&
                (!present.slot_reached[newest] || present.start_queued));
      if (entries != 3'd0 && !present.slot_reached[newest])
        assert (present.newest_pending);
    end

endmodule
