// NP link output stage on clk_pkt
module np_tx_link (
  input  logic              clk_pkt,
  input  logic              pkt_rst_n,
  input  logic              core_rst_n,
  input  logic              scan_en,

  // Beat buffer, held on clk_core
  input  logic [3:0][146:0] beat,
  input  logic [2:0]        write_pointer,
  output logic [2:0]        commit_pointer,

  // NP link
  output logic              np_valid,
  output logic [127:0]      np_data,
  output logic [9:0]        np_chan,
  output logic              np_bundle,
  output logic              np_sop,
  output logic              np_eop,
  output logic              np_err,
  output logic [4:0]        np_bytes,
  input  logic              np_ready
);

  // We keep the beat on show in the buffer until the NP takes it, and the commit pointer moves only
  // on a taken beat, so the buffer itself is the skid store. The output register loads through a
  // clock gate whenever it is empty or its beat is taken, and np_ready reaches only the gate enable,
  // np_valid and the commit pointer.
  // rst_pkt_n leaves the commit pointer alone, so the link resumes at the first beat not taken.
  // The core reset comes from a clk_core flop and is used here directly, because the two clocks are
  // one synchronous pair and the path is timed in one core cycle.
  logic [2:0] load_pointer;
  logic       available;
  logic       load;
  logic       output_clk;

  assign load_pointer = commit_pointer + {2'd0, np_valid};
  assign available = load_pointer != write_pointer;
  assign load = !np_valid || np_ready;

  clock_gate u_gate (
    .clk         (clk_pkt),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // The sideband loads zero when no beat is waiting, so it is never unknown after reset
  logic [146:0] next_beat;

  assign next_beat = beat[load_pointer[1:0]];

  always_ff @(posedge output_clk) begin
    np_data <= next_beat[146:19];
    if (available) begin
      {np_chan, np_bundle, np_sop, np_eop, np_err, np_bytes} <= next_beat[18:0];
    end else begin
      {np_chan, np_bundle, np_sop, np_eop, np_err, np_bytes} <= '0;
    end
  end

  always_ff @(posedge clk_pkt) begin
    if (!core_rst_n) begin
      commit_pointer <= '0;
    end else begin
      commit_pointer <= commit_pointer + {2'd0, np_valid && np_ready};
    end
  end

  always_ff @(posedge clk_pkt) begin
    if (!pkt_rst_n || !core_rst_n) begin
      np_valid <= 1'b0;
    end else if (load) begin
      np_valid <= available;
    end
  end

endmodule
