# Sign-off configuration of the top level
include = "signoff/sorgue_iqe.limits.toml"
design = "designs/sorgue_iqe.json"

[files]
synth = "build/sorgue_iqe/synth/netlist.v"
def = "build/sorgue_iqe/place/placed.def"

[[mode]]
name = "func"
sdc = ["constraints/sorgue_iqe/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sorgue_iqe/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
