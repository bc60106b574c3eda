# iqe_channel_160: one receive channel of Sorgue-IQE in the 160 MHz speed grade, hardened once and placed four times.
# Limits of the Sorgue-IQE specification, with the core clock of the 160 MHz grade.
kind = "block"
kit = "ihp-sg13g2"

# Planned size about 18,000 cells. The value is twice that estimate, as a
# ceiling, and the size check allows 1.5 times the value.
cells = 36000

[limits]
# Static drop of at most 2% per rail at 1.25 times peak power is 1.6% at
# peak power, the workload's power over its peak window. The drops of the
# two levels add, so the channel takes 0.6% and the top level 1.0%.
ir_drop_pct = 0.6

[routing]
# Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1.
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock 160 MHz, sample clock 30.72 MHz, scan shift 25 MHz.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.25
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

# Outline of the partition, the same as the 137.5 MHz grade's, 1,157.76 x 873.18 um
[[goal]]
figure = "die_area_um2"
max = 1011000
