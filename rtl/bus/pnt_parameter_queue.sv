// Parameter-set queue in dp_clk. Up to four sets wait in tag order, each
// tagged with the block at which it starts. The tentative path uses the
// newest set whose block it has reached, and the final path uses the oldest
// set, after dropping every set that a later one has replaced for the block
// it opens. The sets themselves sit in a block RAM that the register bus
// writes in its own clock, one row per set, and a slot holds the row number.
// Both outputs are loaded through the one read port, with the tentative path
// first, so the final path may wait a cycle. When the loop stops, the sets
// not yet reached are dropped, and no set counts for the start until a
// commit is accepted. While the loop is stopped, a set for the start block
// counts as reached at once, so acquisition takes its reference angles from
// the set whose W the loop will start with, and a set for any other block is
// refused like a set dropped at the stop. A further set for the start block
// then takes the first one's slot.
module pnt_parameter_queue #(
  parameter int BLOCK_WIDTH = 8
) (
  input  logic                            clk,
  input  logic                            rst,

  // set memory, written in the bus clock
  input  logic                            write_clk,
  input  logic                            image_write,
  input  logic [2:0]                      image_row,
  input  logic [pnt_pkg::W_BITS-1:0]      image_coef,
  input  logic [63:0]                     image_angles,
  input  logic [pnt_pkg::MODE_WIDTH-1:0]  image_mode,
  output logic [7:0]                      rows_live,

  // commit from the register bus, result two cycles later
  input  logic                            commit,
  input  logic [2:0]                      commit_row,
  input  logic [pnt_pkg::MODE_WIDTH-1:0]  commit_mode,
  input  logic [BLOCK_WIDTH-1:0]          commit_tag,
  output logic [2:0]                      commit_result,

  // tentative path
  input  logic                            tentative_advance,
  input  logic                            loop_stop,
  output logic [BLOCK_WIDTH-1:0]          tentative_block,
  output logic [BLOCK_WIDTH-1:0]          earliest_block,
  output logic                            start_ready,
  output logic [pnt_pkg::W_BITS-1:0]      tentative_coef,
  output logic [pnt_pkg::MODE_WIDTH-1:0]  tentative_mode,
  output logic [63:0]                     tentative_angles,

  // final path, block held from the cycle before the open
  input  logic                            final_open,
  input  logic [BLOCK_WIDTH-1:0]          final_block,
  output logic [pnt_pkg::W_BITS-1:0]      final_coef,
  output logic [pnt_pkg::MODE_WIDTH-1:0]  final_mode,

  // status
  output logic [2:0]                      entries,
  output logic                            busy,
  output logic                            sets_dropped,
  output logic                            drop
);

  import pnt_pkg::*;

  localparam logic [2:0] RESULT_ACCEPTED = 3'd1;
  localparam logic [2:0] RESULT_BUSY     = 3'd2;
  localparam logic [2:0] RESULT_LATE     = 3'd3;
  localparam logic [2:0] RESULT_INVALID  = 3'd4;

  localparam int SET_BITS = W_BITS + 64 + MODE_WIDTH;

  // Tags compare modulo 2^BLOCK_WIDTH, so a tag counts as ahead of a block
  // only within half the range.
  function automatic logic earlier(input logic [BLOCK_WIDTH-1:0] a, input logic [BLOCK_WIDTH-1:0] b);
    logic [BLOCK_WIDTH-1:0] difference;
    difference = a - b;
    return difference[BLOCK_WIDTH-1];
  endfunction

  // slots
  logic [2:0]             slot_row [4];
  logic [BLOCK_WIDTH-1:0] slot_tag [4];
  logic [3:0]             slot_reached;
  logic [1:0]             head;
  logic [2:0]             count;
  logic [BLOCK_WIDTH-1:0] current, next;

  // Block advance of the tentative path. Whether a slot's tag is the next
  // block is registered from the tag and block of the next cycle, so the
  // advance, the stop and the read slot start from flip-flops.
  logic [3:0] at_next, reached_now;

  always_comb begin
    for (int i = 0; i < 4; i++)
      reached_now[i] = slot_reached[i] || (tentative_advance && at_next[i]);
  end

  // Retire on the final path's open, at most three sets at once. The final
  // path shows the block a cycle before it opens, so each slot compares its
  // tag with it a cycle ahead and the open reads the flags from registers.
  logic [1:0] retire;
  logic [2:0] retire_condition;
  logic [3:0] behind, retirable;

  always_comb begin
    for (int i = 0; i < 4; i++)
      retirable[i] = slot_reached[i] && behind[i];
    for (int i = 1; i < 4; i++)
      retire_condition[i-1] = final_open && 3'(i) < count && retirable[2'(head + 2'(i))];
    retire = !retire_condition[0] ? 2'd0 : !retire_condition[1] ? 2'd1 : !retire_condition[2] ? 2'd2 : 2'd3;
  end

  // A commit is judged a cycle after it arrives. The first cycle registers
  // the mode check, the room and the slot to write from the queue's next
  // state, so the wide slot write enables come from flip-flops. The second
  // is judged after that cycle's advance and before its retire, from both
  // outcomes of the tag compare worked out ahead, so the advance passes one
  // multiplexer. Commits come through the bus handshake, many cycles apart.
  logic [1:0]             write_slot;
  logic [2:0]             row_1;
  logic                   commit_1, invalid_1, full_1, next_match_1, writable;
  logic [BLOCK_WIDTH-1:0] tag_1, newest_tag;
  logic                   newest_pending, pending_now, late_stay, late_advance, late, accept;
  logic                   stopped, start_set, off_start, start_queued, start_again, replace;

  assign writable     = commit_1 && !invalid_1 && !full_1;
  assign late_stay    = earlier(tag_1, next) || (newest_pending && !earlier(newest_tag, tag_1)) || off_start ||
                        start_again;
  assign late_advance = earlier(tag_1, next + 1'b1) ||
                        (newest_pending && newest_tag != next && !earlier(newest_tag, tag_1));
  assign late         = tentative_advance ? late_advance : late_stay;
  assign pending_now  = newest_pending && !(tentative_advance && newest_tag == next);
  assign accept       = writable && !late;

  // The loop is stopped from reset and from each stop to the advance that
  // starts it again, because no block advances while it is stopped.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      stopped <= 1'b1;
    else if (loop_stop)
      stopped <= 1'b1;
    else if (tentative_advance)
      stopped <= 1'b0;

  assign start_set = stopped && next_match_1;

  // A commit for a later block can be written across a link loss and reach
  // us after the stop, when the far end may already send its mode. So any
  // tag but the start block is refused and counted as dropped, and the
  // controller commits the set again for the start block.
  assign off_start = stopped && !next_match_1;

  logic refused;

  assign refused = writable && off_start && !tentative_advance;

  // A set for the start block committed again while stopped puts its row in
  // the start set's slot, the newest, and adds no set, so a full queue takes
  // it too. Without it a commit refused after the start set would leave bit
  // 17 set for good. It counts as late for the push, and in the cycle of a
  // stop it stays late.
  assign replace = commit_1 && !invalid_1 && start_again && !tentative_advance && !loop_stop;

  // Loop stop: the sets reached form a prefix of the queue, so the stop keeps
  // that prefix. A set accepted in the same cycle was judged first and goes
  // with the others.
  logic [2:0] kept;
  logic       stop_drops, dropped_next;

  always_comb begin
    kept = '0;
    for (int i = 0; i < 4; i++)
      if (3'(i) < count && reached_now[2'(head + 2'(i))])
        kept = kept + 3'd1;
  end

  assign stop_drops   = loop_stop && (kept != count || accept);
  assign dropped_next = stop_drops || refused || (sets_dropped && !accept && !replace);

  // next state
  logic [1:0] head_next;
  logic [2:0] count_next;
  logic [3:0] reached_next;

  always_comb begin
    head_next    = head + retire;
    count_next   = loop_stop ? kept - 3'(retire) : count - 3'(retire) + 3'(accept);
    reached_next = reached_now;
    if (accept)
      reached_next[write_slot] = start_set && !tentative_advance;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      commit_1   <= 1'b0;
      invalid_1  <= 1'b0;
      full_1     <= 1'b0;
      write_slot <= '0;
    end else begin
      commit_1   <= commit;
      invalid_1  <= commit_mode == 3'd0;
      full_1     <= count_next == 3'd4;
      write_slot <= loop_stop ? head + 2'(kept) : head + 2'(count) + 2'(accept);
    end
  end

  // The start-block compare and the held start set are registered in the
  // commit's first cycle against the block that next holds in the judge
  // cycle, so the start-block terms of the late test and the replacement
  // take no logic from next. No commit is judged in the first cycle, so
  // the held start set can change only by that cycle's advance, which clears
  // it.
  always_ff @(posedge clk) begin
    tag_1        <= commit_tag;
    row_1        <= commit_row;
    next_match_1 <= commit_tag == (tentative_advance ? next + 1'b1 : next);
    start_again  <= start_queued && !tentative_advance && commit_tag == next;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      head           <= '0;
      count          <= '0;
      slot_reached   <= '0;
      current        <= '0;
      next           <= '0;
      commit_result  <= '0;
      newest_tag     <= '0;
      newest_pending <= 1'b0;
      start_queued   <= 1'b0;
      sets_dropped   <= 1'b0;
      drop           <= 1'b0;
    end else begin
      if (tentative_advance) begin
        current <= next;
        next    <= next + 1'b1;
      end

      head           <= head_next;
      count          <= count_next;
      slot_reached   <= reached_next;
      newest_pending <= !loop_stop && (accept || pending_now);
      if (accept)
        newest_tag <= tag_1;
      start_queued   <= !tentative_advance && (start_queued || (accept && start_set && !loop_stop));
      sets_dropped   <= dropped_next;
      drop           <= stop_drops || refused;

      if (commit_1)
        commit_result <= invalid_1 ? RESULT_INVALID : replace ? RESULT_ACCEPTED : full_1 ? RESULT_BUSY :
                         late ? RESULT_LATE : RESULT_ACCEPTED;
    end
  end

  // A refused set still takes the free slot it was given, which nothing
  // reads until a later commit fills the slot again.
  always_ff @(posedge clk) begin
    if (writable) begin
      slot_row[write_slot] <= row_1;
      slot_tag[write_slot] <= tag_1;
    end
    if (replace)
      slot_row[write_slot - 2'd1] <= row_1;
  end

  // Rows of the live sets, for the bus to pick a free row. A row becomes live
  // only through a commit, and this reaches the bus with the commit's result.
  always_comb begin
    rows_live = '0;
    for (int i = 0; i < 4; i++)
      if (3'(2'(2'(i) - head)) < count)
        rows_live[slot_row[i]] = 1'b1;
  end

  // tag flags of the next cycle
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++)
      behind[i] <= !earlier(final_block, writable && write_slot == 2'(i) ? tag_1 : slot_tag[i]);
  end

  // The next-block flags are cleared by the reset, which leaves no slot live.
  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      at_next <= '0;
    else
      for (int i = 0; i < 4; i++)
        at_next[i] <= (writable && write_slot == 2'(i) ? tag_1 : slot_tag[i]) ==
                      (tentative_advance ? next + 1'b1 : next);
  end

  // Slot of each path. The read slot is registered from the queue's next
  // state, so the slot multiplexer's select comes from flip-flops.
  function automatic logic [1:0] newest_reached(input logic [1:0] first, input logic [2:0] filled,
                                                input logic [3:0] reached);
    int reached_count;
    reached_count = 0;
    for (int i = 0; i < 4; i++)
      if (3'(i) < filled && reached[2'(first + 2'(i))])
        reached_count++;
    return first + 2'(reached_count == 0 ? 0 : reached_count - 1);
  endfunction

  logic [1:0] read_slot;
  logic [2:0] read_row;
  logic       tentative_load, final_pending, final_pending_next;

  // Both outcomes of the advance are worked out from registers, so the
  // advance reaches the read slot through one multiplexer. The sets reached
  // form a prefix of the queue, and a retire drops only sets older than a
  // reached one, so the newest reached slot does not depend on the retire
  // and is counted from the head before it. A set accepted in this cycle
  // lands after the last live one. It is not reached yet, so it is left out
  // of the count, unless it is the start set of a stopped loop, which is
  // then the newest reached. The commit's late test only picks between
  // these and the final path's slot. A replaced start set is read from its
  // own slot.
  logic [1:0] read_on_advance, read_on_stay, newest_on_stay;
  logic       accept_on_stay;
  logic [3:0] reached_on_advance;

  always_comb begin
    for (int i = 0; i < 4; i++)
      reached_on_advance[i] = slot_reached[i] || at_next[i];
    read_on_advance = newest_reached(head, count, reached_on_advance);
    newest_on_stay  = newest_reached(head, count, slot_reached);
    accept_on_stay  = writable && !late_stay;
    read_on_stay    = replace ? write_slot - 2'd1 : !accept_on_stay ? head_next :
                      start_set ? write_slot : newest_on_stay;
  end

  // Row of the next read slot, for the memory's read port. The advance and
  // the open come late in the cycle, so the row of every outcome is picked
  // from registers and those two steer only the last multiplexers. A slot
  // written in this cycle already has its new row.
  logic [2:0] row_at [4];
  logic [2:0] row_on_stay;

  always_comb begin
    for (int i = 0; i < 4; i++)
      row_at[i] = writable && write_slot == 2'(i) ? row_1 : slot_row[i];
    row_on_stay = replace ? row_1 : !accept_on_stay ? row_at[head + retire] : start_set ? row_1 :
                  row_at[newest_on_stay];
    read_row    = tentative_advance ? row_at[read_on_advance] : row_on_stay;
  end

  always_comb begin
    final_pending_next = final_pending;
    if (final_open || accept || replace)
      final_pending_next = 1'b1;
    else if (!tentative_load && count != 3'd0)
      final_pending_next = 1'b0;
  end

  // The load enables of the two output registers are registered from the
  // queue's next state as well. They drive about 1,160 flip-flops, and the
  // count then stays off that net and beside the retire logic.
  logic tentative_enable, final_enable;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      tentative_load   <= 1'b1;
      final_pending    <= 1'b1;
      tentative_enable <= 1'b0;
      final_enable     <= 1'b0;
      read_slot        <= '0;
    end else begin
      tentative_load   <= tentative_advance || accept || replace;
      final_pending    <= final_pending_next;
      tentative_enable <= count_next != 3'd0 && (tentative_advance || accept || replace);
      final_enable     <= count_next != 3'd0 && !(tentative_advance || accept || replace) && final_pending_next;
      read_slot        <= tentative_advance ? read_on_advance : read_on_stay;
    end
  end

  // Set memory, one row per set and eight rows, so a free row is left for
  // the bus with four sets live. The read port registers the row of the next
  // read slot, so its data comes in the cycle the read slot does. The bus
  // writes only rows that no live set and no commit under way holds.
  (* ram_style = "block" *)
  logic [SET_BITS-1:0] set_memory [8];
  logic [SET_BITS-1:0] selected;

  always_ff @(posedge write_clk)
    if (image_write)
      set_memory[image_row] <= {image_coef, image_angles, image_mode};

  always_ff @(posedge clk)
    selected <= set_memory[read_row];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      tentative_coef   <= '0;
      tentative_angles <= '0;
      tentative_mode   <= '0;
      final_coef       <= '0;
      final_mode       <= '0;
    end else if (tentative_enable) begin
      {tentative_coef, tentative_angles, tentative_mode} <= selected;
    end else if (final_enable) begin
      final_coef <= selected[SET_BITS-1 -: W_BITS];
      final_mode <= selected[MODE_WIDTH-1:0];
    end
  end

  assign tentative_block = current;
  assign earliest_block  = next;
  assign entries         = count;
  assign busy            = count == 3'd4;

  // The next block has a set once any set is reached or one starts there.
  // The flag is registered from the queue's next state, because the aligner
  // that reads it sits far from the queue. A retire never changes it: a
  // retired set is older than a reached set that stays. So it is worked out
  // per slot from registers for both outcomes of the advance, and the
  // advance passes one multiplexer.
  logic [3:0] live, start_on_advance, start_on_stay;
  logic       start_next;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic written, taken_on_advance, taken_on_stay;
      logic [BLOCK_WIDTH-1:0] tag;
      live[i]          = 3'(2'(2'(i) - head)) < count;
      written          = writable && write_slot == 2'(i);
      taken_on_advance = written && !late_advance;
      taken_on_stay    = written && !late_stay;
      tag              = written ? tag_1 : slot_tag[i];
      start_on_advance[i] = (live[i] || taken_on_advance) &&
                            (((slot_reached[i] || at_next[i]) && !taken_on_advance) ||
                             tag == next + 1'b1);
      start_on_stay[i]    = (live[i] || taken_on_stay) &&
                            ((slot_reached[i] && !taken_on_stay) || tag == next);
    end
    start_next = tentative_advance ? |start_on_advance : |start_on_stay;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      start_ready <= 1'b0;
    else
      start_ready <= start_next && !dropped_next;

`ifndef SYNTHESIS
  // The bus writes in its own clock, so this compares across the domains,
  // which a simulation can do exactly.
  always_ff @(posedge write_clk)
    if (image_write && !$isunknown({rows_live, image_row, row_1, commit, commit_1}))
      assert (!rows_live[image_row] && !((commit && commit_row == image_row) || (commit_1 && row_1 == image_row)))
        else $error("pnt_parameter_queue: row %0d written while a set holds it", image_row);

  // the read slot against its plain form from the next state
  logic [1:0] read_slot_plain;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      read_slot_plain <= '0;
    else
      read_slot_plain <= tentative_advance || accept || replace ? newest_reached(head_next, count_next, reached_next)
                                                                : head_next;

  // Before the first reset both are unknown in a four-state run.
  always_ff @(posedge clk)
    if (!$isunknown({read_slot, read_slot_plain}))
      assert (read_slot == read_slot_plain)
        else $error("pnt_parameter_queue: read slot %0d, plain form %0d", read_slot, read_slot_plain);

  // The registered start-block flags rest on this.
  always_ff @(posedge clk)
    if (commit)
      assert (!commit_1) else $error("pnt_parameter_queue: commits on two cycles in a row");

  // the start-block flags against their plain form in the judge cycle
  always_ff @(posedge clk)
    if (commit_1 && !$isunknown({tag_1, next, next_match_1, start_again, start_queued}))
      assert (next_match_1 == (tag_1 == next) && start_again == (start_queued && tag_1 == next))
        else $error("pnt_parameter_queue: start-block flags %0b %0b, tag %0d, next %0d", next_match_1,
                    start_again, tag_1, next);

  // the read slot counts the live sets alone because of this
  always_ff @(posedge clk)
    if (!$isunknown({write_slot, head, count}))
      assert (write_slot == head + 2'(count))
        else $error("pnt_parameter_queue: write slot %0d, head %0d, count %0d", write_slot, head, count);

  // the start flag against its plain form from the present state
  logic start_plain;

  always_comb begin
    start_plain = 1'b0;
    for (int i = 0; i < 4; i++)
      if (3'(i) < count && (slot_reached[2'(head + 2'(i))] || slot_tag[2'(head + 2'(i))] == next))
        start_plain = 1'b1;
  end

  always_ff @(posedge clk)
    if (!$isunknown({start_ready, start_plain, sets_dropped}))
      assert (start_ready == (start_plain && !sets_dropped))
        else $error("pnt_parameter_queue: start flag %0b, plain form %0b", start_ready, start_plain);

  // the tag flags against the block at the open, which must not move there
  logic [BLOCK_WIDTH-1:0] final_block_1;

  always_ff @(posedge clk)
    final_block_1 <= final_block;

  always_ff @(posedge clk)
    if (final_open && !$isunknown({final_block, final_block_1})) begin
      assert (final_block == final_block_1)
        else $error("pnt_parameter_queue: final block %0d changed at the open from %0d", final_block, final_block_1);
      for (int i = 0; i < 4; i++)
        if (3'(2'(2'(i) - head)) < count)
          assert (behind[i] == !earlier(final_block, slot_tag[i]))
            else $error("pnt_parameter_queue: tag flag of slot %0d is %0b at block %0d, tag %0d", i, behind[i],
                        final_block, slot_tag[i]);
    end

  // the next-block flags against the tags
  always_ff @(posedge clk)
    for (int i = 0; i < 4; i++)
      if (3'(2'(2'(i) - head)) < count && !$isunknown({slot_tag[i], next, at_next[i]}))
        assert (at_next[i] == (slot_tag[i] == next))
          else $error("pnt_parameter_queue: next-block flag of slot %0d is %0b, tag %0d, next %0d", i, at_next[i],
                      slot_tag[i], next);

  // the load enables against their plain form from the present state
  always_ff @(posedge clk)
    if (!$isunknown({tentative_enable, final_enable, tentative_load, final_pending, count}))
      assert (tentative_enable == (count != 3'd0 && tentative_load) &&
              final_enable == (count != 3'd0 && !tentative_load && final_pending))
        else $error("pnt_parameter_queue: load enables %0b %0b, plain form %0b %0b", tentative_enable,
                    final_enable, count != 3'd0 && tentative_load, count != 3'd0 && !tentative_load && final_pending);

  // a start set committed while stopped is the newest set
  logic [1:0] newest_slot;

  assign newest_slot = head + 2'(count) - 2'd1;

  always_ff @(posedge clk)
    if (start_queued && !$isunknown({head, count, next, slot_tag[newest_slot]}))
      assert (stopped && count != 3'd0 && slot_reached[newest_slot] && slot_tag[newest_slot] == next)
        else $error("pnt_parameter_queue: start set flagged, count %0d, newest tag %0d, next %0d", count,
                    slot_tag[newest_slot], next);

  // after a stop only reached sets are left
  logic stop_seen;

  always_ff @(posedge clk)
    stop_seen <= loop_stop;

  always_ff @(posedge clk)
    if (stop_seen && !$isunknown(count))
      for (int i = 0; i < 4; i++)
        if (3'(i) < count)
          assert (slot_reached[2'(head + 2'(i))]) else $error("pnt_parameter_queue: unreached set kept at a stop");
`endif

endmodule
