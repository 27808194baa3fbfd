include = ["signoff/sjs.limits.toml", "signoff/sjs.power.toml"]
design = "design.json"

[vars]
views = "build/sjs/views"

[files]
synth = "build/sjs/synth/sjs.v"
def = "build/sjs/final/sjs.def"
gds = "build/sjs/final/sjs.gds"

# the bench's own models of the two macros, with the datasheet's rules on read data and on A_BIST_EN, and
# the faults of the memory test's fault run
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/sram_model.sv"]

[[mode]]
name = "func"
sdc = ["constraints/sjs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sjs_shift.sdc"]

# memory test ports, timed by the chip's test controller on clk_core
[[timing.port]]
name = "mbist_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20

# the cycles of one memory test, at most the specification's bound
[[goal]]
figure = "bench_mbist_cycles"
max = 10255

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement; scan_en only forces the clock gates on"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asynchronous reset, released through the two-stage synchronizer u_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "in test mode the tester drives the reset directly past the synchronizer"

# the hand-off views of the release, copied into views/ by make release-views
[[rebuilt]]
committed = "views/sjs.lef"
built = "$views/sjs.lef"

[[rebuilt]]
committed = "views/sjs_slow.lib"
built = "$views/sjs_slow.lib"

[[rebuilt]]
committed = "views/sjs_fast.lib"
built = "$views/sjs_fast.lib"

[[rebuilt]]
committed = "views/sjs.pins.order"
built = "$views/sjs.pins.order"

[[rebuilt]]
committed = "views/sjs.spares.csv"
built = "$views/sjs.spares.csv"
