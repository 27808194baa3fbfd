# the kit's density rules on the block's GDS, run alone: signoff run signoff/sjs_c_density.toml --only drc
include = ["signoff/sjs_c.limits.toml"]
name = "sjs_c-density"
design = "design.json"

[vars]
final = "build/sjs_c/final"

[files]
synth = "build/synth/sjs.v"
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
