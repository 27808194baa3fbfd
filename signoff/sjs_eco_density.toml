# the kit's density rules on release 1.3's GDS, run alone: signoff run signoff/sjs_eco_density.toml --only drc
include = ["signoff/sjs.limits.toml"]
name = "sjs-eco-density"
design = "build/sjs/patch/src/design.json"

[vars]
final = "build/sjs/patch/layout"

[files]
synth = "build/sjs/patch/synth/sjs.v"
def = "$final/sjs.def"
gds = "$final/sjs.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/sjs_func.sdc"]

[decks]
density = true
extra_rules = false
