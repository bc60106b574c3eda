# sorgue_iqe_rect: the Sorgue-IQE top level as a rectangle, holding four iqe_channel partitions.
# Limits of the Sorgue-IQE specification, with the rectangle's outline.
kind = "block"
kit = "ihp-sg13g2"

# Planned size about 14,000 cells. The value is twice that estimate, as a
# ceiling, and the size check allows 1.5 times the value.
cells = 28000

[limits]
# Static drop of at most 2% per rail at 1.25 times peak power is 1.6% at
# peak power, the workload's power over its peak window. The drops of the
# two levels add, so the top level takes 1.0% and each channel 0.6%.
ir_drop_pct = 1.0

[routing]
# Signals through TopMetal1, TopMetal2 for power only.
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Core clock 137.5 MHz, sample clock 30.72 MHz, scan shift 25 MHz.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.2727
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "sample_clk"
modes = ["func"]
period_ns = 32.552
uncertainty_ns = [0.05, 0.65]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "sample_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.65]

# Sample inputs, timed against sample_clk.
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 13.0]

# Tap link to the adjacent correction filter.
[[timing.port]]
name = "tap_*"
modes = ["func"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]

# Register port from the control block across the die.
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Throughput. With M real multipliers in each channel's butterfly, a frame
# is transformed and accumulated within 4400 - 550 M core clock cycles
# (2,200 for M = 4, 3,300 for M = 2), and at least one frame in 4 - M/2
# enters the statistics. The testbench's sustained workload run prints
# 'FIGURE multipliers M' (read from the capability register),
# 'FIGURE frame_cycles N' (the longest frame of any channel, from its first
# capture read to its last accumulator write) and 'FIGURE frame_interval F'
# (the worst channel's mean spacing, in frames, between consecutive
# accumulated frames).
[[goal]]
figure = "frame_cycle_margin"
value = "4400 - 550 * bench_multipliers - bench_frame_cycles"
min = 0

[[goal]]
figure = "frame_interval_margin"
value = "4 - 0.5 * bench_multipliers - bench_frame_interval"
min = 0

# Outline: a rectangle of no more area than the L (its bounding box of
# 7,315,603 um2 less the notch's quarter is 5,486,702 um2).
[[goal]]
figure = "die_area_um2"
max = 5490000
