// HDLC octet-stuffed receive decoder, one pass over a lane word
//
// The four bytes are walked in order from start_pos under each possible incoming state (hunting,
// open with no byte yet, open, open after an escape), and the state read from the context only
// picks one of the four results at the end. A pass ends at the first flag or escaped flag (abort)
// of a frame that holds a byte. A flag or abort of a frame with no byte is idle and the walk goes
// on. The kept bytes are unescaped and packed to the top of payload, and when the next frame's
// data starts later in the same word, again and again_pos send the slice back for it.
module hdlc_octet_decode (
  input  logic [31:0] data,
  input  logic [1:0]  start_pos,
  input  logic [2:0]  state_in,
  output logic [31:0] payload,
  output logic [2:0]  count,
  output logic        close,
  output logic        abort,
  output logic        again,
  output logic [1:0]  again_pos,
  output logic [2:0]  state_out
);

  // Protocol state
  //   000  hunting, no flag since the last abort or restart
  //   001  open, no byte since the flag
  //   010  open
  //   011  open, the last byte was a 0x7D that applies to the next byte
  //   101  as 011, with no byte since the flag
  // Restart value is 3'b000. A second pass starts just after a flag with state 3'b010. After an
  // abort (0x7D 0x7E) the channel hunts, so the 0x7E of the abort does not open a frame.
  localparam logic [7:0] FLAG = 8'h7e;
  localparam logic [7:0] ESCAPE = 8'h7d;

  typedef struct packed {
    logic [3:0] keep;
    logic [3:0] flip;
    logic       close;
    logic       abort;
    logic       again;
    logic [1:0] again_pos;
    logic [2:0] state_out;
  } pass_t;

  logic [7:0] bytes [4];
  logic [3:0] is_flag;
  logic [3:0] is_escape;
  logic [3:0] from_start;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bytes[b] = data[31 - 8 * b -: 8];
      is_flag[b] = bytes[b] == FLAG;
      is_escape[b] = bytes[b] == ESCAPE;
      from_start[b] = 2'(b) >= start_pos;
    end
  end

  // One pass under a given incoming state
  function automatic pass_t walk(input logic [2:0] state_start);
    pass_t      result;
    logic       open_now;
    logic       empty_now;
    logic       escape_now;
    logic       closed;
    logic       found;
    logic [1:0] last_flag;
    result = '0;
    open_now = state_start != 3'b000;
    empty_now = state_start == 3'b001 || state_start == 3'b101;
    escape_now = state_start == 3'b011 || state_start == 3'b101;
    closed = 1'b0;
    found = 1'b0;
    last_flag = 2'd0;
    for (int b = 0; b < 4; b++) begin
      if (from_start[b] && !closed) begin
        if (!open_now) begin
          open_now = is_flag[b];
          empty_now = 1'b1;
          escape_now = 1'b0;
        end else if (escape_now) begin
          escape_now = 1'b0;
          if (is_flag[b]) begin
            if (!empty_now) begin
              closed = 1'b1;
              result.close = 1'b1;
              result.abort = 1'b1;
            end
            open_now = 1'b0;
          end else begin
            result.keep = result.keep | (4'd1 << b);
            result.flip = result.flip | (4'd1 << b);
            empty_now = 1'b0;
          end
        end else if (is_escape[b]) begin
          escape_now = 1'b1;
        end else if (is_flag[b]) begin
          if (!empty_now) begin
            closed = 1'b1;
            result.close = 1'b1;
            last_flag = 2'(b);
            empty_now = 1'b1;
          end
        end else begin
          result.keep = result.keep | (4'd1 << b);
          empty_now = 1'b0;
        end
      end else if (closed && !found) begin
        // Rest of the word, skipping idle flags and empty aborts up to the next frame's data
        if (!open_now) begin
          if (is_flag[b]) begin
            open_now = 1'b1;
            empty_now = 1'b1;
            last_flag = 2'(b);
          end
        end else if (escape_now) begin
          escape_now = 1'b0;
          if (is_flag[b]) begin
            open_now = 1'b0;
          end else begin
            found = 1'b1;
          end
        end else if (is_escape[b]) begin
          escape_now = 1'b1;
        end else if (is_flag[b]) begin
          last_flag = 2'(b);
        end else begin
          found = 1'b1;
        end
      end
    end
    result.again = found;
    result.again_pos = last_flag + 2'd1;
    if (found) begin
      result.state_out = 3'b010;
    end else if (escape_now) begin
      result.state_out = empty_now ? 3'b101 : 3'b011;
    end else if (open_now) begin
      result.state_out = empty_now ? 3'b001 : 3'b010;
    end else begin
      result.state_out = 3'b000;
    end
    return result;
  endfunction

  pass_t hunting;
  pass_t open_empty;
  pass_t open_plain;
  pass_t open_escaped;
  pass_t empty_escaped;
  pass_t chosen;

  always_comb begin
    hunting = walk(3'b000);
    open_empty = walk(3'b001);
    open_plain = walk(3'b010);
    open_escaped = walk(3'b011);
    empty_escaped = walk(3'b101);
    case (state_in)
      3'b001: chosen = open_empty;
      3'b010: chosen = open_plain;
      3'b011: chosen = open_escaped;
      3'b101: chosen = empty_escaped;
      default: chosen = hunting;
    endcase
  end

  // Pack the kept bytes to the top
  logic [3:0] keep;
  logic [3:0] flip;
  logic [1:0] rank [4];

  assign keep = chosen.keep;
  assign flip = chosen.flip;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      rank[b] = 2'(keep[0] & (b > 0)) + 2'(keep[1] & (b > 1)) + 2'(keep[2] & (b > 2));
    end
    payload = 32'd0;
    for (int m = 0; m < 4; m++) begin
      for (int b = 0; b < 4; b++) begin
        if (b >= m && keep[b] && rank[b] == 2'(m)) begin
          payload[31 - 8 * m -: 8] = payload[31 - 8 * m -: 8] | (bytes[b] ^ {2'b00, flip[b], 5'b00000});
        end
      end
    end
    count = 3'(keep[0]) + 3'(keep[1]) + 3'(keep[2]) + 3'(keep[3]);
    close = chosen.close;
    abort = chosen.abort;
    again = chosen.again;
    again_pos = chosen.again_pos;
    state_out = chosen.state_out;
  end

endmodule
