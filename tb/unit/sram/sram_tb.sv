`timescale 1ns/1ps

module sram_tb;

  localparam logic [63:0] POISON = 64'ha5a5_5a5a_c3c3_3c3c;
  localparam int MACROS = 3;
  localparam int RETENTION_WAIT = 20100;

  localparam bit FUNCTIONAL = 1'b0;
  localparam bit BIST = 1'b1;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic men = 1'b0;
  logic wen = 1'b0;
  logic ren = 1'b0;
  logic [8:0] address = '0;
  logic [63:0] data = '0;
  logic [63:0] mask = '1;
  logic bist_enable = 1'b0;
  logic bist_men = 1'b0;
  logic bist_wen = 1'b0;
  logic bist_ren = 1'b0;
  logic [8:0] bist_address = '0;
  logic [63:0] bist_data = '0;
  logic [63:0] bist_mask = '1;

  logic [63:0] out_sweep;
  logic [63:0] out_window;
  logic [63:0] out_work;

  // the 64-word macros take part only at addresses 0 to 63
  logic small_men;
  logic small_bist_men;
  assign small_men = men && address < 9'd64;
  assign small_bist_men = bist_men && bist_address < 9'd64;

  // schedule names: u_sweep1 is mbist_fail bit 1, u_window bit 4 and u_work0 bit 5
  RM_IHPSG13_1P_512x64_c2_bm_bist u_sweep1 (
    .A_CLK(clk), .A_MEN(men), .A_WEN(wen), .A_REN(ren), .A_ADDR(address), .A_DIN(data), .A_DLY(1'b1),
    .A_DOUT(out_sweep), .A_BM(mask), .A_BIST_CLK(clk), .A_BIST_EN(bist_enable), .A_BIST_MEN(bist_men),
    .A_BIST_WEN(bist_wen), .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_address), .A_BIST_DIN(bist_data),
    .A_BIST_BM(bist_mask)
  );

  RM_IHPSG13_1P_64x64_c2_bm_bist u_window (
    .A_CLK(clk), .A_MEN(small_men), .A_WEN(wen), .A_REN(ren), .A_ADDR(address[5:0]), .A_DIN(data), .A_DLY(1'b1),
    .A_DOUT(out_window), .A_BM(mask), .A_BIST_CLK(clk), .A_BIST_EN(bist_enable), .A_BIST_MEN(small_bist_men),
    .A_BIST_WEN(bist_wen), .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_address[5:0]), .A_BIST_DIN(bist_data),
    .A_BIST_BM(bist_mask)
  );

  RM_IHPSG13_1P_64x64_c2_bm_bist u_work0 (
    .A_CLK(clk), .A_MEN(small_men), .A_WEN(wen), .A_REN(ren), .A_ADDR(address[5:0]), .A_DIN(data), .A_DLY(1'b1),
    .A_DOUT(out_work), .A_BM(mask), .A_BIST_CLK(clk), .A_BIST_EN(bist_enable), .A_BIST_MEN(small_bist_men),
    .A_BIST_WEN(bist_wen), .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_address[5:0]), .A_BIST_DIN(bist_data),
    .A_BIST_BM(bist_mask)
  );

  // what a register loading at each rising edge would hold
  logic [63:0] captured [MACROS];
  always @(posedge clk) begin
    captured[0] <= out_sweep;
    captured[1] <= out_window;
    captured[2] <= out_work;
  end

  int errors = 0;
  string case_name = "good";
  int unsigned random_state = 32'h2545_f491;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %s (%0.1f ns)", message, $realtime);
    $error("%s", message);
  endfunction

  function automatic logic [63:0] random_word();
    logic [63:0] word;
    for (int half = 0; half < 2; half++) begin
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      word = {word[31:0], random_state};
    end
    return word;
  endfunction

  function automatic logic [63:0] output_of(input int macro);
    case (macro)
      0: return out_sweep;
      1: return out_window;
      default: return out_work;
    endcase
  endfunction

  function automatic void expect_output(input int macro, input logic [63:0] want, input string what);
    if (output_of(macro) !== want)
      fail($sformatf("%s: macro %0d A_DOUT %h, expected %h", what, macro, output_of(macro), want));
  endfunction

  function automatic void expect_all(input logic [63:0] want, input string what);
    for (int m = 0; m < MACROS; m++) expect_output(m, want, what);
  endfunction

  // every request is driven after a falling edge and taken at the next rising edge
  task automatic tick();
    @(negedge clk);
    men = 1'b0;
    wen = 1'b0;
    ren = 1'b0;
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    address = 9'(random_word());
    data = random_word();
    bist_address = 9'(random_word());
    bist_data = random_word();
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) tick();
  endtask

  task automatic access(input bit port, input bit write, input bit read, input int where, input logic [63:0] word,
                        input logic [63:0] bits);
    if (port == BIST) begin
      bist_men = 1'b1;
      bist_wen = write;
      bist_ren = read;
      bist_address = 9'(where);
      bist_data = word;
      bist_mask = bits;
    end else begin
      men = 1'b1;
      wen = write;
      ren = read;
      address = 9'(where);
      data = word;
      mask = bits;
    end
    tick();
  endtask

  task automatic write(input bit port, input int where, input logic [63:0] word);
    access(port, 1'b1, 1'b0, where, word, '1);
  endtask

  task automatic read(input bit port, input int where);
    access(port, 1'b0, 1'b1, where, '0, '1);
  endtask

  // A_BIST_EN first sampled at the third edge; bad_edge 2, 1 or 0 puts an access at edge k-2, k-1 or k
  task automatic switch_enable(input logic value, input int bad_edge, input bit bad_port);
    for (int e = 2; e >= 0; e--) begin
      if (e == 0) bist_enable = value;
      if (e == bad_edge) access(bad_port, 1'b0, 1'b1, 3, '0, '1);
      else tick();
    end
  endtask

  task automatic good_sequence();
    logic [63:0] word [8];
    logic [63:0] bits;
    logic [63:0] merged;
    logic [63:0] held;
    for (int i = 0; i < 8; i++) word[i] = random_word();
    bits = random_word();
    idle(10);

    // functional read, write and write-through with a bit mask
    write(FUNCTIONAL, 5, word[0]);
    expect_all(POISON, "after a plain write");
    read(FUNCTIONAL, 5);
    expect_all(word[0], "read of word 5");
    write(FUNCTIONAL, 6, word[1]);
    access(FUNCTIONAL, 1'b1, 1'b1, 6, word[2], bits);
    merged = (word[1] & ~bits) | (word[2] & bits);
    expect_all(merged, "write-through of word 6 with a mask");
    read(FUNCTIONAL, 6);
    expect_all(merged, "read of word 6 after the masked write-through");
    access(FUNCTIONAL, 1'b1, 1'b0, 6, word[3], ~bits);
    read(FUNCTIONAL, 6);
    expect_all((merged & bits) | (word[3] & ~bits), "read of word 6 after a masked plain write");

    // read data after a plain write, and the old word at the write's own edge
    read(FUNCTIONAL, 5);
    expect_all(word[0], "read of word 5");
    write(FUNCTIONAL, 7, word[4]);
    for (int m = 0; m < MACROS; m++)
      if (captured[m] !== word[0]) fail($sformatf("macro %0d: register at the write's edge got %h", m, captured[m]));
    expect_all(POISON, "after a plain write");
    idle(2);
    expect_all(POISON, "idle after a plain write");
    write(FUNCTIONAL, 8, word[5]);
    expect_all(POISON, "after a second plain write");
    read(FUNCTIONAL, 7);
    expect_all(word[4], "read of word 7");
    idle(3);
    expect_all(word[4], "idle after a read");

    // an address above 63 reaches only the 512-word macro
    write(FUNCTIONAL, 300, word[6]);
    read(FUNCTIONAL, 300);
    expect_output(0, word[6], "read of word 300");
    expect_output(1, word[4], "64-word macro idle at address 300");
    expect_output(2, word[4], "64-word macro idle at address 300");

    // to the BIST port with the closest legal spacing: accesses at edges k-3 and k+1
    read(FUNCTIONAL, 5);
    switch_enable(1'b1, -1, FUNCTIONAL);
    read(BIST, 6);
    expect_all((merged & bits) | (word[3] & ~bits), "BIST read of word 6");
    write(BIST, 20, word[7]);
    expect_all(POISON, "after a BIST plain write");
    read(BIST, 20);
    expect_all(word[7], "BIST read of word 20");
    access(BIST, 1'b1, 1'b1, 21, ~word[7], '1);
    expect_all(~word[7], "BIST write-through of word 21");

    // the functional port does nothing while A_BIST_EN is high
    held = ~word[7];
    write(FUNCTIONAL, 20, word[0]);
    read(FUNCTIONAL, 21);
    expect_all(held, "functional access with A_BIST_EN high");
    write(BIST, 451, word[1]);
    read(BIST, 451);
    expect_output(0, word[1], "BIST read of word 451");
    read(BIST, 20);
    expect_all(word[7], "word 20 after a functional write with A_BIST_EN high");

    // back to the functional port, sharing the storage
    switch_enable(1'b0, -1, FUNCTIONAL);
    read(FUNCTIONAL, 21);
    expect_all(~word[7], "functional read of word 21 written by the BIST port");
    read(FUNCTIONAL, 451);
    expect_output(0, word[1], "functional read of word 451");
    idle(4);
  endtask

  // March C- with the solid and checkerboard backgrounds on the BIST port, as the interface defines it
  function automatic logic [63:0] background(input int checkerboard, input int where);
    if (checkerboard == 0) return '0;
    return (where % 2 == 0) ? 64'haaaa_aaaa_aaaa_aaaa : 64'h5555_5555_5555_5555;
  endfunction

  bit flagged [MACROS];

  task automatic march_read(input int where, input logic [63:0] want);
    read(BIST, where);
    for (int m = 0; m < MACROS; m++)
      if ((m == 0 || where < 64) && output_of(m) !== want) flagged[m] = 1'b1;
  endtask

  task automatic march();
    int where;
    logic [63:0] zero;
    for (int m = 0; m < MACROS; m++) flagged[m] = 1'b0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int a = 0; a < 512; a++) write(BIST, a, background(pass, a));
      for (int element = 2; element <= 5; element++) begin
        for (int i = 0; i < 512; i++) begin
          where = (element <= 3) ? i : 511 - i;
          zero = background(pass, where);
          march_read(where, (element % 2 == 0) ? zero : ~zero);
          write(BIST, where, (element % 2 == 0) ? ~zero : zero);
        end
      end
      for (int a = 0; a < 512; a++) march_read(a, background(pass, a));
    end
  endtask

  // the schedule of the model: class and instance index of test n, -1 when none
  function automatic int scheduled_class(input int n);
    if (n >= 1 && n <= 35) return (n - 1) / 7;
    if (n >= 36 && n <= 42) return 5;
    if (n == 43 || n == 44) return 6;
    return -1;
  endfunction

  function automatic int scheduled_instance(input int n);
    if (n >= 1 && n <= 35) return (n - 1) % 7;
    if (n >= 36 && n <= 42) return n - 36;
    if (n == 43) return 1;
    if (n == 44) return 5;
    return -1;
  endfunction

  // schedule index of each macro here
  localparam int SCHEDULE_INDEX [MACROS] = '{1, 4, 5};

  // the undetected classes must still be present: a decayed bit after a long wait, a flipped bit after a read
  task automatic show_retention(input int macro);
    int bad;
    int words;
    words = (macro == 0) ? 512 : 64;
    for (int a = 0; a < 512; a++) write(FUNCTIONAL, a, '1);
    idle(RETENTION_WAIT);
    bad = 0;
    for (int a = 0; a < words; a++) begin
      read(FUNCTIONAL, a);
      if (output_of(macro) !== '1) begin
        bad++;
        if ($countones(~output_of(macro)) != 1)
          fail($sformatf("macro %0d word %0d after the wait: %h", macro, a, output_of(macro)));
      end
    end
    if (bad != 1) fail($sformatf("macro %0d: %0d words decayed after %0d idle cycles, expected 1", macro, bad,
                                 RETENTION_WAIT));
    else $display("macro %0d: one bit decayed after %0d idle cycles", macro, RETENTION_WAIT);
  endtask

  task automatic show_disturb(input int macro);
    int bad;
    int words;
    words = (macro == 0) ? 512 : 64;
    for (int a = 0; a < 512; a++) write(FUNCTIONAL, a, '0);
    bad = 0;
    for (int a = 0; a < words; a++) begin
      read(FUNCTIONAL, a);
      if (output_of(macro) !== '0) fail($sformatf("macro %0d word %0d: first read %h", macro, a, output_of(macro)));
      read(FUNCTIONAL, a);
      if (output_of(macro) !== '0) begin
        bad++;
        if ($countones(output_of(macro)) != 1)
          fail($sformatf("macro %0d word %0d second read: %h", macro, a, output_of(macro)));
      end
    end
    if (bad != 1) fail($sformatf("macro %0d: %0d words changed by a read, expected 1", macro, bad));
    else $display("macro %0d: one bit flipped by a read that returned the right word", macro);
  endtask

  task automatic fault_sequence();
    int kind;
    int target;
    bit want;
    idle(10);
    for (int n = 1; n <= 44; n++) begin
      switch_enable(1'b1, -1, FUNCTIONAL);
      march();
      switch_enable(1'b0, -1, FUNCTIONAL);
      kind = scheduled_class(n);
      target = scheduled_instance(n);
      for (int m = 0; m < MACROS; m++) begin
        want = target == SCHEDULE_INDEX[m] && kind < 5;
        if (flagged[m] != want)
          fail($sformatf("test %0d (class %0d in instance %0d): macro %0d flagged %b", n, kind, target, m, flagged[m]));
        else if (target == SCHEDULE_INDEX[m])
          $display("test %0d: class %0d in macro %0d %s", n, kind, m, want ? "detected" : "not detected, as listed");
      end
      for (int m = 0; m < MACROS; m++) begin
        if (target == SCHEDULE_INDEX[m] && kind == 5) show_retention(m);
        if (target == SCHEDULE_INDEX[m] && kind == 6) show_disturb(m);
      end
    end
  endtask

  initial begin
    void'($value$plusargs("case=%s", case_name));
    $display("case %s", case_name);
    @(negedge clk);
    case (case_name)
      "good": good_sequence();
      "faults": fault_sequence();
      "edge_k2": begin
        idle(10);
        write(FUNCTIONAL, 3, random_word());
        switch_enable(1'b1, 2, FUNCTIONAL);
      end
      "edge_k1": begin
        idle(10);
        switch_enable(1'b1, -1, FUNCTIONAL);
        write(BIST, 3, random_word());
        switch_enable(1'b0, 1, BIST);
      end
      "edge_k": begin
        idle(10);
        switch_enable(1'b1, 0, BIST);
      end
      "read_after_write": begin
        logic [63:0] word;
        word = random_word();
        idle(10);
        write(FUNCTIONAL, 5, word);
        read(FUNCTIONAL, 5);
        write(FUNCTIONAL, 7, random_word());
        if (out_sweep !== word) fail($sformatf("read data after a plain write: word 5 taken as %h, written %h", out_sweep, word));
      end
      "unknown": begin
        idle(10);
        men = 1'bx;
        tick();
      end
      default: fail({"unknown case ", case_name});
    endcase
    idle(4);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
