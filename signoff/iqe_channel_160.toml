# Sign-off configuration of the channel partition in the 160 MHz grade
include = "signoff/iqe_channel_160.limits.toml"
design = "designs/iqe_channel_160.json"

# Give the command's tools three times their time-outs, as the top level's sign-off does
# The twelve testbench runs hold 1.16 times as many core cycles at 6.25 ns, which slows the mutant proofs.
patience = 3

[files]
synth = "build/iqe_channel_160/synth/iqe_channel.v"
def = "build/iqe_channel_160/eco/eco.def"
gds = "build/iqe_channel_160/gds/iqe_channel.gds"

# The layout is built on the kit's own technology LEF, whose via rules are
# named otherwise than in the flow platform's copy.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[mode]]
name = "func"
sdc = ["constraints/iqe_channel_160/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iqe_channel_160/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Port budgets, drivers and loads, as the constraints set them
[[timing.port]]
name = "rx_*"
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"

# The configuration words from the register port across the die keep 2.6 ns
[[timing.port]]
name = "cfg_enable"
input_ns = [0.0, 2.6]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "cfg_period*"
input_ns = [0.0, 2.6]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "stat_*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 300

[[timing.port]]
name = "sts_*"
output_ns = [0.0, 2.0]
load_ff = 300

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

[[timing.port]]
name = "scan_*"
driver = "sg13g2_buf_4"
load_ff = 200

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*_rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*_clk"
driver = "sg13g2_buf_8"

# Power over the workload's peak window, as the testbench prints it
[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# The top level's memory, which the testbench around the channel holds
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Scan is put in after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are put in after the floorplan"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the sample to the core domain"

[[allow]]
what = "unread_input"
names = ["stat_addr[0]"]
reason = "bit 0 of the statistics address is ignored by the interface"

# Crossings between the sample and core domains
[[crossing]]
scheme = "synchroniser"
from = ["u_capture.acknowledge", "u_frame_seq.request"]
reason = "frame handshake levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["sample_rst_n", "core_rst_n"]
reason = "asynchronous assertion, release through the reset synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_capture.grid_index"]
to = ["u_frame_seq.frame_grid"]
reason = "held while the acknowledge is high, and read after the synchronized acknowledge"
