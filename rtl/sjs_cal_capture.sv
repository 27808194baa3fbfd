module sjs_cal_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cal_valid,
  input  logic [15:0] cal_data,
  input  logic        cal_last,
  output logic        cal_ready,

  input  logic        slot_end,
  input  logic        arrival_closed,
  input  logic        capture_enable,
  input  logic        capture_half,
  input  logic        busy,

  output logic        window_write,
  output logic [5:0]  window_address,
  output logic [63:0] window_write_data,
  output logic        window_good
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_ready <= 1'b0;
    end else begin
      cal_ready <= 1'b1;
    end
  end

  logic sample_taken;

  assign sample_taken = cal_valid && cal_ready;

  // window packets
  // only the first packet of a slot is kept, and the window is good when that
  // packet ends on sample 127 by cycle 1529 and no other packet starts after it
  logic       window_open;
  logic       window_keep;
  logic [6:0] sample_count;
  logic       window_started;
  logic       window_complete;
  logic       sample_accept;
  logic [6:0] sample_index;
  logic       window_keep_next;
  logic       window_started_next;
  logic       window_complete_next;

  always_comb begin
    sample_index = sample_count;
    window_keep_next = window_keep;
    window_started_next = window_started;
    window_complete_next = window_complete;

    if (sample_taken && !window_open) begin
      sample_index = 7'd0;
      window_keep_next = capture_enable && !window_started;
      window_started_next = 1'b1;
      if (window_started) begin
        window_complete_next = 1'b0;
      end
    end
    if (arrival_closed) begin
      window_keep_next = 1'b0;
    end
    sample_accept = sample_taken && window_keep_next;

    if (sample_accept && cal_last && sample_index == 7'd127) begin
      window_complete_next = 1'b1;
    end
    if (sample_taken && (cal_last || sample_index == 7'd127)) begin
      window_keep_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open <= 1'b0;
      window_keep <= 1'b0;
      sample_count <= 7'd0;
      window_started <= 1'b0;
      window_complete <= 1'b0;
      window_good <= 1'b0;
    end else begin
      if (sample_taken) begin
        window_open <= !cal_last;
      end
      window_keep <= window_keep_next;
      if (sample_accept) begin
        sample_count <= sample_index + 7'd1;
      end
      if (slot_end) begin
        window_started <= 1'b0;
        window_complete <= 1'b0;
        window_good <= window_complete_next;
      end else begin
        window_started <= window_started_next;
        window_complete <= window_complete_next;
      end
    end
  end

  // sample packer, four samples a word
  logic [47:0] packer;
  logic        packer_clk;

  sjs_clock_gate u_packer_gate (
    .clk         (clk),
    .enable      (sample_accept),
    .test_enable (scan_en),
    .gated_clk   (packer_clk)
  );

  always_ff @(posedge packer_clk) begin
    packer <= {cal_data, packer[47:16]};
  end

  // holding register
  // the engine's read of the window store wins, so a finished word waits
  // here until the first cycle without a read
  logic word_complete;
  logic holding_full;
  logic holding_clk;

  assign word_complete = sample_accept && sample_index[1:0] == 2'd3;
  assign window_write = holding_full && !busy;

  sjs_clock_gate u_holding_gate (
    .clk         (clk),
    .enable      (word_complete),
    .test_enable (scan_en),
    .gated_clk   (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    window_write_data <= {cal_data, packer};
    window_address <= {capture_half, sample_index[6:2]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holding_full <= 1'b0;
    end else if (word_complete) begin
      holding_full <= 1'b1;
    end else if (window_write) begin
      holding_full <= 1'b0;
    end
  end

  holding_no_overflow: assert property (@(posedge clk) disable iff (!rst_n) word_complete |-> !holding_full || window_write);

endmodule
