// Page store: page banks, reorder slots, free maps, and the event and output queues of each slice.
// A slice writes lines into its own two banks and queues slot writes and multilink events here, and
// each queue drains in order: a plain page enters the output queue once its slot is written, and a
// multilink event goes to the resequencer only after every earlier entry of its slice is done.
module page_store
  import rla_pkg::*;
#(
  parameter int NUM_SLICES = 4
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // Configuration
  input  logic [6:0]                        member_quota,

  // Allocation
  output logic [NUM_SLICES-1:0]             alloc_valid,
  output logic [NUM_SLICES-1:0][6:0]        alloc_page,
  output logic [NUM_SLICES-1:0][7:0]        free_count,
  output logic [NUM_SLICES-1:0]             quota_ok,
  output logic [NUM_SLICES-1:0]             budget_full,
  input  logic [NUM_SLICES-1:0]             alloc_take,
  input  logic [NUM_SLICES-1:0]             alloc_member,
  output logic [NUM_SLICES-1:0][7:0]        member_count,

  // Line writes
  input  logic [NUM_SLICES-1:0]             bank_we,
  input  logic [NUM_SLICES-1:0]             bank_sel,
  input  logic [NUM_SLICES-1:0][7:0]        bank_row,
  input  logic [NUM_SLICES-1:0][127:0]      bank_data,

  // Event queues
  input  logic [NUM_SLICES-1:0][1:0]        ev_valid,
  input  slice_event_t [NUM_SLICES-1:0][1:0] ev_entry,
  output logic [NUM_SLICES-1:0]             ev_room,

  // Output queues to the reader
  output logic [NUM_SLICES-1:0]             plain_valid,
  output logic [NUM_SLICES-1:0][6:0]        plain_page,
  input  logic [NUM_SLICES-1:0]             plain_pop,

  // Reader slot reads
  input  logic                              tx_slot_req,
  input  logic [8:0]                        tx_slot_page,
  output logic                              tx_slot_grant,
  output logic                              tx_slot_valid,
  output logic [31:0]                       tx_slot_data,

  // Reader line reads
  input  logic                              tx_line_req,
  input  logic [2:0]                        tx_line_bank,
  input  logic [7:0]                        tx_line_row,
  output logic                              tx_line_grant,
  output logic                              tx_line_valid,
  output logic [127:0]                      tx_line_data,

  // Reader frees
  input  logic                              tx_free_valid,
  input  logic [8:0]                        tx_free_page,
  input  logic                              tx_free_member,

  // Resequencer slot reads and frees
  input  logic                              rs_slot_req,
  input  logic [8:0]                        rs_slot_page,
  output logic                              rs_slot_grant,
  output logic                              rs_slot_valid,
  output logic [31:0]                       rs_slot_data,
  input  logic                              rs_free_valid,
  input  logic [8:0]                        rs_free_page,
  input  logic                              rs_free_member,

  // Multilink events to the resequencer
  output logic                              ml_valid,
  output logic                              ml_end,
  output logic [6:0]                        ml_bundle,
  output logic [8:0]                        ml_head,
  output logic [23:0]                       ml_seq,
  output logic [8:0]                        ml_last,
  output logic                              ml_err,
  input  logic                              ml_ready
);

  localparam int NUM_BANKS = 2 * NUM_SLICES;

  // Slices above the last winner come first
  function automatic logic [2:0] round_robin(input logic [3:0] request, input logic [3:0] turn);
    logic [3:0] high;
    logic [3:0] onehot;
    high = request & turn;
    onehot = (|high) ? (high & ~(high - 4'd1)) : (request & ~(request - 4'd1));
    return {|request, onehot[3] | onehot[2], onehot[3] | onehot[1]};
  endfunction

  function automatic logic [3:0] next_turn(input logic [1:0] winner);
    return 4'b1110 << winner;
  endfunction

  // Frees, one a cycle. A resequencer free that meets a reader free waits a cycle in a holding
  // register: the reader frees at most every other cycle, so the register is empty again in time.
  logic       rs_hold_valid;
  logic [8:0] rs_hold_page;
  logic       rs_hold_member;
  logic       free_valid;
  logic [8:0] free_page;
  logic       free_member;

  always_comb begin
    if (tx_free_valid) begin
      free_valid = 1'b1;
      free_page = tx_free_page;
      free_member = tx_free_member;
    end else if (rs_hold_valid) begin
      free_valid = 1'b1;
      free_page = rs_hold_page;
      free_member = rs_hold_member;
    end else begin
      free_valid = rs_free_valid;
      free_page = rs_free_page;
      free_member = rs_free_member;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs_hold_valid <= 1'b0;
    end else if (rs_free_valid && (tx_free_valid || rs_hold_valid)) begin
      rs_hold_valid <= 1'b1;
    end else if (!tx_free_valid) begin
      rs_hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rs_free_valid && (tx_free_valid || rs_hold_valid)) begin
      rs_hold_page <= rs_free_page;
      rs_hold_member <= rs_free_member;
    end
  end

  // Free maps
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_free
    logic [1:0] plain_closed;

    assign plain_closed = {1'b0, ev_valid[s][0] && ev_entry[s][0].kind == EV_SLOT_OUT}
                          + {1'b0, ev_valid[s][1] && ev_entry[s][1].kind == EV_SLOT_OUT};

    page_store_free_map #(
      .RESERVE_LAST (s == 3)
    ) u_free_map (
      .clk          (clk),
      .rst_n        (rst_n),
      .member_quota (member_quota),
      .take         (alloc_take[s]),
      .take_member  (alloc_member[s]),
      .free_valid   (free_valid && free_page[8:7] == 2'(s)),
      .free_page    (free_page[6:0]),
      .free_member  (free_member),
      .plain_closed (plain_closed),
      .offer_valid  (alloc_valid[s]),
      .offer_page   (alloc_page[s]),
      .free_count   (free_count[s]),
      .member_count (member_count[s]),
      .quota_ok     (quota_ok[s]),
      .budget_full  (budget_full[s])
    );
  end

  // Event and output queues
  logic [3:0]        head_valid;
  logic [3:0][1:0]   head_kind;
  logic [3:0]        head_odd;
  logic [3:0]        head_start;
  logic [3:0]        head_last_end;
  logic [3:0][6:0]   head_page;
  logic [3:0][30:0]  head_data;
  logic [3:0]        head_pop;
  logic [3:0]        plain_full;
  logic [3:0]        plain_offer;
  logic [3:0]        plain_push;
  logic [3:0]        slot_request;
  logic [3:0]        ml_request;
  logic [3:0]        slot_grant;
  logic [3:0]        ml_grant;
  logic [3:0]        head_member;
  logic [3:0]        head_read;
  logic [3:0]        head_link;
  logic [3:0]        head_fetched;
  logic [3:0]        head_reading;
  logic [3:0]        link_second;
  logic [3:0]        link_odd;
  logic [3:0][6:0]   fragment_head;
  logic [3:0]        request_odd;
  logic [3:0][6:0]   request_page;
  logic [3:0][30:0]  request_data;
  logic [1:0]        slice_read_issued;
  logic [1:0][1:0]   slice_read_owner;
  logic [1:0]        slice_read_done;
  logic [1:0][1:0]   slice_done_owner;

  for (genvar s = 0; s < 4; s++) begin : g_slice
    if (s < NUM_SLICES) begin : g_present
      page_store_event_queue u_event_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push_valid (ev_valid[s]),
        .push_entry (ev_entry[s]),
        .room       (ev_room[s]),
        .head_valid (head_valid[s]),
        .head_kind  (head_kind[s]),
        .head_odd   (head_odd[s]),
        .head_start    (head_start[s]),
        .head_last_end (head_last_end[s]),
        .head_page  (head_page[s]),
        .head_data  (head_data[s]),
        .pop        (head_pop[s])
      );

      page_store_plain_queue u_plain_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .offer      (plain_offer[s]),
        .push       (plain_push[s]),
        .push_page  (head_page[s]),
        .full       (plain_full[s]),
        .head_valid (plain_valid[s]),
        .head_page  (plain_page[s]),
        .pop        (plain_pop[s])
      );
    end else begin : g_absent
      assign head_valid[s] = 1'b0;
      assign head_kind[s] = '0;
      assign head_odd[s] = 1'b0;
      assign head_start[s] = 1'b0;
      assign head_last_end[s] = 1'b0;
      assign head_page[s] = '0;
      assign head_data[s] = '0;
      assign plain_full[s] = 1'b1;
    end

    assign slot_request[s] = head_valid[s] && !head_kind[s][1]
                             && (head_kind[s] == EV_SLOT || !plain_full[s]) && !head_reading[s];
    assign ml_request[s] = head_valid[s] && head_kind[s][1];
    assign head_pop[s] = (slot_grant[s] && !head_read[s] && !(head_link[s] && !link_second[s]))
                         || ml_grant[s];
    assign plain_offer[s] = head_valid[s] && head_kind[s] == EV_SLOT_OUT && !plain_full[s];
    assign plain_push[s] = slot_grant[s] && head_kind[s] == EV_SLOT_OUT;
  end

  // Slot arbitration, per macro: reader read, then resequencer read, then slices in turn
  logic [1:0]       tx_hit;
  logic [1:0]       rs_hit;
  logic [1:0][3:0]  slice_request;
  logic [1:0][2:0]  slice_pick;
  logic [1:0]       slice_win;
  logic [1:0][3:0]  slot_turn;
  logic [1:0]       slot_ce;
  logic [1:0]       slot_we;
  logic [1:0][7:0]  slot_addr;
  logic [1:0][31:0] slot_wdata;
  logic [1:0][31:0] slot_rdata;
  logic [1:0][6:0]  winner_page;
  logic [1:0][30:0] winner_data;
  logic [1:0]       tx_read_issued;
  logic [1:0]       tx_read_done;
  logic [1:0]       rs_read_issued;
  logic [1:0]       rs_read_done;

  for (genvar m = 0; m < 2; m++) begin : g_slot_arbiter
    assign tx_hit[m] = tx_slot_req && tx_slot_page[0] == 1'(m);
    assign rs_hit[m] = rs_slot_req && rs_slot_page[0] == 1'(m) && !tx_hit[m];
    for (genvar s = 0; s < 4; s++) begin : g_request
      assign slice_request[m][s] = slot_request[s] && request_odd[s] == 1'(m);
    end
    assign slice_pick[m] = round_robin(slice_request[m], slot_turn[m]);
    assign slice_win[m] = slice_pick[m][2] && !tx_hit[m] && !rs_hit[m];
    assign winner_page[m] = request_page[slice_pick[m][1:0]];
    assign winner_data[m] = request_data[slice_pick[m][1:0]];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_ce[m] <= 1'b0;
        slot_we[m] <= 1'b0;
        slot_turn[m] <= '0;
        tx_read_issued[m] <= 1'b0;
        tx_read_done[m] <= 1'b0;
        rs_read_issued[m] <= 1'b0;
        rs_read_done[m] <= 1'b0;
        slice_read_issued[m] <= 1'b0;
        slice_read_done[m] <= 1'b0;
      end else begin
        slot_ce[m] <= tx_hit[m] || rs_hit[m] || slice_win[m];
        slot_we[m] <= slice_win[m] && !head_read[slice_pick[m][1:0]];
        if (slice_win[m]) begin
          slot_turn[m] <= next_turn(slice_pick[m][1:0]);
        end
        tx_read_issued[m] <= tx_hit[m];
        tx_read_done[m] <= tx_read_issued[m];
        rs_read_issued[m] <= rs_hit[m];
        rs_read_done[m] <= rs_read_issued[m];
        slice_read_issued[m] <= slice_win[m] && head_read[slice_pick[m][1:0]];
        slice_read_done[m] <= slice_read_issued[m];
      end
    end

    always_ff @(posedge clk) begin
      slice_read_owner[m] <= slice_pick[m][1:0];
      slice_done_owner[m] <= slice_read_owner[m];
    end

    always_ff @(posedge clk) begin
      if (tx_hit[m]) begin
        slot_addr[m] <= tx_slot_page[8:1];
      end else if (rs_hit[m]) begin
        slot_addr[m] <= rs_slot_page[8:1];
      end else begin
        slot_addr[m] <= {slice_pick[m][1:0], winner_page[m][6:1]};
      end
      slot_wdata[m] <= {2'b00, winner_data[m][29:0]};
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_slot_grant
    assign slot_grant[s] = slot_request[s]
                           && (request_odd[s] ? slice_win[1] && slice_pick[1][1:0] == 2'(s)
                                           : slice_win[0] && slice_pick[0][1:0] == 2'(s));
  end

  // Member slot writes. While a later page of a fragment is open, its slot holds the fragment's
  // head page. A member slot of a page without the start flag is therefore read first to find the
  // head page, and a link then writes the head page into the slot of the next page after its own.
  // The head page found by a closing slot goes out with the fragment end, which follows it directly.
  for (genvar s = 0; s < 4; s++) begin : g_member_slot
    logic read_back;

    assign head_member[s] = head_valid[s] && head_kind[s] == EV_SLOT;
    assign head_read[s] = head_member[s] && !head_start[s] && !head_fetched[s];
    assign head_link[s] = head_member[s] && !head_last_end[s];
    assign request_odd[s] = link_second[s] ? link_odd[s] : head_odd[s];
    assign request_page[s] = link_second[s] ? head_data[s][27:21] : head_page[s];
    assign request_data[s] = link_second[s] ? {1'b0, 2'(s), fragment_head[s], 21'd0} : head_data[s];
    assign read_back = head_odd[s] ? slice_read_done[1] && slice_done_owner[1] == 2'(s)
                                   : slice_read_done[0] && slice_done_owner[0] == 2'(s);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_fetched[s] <= 1'b0;
        head_reading[s] <= 1'b0;
        link_second[s] <= 1'b0;
      end else begin
        head_fetched[s] <= !head_pop[s] && (head_fetched[s] || read_back);
        head_reading[s] <= (head_reading[s] && !read_back) || (slot_grant[s] && head_read[s]);
        link_second[s] <= !head_pop[s]
                          && (link_second[s] || (slot_grant[s] && !head_read[s] && head_link[s]));
      end
    end

    always_ff @(posedge clk) begin
      if (read_back) begin
        fragment_head[s] <= head_odd[s] ? slot_rdata[1][27:21] : slot_rdata[0][27:21];
      end else if (slot_grant[s] && head_member[s] && head_start[s] && !link_second[s]) begin
        fragment_head[s] <= head_page[s];
      end
      if (slot_grant[s] && !link_second[s]) begin
        link_odd[s] <= head_data[s][21];
      end
    end
  end

  ram_256x32 u_slot0 (
    .clk   (clk),
    .ce    (slot_ce[0]),
    .we    (slot_we[0]),
    .addr  (slot_addr[0]),
    .wdata (slot_wdata[0]),
    .rdata (slot_rdata[0])
  );

  ram_256x32 u_slot1 (
    .clk   (clk),
    .ce    (slot_ce[1]),
    .we    (slot_we[1]),
    .addr  (slot_addr[1]),
    .wdata (slot_wdata[1]),
    .rdata (slot_rdata[1])
  );

  assign tx_slot_grant = tx_slot_req;
  assign rs_slot_grant = rs_hit[0] || rs_hit[1];
  assign tx_slot_valid = |tx_read_done;
  assign tx_slot_data = tx_read_done[1] ? slot_rdata[1] : slot_rdata[0];
  assign rs_slot_valid = |rs_read_done;
  assign rs_slot_data = rs_read_done[1] ? slot_rdata[1] : slot_rdata[0];

  // Multilink events, one slice at a time in turn
  logic [2:0]  ml_pick;
  logic        ml_load;
  logic [3:0]  ml_turn;
  logic [30:0] ml_data;

  assign ml_pick = round_robin(ml_request, ml_turn);
  assign ml_load = ml_pick[2] && (!ml_valid || ml_ready);

  for (genvar s = 0; s < 4; s++) begin : g_ml_grant
    assign ml_grant[s] = ml_load && ml_pick[1:0] == 2'(s);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ml_valid <= 1'b0;
      ml_turn <= '0;
    end else begin
      if (ml_load) begin
        ml_valid <= 1'b1;
        ml_turn <= next_turn(ml_pick[1:0]);
      end else if (ml_ready) begin
        ml_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ml_load) begin
      ml_end <= head_kind[ml_pick[1:0]] == EV_ML_END;
      ml_head[8:7] <= ml_pick[1:0];
      if (head_kind[ml_pick[1:0]] == EV_ML_END) begin
        ml_head[6:0] <= fragment_head[ml_pick[1:0]];
      end else begin
        ml_head[6:0] <= head_page[ml_pick[1:0]];
      end
      ml_data <= head_data[ml_pick[1:0]];
    end
  end

  assign ml_bundle = ml_data[30:24];
  assign ml_seq = ml_data[23:0];
  assign ml_last = ml_data[8:0];
  assign ml_err = ml_data[9];

  // Banks: a slice write takes the bank, and a reader read that meets it is refused and retried
  logic [NUM_BANKS-1:0]        bank_write;
  logic [NUM_BANKS-1:0]        bank_read;
  logic [NUM_BANKS-1:0]        bank_ce;
  logic [NUM_BANKS-1:0]        bank_write_enable;
  logic [NUM_BANKS-1:0][7:0]   bank_addr;
  logic [NUM_BANKS-1:0][127:0] bank_rdata;
  logic [NUM_SLICES-1:0][127:0] bank_wdata;
  logic [NUM_BANKS-1:0]        line_issued;
  logic [NUM_BANKS-1:0]        line_done;

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_line_data
    logic gated_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_we[s]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      bank_wdata[s] <= bank_data[s];
    end
  end

  for (genvar k = 0; k < NUM_BANKS; k++) begin : g_bank
    assign bank_write[k] = bank_we[k / 2] && bank_sel[k / 2] == 1'(k % 2);
    assign bank_read[k] = tx_line_req && tx_line_bank == 3'(k) && !bank_write[k];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_ce[k] <= 1'b0;
        bank_write_enable[k] <= 1'b0;
        line_issued[k] <= 1'b0;
        line_done[k] <= 1'b0;
      end else begin
        bank_ce[k] <= bank_write[k] || bank_read[k];
        bank_write_enable[k] <= bank_write[k];
        line_issued[k] <= bank_read[k];
        line_done[k] <= line_issued[k];
      end
    end

    always_ff @(posedge clk) begin
      bank_addr[k] <= bank_write[k] ? bank_row[k / 2] : tx_line_row;
    end

    ram_256x128 u_bank (
      .clk   (clk),
      .ce    (bank_ce[k]),
      .we    (bank_write_enable[k]),
      .addr  (bank_addr[k]),
      .wdata (bank_wdata[k / 2]),
      .rdata (bank_rdata[k])
    );
  end

  assign tx_line_grant = |bank_read;
  assign tx_line_valid = |line_done;

  always_comb begin
    tx_line_data = '0;
    for (int k = 0; k < NUM_BANKS; k++) begin
      tx_line_data = tx_line_data | (bank_rdata[k] & {128{line_done[k]}});
    end
  end

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n) !(tx_free_valid && rs_hold_valid && rs_free_valid));
  assert property (@(posedge clk) disable iff (!rst_n) !tx_line_req || (int'(tx_line_bank) < NUM_BANKS));

endmodule
