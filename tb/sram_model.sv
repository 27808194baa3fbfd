`timescale 1ns/1ps

module sram_model_core #(
  parameter int WORDS = 512,
  parameter int ADDRESS_BITS = 9
) (
  input  logic                    A_CLK,
  input  logic                    A_MEN,
  input  logic                    A_WEN,
  input  logic                    A_REN,
  input  logic [ADDRESS_BITS-1:0] A_ADDR,
  input  logic [63:0]             A_DIN,
  input  logic                    A_DLY,
  output logic [63:0]             A_DOUT,
  input  logic [63:0]             A_BM,
  input  logic                    A_BIST_CLK,
  input  logic                    A_BIST_EN,
  input  logic                    A_BIST_MEN,
  input  logic                    A_BIST_WEN,
  input  logic                    A_BIST_REN,
  input  logic [ADDRESS_BITS-1:0] A_BIST_ADDR,
  input  logic [63:0]             A_BIST_DIN,
  input  logic [63:0]             A_BIST_BM
);

  localparam logic [63:0] POISON = 64'ha5a5_5a5a_c3c3_3c3c;

  // edges of A_CLK before the rules and the test count start, which covers a start from an unknown or random
  // state before reset acts
  localparam longint WARMUP_EDGES = 8;

  // a bit that was last written longer ago than this decays to 0
  localparam longint RETENTION_EDGES = 20000;

  localparam int NO_FAULT = -1;
  localparam int STUCK_AT_0 = 0;
  localparam int STUCK_AT_1 = 1;
  localparam int TRANSITION = 2;
  localparam int ADDRESS_DECODER = 3;
  localparam int INVERSION_COUPLING = 4;
  localparam int RETENTION = 5;
  localparam int READ_DISTURB = 6;

  localparam int INSTANCES = 7;

  // fault places by instance, in the order of instance_name; the two 512-word buffers also use addresses
  // above 63, and the transition fault blocks a rise in even instances and a fall in odd ones
  localparam int STUCK_0_ADDRESS [INSTANCES] = '{300, 64, 0, 42, 13, 55, 37};
  localparam int STUCK_0_BIT [INSTANCES] = '{17, 0, 63, 31, 44, 2, 58};
  localparam int STUCK_1_ADDRESS [INSTANCES] = '{77, 511, 63, 21, 44, 9, 26};
  localparam int STUCK_1_BIT [INSTANCES] = '{62, 31, 0, 16, 13, 54, 8};
  localparam int TRANSITION_ADDRESS [INSTANCES] = '{129, 256, 31, 7, 62, 35, 11};
  localparam int TRANSITION_BIT [INSTANCES] = '{5, 48, 32, 47, 62, 19, 25};
  localparam int DECODER_ADDRESS [INSTANCES] = '{100, 63, 1, 32, 8, 48, 20};
  localparam int DECODER_ALIAS [INSTANCES] = '{355, 64, 62, 33, 40, 16, 52};
  localparam int AGGRESSOR_ADDRESS [INSTANCES] = '{400, 12, 50, 60, 1, 27, 33};
  localparam int AGGRESSOR_BIT [INSTANCES] = '{9, 3, 7, 0, 63, 27, 41};
  localparam int VICTIM_ADDRESS [INSTANCES] = '{37, 450, 3, 61, 0, 28, 34};
  localparam int VICTIM_BIT [INSTANCES] = '{40, 3, 56, 1, 63, 28, 12};
  localparam int RETENTION_ADDRESS [INSTANCES] = '{511, 65, 17, 5, 30, 63, 2};
  localparam int RETENTION_BIT [INSTANCES] = '{63, 1, 11, 40, 30, 5, 60};
  localparam int DISTURB_ADDRESS [INSTANCES] = '{0, 200, 0, 0, 0, 45, 0};
  localparam int DISTURB_BIT [INSTANCES] = '{0, 20, 0, 0, 0, 9, 0};

  logic [63:0] memory [WORDS];

  string path;
  int instance_index = -1;
  bit faults_enabled = 1'b0;

  // history of A_CLK edges for the A_BIST_EN rule
  longint edges = 0;
  logic enable_previous = 1'bx;
  logic [1:0] access_history [3];
  realtime edge_time [3];
  int test_number = 0;

  // active fault
  int fault_class = NO_FAULT;
  int fault_address = 0;
  int fault_bit = 0;
  int fault_address_2 = 0;
  int fault_bit_2 = 0;
  bit fault_rise = 1'b0;
  longint last_write_edge = 0;

  // mbist_fail bit order
  function automatic string instance_name(input int index);
    case (index)
      0: return "u_sweep0";
      1: return "u_sweep1";
      2: return "u_reference";
      3: return "u_twiddle";
      4: return "u_window";
      5: return "u_work0";
      default: return "u_work1";
    endcase
  endfunction

  function automatic bit contains(input string text, input string part);
    if (part.len() > text.len()) return 1'b0;
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    path = $sformatf("%m");
    faults_enabled = $test$plusargs("sram_faults");
    for (int i = 0; i < INSTANCES; i++) begin
      if (contains(path, instance_name(i))) begin
        if (instance_index >= 0) $error("sram model %s: matches both %s and %s", path, instance_name(instance_index),
                                        instance_name(i));
        instance_index = i;
      end
    end
    for (int i = 0; i < 3; i++) begin
      access_history[i] = 2'b00;
      edge_time[i] = 0.0;
    end
    if (faults_enabled) begin
      if (instance_index < 0) $error("sram model %s: no fault schedule name in the instance path", path);
      else $display("sram model %s: faults of %s", path, instance_name(instance_index));
    end
  end

  // fault schedule: tests 1 to 35 take class (n-1)/7 in instance (n-1)%7, tests 36 to 42 a retention fault in
  // instance n-36, tests 43 and 44 a read disturbance in sweep buffer 1 and work store 0
  task automatic select_fault(input int number);
    int kind;
    int target;
    fault_class = NO_FAULT;
    if (!faults_enabled || instance_index < 0) return;
    if (number >= 1 && number <= 35) begin
      kind = (number - 1) / 7;
      target = (number - 1) % 7;
    end else if (number >= 36 && number <= 42) begin
      kind = RETENTION;
      target = number - 36;
    end else if (number == 43 || number == 44) begin
      kind = READ_DISTURB;
      target = (number == 43) ? 1 : 5;
    end else begin
      return;
    end
    if (target != instance_index) return;

    fault_class = kind;
    fault_rise = instance_index % 2 == 0;
    case (kind)
      STUCK_AT_0: begin
        fault_address = STUCK_0_ADDRESS[instance_index];
        fault_bit = STUCK_0_BIT[instance_index];
      end
      STUCK_AT_1: begin
        fault_address = STUCK_1_ADDRESS[instance_index];
        fault_bit = STUCK_1_BIT[instance_index];
      end
      TRANSITION: begin
        fault_address = TRANSITION_ADDRESS[instance_index];
        fault_bit = TRANSITION_BIT[instance_index];
      end
      ADDRESS_DECODER: begin
        fault_address = DECODER_ADDRESS[instance_index];
        fault_address_2 = DECODER_ALIAS[instance_index];
      end
      INVERSION_COUPLING: begin
        fault_address = AGGRESSOR_ADDRESS[instance_index];
        fault_bit = AGGRESSOR_BIT[instance_index];
        fault_address_2 = VICTIM_ADDRESS[instance_index];
        fault_bit_2 = VICTIM_BIT[instance_index];
      end
      RETENTION: begin
        fault_address = RETENTION_ADDRESS[instance_index];
        fault_bit = RETENTION_BIT[instance_index];
      end
      READ_DISTURB: begin
        fault_address = DISTURB_ADDRESS[instance_index];
        fault_bit = DISTURB_BIT[instance_index];
      end
      default: ;
    endcase
    $display("sram model %s: test %0d, fault class %0d at word %0d bit %0d", path, number, kind, fault_address,
             fault_bit);
  endtask

  function automatic int word_of(input int address);
    if (fault_class == ADDRESS_DECODER && address == fault_address_2) return fault_address;
    return address;
  endfunction

  function automatic logic [63:0] read_word(input int address);
    int word;
    logic [63:0] data;
    word = word_of(address);
    data = memory[word];
    case (fault_class)
      STUCK_AT_0: if (word == fault_address) data[fault_bit] = 1'b0;
      STUCK_AT_1: if (word == fault_address) data[fault_bit] = 1'b1;
      RETENTION: if (word == fault_address && edges - last_write_edge > RETENTION_EDGES) begin
        data[fault_bit] = 1'b0;
        memory[word][fault_bit] = 1'b0;
      end
      // the right value is returned, and the cell flips behind it
      READ_DISTURB: if (word == fault_address) memory[word][fault_bit] = ~data[fault_bit];
      default: ;
    endcase
    return data;
  endfunction

  task automatic write_word(input int address, input logic [63:0] data, input logic [63:0] mask);
    int word;
    logic [63:0] old;
    logic [63:0] value;
    word = word_of(address);
    old = memory[word];
    value = (old & ~mask) | (data & mask);
    case (fault_class)
      STUCK_AT_0: if (word == fault_address) value[fault_bit] = 1'b0;
      STUCK_AT_1: if (word == fault_address) value[fault_bit] = 1'b1;
      TRANSITION: if (word == fault_address) begin
        if (fault_rise && old[fault_bit] === 1'b0 && value[fault_bit] === 1'b1) value[fault_bit] = 1'b0;
        if (!fault_rise && old[fault_bit] === 1'b1 && value[fault_bit] === 1'b0) value[fault_bit] = 1'b1;
      end
      RETENTION: if (word == fault_address) last_write_edge = edges;
      default: ;
    endcase
    memory[word] = value;
    if (fault_class == INVERSION_COUPLING && word == fault_address && old[fault_bit] === 1'b0 &&
        value[fault_bit] === 1'b1)
      memory[fault_address_2][fault_bit_2] = ~memory[fault_address_2][fault_bit_2];
  endtask

  // port selection as in the datasheet's operation tables
  logic clock;
  assign clock = (A_BIST_EN === 1'b1) ? A_BIST_CLK : A_CLK;

  always @(posedge clock) begin
    logic enable;
    logic write;
    logic read;
    logic [ADDRESS_BITS-1:0] address;
    logic [63:0] data;
    logic [63:0] mask;
    if (A_BIST_EN === 1'b1) begin
      enable = A_BIST_MEN;
      write = A_BIST_WEN;
      read = A_BIST_REN;
      address = A_BIST_ADDR;
      data = A_BIST_DIN;
      mask = A_BIST_BM;
    end else begin
      enable = A_MEN;
      write = A_WEN;
      read = A_REN;
      address = A_ADDR;
      data = A_DIN;
      mask = A_BM;
    end
    if (enable === 1'b1 && (write !== 1'b0 || read !== 1'b0)) begin
      if ($isunknown({write, read, address, A_BIST_EN})) begin
        if (edges >= WARMUP_EDGES)
          $error("sram model %s: access with unknown control or address at %0.3f ns", path, $realtime);
        A_DOUT <= 'x;
      end else if (int'(address) >= WORDS) begin
        $error("sram model %s: address %0d beyond the last word at %0.3f ns", path, address, $realtime);
        A_DOUT <= 'x;
      end else if (write === 1'b1) begin
        write_word(int'(address), data, mask);
        A_DOUT <= (read === 1'b1) ? read_word(int'(address)) : POISON;
      end else begin
        A_DOUT <= read_word(int'(address));
      end
    end
  end

  // A_BIST_EN rule, unknown enables and the test count, at the functional clock
  always @(posedge A_CLK) begin
    logic [1:0] access;
    logic enable;
    string port;
    enable = A_BIST_EN;
    access = {A_BIST_MEN === 1'b1 && (A_BIST_WEN === 1'b1 || A_BIST_REN === 1'b1),
              A_MEN === 1'b1 && (A_WEN === 1'b1 || A_REN === 1'b1)};
    for (int i = 2; i > 0; i--) begin
      access_history[i] = access_history[i - 1];
      edge_time[i] = edge_time[i - 1];
    end
    access_history[0] = access;
    edge_time[0] = $realtime;

    if (edges >= WARMUP_EDGES && $isunknown({A_BIST_EN, A_MEN, A_BIST_MEN}))
      $error("sram model %s: unknown A_BIST_EN, A_MEN or A_BIST_MEN (%b %b %b) at %0.3f ns", path, A_BIST_EN, A_MEN,
             A_BIST_MEN, $realtime);

    if (edges >= WARMUP_EDGES && !$isunknown({enable, enable_previous}) && enable != enable_previous) begin
      for (int i = 0; i < 3; i++) begin
        if (access_history[i] != 2'b00) begin
          port = (access_history[i] == 2'b11) ? "functional and BIST port" :
                 (access_history[i] == 2'b10) ? "BIST port" : "functional port";
          $error("sram model %s: %s access at %0.3f ns, edge %s of an A_BIST_EN change first sampled at edge k (%0.3f ns)",
                 path, port, edge_time[i], (i == 0) ? "k" : $sformatf("k-%0d", i), $realtime);
        end
      end
    end

    if (edges >= WARMUP_EDGES && enable_previous === 1'b0 && enable === 1'b1) begin
      test_number++;
      select_fault(test_number);
    end
    enable_previous = enable;
    edges++;
  end

endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  sram_model_core #(.WORDS(512), .ADDRESS_BITS(9)) core (.*);

endmodule

module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [5:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [5:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  sram_model_core #(.WORDS(64), .ADDRESS_BITS(6)) core (.*);

endmodule
