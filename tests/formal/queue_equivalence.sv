// Present parameter queue against its version before the registered flags.
// The present queue keeps its sets in a memory that the bus writes, and the
// earlier one takes the set with the commit, so the wrapper writes the same
// memory model and hands the earlier queue the row that the commit names.
// The present queue refuses a set for any block but the start block while
// the loop is stopped, where the earlier one queued it, and puts a second set
// for the start block in the first one's place. Both commits are left out
// here and proved on their own.
module queue_equivalence #(
  parameter int BLOCK_WIDTH = 8,
  parameter bit FULL_DATA   = 1'b0
) (
  input logic                           clk,
  input logic                           rst,
  input logic                           image_write,
  input logic [2:0]                     image_row,
  input logic [pnt_pkg::W_BITS-1:0]     coef_input,
  input logic [63:0]                    angles_input,
  input logic [pnt_pkg::MODE_WIDTH-1:0] image_mode,
  input logic                           commit,
  input logic [2:0]                     commit_row,
  input logic [pnt_pkg::MODE_WIDTH-1:0] mode_input,
  input logic [BLOCK_WIDTH-1:0]         commit_tag,
  input logic                           tentative_advance,
  input logic                           loop_stop,
  input logic                           final_open,
  input logic [BLOCK_WIDTH-1:0]         final_block
);

  import pnt_pkg::*;

  // Without FULL_DATA only the end bits of the coefficients and the angles
  // are free, and the other 604 are held at zero to keep the proof short.
  localparam int SET_BITS = W_BITS + 64 + MODE_WIDTH;

  logic [W_BITS-1:0] image_coef;
  logic [63:0]       image_angles;

  if (FULL_DATA) begin : full_data
    assign image_coef   = coef_input;
    assign image_angles = angles_input;
  end else begin : end_bits
    assign image_coef   = {coef_input[W_BITS-1], {(W_BITS - 2){1'b0}}, coef_input[0]};
    assign image_angles = {angles_input[63], 62'd0, angles_input[0]};
  end

  // memory model, written as the bus writes the present queue's memory
  logic [SET_BITS-1:0] image_model [8];

  always_ff @(posedge clk)
    if (image_write)
      image_model[image_row] <= {image_coef, image_angles, image_mode};

  // input contract
  logic first = 1'b1;
  logic commit_previous;
  logic [2:0] row_previous;
  logic [BLOCK_WIDTH-1:0] final_block_previous;
  logic [7:0] rows_live;

  always_ff @(posedge clk) begin
    first                <= 1'b0;
    commit_previous      <= commit && !rst;
    row_previous         <= commit_row;
    final_block_previous <= final_block;
  end

  // The bus writes no row that a live set or a commit under way holds.
  always_comb begin
    if (first)
      assume (rst);
    if (!rst)
      assume (!(commit && commit_previous));
    if (final_open && !first)
      assume (final_block == final_block_previous);
    if (image_write)
      assume (!rows_live[image_row] && !(commit && commit_row == image_row) &&
              !(commit_previous && row_previous == image_row));
  end

  // No set that either version would take is judged for a block other than
  // the start block while the loop is stopped and does not advance.
  always_comb
    if (!rst && previous.commit_1 && !previous.invalid_1 && !previous.full_1 && previous.stopped)
      assume (tentative_advance || previous.tag_1 == previous.next);

  // Nor is a set for the start block judged while one is held for it from
  // the stopped loop, which the earlier queue reads late and the present one
  // takes in its place. With the advance in that cycle both read it late.
  always_comb
    if (!rst && present.commit_1 && !present.invalid_1 && present.start_queued && present.tag_1 == present.next)
      assume (tentative_advance);

  // The earlier queue stores the set in the cycle after the commit, so it
  // gets the named row's set then. Both judge the mode of the commit cycle.
  logic [SET_BITS-1:0]   commit_set;
  logic [W_BITS-1:0]     commit_coef;
  logic [63:0]           commit_angles;
  logic [MODE_WIDTH-1:0] commit_mode;

  assign commit_set    = image_model[row_previous];
  assign commit_coef   = commit_set[SET_BITS-1 -: W_BITS];
  assign commit_angles = commit_set[MODE_WIDTH +: 64];
  assign commit_mode   = commit_previous ? commit_set[MODE_WIDTH-1:0] : mode_input;

  // both versions
  logic [2:0]             result_present, result_previous;
  logic [BLOCK_WIDTH-1:0] tentative_block_present, tentative_block_previous;
  logic [BLOCK_WIDTH-1:0] earliest_present, earliest_previous;
  logic                   start_present, start_previous;
  logic [W_BITS-1:0]      tentative_coef_present, tentative_coef_previous;
  logic [MODE_WIDTH-1:0]  tentative_mode_present, tentative_mode_previous;
  logic [63:0]            angles_present, angles_previous;
  logic [W_BITS-1:0]      final_coef_present, final_coef_previous;
  logic [MODE_WIDTH-1:0]  final_mode_present, final_mode_previous;
  logic [2:0]             entries_present, entries_previous;
  logic                   busy_present, busy_previous;
  logic                   dropped_present, dropped_previous;
  logic                   drop_present, drop_previous;

  pnt_parameter_queue #(.BLOCK_WIDTH(BLOCK_WIDTH)) present (
    .clk, .rst,
    .write_clk         (clk),
    .image_write, .image_row, .image_coef, .image_angles, .image_mode, .rows_live,
    .commit, .commit_row, .commit_mode, .commit_tag,
    .commit_result     (result_present),
    .tentative_advance, .loop_stop,
    .tentative_block   (tentative_block_present),
    .earliest_block    (earliest_present),
    .start_ready       (start_present),
    .tentative_coef    (tentative_coef_present),
    .tentative_mode    (tentative_mode_present),
    .tentative_angles  (angles_present),
    .final_open, .final_block,
    .final_coef        (final_coef_present),
    .final_mode        (final_mode_present),
    .entries           (entries_present),
    .busy              (busy_present),
    .sets_dropped      (dropped_present),
    .drop              (drop_present)
  );

  pnt_parameter_queue_previous #(.BLOCK_WIDTH(BLOCK_WIDTH)) previous (
    .clk, .rst, .commit, .commit_coef, .commit_angles, .commit_mode, .commit_tag,
    .commit_result     (result_previous),
    .tentative_advance, .loop_stop,
    .tentative_block   (tentative_block_previous),
    .earliest_block    (earliest_previous),
    .start_ready       (start_previous),
    .tentative_coef    (tentative_coef_previous),
    .tentative_mode    (tentative_mode_previous),
    .tentative_angles  (angles_previous),
    .final_open, .final_block,
    .final_coef        (final_coef_previous),
    .final_mode        (final_mode_previous),
    .entries           (entries_previous),
    .busy              (busy_previous),
    .sets_dropped      (dropped_previous),
    .drop              (drop_previous)
  );

  // every output on every cycle
  always_comb begin
    assert (result_present == result_previous);
    assert (tentative_block_present == tentative_block_previous);
    assert (earliest_present == earliest_previous);
    assert (start_present == start_previous);
    assert (tentative_coef_present == tentative_coef_previous);
    assert (tentative_mode_present == tentative_mode_previous);
    assert (angles_present == angles_previous);
    assert (final_coef_present == final_coef_previous);
    assert (final_mode_present == final_mode_previous);
    assert (entries_present == entries_previous);
    assert (busy_present == busy_previous);
    assert (dropped_present == dropped_previous);
    assert (drop_present == drop_previous);
  end

  // Lemmas on the state of both versions. They are proved with the outputs
  // and let the induction close in a few steps, because a set can wait in
  // its slot for any number of cycles. Slots outside the queue may differ,
  // because the reset clears the next-block flags but not the tags. A live
  // slot's row in the present memory holds the earlier queue's set, and with
  // a set live the read port holds that of the read slot.
  function automatic logic earlier(input logic [BLOCK_WIDTH-1:0] a, input logic [BLOCK_WIDTH-1:0] b);
    logic [BLOCK_WIDTH-1:0] difference;
    difference = a - b;
    return difference[BLOCK_WIDTH-1];
  endfunction

  always_comb begin
    assert (present.head == previous.head);
    assert (present.count == previous.count);
    assert (present.count <= 3'd4);
    assert (present.write_slot == present.head + 2'(present.count));
    assert (present.write_slot == previous.write_slot);
    assert (present.commit_1 == previous.commit_1);
    assert (present.invalid_1 == previous.invalid_1);
    assert (present.full_1 == previous.full_1);
    assert (present.current == previous.current);
    assert (present.next == previous.next);
    assert (present.stopped == previous.stopped);
    assert (present.newest_tag == previous.newest_tag);
    assert (present.newest_pending == previous.newest_pending);
    assert (present.tentative_load == previous.tentative_load);
    assert (present.final_pending == previous.final_pending);
    assert (present.read_slot == previous.read_slot);
    assert (present.tentative_enable == (present.count != 3'd0 && present.tentative_load));
    assert (present.final_enable == (present.count != 3'd0 && !present.tentative_load && present.final_pending));
    if (!first) begin
      assert (present.tag_1 == previous.tag_1);
      assert (present.row_1 == row_previous);
    end
    if (present.count != 3'd0)
      assert (present.selected == previous.slot_set[present.read_slot]);
    for (int row = 0; row < 8; row++)
      assert (present.set_memory[row] == image_model[row]);

    for (int i = 0; i < 4; i++) begin
      if (!first)
        assert (present.behind[i] == !earlier(final_block_previous, present.slot_tag[i]));
      if (3'(2'(2'(i) - present.head)) < present.count) begin
        assert (present.slot_tag[i] == previous.slot_tag[i]);
        assert (image_model[present.slot_row[i]] == previous.slot_set[i]);
        assert (present.slot_reached[i] == previous.slot_reached[i]);
        assert (present.at_next[i] == (present.slot_tag[i] == present.next));
      end
    end
  end

endmodule
