// Free pages of one slice, with the prefetched offer, the member-page count and the page budget
module page_store_free_map
  import rla_pkg::*;
#(
  parameter bit RESERVE_LAST = 1'b0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [6:0] member_quota,
  input  logic       take,
  input  logic       take_member,
  input  logic       free_valid,
  input  logic [6:0] free_page,
  input  logic       free_member,
  input  logic [1:0] plain_closed,
  output logic       offer_valid,
  output logic [6:0] offer_page,
  output logic [7:0] free_count,
  output logic [7:0] member_count,
  output logic       quota_ok,
  output logic       budget_full
);

  // The map holds the free pages that are not on offer. A freed page sets its bit at the end of the
  // cycle, so the earliest offer of it is two cycles after the free.
  logic [127:0]      map;
  logic [127:0]      freed;
  logic [15:0]       group_any;
  logic [15:0]       group_first;
  logic [127:0]      within_first;
  logic [47:0]       within_index;
  logic [3:0]        group_index;
  logic [2:0]        bit_index;
  logic [127:0]      first;
  logic              refill;
  logic              taken;
  logic [7:0]        member_next;
  logic [7:0]        held;
  logic [7:0]        held_next;
  logic [7:0]        open_next;

  always_comb begin
    freed = '0;
    freed[free_page] = free_valid;
  end

  // Lowest free page: the first page of each group of eight and the first non-empty group are
  // found side by side, each as a masked OR, to keep the path into the map short
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |map[8 * g +: 8];
      within_index[3 * g +: 3] = '0;
      for (int b = 0; b < 8; b++) begin
        within_first[8 * g + b] = map[8 * g + b] && ((map[8 * g +: 8] & 8'((1 << b) - 1)) == 8'd0);
        if (within_first[8 * g + b]) begin
          within_index[3 * g +: 3] = 3'(b);
        end
      end
    end
    group_index = '0;
    bit_index = '0;
    for (int g = 0; g < 16; g++) begin
      group_first[g] = group_any[g] && ((group_any & 16'((1 << g) - 1)) == 16'd0);
      first[8 * g +: 8] = within_first[8 * g +: 8] & {8{group_first[g]}};
      if (group_first[g]) begin
        group_index = 4'(g);
        bit_index = within_index[3 * g +: 3];
      end
    end
  end

  assign taken = take & offer_valid;
  assign refill = !offer_valid | taken;
  assign member_next = member_count + {7'd0, taken & take_member} - {7'd0, free_valid & free_member};

  // Pages held outside the queues: member pages, and plain pages taken and not yet closed. A plain
  // page leaves this count when its closing slot write enters the event queue.
  assign held_next = held + {7'd0, taken} - {7'd0, free_valid & free_member} - {6'd0, plain_closed};
  assign open_next = held_next - member_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map <= RESERVE_LAST ? {1'b0, {127{1'b1}}} : {128{1'b1}};
      offer_valid <= 1'b0;
      offer_page <= '0;
      free_count <= RESERVE_LAST ? 8'd127 : 8'd128;
      member_count <= '0;
      quota_ok <= 1'b1;
      held <= '0;
      budget_full <= 1'b0;
    end else begin
      map <= (map & ~(refill ? first : '0)) | freed;
      if (refill) begin
        offer_valid <= |group_any;
        offer_page <= {group_index, bit_index};
      end
      free_count <= free_count + {7'd0, free_valid} - {7'd0, taken};
      member_count <= member_next;
      quota_ok <= member_next < {1'b0, member_quota};
      held <= held_next;
      budget_full <= open_next >= 8'(PAGE_BUDGET) || (held_next >= 8'(HELD_LIMIT) && open_next >= 8'(OPEN_FLOOR));
    end
  end

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n) !take || offer_valid);
  assert property (@(posedge clk) disable iff (!rst_n) (freed & map) == '0);
  assert property (@(posedge clk) disable iff (!rst_n)
    !(offer_valid && free_valid && free_page == offer_page));
  assert property (@(posedge clk) disable iff (!rst_n) held >= member_count);

endmodule
