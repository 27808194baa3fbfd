module sjs_spec_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        spec_valid,
  input  logic [1:0]  spec_type,
  input  logic        spec_last,
  input  logic [31:0] spec_data,
  output logic        spec_ready,

  input  logic        slot_end,
  input  logic        arrival_closed,
  input  logic        running,
  input  logic        spectrum_enable,
  input  logic        spectrum_buffer,

  output logic        run_request,
  output logic        correction_bypass,
  output logic        reference_valid,
  output logic        twiddle_valid,
  output logic        table_drop,
  output logic        spectrum_good,

  output logic        sweep_write,
  output logic        sweep_write_select,
  output logic        reference_write,
  output logic        twiddle_write,
  output logic [8:0]  write_address,
  output logic [63:0] buffer0_write_data,
  output logic [63:0] buffer1_write_data,
  output logic [63:0] table_write_data
);

  localparam logic [1:0] TypeBin = 2'd0;
  localparam logic [1:0] TypeReference = 2'd1;
  localparam logic [1:0] TypeTwiddle = 2'd2;
  localparam logic [1:0] TypeControl = 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spec_ready <= 1'b0;
    end else begin
      spec_ready <= 1'b1;
    end
  end

  logic word_taken;
  logic bin_word;
  logic table_word;
  logic word_is_twiddle;

  assign word_taken = spec_valid && spec_ready;
  assign bin_word = word_taken && spec_type == TypeBin;
  assign table_word = word_taken && (spec_type == TypeReference || spec_type == TypeTwiddle);
  assign word_is_twiddle = spec_type == TypeTwiddle;

  // control register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_request <= 1'b0;
    end else if (word_taken && spec_type == TypeControl) begin
      run_request <= spec_data[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correction_bypass <= 1'b0;
    end else if (word_taken && spec_type == TypeControl) begin
      correction_bypass <= spec_data[1];
    end
  end

  // bin packets
  // only the first packet of a slot is kept, and the spectrum is good when
  // that packet ends on bin 1023 by cycle 1529 and no other packet starts after it
  logic       bin_open;
  logic       bin_keep;
  logic [9:0] bin_count;
  logic       bin_started;
  logic       bin_complete;
  logic       bin_accept;
  logic [9:0] bin_index;
  logic       bin_keep_next;
  logic       bin_started_next;
  logic       bin_complete_next;

  always_comb begin
    bin_index = bin_count;
    bin_keep_next = bin_keep;
    bin_started_next = bin_started;
    bin_complete_next = bin_complete;

    if (bin_word && !bin_open) begin
      bin_index = 10'd0;
      bin_keep_next = spectrum_enable && !bin_started;
      bin_started_next = 1'b1;
      if (bin_started) begin
        bin_complete_next = 1'b0;
      end
    end
    if (arrival_closed) begin
      bin_keep_next = 1'b0;
    end
    bin_accept = bin_word && bin_keep_next;

    if (bin_accept && spec_last && bin_index == 10'd1023) begin
      bin_complete_next = 1'b1;
    end
    if (bin_word && (spec_last || bin_index == 10'd1023)) begin
      bin_keep_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_open <= 1'b0;
      bin_keep <= 1'b0;
      bin_started <= 1'b0;
      bin_complete <= 1'b0;
      spectrum_good <= 1'b0;
    end else begin
      if (bin_word) begin
        bin_open <= !spec_last;
      end
      bin_keep <= bin_keep_next;
      if (slot_end) begin
        bin_started <= 1'b0;
        bin_complete <= 1'b0;
        spectrum_good <= bin_complete_next;
      end else begin
        bin_started <= bin_started_next;
        bin_complete <= bin_complete_next;
      end
    end
  end

  logic bin_count_clk;

  sjs_clock_gate u_bin_count_gate (
    .clk         (clk),
    .enable      (bin_accept),
    .test_enable (scan_en),
    .gated_clk   (bin_count_clk)
  );

  always_ff @(posedge bin_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_count <= 10'd0;
    end else begin
      bin_count <= bin_index + 10'd1;
    end
  end

  // table packets
  logic       table_busy;
  logic       table_keep;
  logic       table_is_twiddle;
  logic [6:0] table_count;
  logic       table_first;
  logic       table_accept;
  logic [6:0] table_index;
  logic       table_keep_next;

  assign table_first = !table_busy || table_is_twiddle != word_is_twiddle;
  assign table_drop = table_word && table_first && running;

  always_comb begin
    table_accept = 1'b0;
    table_index = table_count;
    table_keep_next = table_keep;
    if (table_word) begin
      if (table_first) begin
        table_index = 7'd0;
        table_keep_next = !running;
      end
      table_accept = table_keep_next;
      if (table_accept && !spec_last && table_index == 7'd127) begin
        table_keep_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_busy <= 1'b0;
      table_keep <= 1'b0;
      table_is_twiddle <= 1'b0;
      table_count <= 7'd0;
    end else begin
      if (table_word) begin
        table_busy <= !spec_last;
        table_is_twiddle <= word_is_twiddle;
      end
      table_keep <= table_keep_next;
      if (table_accept) begin
        table_count <= table_index + 7'd1;
      end
    end
  end

  // table valid bits
  logic table_loaded;

  assign table_loaded = table_accept && spec_last && table_index == 7'd127;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_valid <= 1'b0;
      twiddle_valid <= 1'b0;
    end else if (table_accept) begin
      if (word_is_twiddle) begin
        twiddle_valid <= table_loaded;
      end else begin
        reference_valid <= table_loaded;
      end
    end
  end

  // word packer shared by bins and tables
  // bins are taken only while running and table packets only while stopped,
  // so the two never interleave in the packer
  logic        word_accept;
  logic        odd_word;
  logic        pair_clk;
  logic        address_clk;
  logic [63:0] write_data;
  logic        table_pair;

  assign word_accept = bin_accept || table_accept;
  assign odd_word = bin_accept ? bin_index[0] : table_index[0];

  sjs_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (word_accept),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    write_data <= {spec_data, write_data[63:32]};
  end

  sjs_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (word_accept && odd_word),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= 9'd0;
      sweep_write_select <= 1'b0;
      table_pair <= 1'b0;
    end else if (bin_accept) begin
      write_address <= bin_index[9:1];
      sweep_write_select <= spectrum_buffer;
      table_pair <= 1'b0;
    end else begin
      write_address <= {3'd0, table_index[6:1]};
      table_pair <= 1'b1;
    end
  end

  // write data by destination
  // Each macro draws power on every A_DIN edge, enabled or not. A macro's data stay low while the pairs go
  // elsewhere, and the selects change only with the pair that they write.
  assign buffer0_write_data = write_data & {64{!sweep_write_select}};
  assign buffer1_write_data = write_data & {64{sweep_write_select}};
  assign table_write_data = write_data & {64{table_pair}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_write <= 1'b0;
      reference_write <= 1'b0;
      twiddle_write <= 1'b0;
    end else begin
      sweep_write <= bin_accept && bin_index[0];
      reference_write <= table_accept && table_index[0] && !word_is_twiddle;
      twiddle_write <= table_accept && table_index[0] && word_is_twiddle;
    end
  end

  open_table_invalid: assert property (@(posedge clk) disable iff (!rst_n) table_busy && table_keep |-> (table_is_twiddle ? !twiddle_valid : !reference_valid));

endmodule
