# The kit's extra DRC rules, which the main configuration leaves out as a release run does. Run it alone, with
# --only drc and an --out of its own: on one core it takes over an hour.
include = ["signoff/uacr.limits.toml"]
name = "uacr-extra-drc"
design = "design.json"

[vars]
layout = "build/uacr"

[files]
synth = "$layout/synth/uacr.v"
def = "$layout/pnr/5_3_eco.def"
gds = "$layout/final/uacr.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[decks]
extra_rules = true
