# Sign-off configuration of the top level in the 160 MHz grade, with revision 2's function
include = ["signoff/sorgue_iqe_160.limits.toml", "flow/sorgue_iqe/power_sources.toml", "signoff/sorgue_iqe_common.toml"]
design = "designs/sorgue_iqe_160.json"

[files]
synth = "build/sorgue_iqe_160/synth/sorgue_iqe.v"
def = "build/sorgue_iqe_160/eco/eco.def"
gds = "build/sorgue_iqe_160/gds/sorgue_iqe.gds"

[[mode]]
name = "func"
sdc = ["constraints/sorgue_iqe_160/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sorgue_iqe_160/shift.sdc"]

# The grade's channel partition, by its abstract, stream and timing views, one corner each
[[macro]]
name = "iqe_channel"
lef = "build/iqe_channel_160/views/iqe_channel.lef"
gds = "build/iqe_channel_160/gds/iqe_channel.gds"
lib = { slow = "build/iqe_channel_160/views/iqe_channel_slow.lib", typical = "build/iqe_channel_160/views/iqe_channel_typ.lib", fast = "build/iqe_channel_160/views/iqe_channel_fast.lib" }

# The revision read back from ID
[[goal]]
figure = "bench_id_revision"
min = 2
max = 2

# Block power over the workload's peak window, at most release 1.3's energy per core cycle and 5 % more at 160 MHz
# (81.74 mW x 160 / 137.5 x 1.05 = 99.9 mW)
[[goal]]
figure = "power_mw"
max = 100
