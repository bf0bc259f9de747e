// Two-clock lane FIFO on the 32x46 register file.
// The write side adds two parity bits and writes one word per clk_line cycle. A word that finds the
// FIFO full is dropped, and a loss marker naming the first channel that lost a word follows as soon
// as there is room. The read side keeps a three-word show-ahead buffer filled from the registered
// macro read port, so a word a cycle streams out while the FIFO holds several. A core reset idles
// both sides with both pointers at zero, while a line reset leaves the pointers alone and the read
// side reads out and counts every word written before it.
module lane_fifo
  import rla_pkg::*;
(
  input  logic        clk_line,
  input  logic        line_rst_n,
  input  logic        in_valid,
  input  logic        in_start,
  input  logic [9:0]  in_chan,
  input  logic [31:0] in_data,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        out_valid,
  output lane_word_t  out_word,
  input  logic        out_pop,
  output logic [31:0] lost_count,
  output logic        lost_valid,
  output logic        parity_err
);

  localparam int BUFFER_DEPTH = 3;
  localparam int SETTLE_CYCLES = 5;

  function automatic logic [5:0] bin_to_gray(input logic [5:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [5:0] gray_to_bin(input logic [5:0] value);
    logic [5:0] result;
    result[5] = value[5];
    for (int i = 4; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  function automatic logic [45:0] with_parity(input lane_word_t word);
    logic [1:0] parity;
    parity[1] = ^{word.lost, word.start, word.chan, word.data[31:16]};
    parity[0] = ^word.data[15:0];
    return {parity, word};
  endfunction

  logic        ram_we;
  logic [4:0]  ram_waddr;
  logic [45:0] ram_wdata;
  logic        ram_re;
  logic [4:0]  ram_raddr;
  logic [45:0] ram_rdata;

  regfile_32x46 u_ram (
    .wclk  (clk_line),
    .we    (ram_we),
    .waddr (ram_waddr),
    .wdata (ram_wdata),
    .rclk  (clk),
    .re    (ram_re),
    .raddr (ram_raddr),
    .rdata (ram_rdata)
  );

  logic        lane_valid;
  lane_word_t  lane_word;
  logic        wr_idle;
  logic        line_wait;
  logic        write_enable;
  logic [5:0]  wr_ptr;
  logic [5:0]  wr_gray;
  logic        rd_active_line;
  logic [5:0]  rd_gray_line;
  logic [5:0]  rd_ptr_line;
  logic        full;
  logic        marker_pending;
  logic [9:0]  marker_chan;
  logic [31:0] drop_count;
  logic [31:0] drop_count_next;
  logic        write_marker;
  logic        write_word;
  logic        drop_word;
  lane_word_t  marker_word;
  logic        line_up;
  logic        wr_idle_core;
  logic [5:0]  wr_gray_core;
  logic [5:0]  wr_ptr_core;
  logic        rd_active;
  logic        running;
  logic        line_hold;
  logic        flushing;
  logic [2:0]  settle;
  logic [5:0]  flush_end;
  logic [5:0]  read_limit;
  logic        discard;
  logic [5:0]  rd_ptr;
  logic [5:0]  rd_gray;
  logic [2:0]  issued;
  logic        issue;
  logic        fetch_valid;
  logic        fetch_bad;
  lane_word_t  fetch_word;
  lane_word_t  buffer [BUFFER_DEPTH];
  logic [2:0]  buffer_count;
  logic [1:0]  buffer_wr_idx;
  logic [1:0]  buffer_rd_idx;
  logic        pop;

  // Lane input register (clk_line)
  always_ff @(posedge clk_line) begin
    if (!line_rst_n) begin
      lane_valid <= 1'b0;
      line_wait <= 1'b1;
    end else begin
      lane_valid <= in_valid;
      line_wait <= 1'b0;
    end
  end

  always_ff @(posedge clk_line) begin
    lane_word.lost <= 1'b0;
    lane_word.start <= in_start;
    lane_word.chan <= in_chan;
    lane_word.data <= in_data;
  end

  // Read side state into clk_line. These synchronizers have no reset, because the write side keeps
  // its pointer and follows the read side through a line reset.
  sync_bit u_rd_active_sync (
    .clk   (clk_line),
    .rst_n (1'b1),
    .d     (rd_active),
    .q     (rd_active_line)
  );

  for (genvar i = 0; i < 6; i++) begin : g_rd_gray_sync
    sync_bit u_sync (
      .clk   (clk_line),
      .rst_n (1'b1),
      .d     (rd_gray[i]),
      .q     (rd_gray_line[i])
    );
  end

  assign rd_ptr_line = gray_to_bin(rd_gray_line);
  assign full = (wr_ptr[5] != rd_ptr_line[5]) && (wr_ptr[4:0] == rd_ptr_line[4:0]);

  // Write decision. Nothing is written in a line reset or in the cycle after it, which the flush on
  // the read side depends on. A word still in the input register when the reset starts is dropped
  // without a count, as are words offered while the write side idles for a core reset.
  assign write_enable = line_rst_n && !line_wait && !wr_idle;
  assign write_marker = write_enable && marker_pending && !full;
  assign write_word = write_enable && !marker_pending && lane_valid && !full;
  assign drop_word = write_enable && lane_valid && !write_word;
  assign drop_count_next = (drop_count == 32'hFFFF_FFFF) ? drop_count : drop_count + 32'd1;

  // A lane word that arrives while the marker is written is dropped and counted in that marker,
  // because a lane at full rate leaves no spare write slot for the marker.
  always_comb begin
    marker_word.lost = 1'b1;
    marker_word.start = 1'b0;
    marker_word.chan = marker_chan;
    marker_word.data = lane_valid ? drop_count_next : drop_count;
  end

  // Pointer and marker state. The write side idles while the read side does and is set up by that
  // handshake, not by line_rst_n, so it needs the core reset at power-up. The pointer goes to zero
  // one cycle after wr_idle rises and its Gray copy a cycle later, so the read side always sees
  // wr_idle before the pointer moves. A marker pending at a line reset is written after it.
  always_ff @(posedge clk_line) begin
    wr_idle <= !rd_active_line;
    wr_gray <= bin_to_gray(wr_ptr);
    ram_we <= write_marker || write_word;

    if (wr_idle) begin
      wr_ptr <= '0;
      marker_pending <= 1'b0;
      drop_count <= '0;
    end else begin
      if (write_marker || write_word) begin
        wr_ptr <= wr_ptr + 6'd1;
      end

      if (write_marker) begin
        marker_pending <= 1'b0;
        drop_count <= '0;
      end else if (drop_word) begin
        marker_pending <= 1'b1;
        drop_count <= marker_pending ? drop_count_next : 32'd1;
      end
    end
  end

  always_ff @(posedge clk_line) begin
    ram_waddr <= wr_ptr[4:0];
    ram_wdata <= with_parity(write_marker ? marker_word : lane_word);
    if (drop_word && !marker_pending) begin
      marker_chan <= lane_word.chan;
    end
  end

  // Write side state into clk_core
  sync_bit u_line_up_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (line_rst_n),
    .q     (line_up)
  );

  sync_bit u_wr_idle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wr_idle),
    .q     (wr_idle_core)
  );

  for (genvar i = 0; i < 6; i++) begin : g_wr_gray_sync
    sync_bit u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_core[i])
    );
  end

  // Core reset handshake. The read side idles with its pointers at zero until it sees the write side
  // idle too, and starts reading once the write side runs again. The write side idles only in
  // answer to the read side, so the read side never waits for an idle phase that has passed
  // unseen. A running read side that sees wr_idle drops back before the pointer jump reaches it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_active <= 1'b0;
      running <= 1'b0;
    end else if (!rd_active) begin
      rd_active <= wr_idle_core;
    end else if (!running) begin
      running <= !wr_idle_core;
    end else if (wr_idle_core) begin
      rd_active <= 1'b0;
      running <= 1'b0;
    end
  end

  // Line reset flush. From the first cycle line_up is low, words go to the loss count instead of
  // out. The write pointer's Gray copy stops in the first clk_line cycle of the reset and moves
  // again three clk_line cycles after the release at the earliest, so we take the flush limit
  // SETTLE_CYCLES cycles after line_up returns: the last step before the reset has crossed by then
  // and the first one after it cannot have. This counts on the clock periods (3215 and 1176 ps).
  // With every synchronizer resolving a cycle late the window is 3 to 8 cycles, and we sit at 5.
  always_ff @(posedge clk) begin
    if (!rst_n || !running) begin
      line_hold <= 1'b0;
      flushing <= 1'b0;
      settle <= '0;
    end else if (!line_up) begin
      line_hold <= 1'b1;
      flushing <= 1'b1;
      settle <= '0;
    end else if (line_hold) begin
      line_hold <= (settle != 3'(SETTLE_CYCLES - 1));
      settle <= settle + 3'd1;
    end else if ((rd_ptr == flush_end) && (issued == 3'd0)) begin
      flushing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (line_hold) begin
      flush_end <= wr_ptr_core;
    end
  end

  assign read_limit = (flushing && !line_hold) ? flush_end : wr_ptr_core;

  // A pop frees its buffer place for a read issued in the same cycle, so three places cover the
  // two-cycle read latency at a word a cycle.
  assign out_valid = running && line_up && !flushing && !wr_idle_core && (buffer_count != 3'd0);
  assign discard = flushing && (buffer_count != 3'd0);
  assign pop = (out_valid && out_pop) || discard;
  assign issue = running && (read_limit != rd_ptr) && ((issued != 3'(BUFFER_DEPTH)) || pop);
  assign out_word = buffer[buffer_rd_idx];

  // Read pointers and the show-ahead buffer
  always_ff @(posedge clk) begin
    if (!rst_n || !running) begin
      rd_ptr <= '0;
      rd_gray <= '0;
      ram_re <= 1'b0;
      fetch_valid <= 1'b0;
      issued <= '0;
      buffer_count <= '0;
      buffer_wr_idx <= '0;
      buffer_rd_idx <= '0;
    end else begin
      rd_gray <= bin_to_gray(rd_ptr);
      ram_re <= issue;
      fetch_valid <= ram_re;

      if (issue) begin
        rd_ptr <= rd_ptr + 6'd1;
      end

      issued <= issued + 3'(issue) - 3'(pop);
      buffer_count <= buffer_count + 3'(fetch_valid) - 3'(pop);

      if (fetch_valid) begin
        buffer_wr_idx <= (buffer_wr_idx == 2'(BUFFER_DEPTH - 1)) ? 2'd0 : buffer_wr_idx + 2'd1;
      end

      if (pop) begin
        buffer_rd_idx <= (buffer_rd_idx == 2'(BUFFER_DEPTH - 1)) ? 2'd0 : buffer_rd_idx + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    wr_ptr_core <= gray_to_bin(wr_gray_core);
    ram_raddr <= rd_ptr[4:0];
  end

  // Parity check; a bad word leaves as a loss marker of its channel with a zero count
  assign fetch_bad = (^{ram_rdata[45], ram_rdata[43:16]}) || (^{ram_rdata[44], ram_rdata[15:0]});

  always_comb begin
    fetch_word = ram_rdata[43:0];
    if (fetch_bad) begin
      fetch_word.lost = 1'b1;
      fetch_word.start = 1'b0;
      fetch_word.data = '0;
    end
  end

  // Buffer places, each behind its own clock gate
  for (genvar e = 0; e < BUFFER_DEPTH; e++) begin : g_buffer
    logic       place_clk;
    lane_word_t word_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (fetch_valid && (buffer_wr_idx == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (place_clk)
    );

    always_ff @(posedge place_clk) begin
      word_q <= fetch_word;
    end

    assign buffer[e] = word_q;
  end

  // Loss counts: a marker taken out or flushed adds its count, any other flushed word adds one.
  // A word with bad parity is a marker with a zero count, so it shows in PARITY_ERR only.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_valid <= 1'b0;
      parity_err <= 1'b0;
    end else begin
      lost_valid <= (out_valid && out_pop && out_word.lost) || discard;
      parity_err <= fetch_valid && fetch_bad;
    end
  end

  always_ff @(posedge clk) begin
    lost_count <= (discard && !out_word.lost) ? 32'd1 : out_word.data;
  end

endmodule
