`timescale 1ns/1ps

// bound into every SRAM macro by scan_tb
module scan_bist_monitor (
  input logic clk,
  input logic armed,
  input logic bist_enable,
  input logic bist_memory_enable
);

  string name;
  int edges = 0;
  int checked = 0;
  int enable_high = 0;
  int enable_unknown = 0;
  int memory_enable_high = 0;
  int memory_enable_unknown = 0;
  int first_violation = -1;

  // instance path without the testbench, the top and this monitor
  initial begin
    string path;
    int last;
    path = $sformatf("%m");
    last = path.len() - 1;
    while (last > 0 && path[last] != ".") last--;
    name = path.substr(0, last - 1);
    if (name.len() > 12 && name.substr(0, 11) == "scan_tb.dut.") name = name.substr(12, name.len() - 1);
  end

  // values as the macro takes them at the edge
  always @(posedge clk) begin
    edges++;
    if ($sampled(armed)) begin
      checked++;
      if ($sampled(bist_enable) === 1'b1) enable_high++;
      else if ($sampled(bist_enable) !== 1'b0) enable_unknown++;
      if ($sampled(bist_memory_enable) === 1'b1) memory_enable_high++;
      else if ($sampled(bist_memory_enable) !== 1'b0) memory_enable_unknown++;
      if (first_violation < 0 && ($sampled(bist_enable) !== 1'b0 || $sampled(bist_memory_enable) !== 1'b0))
        first_violation = edges;
    end
  end

  always @(scan_tb.bist_report) begin
    string faults;
    faults = "";
    if (enable_high + enable_unknown > 0)
      faults = $sformatf("A_BIST_EN high at %0d and unknown at %0d edges", enable_high, enable_unknown);
    if (memory_enable_high + memory_enable_unknown > 0)
      faults = {faults, (faults == "") ? "" : ", ",
                $sformatf("A_BIST_MEN high at %0d and unknown at %0d edges", memory_enable_high,
                          memory_enable_unknown)};
    scan_tb.bist_macros++;
    if (faults == "" && checked == scan_tb.bist_edges) begin
      $display("bist %s: A_BIST_EN and A_BIST_MEN low at %0d of %0d edges, pass", name, checked, scan_tb.bist_edges);
    end else begin
      scan_tb.bist_failures++;
      if (faults == "") faults = "A_BIST_EN and A_BIST_MEN low at every edge checked";
      $display("bist %s: %s, %0d of %0d edges checked%s, FAIL", name, faults, checked, scan_tb.bist_edges,
               (first_violation < 0) ? "" : $sformatf(", first at edge %0d", first_violation));
      $error("bist pins of %s", name);
    end
  end

endmodule
