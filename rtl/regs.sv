// Register map, configuration, sweep timers and event counters.
// Each access from the register port is decoded in one cycle and executed in the next. Channel
// registers become register operations of the slice that owns the channel, and a bundle write
// updates the bundle flops and then clears the bundle's state in the resequencer. Counter events
// pass two pipeline registers before the add, so a counter shows an event three cycles later.
module regs
  import rla_pkg::*;
#(
  parameter int NUM_SLICES = 4
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic                           acc_valid,
  input  logic                           acc_write,
  input  logic [15:0]                    acc_addr,
  input  logic [31:0]                    acc_wdata,
  output logic                           acc_done,
  output logic [31:0]                    acc_rdata,

  output logic [NUM_SLICES-1:0]          op_valid,
  output logic                           op_write,
  output logic [7:0]                     op_index,
  output chan_cfg_t                      op_wdata,
  input  logic [NUM_SLICES-1:0]          op_done,
  input  chan_cfg_t [NUM_SLICES-1:0]     op_rdata,

  output logic [127:0]                   bundle_enable,
  output logic [127:0][1:0]              bundle_format,
  output logic                           bundle_op_valid,
  output logic [6:0]                     bundle_op_index,
  input  logic                           bundle_op_done,

  output logic [6:0]                     low_watermark,
  output logic [6:0]                     member_quota,
  output logic                           sweep_start,
  output logic                           bundle_sweep_start,

  input  logic [NUM_SLICES-1:0]          slice_ready,
  input  logic                           reseq_ready,
  output logic                           all_ready,
  input  logic [NUM_SLICES-1:0][7:0]     free_count,
  input  logic [NUM_SLICES-1:0][7:0]     member_count,

  input  slice_counts_t [NUM_SLICES-1:0] slice_counts,
  input  logic [3:0][31:0]               lost_count,
  input  logic [3:0]                     lost_valid,
  input  logic [3:0]                     parity_err,
  input  logic [2:0]                     no_slice_drop,
  input  logic                           ml_late,
  input  logic                           ml_lost,
  input  logic                           ml_window,
  input  logic                           ml_drop_err
);

  localparam int NUM_COUNTERS = 20;
  localparam int LANE_COUNTERS = 4;

  // Counter numbers, address 0x0810 + number
  localparam int CNT_PARITY_ERR = 4;
  localparam int CNT_NO_SLICE = 5;
  localparam int CNT_SLICE_BASE = 6;
  localparam int CNT_ML_BASE = 16;

  typedef enum logic [2:0] {
    ACC_IDLE,
    ACC_EXEC,
    ACC_WAIT_OP,
    ACC_WAIT_BUNDLE
  } acc_state_e;

  acc_state_e  state;
  logic        is_chan;
  logic        is_bundle;
  logic        is_config;
  logic        is_status;
  logic        is_pages;
  logic        is_counter;
  logic [4:0]  counter_sel;
  logic        exec_write;
  logic        exec_read;
  logic [1:0]  chan_slice;
  logic        chan_present;
  logic [31:0] read_value;
  logic [31:0] counter_value;
  logic [3:0]  status_slices;

  logic [15:0] ctx_interval;
  logic [15:0] bundle_interval;
  logic        config_write;
  logic [2:0]  bundle_wdata;
  logic        config_clk;

  logic [9:0]  prescale;
  logic        unit_tick;
  logic        short_tick;
  logic [15:0] ctx_units;
  logic [15:0] bundle_units;

  logic [NUM_SLICES*10-1:0]              slice_counts_q;
  logic [3:0]                            parity_q;
  logic [2:0]                            no_slice_q;
  logic [3:0]                            ml_q;
  logic [NUM_COUNTERS-1:LANE_COUNTERS][2:0] event_sum;
  logic [NUM_COUNTERS-1:LANE_COUNTERS][2:0] event_count;
  logic [NUM_COUNTERS-1:0][31:0]         increment;
  logic [NUM_COUNTERS-1:0]               counter_event;
  logic [NUM_COUNTERS-1:0]               counter_clear;
  logic [NUM_COUNTERS-1:0]               counter_keep;
  logic [NUM_COUNTERS-1:0][31:0]         counter;

  // Access decode
  always_ff @(posedge clk) begin
    if (state == ACC_IDLE) begin
      is_chan <= (acc_addr[15:10] == 6'h00);
      is_bundle <= (acc_addr[15:7] == 9'h008);
      is_config <= (acc_addr[15:2] == 14'h0200) && (acc_addr[1:0] != 2'd3);
      is_status <= (acc_addr == 16'h0803);
      is_pages <= (acc_addr[15:2] == 14'h0201);
      is_counter <= (acc_addr >= 16'h0810) && (acc_addr <= 16'h0823);
      counter_sel <= 5'(acc_addr[5:0] - 6'h10);
    end
  end

  assign chan_slice = acc_addr[1:0];
  assign chan_present = (32'(chan_slice) < NUM_SLICES);
  assign exec_write = (state == ACC_EXEC) && acc_write;
  assign exec_read = (state == ACC_EXEC) && !acc_write;

  // Access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ACC_IDLE;
      acc_done <= 1'b0;
      op_valid <= '0;
      bundle_op_valid <= 1'b0;
    end else begin
      acc_done <= 1'b0;

      case (state)
        ACC_IDLE: begin
          if (acc_valid && !acc_done) begin
            state <= ACC_EXEC;
          end
        end
        ACC_EXEC: begin
          if (is_chan && chan_present) begin
            state <= ACC_WAIT_OP;
            for (int s = 0; s < NUM_SLICES; s++) begin
              op_valid[s] <= (chan_slice == 2'(s));
            end
          end else if (is_bundle && acc_write) begin
            state <= ACC_WAIT_BUNDLE;
            bundle_op_valid <= 1'b1;
          end else begin
            state <= ACC_IDLE;
            acc_done <= 1'b1;
          end
        end
        ACC_WAIT_OP: begin
          if ((op_valid & op_done) != '0) begin
            state <= ACC_IDLE;
            acc_done <= 1'b1;
            op_valid <= '0;
          end
        end
        default: begin
          if (bundle_op_done) begin
            state <= ACC_IDLE;
            acc_done <= 1'b1;
            bundle_op_valid <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == ACC_EXEC) begin
      op_write <= acc_write;
      op_index <= acc_addr[9:2];
      op_wdata <= acc_wdata[10:0];
      bundle_op_index <= acc_addr[6:0];
    end
  end

  // Read data
  always_comb begin
    status_slices = '0;
    status_slices[NUM_SLICES-1:0] = slice_ready;

    counter_value = '0;
    for (int k = 0; k < NUM_COUNTERS; k++) begin
      if (counter_sel == 5'(k)) begin
        counter_value = counter[k];
      end
    end

    read_value = '0;
    if (is_bundle) begin
      read_value = {29'd0, bundle_enable[acc_addr[6:0]], bundle_format[acc_addr[6:0]]};
    end else if (is_config) begin
      case (acc_addr[1:0])
        2'd0:    read_value = {17'd0, member_quota, 1'b0, low_watermark};
        2'd1:    read_value = {16'd0, ctx_interval};
        default: read_value = {16'd0, bundle_interval};
      endcase
    end else if (is_status) begin
      read_value = {26'd0, all_ready, reseq_ready, status_slices};
    end else if (is_pages) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        if (acc_addr[1:0] == 2'(s)) begin
          read_value = {16'd0, member_count[s], free_count[s]};
        end
      end
    end else if (is_counter) begin
      read_value = counter_value;
    end
  end

  always_ff @(posedge clk) begin
    if (exec_read) begin
      acc_rdata <= read_value;
    end else if (state == ACC_EXEC) begin
      acc_rdata <= '0;
    end else if (state == ACC_WAIT_OP) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        if (op_valid[s]) begin
          acc_rdata <= {21'd0, op_rdata[s]};
        end
      end
    end
  end

  // Readiness
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_ready <= 1'b0;
    end else begin
      all_ready <= (&slice_ready) && reseq_ready;
    end
  end

  // Control and sweep intervals
  assign config_write = exec_write && is_config;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      low_watermark <= 7'd8;
      member_quota <= 7'd96;
      ctx_interval <= 16'd1024;
      bundle_interval <= 16'd1024;
    end else begin
      case (acc_addr[1:0])
        2'd0: begin
          low_watermark <= acc_wdata[6:0];
          member_quota <= acc_wdata[14:8];
        end
        2'd1: begin
          ctx_interval <= acc_wdata[15:0];
        end
        default: begin
          bundle_interval <= acc_wdata[15:0];
        end
      endcase
    end
  end

  // Bundle configuration, one clock gate per sixteen bundles. The reset loads zero through the
  // shared write data, which saves a reset gate on each of the 384 flops.
  assign bundle_wdata = rst_n ? acc_wdata[2:0] : 3'd0;

  for (genvar g = 0; g < 8; g++) begin : g_bundle_group
    logic group_write;
    logic group_clk;

    assign group_write = exec_write && is_bundle && (acc_addr[6:4] == 3'(g));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (group_write || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    logic [15:0]      enable_q;
    logic [15:0][1:0] format_q;

    for (genvar j = 0; j < 16; j++) begin : g_bundle
      always_ff @(posedge group_clk) begin
        if (!rst_n || acc_addr[3:0] == 4'(j)) begin
          enable_q[j] <= bundle_wdata[2];
          format_q[j] <= bundle_wdata[1:0];
        end
      end
    end

    assign bundle_enable[16 * g +: 16] = enable_q;
    assign bundle_format[16 * g +: 16] = format_q;
  end

  // Sweep timers. An interval of 0 starts a sweep every 256 cycles.
  assign unit_tick = (prescale == 10'h3FF);
  assign short_tick = (prescale[7:0] == 8'hFF);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescale <= '0;
      ctx_units <= '0;
      bundle_units <= '0;
      sweep_start <= 1'b0;
      bundle_sweep_start <= 1'b0;
    end else begin
      prescale <= prescale + 10'd1;

      sweep_start <= 1'b0;
      if (ctx_interval == 16'd0) begin
        ctx_units <= '0;
        sweep_start <= short_tick;
      end else if (unit_tick) begin
        if ({1'b0, ctx_units} + 17'd1 >= {1'b0, ctx_interval}) begin
          ctx_units <= '0;
          sweep_start <= 1'b1;
        end else begin
          ctx_units <= ctx_units + 16'd1;
        end
      end

      bundle_sweep_start <= 1'b0;
      if (bundle_interval == 16'd0) begin
        bundle_units <= '0;
        bundle_sweep_start <= short_tick;
      end else if (unit_tick) begin
        if ({1'b0, bundle_units} + 17'd1 >= {1'b0, bundle_interval}) begin
          bundle_units <= '0;
          bundle_sweep_start <= 1'b1;
        end else begin
          bundle_units <= bundle_units + 16'd1;
        end
      end
    end
  end

  // Counter events: registered, then summed per counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_counts_q <= '0;
      parity_q <= '0;
      no_slice_q <= '0;
      ml_q <= '0;
      event_count <= '0;
    end else begin
      slice_counts_q <= slice_counts;
      parity_q <= parity_err;
      no_slice_q <= no_slice_drop;
      ml_q <= {ml_late, ml_lost, ml_window, ml_drop_err};

      event_count <= event_sum;
    end
  end

  always_comb begin
    event_sum = '0;
    for (int i = 0; i < 4; i++) begin
      event_sum[CNT_PARITY_ERR] = event_sum[CNT_PARITY_ERR] + 3'(parity_q[i]);
    end
    event_sum[CNT_NO_SLICE] = no_slice_q;
    for (int f = 0; f < 10; f++) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        event_sum[CNT_SLICE_BASE + f] = event_sum[CNT_SLICE_BASE + f] + 3'(slice_counts_q[10 * s + 9 - f]);
      end
    end
    for (int m = 0; m < 4; m++) begin
      event_sum[CNT_ML_BASE + m] = 3'(ml_q[3 - m]);
    end
  end

  // Increments are held at zero in reset, so a counter clears through its keep term
  always_comb begin
    for (int k = 0; k < LANE_COUNTERS; k++) begin
      counter_event[k] = lost_valid[k] && rst_n;
      increment[k] = counter_event[k] ? lost_count[k] : 32'd0;
    end
    for (int k = LANE_COUNTERS; k < NUM_COUNTERS; k++) begin
      counter_event[k] = (event_count[k] != 3'd0) && rst_n;
      increment[k] = counter_event[k] ? 32'(event_count[k]) : 32'd0;
    end
    for (int k = 0; k < NUM_COUNTERS; k++) begin
      counter_clear[k] = exec_write && is_counter && (counter_sel == 5'(k));
      counter_keep[k] = rst_n && !counter_clear[k];
    end
  end

  // Counters; a clear in the cycle of an increment keeps the increment
  for (genvar k = 0; k < NUM_COUNTERS; k++) begin : g_counter
    logic        counter_clk;
    logic [31:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (counter_event[k] || !counter_keep[k]),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      value <= (counter_keep[k] ? value : 32'd0) + increment[k];
    end

    assign counter[k] = value;
  end

endmodule
