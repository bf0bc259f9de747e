// Lane heads into the slice queues.
// The head word of lane i goes to the queue of slice chan[1:0]. Each queue takes at most one word
// a cycle, chosen round robin among the lanes that want it, and takes nothing while its slice is
// not ready. When a slice is not built, the words for it are dropped at once and counted.
module distributor
  import rla_pkg::*;
#(
  parameter int NUM_SLICES = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic [3:0]                   lane_valid,
  input  lane_word_t [3:0]             lane_word,
  output logic [3:0]                   lane_pop,

  input  logic [NUM_SLICES-1:0]        slice_ready,
  output logic [NUM_SLICES-1:0]        q_valid,
  output slice_word_t [NUM_SLICES-1:0] q_word,
  input  logic [NUM_SLICES-1:0]        q_pop,

  output logic [2:0]                   no_slice_drop
);

  localparam int QUEUE_DEPTH = 4;

  logic [NUM_SLICES-1:0][3:0] grant;
  logic [3:0]                 missing;

  // Slice queues
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_queue
    slice_word_t entry [QUEUE_DEPTH];
    logic [2:0]  count;
    logic [1:0]  wr_idx;
    logic [1:0]  rd_idx;
    logic [1:0]  rr_ptr;
    logic [3:0]  request;
    logic        room;
    logic        take;
    logic [1:0]  winner;
    lane_word_t  take_word;

    assign room = (count != 3'(QUEUE_DEPTH)) && slice_ready[s];

    // Round robin from the pointer
    always_comb begin
      for (int i = 0; i < 4; i++) begin
        request[i] = lane_valid[i] && (lane_word[i].chan[1:0] == 2'(s));
      end

      take = 1'b0;
      winner = rr_ptr;
      for (int k = 0; k < 4; k++) begin
        if (!take && room && request[2'(rr_ptr + 2'(k))]) begin
          take = 1'b1;
          winner = 2'(rr_ptr + 2'(k));
        end
      end

      grant[s] = '0;
      grant[s][winner] = take;
      take_word = lane_word[winner];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
        wr_idx <= '0;
        rd_idx <= '0;
        rr_ptr <= '0;
      end else begin
        count <= count + 3'(take) - 3'(q_pop[s]);

        if (take) begin
          wr_idx <= wr_idx + 2'd1;
          rr_ptr <= winner + 2'd1;
        end

        if (q_pop[s]) begin
          rd_idx <= rd_idx + 2'd1;
        end
      end
    end

    // Queue entries, each behind its own clock gate
    for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
      logic        entry_clk;
      slice_word_t word_q;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (take && (wr_idx == 2'(e))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        word_q.lost <= take_word.lost;
        word_q.start <= take_word.start;
        word_q.index <= take_word.chan[9:2];
        word_q.data <= take_word.data;
      end

      assign entry[e] = word_q;
    end

    assign q_valid[s] = (count != 3'd0);
    assign q_word[s] = entry[rd_idx];
  end

  // Words for a slice that is not built
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      missing[i] = lane_valid[i] && (32'(lane_word[i].chan[1:0]) >= NUM_SLICES);
    end
  end

  always_comb begin
    lane_pop = missing;
    for (int s = 0; s < NUM_SLICES; s++) begin
      lane_pop = lane_pop | grant[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      no_slice_drop <= '0;
    end else begin
      no_slice_drop <= 3'(missing[0]) + 3'(missing[1]) + 3'(missing[2]) + 3'(missing[3]);
    end
  end

endmodule
