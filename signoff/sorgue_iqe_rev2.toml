# Sign-off configuration of revision 2 of the top level, a metal-only change
include = ["signoff/sorgue_iqe_rev2.limits.toml", "flow/sorgue_iqe/power_sources.toml", "signoff/sorgue_iqe_common.toml"]
design = "designs/sorgue_iqe_rev2.json"

[files]
synth = "build/sorgue_iqe_rev2/synth/sorgue_iqe.v"
def = "build/sorgue_iqe_rev2/eco/eco.def"
gds = "build/sorgue_iqe_rev2/gds/sorgue_iqe.gds"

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

# Revision 2 is made on revision 1's final database with the spare cells alone
[frozen]
start = "build/sorgue_iqe/eco/eco.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
reason = "a metal-only revision: the base layers of revision 1 are released, so every cell, fill included, keeps its master and place, the outline, pins and ports stay, and the clock tree keeps its cells, places and sinks"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The nets that the revision's cell list touches, and no other, are routed again
[[goal]]
figure = "nets_rerouted"
max = 14

[[goal]]
figure = "bench_id_revision"
min = 2
max = 2
