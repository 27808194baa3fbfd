include = ["signoff/sjs_c.limits.toml", "signoff/sjs_c.power.toml", "signoff/sjs_block.toml"]
design = "design.json"

[vars]
views = "build/sjs_c/views"

[files]
synth = "build/synth/sjs.v"
def = "build/sjs_c/final/sjs.def"
gds = "build/sjs_c/final/sjs.gds"

# the hand-off views of sjs_c's release, copied into views/sjs_c/ by make release-views CONFIG=sjs_c
[[rebuilt]]
committed = "views/sjs_c/sjs.lef"
built = "$views/sjs.lef"

[[rebuilt]]
committed = "views/sjs_c/sjs_slow.lib"
built = "$views/sjs_slow.lib"

[[rebuilt]]
committed = "views/sjs_c/sjs_fast.lib"
built = "$views/sjs_fast.lib"

[[rebuilt]]
committed = "views/sjs_c/sjs.pins.order"
built = "$views/sjs.pins.order"

[[rebuilt]]
committed = "views/sjs_c/sjs.spares.csv"
built = "$views/sjs.spares.csv"
