// Event queue of one slice, sixteen entries, two pushes a cycle
module page_store_event_queue
  import rla_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [1:0]              push_valid,
  input  slice_event_t [1:0]      push_entry,
  output logic                    room,
  output logic                    head_valid,
  output logic [1:0]              head_kind,
  output logic                    head_odd,
  output logic                    head_start,
  output logic                    head_last_end,
  output logic [6:0]              head_page,
  output logic [30:0]             head_data,
  input  logic                    pop
);

  // An entry keeps the kind, the page inside the slice and 31 bits of payload, laid out so that
  // most bits need no selection by kind:
  //   slot write    {1'b0, slot[29:0]} (the spare bits are written as zero)
  //   registration  {bundle, seq[23:0]}
  //   end           {bundle, 14'bx, err, last page}
  // The B and E bits of a registration are not kept, because ordering does not use them.
  localparam int WIDTH = 40;

  logic [WIDTH-1:0]      packed_entry [2];
  logic [1:0][WIDTH-1:0] bank_input;
  logic [1:0][1:0]       bank_write;
  logic [WIDTH-1:0]      entry [2][8];
  logic [3:0]            write_pointer;
  logic [3:0]            read_pointer;
  logic [4:0]            count;
  logic [4:0]            count_next;
  logic [1:0]            push_count;
  logic                  first_port;

  // Packing
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      packed_entry[p][39:38] = push_entry[p].kind;
      packed_entry[p][37:31] = push_entry[p].page[6:0];
      packed_entry[p][30:24] = push_entry[p].kind[1] ? push_entry[p].bundle : {1'b0, push_entry[p].data[29:24]};
      packed_entry[p][23:10] = push_entry[p].data[23:10];
      packed_entry[p][9] = (push_entry[p].kind == EV_ML_END) ? push_entry[p].err : push_entry[p].data[9];
      packed_entry[p][8:0] = push_entry[p].data[8:0];
    end
  end

  // Even entries sit in bank 0 and odd ones in bank 1, so each bank takes one push a cycle
  assign push_count = {1'b0, push_valid[0]} + {1'b0, push_valid[1]};
  assign first_port = !push_valid[0];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (write_pointer[0] == 1'(b)) begin
        bank_input[b] = packed_entry[first_port];
        bank_write[b] = {1'b0, push_valid != 2'b00};
      end else begin
        bank_input[b] = packed_entry[1];
        bank_write[b] = {push_valid == 2'b11, 1'b0};
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar i = 0; i < 8; i++) begin : g_entry
      logic             gated_clk;
      logic             load;
      logic [3:0]       slot;
      logic [WIDTH-1:0] stored;

      // First push goes to the write pointer, the second to the entry after it
      assign slot = 4'(2 * i + b);
      assign load = (bank_write[b][0] && slot == write_pointer)
                    || (bank_write[b][1] && slot == write_pointer + 4'd1);

      clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        stored <= bank_input[b];
      end

      assign entry[b][i] = stored;
    end
  end

  // Pointers
  assign count_next = count + {3'd0, push_count} - {4'd0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      room <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {2'b0, push_count};
      read_pointer <= read_pointer + {3'd0, pop};
      count <= count_next;
      // Up to four passes of the slice are past issue but not yet here, each with up to three
      // entries, so room means at least twelve free entries.
      room <= count_next <= 5'd4;
    end
  end

  // Head. Its valid bit, kind, page parity and the start and end flags of a slot feed the slot
  // arbiter, so they are kept in a register that is prepared a cycle ahead, with the late pop
  // selecting between two prepared values.
  logic [WIDTH-1:0] head;
  logic [3:0]       after_pointer;
  logic [WIDTH-1:0] after_head;
  logic [5:0]       status;
  logic [5:0]       status_kept;
  logic [5:0]       status_popped;
  logic [5:0]       status_pushed;

  function automatic logic [5:0] status_of(input logic [WIDTH-1:0] value);
    return {1'b1, value[39:38], value[31], value[18], value[19]};
  endfunction

  assign head = entry[read_pointer[0]][read_pointer[3:1]];
  assign after_pointer = read_pointer + 4'd1;
  assign after_head = entry[after_pointer[0]][after_pointer[3:1]];
  assign status_pushed = status_of(packed_entry[first_port]) & {push_valid != 2'b00, 5'b11111};
  assign status_kept = (count != 5'd0) ? status : status_pushed;
  assign status_popped = (count >= 5'd2) ? status_of(after_head) : status_pushed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= pop ? status_popped : status_kept;
    end
  end

  assign head_valid = status[5];
  assign head_kind = status[4:3];
  assign head_odd = status[2];
  assign head_start = status[1];
  assign head_last_end = status[0];
  assign head_page = head[37:31];
  assign head_data = head[30:0];

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n) !pop || head_valid);
  assert property (@(posedge clk) disable iff (!rst_n) head_valid == (count != 5'd0));
  assert property (@(posedge clk) disable iff (!rst_n)
    !head_valid || status == status_of(head));
  assert property (@(posedge clk) disable iff (!rst_n) count + {3'd0, push_count} <= 5'd16);

endmodule
