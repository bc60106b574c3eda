# Sign-off configuration of the rectangle derivative of the top level, with revision 2's function
include = ["signoff/sorgue_iqe_rect.limits.toml", "flow/sorgue_iqe_rect/power_sources.toml", "signoff/sorgue_iqe_common.toml"]
design = "designs/sorgue_iqe_rect.json"

[files]
synth = "build/sorgue_iqe_rect/synth/sorgue_iqe.v"
def = "build/sorgue_iqe_rect/eco/eco.def"
gds = "build/sorgue_iqe_rect/gds/sorgue_iqe.gds"

[[mode]]
name = "func"
sdc = ["constraints/sorgue_iqe_rect/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sorgue_iqe_rect/shift.sdc"]

# The released channel partition of release 1.4, by its abstract, stream and timing views, one corner each
[[macro]]
name = "iqe_channel"
lef = "build/iqe_channel/views/iqe_channel.lef"
gds = "build/iqe_channel/gds/iqe_channel.gds"
lib = { slow = "build/iqe_channel/views/iqe_channel_slow.lib", typical = "build/iqe_channel/views/iqe_channel_typ.lib", fast = "build/iqe_channel/views/iqe_channel_fast.lib" }

# The revision read back from ID
[[goal]]
figure = "bench_id_revision"
min = 2
max = 2

# Block power over the workload's peak window, at most release 1.4's 81.74 mW and 1 % more
[[goal]]
figure = "power_mw"
max = 82.56
