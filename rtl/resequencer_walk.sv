// Frees the pages of dropped fragments by following their slot links
module resequencer_walk
  import rla_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [3:0]      push,
  input  logic [3:0][8:0] push_head,
  input  logic [8:0]      push_last,
  output logic [1:0]      count,
  output logic            slot_req,
  output logic [8:0]      slot_page,
  input  logic            slot_grant,
  input  logic            slot_valid,
  input  logic [31:0]     slot_data,
  output logic            free_valid,
  output logic [8:0]      free_page,
  output logic            free_member
);

  logic             head_valid;
  logic [8:0]       head_page;
  logic [8:0]       head_last;
  logic             pop;
  logic             busy;
  logic             waiting;
  logic [8:0]       last;
  logic [8:0]       next;
  logic             final_page;
  slot_t            slot;

  resequencer_queue #(
    .TAG_BITS (9),
    .DEPTH    (2)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (|push),
    .push_mask  (push),
    .push_page  (push_head),
    .push_tag   (push_last),
    .count      (count),
    .head_valid (head_valid),
    .head_page  (head_page),
    .head_tag   (head_last),
    .pop        (pop)
  );

  // One page a step: read its slot, free it, then go on to its link. The walk ends at the known last
  // page, at a slot marked as the end, or at a null link, whichever comes first.
  assign pop = !busy && head_valid;
  assign slot = slot_data;
  assign next = slot.next;
  assign final_page = slot_page == last || slot.last_end || next == NULL_PAGE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      slot_req <= 1'b0;
      waiting <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      free_valid <= 1'b0;
      if (pop) begin
        busy <= 1'b1;
        slot_req <= 1'b1;
      end
      if (slot_req && slot_grant) begin
        slot_req <= 1'b0;
        waiting <= 1'b1;
      end
      if (waiting && slot_valid) begin
        waiting <= 1'b0;
        free_valid <= 1'b1;
        if (final_page) begin
          busy <= 1'b0;
        end else begin
          slot_req <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      slot_page <= head_page;
      last <= head_last;
    end else if (waiting && slot_valid) begin
      slot_page <= next;
    end
    if (waiting && slot_valid) begin
      free_page <= slot_page;
      free_member <= slot.bundle_tag;
    end
  end

endmodule
