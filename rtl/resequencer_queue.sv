// Queue of page groups: an entry holds up to four pages of one event and hands them out lowest first
module resequencer_queue #(
  parameter int TAG_BITS = 1,
  parameter int DEPTH = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                write,
  input  logic [3:0]          push_mask,
  input  logic [3:0][8:0]     push_page,
  input  logic [TAG_BITS-1:0] push_tag,
  output logic [1:0]          count,
  output logic                head_valid,
  output logic [8:0]          head_page,
  output logic [TAG_BITS-1:0] head_tag,
  input  logic                pop
);

  logic [DEPTH-1:0][3:0]      mask;
  logic [DEPTH-1:0][3:0][8:0] page;
  logic [DEPTH-1:0][TAG_BITS-1:0] tag;
  logic [1:0]                 write_pointer;
  logic [1:0]                 read_pointer;
  logic                       push;
  logic [3:0]                 head_mask;
  logic [3:0]                 lowest;
  logic                       last_of_group;

  assign push = |push_mask;
  assign head_mask = mask[read_pointer];
  assign lowest = head_mask & ~(head_mask - 4'd1);
  assign last_of_group = head_mask == lowest;

  // The entry at the write pointer is free, so it is written on every write strobe and taken into
  // the queue only when the group holds a page. This keeps the page count off the enable path.
  always_comb begin
    logic [3:0][8:0] group;
    group = page[read_pointer];
    head_page = '0;
    for (int j = 0; j < 4; j++) begin
      if (lowest[j]) begin
        head_page = head_page | group[j];
      end
    end
  end

  assign head_tag = tag[read_pointer];
  assign head_valid = count != 2'd0;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mask[e] <= '0;
      end else if (write && write_pointer == 2'(e)) begin
        mask[e] <= push_mask;
      end else if (pop && read_pointer == 2'(e)) begin
        mask[e] <= head_mask & ~lowest;
      end
    end

    logic                gated_clk;
    logic [3:0][8:0]     stored_page;
    logic [TAG_BITS-1:0] stored_tag;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_pointer == 2'(e)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored_page <= push_page;
      stored_tag <= push_tag;
    end

    assign page[e] = stored_page;
    assign tag[e] = stored_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == 2'(DEPTH - 1)) ? 2'd0 : write_pointer + 2'd1;
      end
      if (pop && last_of_group) begin
        read_pointer <= (read_pointer == 2'(DEPTH - 1)) ? 2'd0 : read_pointer + 2'd1;
      end
      if (push && !(pop && last_of_group)) begin
        count <= count + 2'd1;
      end else if (!push && pop && last_of_group) begin
        count <= count - 2'd1;
      end
    end
  end

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n) !pop || head_valid);
  assert property (@(posedge clk) disable iff (!rst_n) !write || count < 2'(DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n) !push || write);

endmodule
