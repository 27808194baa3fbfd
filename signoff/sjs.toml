include = ["signoff/sjs.limits.toml", "signoff/sjs.power.toml", "signoff/sjs_block.toml"]
design = "design.json"

[vars]
views = "build/sjs/views"

[files]
synth = "build/synth/sjs.v"
def = "build/sjs/final/sjs.def"
gds = "build/sjs/final/sjs.gds"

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
