// Present parameter queue against its version before the registered flags
module queue_equivalence #(
  parameter int BLOCK_WIDTH = 8,
  parameter bit FULL_DATA   = 1'b0
) (
  input logic                           clk,
  input logic                           rst,
  input logic                           commit,
  input logic [pnt_pkg::W_BITS-1:0]     coef_input,
  input logic [63:0]                    angles_input,
  input logic [pnt_pkg::MODE_WIDTH-1:0] commit_mode,
  input logic [BLOCK_WIDTH-1:0]         commit_tag,
  input logic                           tentative_advance,
  input logic                           loop_stop,
  input logic                           final_open,
  input logic [BLOCK_WIDTH-1:0]         final_block
);

  import pnt_pkg::*;

  // Without FULL_DATA only the end bits of the coefficients and the angles
  // are free, and the other 604 are held at zero to keep the proof short.
  logic [W_BITS-1:0] commit_coef;
  logic [63:0]       commit_angles;

  if (FULL_DATA) begin : full_data
    assign commit_coef   = coef_input;
    assign commit_angles = angles_input;
  end else begin : end_bits
    assign commit_coef   = {coef_input[W_BITS-1], {(W_BITS - 2){1'b0}}, coef_input[0]};
    assign commit_angles = {angles_input[63], 62'd0, angles_input[0]};
  end

  // input contract
  logic first = 1'b1;
  logic commit_previous;
  logic [BLOCK_WIDTH-1:0] final_block_previous;

  always_ff @(posedge clk) begin
    first                <= 1'b0;
    commit_previous      <= commit && !rst;
    final_block_previous <= final_block;
  end

  always_comb begin
    if (first)
      assume (rst);
    if (!rst)
      assume (!(commit && commit_previous));
    if (final_open && !first)
      assume (final_block == final_block_previous);
  end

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
    .clk, .rst, .commit, .commit_coef, .commit_angles, .commit_mode, .commit_tag,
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
  // because the reset clears the next-block flags but not the tags.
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
    if (!first)
      assert (present.tag_1 == previous.tag_1);

    for (int i = 0; i < 4; i++) begin
      if (!first)
        assert (present.behind[i] == !earlier(final_block_previous, present.slot_tag[i]));
      if (3'(2'(2'(i) - present.head)) < present.count) begin
        assert (present.slot_tag[i] == previous.slot_tag[i]);
        assert (present.slot_set[i] == previous.slot_set[i]);
        assert (present.slot_reached[i] == previous.slot_reached[i]);
        assert (present.at_next[i] == (present.slot_tag[i] == present.next));
      end
    end
  end

endmodule
