// Window update of one bundle for one event. The bundle word is {E[23:0], slot3 .. slot0} with
// slot = {done, head page}: empty {0, 511}, open {0, page}, complete {1, page}, failed {1, 511}.
// A failed slot holds an errored fragment whose pages are already freed, and it is declared lost
// when it reaches slot 0, so {1, 511} in slot 0 is free to mark a bundle that has no E yet.
module resequencer_window
  import rla_pkg::*;
(
  input  logic            is_reg,
  input  logic            is_end,
  input  logic            is_clear,
  input  logic            is_init,
  input  logic [63:0]     word,
  input  logic [3:0]      word_empty,
  input  logic [3:0]      word_open,
  input  logic [3:0]      word_complete,
  input  logic            synced,
  input  logic            found,
  input  logic [4:0]      near,
  input  logic            advance_unless_late,
  input  logic            late_pass,
  input  logic            room,
  input  logic [4:0]      threshold,
  input  logic [20:0]     expected_high_next,
  input  logic            enable,
  input  logic            short_seq,
  input  logic [8:0]      head,
  input  logic [8:0]      last,
  input  logic            err,
  input  logic [23:0]     seq,
  input  logic [23:0]     distance,
  input  logic [23:0]     jump_expected,
  input  logic [3:0]      match,
  output logic [63:0]     next_word,
  output logic [3:0]      release_mask,
  output logic [3:0][8:0] release_page,
  output logic [3:0]      walk_mask,
  output logic [3:0][8:0] walk_head,
  output logic [8:0]      walk_last,
  output logic [23:0]     lost_add,
  output logic [2:0]      lost_sub,
  output logic            count_late,
  output logic            count_window,
  output logic            count_drop,
  output logic            retry
);

  localparam logic [9:0] EMPTY = {1'b0, NULL_PAGE};
  localparam logic [9:0] NO_EXPECTED = {1'b1, NULL_PAGE};
  localparam logic [63:0] UNSYNCED = {24'd0, EMPTY, EMPTY, EMPTY, NO_EXPECTED};

  logic [23:0]     expected;
  logic [3:0][9:0] slot;
  logic [3:0][9:0] marked;
  logic [3:0]      empty;
  logic [3:0]      open;
  logic [3:0]      complete;
  logic [2:0]      offset;
  logic            late;
  logic            advance;
  logic [3:0]      stop;
  logic [2:0]      steps;
  logic            held_stop;
  logic            jump;
  logic [3:0]      passed;
  logic [2:0]      released;
  logic            place_free;
  logic            insert;
  logic [7:0][9:0] extended;
  logic [3:0][9:0] shifted;
  logic [3:0]      low_sum;
  logic [23:0]     expected_next;
  logic [23:0]     sequence_mask;

  assign sequence_mask = short_seq ? 24'h000FFF : 24'hFFFFFF;
  assign expected = word[63:40];
  assign slot = word[39:0];

  // A late registration does not advance. The sign of the distance is the last bit of a long
  // subtraction, so it is applied here rather than in the stage before.
  assign offset = distance[2:0];
  assign late = (short_seq ? distance[11] : distance[23]) && !late_pass;
  assign advance = advance_unless_late && !(is_reg && late);

  // End marking. The slot states of the word are decoded in the stage before.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      marked[j] = slot[j];
      empty[j] = word_empty[j];
      open[j] = word_open[j];
      complete[j] = word_complete[j];
      if (found && match[j]) begin
        marked[j] = err ? {1'b1, NULL_PAGE} : (slot[j] | 10'h200);
        open[j] = 1'b0;
        complete[j] = !err;
      end
    end
  end

  // Advance over the passed slots. Whether the event advances at all, and how far empty slots may be
  // passed (threshold), are found in the stage before. Without release room a complete slot stops
  // the advance and stays in the window.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      stop[j] = open[j] || (empty[j] && threshold[j]) || (complete[j] && !room);
    end
    jump = 1'b0;
    if (!advance || stop[0]) begin
      steps = 3'd0;
    end else if (stop[1]) begin
      steps = 3'd1;
    end else if (stop[2]) begin
      steps = 3'd2;
    end else if (stop[3]) begin
      steps = 3'd3;
    end else begin
      steps = 3'd4;
      jump = !threshold[4];
    end
    held_stop = !room && steps != 3'd4 && complete[steps[1:0]];
  end

  // Releases and losses over the passed slots. A jump also loses the numbers beyond the old
  // window, distance - 3 in all, less the releases.
  always_comb begin
    released = '0;
    for (int j = 0; j < 4; j++) begin
      passed[j] = 3'(j) < steps;
      release_mask[j] = passed[j] && complete[j];
      release_page[j] = 9'(marked[j]);
      released = released + {2'd0, release_mask[j]};
    end
    lost_add = jump ? distance : {21'd0, steps};
    lost_sub = jump ? released + 3'd3 : released;
  end

  // The newcomer is placed at its distance in an eight-slot view before the shift, so that its
  // place does not wait for the step count. A newcomer that still lies beyond slot 3 after the
  // shift falls off the end and is counted as a window drop.
  assign place_free = !near[0] || empty[offset[1:0]];
  assign insert = is_reg && advance && place_free;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      extended[j] = (j < 4) ? marked[j] : EMPTY;
      if (insert && near[4] && offset == 3'(j)) begin
        extended[j] = {1'b0, head};
      end
    end
    for (int i = 0; i < 4; i++) begin
      shifted[i] = EMPTY;
      for (int s = 0; s <= 4; s++) begin
        if (steps == 3'(s)) begin
          shifted[i] = extended[i + s];
        end
      end
      if (jump) begin
        shifted[i] = (i == 3 && insert) ? {1'b0, head} : EMPTY;
      end
    end
  end

  // E moves by the step count: the low three bits are added here and the upper bits take the
  // increment prepared in the stage before
  assign low_sum = {1'b0, expected[2:0]} + {1'b0, steps};
  assign expected_next = (jump ? jump_expected
                               : {low_sum[3] ? expected_high_next : expected[23:3], low_sum[2:0]})
                         & sequence_mask;

  // Result
  always_comb begin
    next_word = {expected_next, shifted[3], shifted[2], shifted[1], shifted[0]};
    walk_mask = '0;
    walk_head = '0;
    walk_last = last;
    count_late = 1'b0;
    count_window = 1'b0;
    count_drop = 1'b0;
    retry = 1'b0;

    if (is_init) begin
      next_word = UNSYNCED;
    end else if (is_clear) begin
      next_word = UNSYNCED;
      walk_last = NULL_PAGE;
      for (int j = 0; j < 4; j++) begin
        walk_mask[j] = complete[j];
        walk_head[j] = 9'(slot[j]);
      end
    end else if (is_reg) begin
      if (!enable) begin
        count_drop = 1'b1;
      end else if (!synced) begin
        next_word = {seq & sequence_mask, EMPTY, EMPTY, EMPTY, 1'b0, head};
      end else if (late || !place_free) begin
        count_late = 1'b1;
      end else if (!jump && !near[steps]) begin
        // A registration that must pass a complete fragment to fit waits for release room
        retry = held_stop;
        count_window = !held_stop;
      end
    end else if (is_end) begin
      walk_head[0] = head;
      walk_mask[0] = (!found || err) && head != NULL_PAGE;
      count_drop = found && err;
    end
  end

endmodule
