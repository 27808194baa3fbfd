`timescale 1ns/1ps

module sram_compare_tb;

  localparam logic [63:0] POISON = 64'ha5a5_5a5a_c3c3_3c3c;
  localparam int SIZES = 2;
  localparam int FILL_CYCLES = 512;
  localparam int REPORT_LIMIT = 10;

  localparam int IDLE = 0;
  localparam int NO_OPERATION = 1;
  localparam int READ = 2;
  localparam int WRITE = 3;
  localparam int WRITE_THROUGH = 4;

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

  logic [63:0] own_out [SIZES];
  logic [63:0] kit_out [SIZES];

  // 512x64 pair
  RM_IHPSG13_1P_512x64_c2_bm_bist own_large (
    .A_CLK(clk), .A_MEN(men), .A_WEN(wen), .A_REN(ren), .A_ADDR(address), .A_DIN(data), .A_DLY(1'b1),
    .A_DOUT(own_out[0]), .A_BM(mask), .A_BIST_CLK(clk), .A_BIST_EN(bist_enable), .A_BIST_MEN(bist_men),
    .A_BIST_WEN(bist_wen), .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_address), .A_BIST_DIN(bist_data),
    .A_BIST_BM(bist_mask)
  );

  kit_RM_IHPSG13_1P_512x64_c2_bm_bist kit_large (
    .A_CLK(clk), .A_MEN(men), .A_WEN(wen), .A_REN(ren), .A_ADDR(address), .A_DIN(data), .A_DLY(1'b1),
    .A_DOUT(kit_out[0]), .A_BM(mask), .A_BIST_CLK(clk), .A_BIST_EN(bist_enable), .A_BIST_MEN(bist_men),
    .A_BIST_WEN(bist_wen), .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_address), .A_BIST_DIN(bist_data),
    .A_BIST_BM(bist_mask)
  );

  // 64x64 pair, on the low six address bits
  RM_IHPSG13_1P_64x64_c2_bm_bist own_small (
    .A_CLK(clk), .A_MEN(men), .A_WEN(wen), .A_REN(ren), .A_ADDR(address[5:0]), .A_DIN(data), .A_DLY(1'b1),
    .A_DOUT(own_out[1]), .A_BM(mask), .A_BIST_CLK(clk), .A_BIST_EN(bist_enable), .A_BIST_MEN(bist_men),
    .A_BIST_WEN(bist_wen), .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_address[5:0]), .A_BIST_DIN(bist_data),
    .A_BIST_BM(bist_mask)
  );

  kit_RM_IHPSG13_1P_64x64_c2_bm_bist kit_small (
    .A_CLK(clk), .A_MEN(men), .A_WEN(wen), .A_REN(ren), .A_ADDR(address[5:0]), .A_DIN(data), .A_DLY(1'b1),
    .A_DOUT(kit_out[1]), .A_BM(mask), .A_BIST_CLK(clk), .A_BIST_EN(bist_enable), .A_BIST_MEN(bist_men),
    .A_BIST_WEN(bist_wen), .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_address[5:0]), .A_BIST_DIN(bist_data),
    .A_BIST_BM(bist_mask)
  );

  int errors = 0;
  int seed = 1;
  int cycles = 4000;
  int unsigned random_state;

  // what the own model must show: the pattern from a plain write until the next read or write-through
  bit poisoned = 1'b0;
  int taken_operation = IDLE;
  bit taken_bist = 1'b0;

  int cycle = 0;
  int compared [SIZES];
  int skipped [SIZES];
  int operations [2][5];
  int ignored = 0;
  int masked = 0;
  int changes = 0;

  function automatic string size_name(input int size);
    return (size == 0) ? "512x64" : "64x64";
  endfunction

  function automatic string port_name(input bit port);
    return port ? "BIST" : "functional";
  endfunction

  function automatic string operation_name(input int operation);
    case (operation)
      IDLE: return "idle";
      NO_OPERATION: return "enable alone";
      READ: return "read";
      WRITE: return "write";
      default: return "write-through";
    endcase
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("BENCH FAIL %s (cycle %0d, %0.1f ns)", message, cycle, $realtime);
      $error("%s", message);
    end
  endfunction

  function automatic int unsigned random_number();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // one call a statement, so that both simulators draw the numbers in the same order
  function automatic logic [63:0] random_word();
    logic [63:0] word;
    word[63:32] = random_number();
    word[31:0] = random_number();
    return word;
  endfunction

  // full words, random bits, no bits and byte lanes
  function automatic logic [63:0] random_mask();
    logic [63:0] lanes;
    int unsigned choice;
    choice = random_number() % 10;
    if (choice < 4) return '1;
    if (choice < 8) return random_word();
    if (choice == 8) return '0;
    lanes = '0;
    for (int i = 0; i < 8; i++) if (random_number() % 2 == 1) lanes[8 * i +: 8] = 8'hff;
    return lanes;
  endfunction

  // half of the accesses go to a recently used word, so that reads meet masked writes
  logic [8:0] recent [8];

  function automatic logic [8:0] random_address();
    logic [8:0] where;
    if (random_number() % 2 == 1) where = recent[random_number() % 8];
    else where = 9'(random_number());
    recent[random_number() % 8] = where;
    return where;
  endfunction

  function automatic int random_operation();
    int unsigned choice;
    choice = random_number() % 20;
    if (choice < 4) return IDLE;
    if (choice < 5) return NO_OPERATION;
    if (choice < 12) return READ;
    if (choice < 17) return WRITE;
    return WRITE_THROUGH;
  endfunction

  // one port's pins for an operation; idle leaves A_MEN low with random enables
  task automatic drive(input bit port, input int operation, input logic [8:0] where, input logic [63:0] word,
                       input logic [63:0] bits);
    logic enable;
    logic write;
    logic read;
    enable = operation != IDLE;
    write = operation == WRITE || operation == WRITE_THROUGH;
    read = operation == READ || operation == WRITE_THROUGH;
    if (operation == IDLE) begin
      write = random_number() % 2 == 1;
      read = random_number() % 2 == 1;
    end
    if (port) begin
      bist_men = enable;
      bist_wen = write;
      bist_ren = read;
      bist_address = where;
      bist_data = word;
      bist_mask = bits;
    end else begin
      men = enable;
      wen = write;
      ren = read;
      address = where;
      data = word;
      mask = bits;
    end
  endtask

  // both ports with random operations, or both without an access
  task automatic drive_cycle(input bit quiet);
    int operation [2];
    logic [8:0] where;
    logic [63:0] word;
    logic [63:0] bits;
    for (int port = 0; port < 2; port++) begin
      operation[port] = quiet ? ((random_number() % 4 == 0) ? NO_OPERATION : IDLE) : random_operation();
      where = random_address();
      word = random_word();
      bits = random_mask();
      drive(port[0], operation[port], where, word, bits);
      if (port[0] == bist_enable) begin
        operations[port][operation[port]]++;
        if ((operation[port] == WRITE || operation[port] == WRITE_THROUGH) && bits != '1) masked++;
      end else if (operation[port] >= READ) begin
        ignored++;
      end
    end
    taken_operation = operation[bist_enable];
    taken_bist = bist_enable;
  endtask

  // the edge between two falling edges takes what was driven; A_DOUT is compared after it
  task automatic step();
    @(negedge clk);
    cycle++;
    if (taken_operation == WRITE) poisoned = 1'b1;
    else if (taken_operation == READ || taken_operation == WRITE_THROUGH) poisoned = 1'b0;
    for (int size = 0; size < SIZES; size++) begin
      if (poisoned) begin
        skipped[size]++;
        if (own_out[size] !== POISON)
          fail($sformatf("%s own model A_DOUT %h after a plain write on the %s port, expected the pattern",
                         size_name(size), own_out[size], port_name(taken_bist)));
      end else begin
        compared[size]++;
        if (own_out[size] !== kit_out[size])
          fail($sformatf("%s A_DOUT mismatch after %s on the %s port: own model %h, kit model %h", size_name(size),
                         operation_name(taken_operation), port_name(taken_bist), own_out[size],
                         kit_out[size]));
      end
    end
  endtask

  // A_BIST_EN change with no access at the edges before, of and after the change
  task automatic change_enable();
    drive_cycle(1'b1);
    step();
    drive_cycle(1'b1);
    step();
    bist_enable = ~bist_enable;
    drive_cycle(1'b1);
    step();
    changes++;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    random_state = 32'h9e37_79b9 ^ (32'(seed) * 32'h85eb_ca6b);
    if (random_state == 0) random_state = 1;
    for (int i = 0; i < 8; i++) recent[i] = 9'(random_number());
    for (int size = 0; size < SIZES; size++) begin
      compared[size] = 0;
      skipped[size] = 0;
    end
    for (int port = 0; port < 2; port++)
      for (int operation = 0; operation < 5; operation++) operations[port][operation] = 0;
    $display("seed %0d, %0d cycles", seed, cycles);

    // every word written whole through the functional port
    @(negedge clk);
    for (int i = 0; i < FILL_CYCLES; i++) begin
      logic [63:0] word;
      word = random_word();
      drive(1'b0, WRITE, 9'(i), word, '1);
      drive(1'b1, IDLE, '0, '0, '1);
      taken_operation = WRITE;
      taken_bist = 1'b0;
      operations[0][WRITE]++;
      step();
    end

    // random traffic on both ports, a port change every 40 cycles on average
    while (cycle < cycles) begin
      if (random_number() % 40 == 0) change_enable();
      else begin
        drive_cycle(1'b0);
        step();
      end
    end

    for (int size = 0; size < SIZES; size++)
      $display("%s: %0d cycles, %0d compared, %0d skipped after a plain write", size_name(size), cycle,
               compared[size], skipped[size]);
    for (int port = 0; port < 2; port++)
      $display("%s port taken: %0d reads, %0d writes, %0d write-throughs, %0d with A_MEN alone, %0d idle",
               port_name(port[0]), operations[port][READ], operations[port][WRITE],
               operations[port][WRITE_THROUGH], operations[port][NO_OPERATION], operations[port][IDLE]);
    $display("%0d masked writes, %0d A_BIST_EN changes, %0d accesses on the unselected port", masked, changes,
             ignored);

    // a sequence too short to reach every kind of access proves nothing
    if (changes < 10 || masked < 100 || ignored < 100 || operations[1][WRITE_THROUGH] < 20 ||
        compared[0] < cycles / 2 || compared[1] < cycles / 2)
      fail("sequence too short: too few port changes, masked writes, ignored accesses or compared cycles");

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
