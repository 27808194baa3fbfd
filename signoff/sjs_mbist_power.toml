# power of the memory test from its own activity, run alone: signoff run signoff/sjs_mbist_power.toml --only power
# The window is the first whole test of the bench's mbist run, from its edge 0 (cycle 6,754) to mbist_done
# (cycle 17,009).
include = ["signoff/sjs.limits.toml", "signoff/sjs.power.toml"]
name = "sjs-mbist-power"
design = "design.json"

[files]
synth = "build/synth/sjs.v"
def = "build/sjs/final/sjs.def"
gds = "build/sjs/final/sjs.gds"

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

[power]
workload = "test=mbist,seed=11,verilator+rand+reset+2,verilator+seed+7"
from_ns = 52000
to_ns = 130500
