kind = "block"
kit = "ihp-sg13g2"
cells = 60000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# 130 MHz, as sjs release 2.0 and later
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.69
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "cal_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "spec_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "corr_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "slot_*"
modes = ["func"]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# every other port in either mode (clk_core, rst_core_n, test_mode, scan ports in func, streams in shift):
# no budget of its own, but the same driver and load
[[timing.port]]
name = "*"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_slot_cycles"
max = 1536

[[goal]]
figure = "bench_latency_cycles"
max = 14

[[goal]]
figure = "bench_delta_cycles"
max = 1535

[[goal]]
figure = "bench_sweeps"
min = 8

# the workload's power at 7.69 ns, as for sjs release 2.1
[[goal]]
figure = "power_mw"
max = 33.0

# derivative outline: sjs's width, die 1,649.28 x 963.90 um around a core of 249 rows (1,629.12 x 941.22 um)
[[goal]]
figure = "die_area_um2"
max = 1589741
