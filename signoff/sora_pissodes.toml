# ----------------------------------------------------------------------------
# sora_pissodes.toml : sign-off configuration of the flat chip
# ----------------------------------------------------------------------------
include = "signoff/sora_pissodes.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/sora_pissodes.v"
def   = "build/flow/final/sora_pissodes.def"
gds   = "build/flow/final/sora_pissodes.gds"

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
