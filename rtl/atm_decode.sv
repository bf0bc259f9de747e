// ATM cell delineation and payload extraction, one lane word at a time
//
// The HEC is checked at all four byte positions of the word in parallel, each over the four
// bytes before it taken from hold_in and the word. While hunting, the first correct HEC starts
// PRESYNC. In PRESYNC and SYNC only the position where the cell offset puts the HEC byte is used,
// and a failure that drops back to HUNT goes on hunting in the rest of the word. Payload bytes of
// accepted cells (SYNC, correct HEC, user cell) are packed to the top of payload.
module atm_decode (
  input  logic [31:0] data,
  input  logic [31:0] hold_in,
  input  logic [13:0] state_in,
  output logic [31:0] payload,
  output logic [2:0]  count,
  output logic        cell_done,
  output logic        sdu_end,
  output logic        hec_bad,
  output logic        cell_drop,
  output logic        sync_lost,
  output logic [31:0] hold_out,
  output logic [13:0] state_out
);

  // Delineation state (12 bits, state_out[13:12] always zero)
  //   [11:8] phase   0 HUNT after restart (hold_in holds no stream bytes yet), 1 HUNT,
  //                  2..7 PRESYNC with 0..5 HECs confirmed, 8..14 SYNC with 0..6 bad HECs in a row
  //   [7:2]  offset  cell offset of the word's first byte, 0..52 (header 0..4, payload 5..52),
  //                  zero in HUNT
  //   [1]    accept  the current cell's payload is delivered
  //   [0]    last    the current cell ends its SDU (PTI[0] = 1)
  // Restart value is all zeros. hold_in must be the previous word (hold_out) whenever the phase
  // is HUNT or the offset is 1 to 4, because the bytes before a HEC byte are read from it. The
  // cell whose header is the sixth confirmation in PRESYNC is the first one accepted.
  localparam logic [3:0] HUNT = 4'd1;
  localparam logic [3:0] PRESYNC = 4'd2;
  localparam logic [3:0] PRESYNC_LAST = 4'd7;
  localparam logic [3:0] SYNC = 4'd8;
  localparam logic [3:0] SYNC_LAST = 4'd14;

  logic [3:0] phase;
  logic [5:0] offset;
  logic       accept;
  logic       last;

  assign phase = state_in[11:8];
  assign offset = state_in[7:2];
  assign accept = state_in[1];
  assign last = state_in[0];

  // Header check at each byte position j, over the four bytes before it. The HEC is linear in
  // the header bits, so each syndrome bit is split into a part from the word, which is early, and
  // a part from hold_in, which comes late from the context macro.
  function automatic logic [255:0] hec_columns();
    logic [255:0] columns;
    logic [7:0]   crc;
    columns = '0;
    for (int i = 0; i < 32; i++) begin
      crc = 8'd0;
      for (int n = 31; n >= 0; n--) begin
        crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ (n == i)) ? 8'h07 : 8'h00);
      end
      for (int k = 0; k < 8; k++) begin
        columns[32 * k + i] = crc[k];
      end
    end
    return columns;
  endfunction

  localparam logic [255:0] HEC_COLUMNS = hec_columns();
  localparam logic [7:0] HEC_COSET = 8'h55;

  logic [63:0] stream;
  logic [7:0]  data_byte [4];
  logic [3:0]  hec_ok;
  logic [3:0]  user_cell;
  logic [3:0]  last_cell;

  assign stream = {hold_in, data};

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [63:0] header_mask;
      logic [63:0] user_mask;
      logic [7:0]  from_word;
      logic [7:0]  from_hold;
      data_byte[j] = data[31 - 8 * j -: 8];
      for (int k = 0; k < 8; k++) begin
        header_mask = {32'd0, HEC_COLUMNS[32 * k +: 32]} << (32 - 8 * j);
        from_word[k] = ^(data & header_mask[31:0]) ^ HEC_COSET[k] ^ data_byte[j][k];
        from_hold[k] = ^(hold_in & header_mask[63:32]);
      end
      hec_ok[j] = from_word == from_hold;
      // User cell (VPI and VCI not both zero, PTI[2] clear)
      user_mask = 64'hfffffff0 << (32 - 8 * j);
      user_cell[j] = (|(data & user_mask[31:0]) | |(hold_in & user_mask[63:32])) & !stream[35 - 8 * j];
      last_cell[j] = stream[33 - 8 * j];
    end
  end

  // Where the HEC byte of the current cell falls in this word
  logic       hunting;
  logic       in_sync;
  logic       sync_cell;
  logic [3:0] check_at;
  logic       check;
  logic       check_ok;
  logic       check_user;
  logic       check_last;
  logic [3:0] hunt_from;
  logic [3:0] found;
  logic       any_found;
  logic [1:0] found_pos;

  always_comb begin
    hunting = phase[3:1] == 3'd0;
    in_sync = phase[3];
    sync_cell = in_sync | phase == PRESYNC_LAST;
    for (int j = 0; j < 4; j++) begin
      check_at[j] = !hunting && offset == 6'(4 - j);
    end
    check = |check_at;
    check_ok = |(check_at & hec_ok);
    check_user = |(check_at & user_cell);
    check_last = |(check_at & last_cell);
    // Positions still to hunt after a failed check, or all of them while hunting
    for (int j = 0; j < 4; j++) begin
      hunt_from[j] = (phase == HUNT) | |(check_at & ((4'd1 << j) - 4'd1));
    end
    found = 4'd0;
    for (int j = 0; j < 4; j++) begin
      found[j] = hunt_from[j] & hec_ok[j] & !(|(hunt_from & hec_ok & ((4'd1 << j) - 4'd1)));
    end
    any_found = |found;
    found_pos = 2'd0;
    for (int j = 0; j < 4; j++) begin
      found_pos = found_pos | ({2{found[j]}} & 2'(j));
    end
  end

  // Next state and counters
  logic       lose;
  logic       to_hunt;
  logic       cell_end;
  logic [6:0] offset_next;

  always_comb begin
    lose = check & !check_ok & (!in_sync | phase == SYNC_LAST);
    to_hunt = hunting | lose;
    cell_end = accept & offset >= 6'd49;
    hec_bad = in_sync & check & !check_ok;
    sync_lost = in_sync & lose;
    cell_drop = sync_cell & check & check_ok & !check_user;
    cell_done = cell_end;
    sdu_end = cell_end & last;
    offset_next = 7'(offset) + 7'd4;
    if (offset_next >= 7'd53) begin
      offset_next = offset_next - 7'd53;
    end
    state_out = 14'd0;
    if (to_hunt) begin
      if (any_found) begin
        state_out[11:8] = PRESYNC;
        state_out[7:2] = 6'd8 - 6'(found_pos);
      end else begin
        state_out[11:8] = HUNT;
      end
    end else begin
      state_out[7:2] = offset_next[5:0];
      if (!check) begin
        state_out[11:8] = phase;
        state_out[1] = accept & !cell_end;
        state_out[0] = last & !cell_end;
      end else if (!check_ok) begin
        state_out[11:8] = phase + 4'd1;
      end else if (sync_cell) begin
        state_out[11:8] = SYNC;
        state_out[1] = check_user;
        state_out[0] = check_user & check_last;
      end else begin
        state_out[11:8] = phase + 4'd1;
      end
    end
  end

  assign hold_out = data;

  // Payload: the rest of the word after a newly accepted header, or the running cell's bytes
  // (bytes past count are not cleared)
  logic       new_cell;
  logic [1:0] first_byte;

  always_comb begin
    new_cell = sync_cell & check & check_ok & check_user;
    first_byte = 2'd0;
    count = 3'd0;
    if (check) begin
      first_byte = 2'(3'd5 - offset[2:0]);
    end
    if (new_cell) begin
      count = offset[2:0] - 3'd1;
    end else if (accept && offset >= 6'd5) begin
      count = (offset <= 6'd49) ? 3'd4 : 3'(6'd53 - offset);
    end
    payload = data << {first_byte, 3'd0};
  end

endmodule
