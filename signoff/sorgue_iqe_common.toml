# Top-level sign-off settings shared by both revisions and both grades

# Give the command's tools three times their time-outs
# The proof that a mutant of stat_port's count enable changes no output finished within its time-out for revision 1
# and ran out of it for revision 2 in the same run, which left the mutant draw at 25 of 30 against 26.
patience = 3

# Port budgets in scan shift, the same as in the functional mode
[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.0, 13.0]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "tap_*"
modes = ["shift"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]

# Scan ports: the tester's budget, and a partition's in the functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads of the ports, as the constraints set them
[[timing.port]]
name = "rx_*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "sample_rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "tap_ready"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "tap_*"
load_ff = 10

[[timing.port]]
name = "scan_*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "reg_*"
driver = "sg13g2_buf_8"
load_ff = 20

[[timing.port]]
name = "core_*"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "sample_clk"
driver = "sg13g2_buf_8"

# The layout is built on the kit's own technology LEF, whose via rules are
# named otherwise than in the flow platform's copy.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Power over the workload's peak window, as the testbench prints it
[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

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

# Crossings of the top level's own logic
[[crossing]]
scheme = "other"
from = ["core_rst_n", "sample_rst_n"]
to = ["u_channel*.core_rst_n", "u_channel*.sample_rst_n"]
reason = "each partition takes the reset pins raw and synchronizes them in each of its clock domains, which the partition's own sign-off holds to the reset scheme"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_channel*.scan_in"]
reason = "a scan input is read only while scan enable shifts the chains; in the functional mode it is held and the partition's first scan flop takes its functional data"

[[crossing]]
scheme = "reset"
from = ["sample_rst_n", "core_rst_n"]
reason = "asynchronous assertion, release through the reset synchronizers"
