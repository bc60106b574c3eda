# Sign-off configuration of the top level
include = ["signoff/sorgue_iqe.limits.toml", "flow/sorgue_iqe/power_sources.toml", "signoff/sorgue_iqe_common.toml"]
design = "designs/sorgue_iqe.json"

[files]
synth = "build/sorgue_iqe/synth/sorgue_iqe.v"
def = "build/sorgue_iqe/eco/eco.def"
gds = "build/sorgue_iqe/gds/sorgue_iqe.gds"

[[mode]]
name = "func"
sdc = ["constraints/sorgue_iqe/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sorgue_iqe/shift.sdc"]

# The channel partition's abstract, stream and timing views, one corner each, as its flow hands them off
[[macro]]
name = "iqe_channel"
lef = "build/iqe_channel/views/iqe_channel.lef"
gds = "build/iqe_channel/gds/iqe_channel.gds"
lib = { slow = "build/iqe_channel/views/iqe_channel_slow.lib", typical = "build/iqe_channel/views/iqe_channel_typ.lib", fast = "build/iqe_channel/views/iqe_channel_fast.lib" }
