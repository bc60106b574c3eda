# Sign-off configuration of the channel partition
include = "signoff/iqe_channel.limits.toml"
design = "designs/iqe_channel.json"

[files]
synth = "build/iqe_channel/synth/netlist.v"
def = "build/iqe_channel/place/placed.def"

[[mode]]
name = "func"
sdc = ["constraints/iqe_channel/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iqe_channel/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
