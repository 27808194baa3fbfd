include = ["signoff/sjs.limits.toml", "signoff/sjs.power.toml"]
design = "design.json"

[vars]
views = "build/sjs/views"

[files]
synth = "build/sjs/synth/sjs.v"
def = "build/sjs/final/sjs.def"
gds = "build/sjs/final/sjs.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/sjs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sjs_shift.sdc"]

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
