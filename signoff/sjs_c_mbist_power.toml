# power of the memory test from its own activity, run alone: signoff run signoff/sjs_c_mbist_power.toml --only power
# The window is the first whole test of the bench's mbist run, from its edge 0 (cycle 6,754) to mbist_done
# (cycle 17,009).
include = ["signoff/sjs_c.limits.toml", "signoff/sjs_c.power.toml"]
name = "sjs_c-mbist-power"
design = "design.json"

[files]
synth = "build/synth/sjs.v"
def = "build/sjs_c/final/sjs.def"
gds = "build/sjs_c/final/sjs.gds"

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
