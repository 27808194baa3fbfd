module sjs_out_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_last,
  input  logic [31:0] in_data,
  output logic        advance,
  output logic        corr_valid,
  output logic        corr_last,
  output logic [31:0] corr_data,
  input  logic        corr_ready
);

  logic        push;
  logic        full_unless_taken;
  logic        head_load;
  logic        head_clk;
  logic        skid_clk;
  logic        skid_valid;
  logic        skid_last;
  logic [31:0] skid_data;

  assign push = advance & in_valid;

  // advance enable
  // Both entries would be held after this edge unless the sink takes the head, so corr_ready
  // alone decides the next enable and the port input sees one gate before the register.
  assign full_unless_taken = corr_valid & (skid_valid | push);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance <= 1'b0;
    end else begin
      advance <= corr_ready | ~full_unless_taken;
    end
  end

  // head entry, driving the port
  assign head_load = ~corr_valid | corr_ready;

  sjs_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_valid <= 1'b0;
      corr_last  <= 1'b0;
      corr_data  <= '0;
    end else if (skid_valid) begin
      corr_valid <= 1'b1;
      corr_last  <= skid_last;
      corr_data  <= skid_data;
    end else begin
      corr_valid <= push;
      corr_last  <= push & in_last;
      corr_data  <= in_data;
    end
  end

  // skid entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (head_load) begin
      skid_valid <= skid_valid & push;
    end else begin
      skid_valid <= skid_valid | push;
    end
  end

  sjs_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_last <= 1'b0;
      skid_data <= '0;
    end else begin
      skid_last <= in_last;
      skid_data <= in_data;
    end
  end

  // at most two entries
  assert property (@(posedge clk) disable iff (!rst_n) !(push && skid_valid && !head_load));

endmodule
