// Multilink resequencer. Each bundle's window (expected number E and four fragment slots) lives in
// u_bundle_ram and is updated by read-modify-write, one event every two cycles: issue in an even
// cycle, macro read, forwarding from the write of the previous event, window update, macro write in
// the next even cycle. Complete fragments are released in sequence order to the output reader, and
// the pages of dropped fragments are freed by walking their slot links once their end has arrived.
// While the release queue is full, a complete fragment stays in its window slot and a release visit
// moves the window on once there is room, so that slice events never wait for the NP.
module resequencer
  import rla_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Bundle configuration and operations
  input  logic [127:0]         bundle_enable,
  input  logic [127:0][1:0]    bundle_format,
  input  logic                 bundle_op_valid,
  input  logic [6:0]           bundle_op_index,
  output logic                 bundle_op_done,
  input  logic                 bundle_sweep_start,
  output logic                 ready,

  // Events from the page store
  input  logic                 ml_valid,
  input  logic                 ml_end,
  input  logic [6:0]           ml_bundle,
  input  logic [8:0]           ml_head,
  input  logic [23:0]          ml_seq,
  input  logic [8:0]           ml_last,
  input  logic                 ml_err,
  output logic                 ml_ready,

  // Released fragments to the output reader
  output logic                 rel_valid,
  output logic [8:0]           rel_page,
  input  logic                 rel_pop,

  // Slot reads and page frees
  output logic                 rs_slot_req,
  output logic [8:0]           rs_slot_page,
  input  logic                 rs_slot_grant,
  input  logic                 rs_slot_valid,
  input  logic [31:0]          rs_slot_data,
  output logic                 rs_free_valid,
  output logic [8:0]           rs_free_page,
  output logic                 rs_free_member,

  // Counter events
  output logic                 ml_late,
  output logic                 ml_lost,
  output logic                 ml_window,
  output logic                 ml_drop_err
);

  // Event kinds, one-hot
  localparam int K_REG = 0;
  localparam int K_END = 1;
  localparam int K_SWEEP = 2;
  localparam int K_CLEAR = 3;
  localparam int K_INIT = 4;
  localparam int K_VISIT = 5;

  // Issue slots
  logic       phase;
  logic       issue_slot;
  logic       init_active;
  logic [6:0] init_index;
  logic       op_busy;
  logic       op_want;
  logic       sweep_active;
  logic       sweep_pending;
  logic [6:0] sweep_index;
  logic       sweep_visit;
  logic       sweep_issue;
  logic [127:0] activity;
  logic [127:0] held;
  logic         held_any;
  logic [6:0]   held_index;
  logic         visit_want;
  logic         trial_busy;
  logic         trial_ok;
  logic         reg_blocked;
  logic         issue_trial;
  logic         retry;

  // Room in the release and walk queues. Each event may push one group of up to four pages into
  // each queue, and the event ahead of it has not pushed yet when this one issues. Only sweeps,
  // release visits and registrations issued normally rely on release room at issue. Every other
  // event checks the queue again two cycles later and, when it is full, leaves complete fragments
  // in their slots.
  // A 0.4 us pause of np_ready at the full line rate gathers up to 49 released fragments of 40
  // bytes. With 128 entries the queue holds them beside the room margin, so that no event waits for
  // release room within the supported load.
  localparam int RELEASE_DEPTH = 128;
  localparam int RELEASE_BITS = $clog2(RELEASE_DEPTH);

  logic [RELEASE_BITS:0] release_count;
  logic [1:0]            walk_count;
  logic                  d_walk_need;
  logic                  release_room;
  logic                  walk_room;

  // An event issued now pushes after the two ahead of it, and the oldest of those may still sit in
  // the staging register, so room means space for three groups of four.
  assign release_room = release_count <= (RELEASE_BITS + 1)'(RELEASE_DEPTH - 12);
  assign walk_room = {1'b0, walk_count} + {2'd0, d_walk_need} <= 3'd1;

  // A registration issued without release room is a trial. It stays in the page store's register
  // until its outcome is known, and the slot behind it stays empty, so that nothing reads the
  // bundle word it may leave unwritten. If it needed room, it is issued again once there is room.
  assign issue_slot = !phase && rst_n && !trial_busy;
  assign op_want = ready && bundle_op_valid && !op_busy;
  assign visit_want = ready && held_any && release_room;
  assign issue_trial = !ml_end && !release_room;
  assign ml_ready = (issue_slot && ready && !op_want && !visit_want && !trial_ok
                     && (ml_end ? walk_room : release_room))
                    || (issue_slot && trial_ok);
  assign sweep_visit = issue_slot && ready && !op_want && !visit_want && !ml_valid && sweep_active;
  assign sweep_issue = sweep_visit && bundle_enable[sweep_index] && !activity[sweep_index] && release_room;

  // Event chosen in this slot
  logic        issue;
  logic [5:0]  issue_kind;
  logic [6:0]  issue_bundle;
  logic        issue_try;

  always_comb begin
    issue = 1'b0;
    issue_kind = '0;
    issue_bundle = ml_bundle;
    issue_try = 1'b0;
    if (issue_slot && init_active) begin
      issue = 1'b1;
      issue_kind[K_INIT] = 1'b1;
      issue_bundle = init_index;
    end else if (issue_slot && op_want) begin
      issue = walk_room;
      issue_kind[K_CLEAR] = 1'b1;
      issue_bundle = bundle_op_index;
    end else if (issue_slot && visit_want) begin
      issue = 1'b1;
      issue_kind[K_VISIT] = 1'b1;
      issue_bundle = held_index;
    end else if (issue_slot && trial_ok) begin
      issue = 1'b0;
    end else if (ml_ready && ml_valid) begin
      issue = 1'b1;
      issue_kind[K_REG] = !ml_end;
      issue_kind[K_END] = ml_end;
    end else if (issue_slot && ready && ml_valid && issue_trial && !reg_blocked) begin
      issue = 1'b1;
      issue_kind[K_REG] = 1'b1;
      issue_try = 1'b1;
    end else if (sweep_issue) begin
      issue = 1'b1;
      issue_kind[K_SWEEP] = 1'b1;
      issue_bundle = sweep_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
      init_active <= 1'b1;
      init_index <= '0;
      op_busy <= 1'b0;
      sweep_active <= 1'b0;
      sweep_pending <= 1'b0;
      sweep_index <= '0;
      activity <= '0;
    end else begin
      phase <= !phase;

      if (issue && issue_kind[K_INIT]) begin
        init_index <= init_index + 7'd1;
        if (init_index == 7'd127) begin
          init_active <= 1'b0;
        end
      end

      if (issue && issue_kind[K_CLEAR]) begin
        op_busy <= 1'b1;
        activity[bundle_op_index] <= 1'b0;
      end else if (bundle_op_done) begin
        op_busy <= 1'b0;
      end

      if (issue && (issue_kind[K_REG] || issue_kind[K_END])) begin
        activity[ml_bundle] <= 1'b1;
      end

      // A start during a pass is held and begins the next pass when this one ends
      if (sweep_visit && (sweep_issue || !bundle_enable[sweep_index] || activity[sweep_index])) begin
        activity[sweep_index] <= 1'b0;
        sweep_index <= sweep_index + 7'd1;
        if (sweep_index == 7'd127) begin
          sweep_active <= sweep_pending || bundle_sweep_start;
          sweep_pending <= 1'b0;
        end else if (bundle_sweep_start) begin
          sweep_pending <= 1'b1;
        end
      end else if (bundle_sweep_start) begin
        if (sweep_active) begin
          sweep_pending <= 1'b1;
        end else begin
          sweep_active <= 1'b1;
          sweep_index <= '0;
        end
      end
    end
  end

  // Pipeline registers
  logic        r_valid;
  logic [5:0]  r_kind;
  logic        r_trial;
  logic [6:0]  r_bundle;
  logic [8:0]  r_head;
  logic [8:0]  r_last;
  logic [23:0] r_seq;
  logic        r_err;

  logic        d_valid;
  logic [5:0]  d_kind;
  logic        d_trial;
  logic [6:0]  d_bundle;
  logic [8:0]  d_head;
  logic [8:0]  d_last;
  logic [23:0] d_seq;
  logic        d_err;
  logic        d_enable;
  logic        d_short;
  logic [23:0] d_seq_less3;
  logic [20:0] d_seq_high_less1;

  logic        c_valid;
  logic [5:0]  c_kind;
  logic        c_trial;
  logic        c_room;
  logic        c_late_pass;
  logic [6:0]  c_bundle;
  logic [8:0]  c_head;
  logic [8:0]  c_last;
  logic [23:0] c_seq;
  logic        c_err;
  logic        c_enable;
  logic        c_short;
  logic [63:0] c_word;
  logic [20:0] c_expected_high_next;
  logic [23:0] c_distance;
  logic [23:0] c_jump_expected;
  logic [3:0]  c_match;
  logic [3:0]  c_empty;
  logic [3:0]  c_open;
  logic [3:0]  c_complete;
  logic        c_synced;
  logic        c_found;
  logic [4:0]  c_near;
  logic        c_advance;
  logic [4:0]  c_threshold;

  logic        forward;

  // Bundle state macro. Reads are loaded into its input registers at the end of even cycles and
  // writes at the end of odd cycles, so the two never meet.
  logic        bundle_ce;
  logic        bundle_we;
  logic [6:0]  bundle_addr;
  logic [63:0] bundle_wdata;
  logic [63:0] bundle_rdata;
  logic [63:0] next_word;

  ram_128x64 u_bundle_ram (
    .clk   (clk),
    .ce    (bundle_ce),
    .we    (bundle_we),
    .addr  (bundle_addr),
    .wdata (bundle_wdata),
    .rdata (bundle_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bundle_ce <= 1'b0;
      bundle_we <= 1'b0;
    end else begin
      bundle_ce <= (issue && !issue_kind[K_INIT]) || c_valid;
      bundle_we <= c_valid && !retry;
    end
  end

  always_ff @(posedge clk) begin
    if (c_valid) begin
      bundle_addr <= c_bundle;
    end else begin
      bundle_addr <= issue_bundle;
    end
  end

  // The write word loads through a clock gate rather than a feedback multiplexer per flop
  logic wdata_clk;

  clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (c_valid),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    bundle_wdata <= next_word;
  end

  // Stage R: bundle configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      d_valid <= 1'b0;
      c_valid <= 1'b0;
      forward <= 1'b0;
    end else begin
      r_valid <= issue;
      d_valid <= r_valid;
      c_valid <= d_valid;
      forward <= c_valid && r_valid && c_bundle == r_bundle;
    end
  end

  always_ff @(posedge clk) begin
    r_kind <= issue_kind;
    r_trial <= issue_try;
    r_bundle <= issue_bundle;
    r_head <= ml_head;
    r_last <= ml_last;
    r_seq <= ml_seq;
    r_err <= ml_err;

    d_kind <= r_kind;
    d_trial <= r_trial;
    d_bundle <= r_bundle;
    d_head <= r_head;
    d_last <= r_last;
    d_seq <= r_seq;
    d_err <= r_err;
    d_enable <= bundle_enable[r_bundle];
    d_short <= bundle_format[r_bundle] != FMT_MLPPP_LONG;
    d_seq_less3 <= r_seq - 24'd3;
    d_seq_high_less1 <= r_seq[23:3] - 21'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_walk_need <= '0;
    end else begin
      d_walk_need <= r_valid && (r_kind[K_END] || r_kind[K_CLEAR]);
    end
  end

  // Stage D: newest word, distance from E, slot states and what the event will do with them.
  // A registration may pass empty slots until it fits, an end passes none, and a sweep passes
  // them up to the first complete slot.
  logic [63:0] word;
  logic [23:0] mask;
  logic [23:0] distance;
  logic [3:0]  empty;
  logic [3:0]  open;
  logic [3:0]  complete;
  logic [3:0]  match;
  logic        synced;
  logic [2:0]  low;
  logic        borrow;
  logic        high_zero;
  logic        high_half;
  logic [3:0]  ended;
  logic        late_pass;
  logic [4:0]  near;
  logic        found;
  logic        sweep_due;

  // The event ahead is written in this cycle, after this event's read, so its word is taken from
  // the write register. The bundle match is found a cycle early, while this event is in stage R.
  assign word = forward ? bundle_wdata : bundle_rdata;
  assign mask = d_short ? 24'h000FFF : 24'hFFFFFF;
  assign distance = (d_seq - word[63:40]) & mask;
  assign synced = word[9:0] != {1'b1, NULL_PAGE};

  // The distance is within 0..7 when its upper bits are zero, found by comparing the upper bits of
  // the number with those of E, or with E + 1 when the low bits borrow. This keeps the full
  // subtraction off the path to the advance and threshold registers.
  assign low = d_seq[2:0] - word[42:40];
  assign borrow = d_seq[2:0] < word[42:40];
  assign high_zero = (((borrow ? d_seq_high_less1 : d_seq[23:3]) ^ word[63:43]) & mask[23:3]) == 21'd0;

  // Ended slots at the front of a held window stand for numbers that the window has in effect
  // passed. A number up to three past the half-space mark is late against E but not against the
  // number after those slots, so it is not taken as late. Only a held window has an ended slot 0.
  assign high_half = (((borrow ? d_seq_high_less1 : d_seq[23:3]) ^ word[63:43]
                       ^ (d_short ? 21'h000100 : 21'h100000)) & mask[23:3]) == 21'd0;
  assign late_pass = high_half && !low[2] && ended[0] && (low[1:0] < 2'd1 || ended[1])
                     && (low[1:0] < 2'd2 || ended[2]) && (low[1:0] < 2'd3 || ended[3]);

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      match[j] = word[10 * j +: 9] == d_head && !word[10 * j + 9];
      empty[j] = word[10 * j +: 10] == {1'b0, NULL_PAGE};
      open[j] = !word[10 * j + 9] && word[10 * j +: 9] != NULL_PAGE;
      complete[j] = word[10 * j + 9] && word[10 * j +: 9] != NULL_PAGE;
      ended[j] = word[10 * j + 9];
    end
    for (int j = 0; j < 5; j++) begin
      near[j] = high_zero && {1'b0, low} <= 4'(3 + j);
    end
  end

  assign found = d_kind[K_END] && synced && |match;
  assign sweep_due = d_kind[K_SWEEP] && d_enable && synced && empty[0] && |complete[3:1];

  always_ff @(posedge clk) begin
    c_kind <= d_kind;
    c_bundle <= d_bundle;
    c_head <= d_head;
    c_last <= d_last;
    c_seq <= d_seq;
    c_err <= d_err;
    c_enable <= d_enable;
    c_short <= d_short;
    c_word <= word;
    c_distance <= distance;
    c_expected_high_next <= (word[63:43] + 21'd1) & mask[23:3];
    c_jump_expected <= d_seq_less3 & mask;
    c_match <= match;
    c_empty <= empty;
    c_open <= open;
    c_complete <= complete;
    c_synced <= synced;
    c_found <= found;
    c_near <= near;
    c_trial <= d_trial;
    c_room <= release_count <= (RELEASE_BITS + 1)'(RELEASE_DEPTH - 8);
    c_late_pass <= late_pass;
    c_advance <= (d_kind[K_REG] && d_enable && synced) || found || sweep_due || (d_kind[K_VISIT] && synced);
    if (d_kind[K_REG]) begin
      c_threshold <= near;
    end else if (d_kind[K_SWEEP]) begin
      c_threshold <= {1'b1, |complete[3:1], |complete[2:1], complete[1], 1'b0};
    end else begin
      c_threshold <= 5'b11111;
    end
  end

  // Stage C: window update
  logic [3:0]      release_mask;
  logic [3:0][8:0] release_page;
  logic [3:0]      walk_mask;
  logic [3:0][8:0] walk_head;
  logic [8:0]      walk_last;
  logic [23:0]     lost_add;
  logic [2:0]      lost_sub;
  logic            count_late;
  logic            count_window;
  logic            count_drop;

  resequencer_window u_window (
    .is_reg              (c_kind[K_REG]),
    .is_end              (c_kind[K_END]),
    .is_clear            (c_kind[K_CLEAR]),
    .is_init             (c_kind[K_INIT]),
    .word                (c_word),
    .word_empty          (c_empty),
    .word_open           (c_open),
    .word_complete       (c_complete),
    .synced              (c_synced),
    .found               (c_found),
    .near                (c_near),
    .advance_unless_late (c_advance),
    .late_pass           (c_late_pass),
    .room                (c_room),
    .threshold           (c_threshold),
    .expected_high_next  (c_expected_high_next),
    .enable              (c_enable),
    .short_seq           (c_short),
    .head                (c_head),
    .last                (c_last),
    .err                 (c_err),
    .seq                 (c_seq),
    .distance            (c_distance),
    .jump_expected       (c_jump_expected),
    .match               (c_match),
    .next_word           (next_word),
    .release_mask        (release_mask),
    .release_page        (release_page),
    .walk_mask           (walk_mask),
    .walk_head           (walk_head),
    .walk_last           (walk_last),
    .lost_add            (lost_add),
    .lost_sub            (lost_sub),
    .count_late          (count_late),
    .count_window        (count_window),
    .count_drop          (count_drop),
    .retry               (retry)
  );

  // Trial registrations and held windows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      held_any <= 1'b0;
      trial_busy <= 1'b0;
      trial_ok <= 1'b0;
      reg_blocked <= 1'b0;
    end else begin
      if (issue && issue_try) begin
        trial_busy <= 1'b1;
      end else if (c_valid && c_trial) begin
        trial_busy <= 1'b0;
      end
      trial_ok <= c_valid && c_trial && !retry;
      if (c_valid && c_trial && retry) begin
        reg_blocked <= 1'b1;
      end else if (ml_ready) begin
        reg_blocked <= 1'b0;
      end

      // Held windows, taken from the word as it is written. A visit clears its flag at issue,
      // and the visit itself writes it again.
      if (bundle_we) begin
        held[bundle_addr] <= bundle_wdata[9] && bundle_wdata[8:0] != NULL_PAGE;
      end
      if (issue && issue_kind[K_VISIT]) begin
        held[held_index] <= 1'b0;
      end
      held_any <= |held;
    end
  end

  // Lowest held bundle, a cycle behind the flags. The lowest of sixteen groups of eight and the lowest
  // flag within each group are found side by side, since one priority chain over 128 flags is 64 gates
  // deep.
  logic [15:0]      group_any;
  logic [15:0][2:0] group_low;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |held[8*g +: 8];
      group_low[g] = '0;
      for (int b = 7; b >= 0; b--) begin
        if (held[8*g + b]) begin
          group_low[g] = 3'(b);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        held_index <= {4'(g), group_low[g]};
      end
    end
  end

  // Released fragments, one head page an entry. The group of an event is staged for a cycle and
  // then packed lowest slot first, which keeps the packing off the window update path.
  logic                         stage_valid;
  logic [3:0]                   stage_mask;
  logic [3:0][8:0]              stage_page;
  logic [3:0][1:0]              stage_place;
  logic [2:0]                   stage_count;
  logic [3:0][8:0]              lane_page;
  logic [RELEASE_BITS-1:0]      release_write;
  logic [RELEASE_BITS-1:0]      release_read;
  logic [RELEASE_DEPTH-1:0][8:0] release_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= c_valid && c_room && |release_mask
                     && (c_kind[K_REG] || c_kind[K_END] || c_kind[K_SWEEP] || c_kind[K_VISIT]);
    end
  end

  always_ff @(posedge clk) begin
    if (c_valid) begin
      stage_mask <= release_mask;
      stage_page <= release_page;
    end
  end

  always_comb begin
    logic [2:0] place;
    place = '0;
    lane_page = '0;
    for (int j = 0; j < 4; j++) begin
      stage_place[j] = 2'(place) + release_write[1:0];
      if (stage_mask[j]) begin
        lane_page[stage_place[j]] = stage_page[j];
      end
      place = place + {2'd0, stage_mask[j]};
    end
    stage_count = stage_valid ? place : 3'd0;
  end

  for (genvar e = 0; e < RELEASE_DEPTH; e++) begin : g_release
    logic                    gated_clk;
    logic [RELEASE_BITS-1:0] offset;
    logic [8:0]              stored;

    assign offset = RELEASE_BITS'(e) - release_write;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (offset < RELEASE_BITS'(stage_count)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= lane_page[e % 4];
    end

    assign release_entry[e] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_write <= '0;
      release_read <= '0;
      release_count <= '0;
    end else begin
      release_write <= release_write + RELEASE_BITS'(stage_count);
      release_read <= release_read + RELEASE_BITS'(rel_pop);
      release_count <= release_count + (RELEASE_BITS + 1)'(stage_count) - (RELEASE_BITS + 1)'(rel_pop);
    end
  end

  assign rel_valid = release_count != '0;
  assign rel_page = release_entry[release_read];

  // Frees of dropped fragments
  resequencer_walk u_walk (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (walk_mask & {4{c_valid}}),
    .push_head   (walk_head),
    .push_last   (walk_last),
    .count       (walk_count),
    .slot_req    (rs_slot_req),
    .slot_page   (rs_slot_page),
    .slot_grant  (rs_slot_grant),
    .slot_valid  (rs_slot_valid),
    .slot_data   (rs_slot_data),
    .free_valid  (rs_free_valid),
    .free_page   (rs_free_page),
    .free_member (rs_free_member)
  );

  // Counters. A jump over a long gap can declare many numbers lost at once, so the losses are kept
  // in a saturating count and reported one a cycle. The count is updated in two steps to keep the
  // adders short, and a cycle that adds to it does not report.
  logic [23:0] lost_base;
  logic [2:0]  lost_less;
  logic [23:0] lost_delta;
  logic [23:0] lost_pending;
  logic [24:0] lost_sum;
  logic        lost_out;

  assign lost_out = lost_pending != 24'd0 && lost_delta == 24'd0;
  assign lost_sum = {1'b0, lost_pending} + {1'b0, lost_delta};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ml_late <= 1'b0;
      ml_window <= 1'b0;
      ml_drop_err <= 1'b0;
      ml_lost <= 1'b0;
      lost_base <= '0;
      lost_less <= '0;
      lost_delta <= '0;
      lost_pending <= '0;
      bundle_op_done <= 1'b0;
      ready <= 1'b0;
    end else begin
      ml_late <= c_valid && count_late;
      ml_window <= c_valid && count_window;
      ml_drop_err <= c_valid && count_drop;
      ml_lost <= lost_out;
      lost_base <= (c_valid && !retry) ? lost_add : 24'd0;
      lost_less <= (c_valid && !retry) ? lost_sub : 3'd0;
      lost_delta <= lost_base - {21'd0, lost_less};
      if (lost_delta != 24'd0) begin
        lost_pending <= lost_sum[24] ? 24'hFFFFFF : lost_sum[23:0];
      end else if (lost_out) begin
        lost_pending <= lost_pending - 24'd1;
      end
      bundle_op_done <= c_valid && c_kind[K_CLEAR];
      if (c_valid && c_kind[K_INIT] && c_bundle == 7'd127) begin
        ready <= 1'b1;
      end
    end
  end

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n) !c_valid || phase);
  assert property (@(posedge clk) disable iff (!rst_n) !issue || !phase);
  assert property (@(posedge clk) disable iff (!rst_n) !rel_pop || rel_valid);
  assert property (@(posedge clk) disable iff (!rst_n)
                   release_count + (RELEASE_BITS + 1)'(stage_count) <= (RELEASE_BITS + 1)'(RELEASE_DEPTH));

endmodule
