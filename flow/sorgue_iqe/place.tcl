# Top-level placement settings

# The top's rows also fill the channels and the bands beside the partitions, where few cells belong, so a density
# near the region's own fill keeps the logic at the inner corner. At 0.62 the timing-driven placement of release
# 1.7's netlist spread the region's logic: its routes overflowed by 11,611 tracks after placement (3,898 for release
# 1.6's netlist) and routing ended with 4,040 markers. At 0.66, the 160 MHz grade's density, they overflow by 4,081
# and route with none.
set place_density 0.66

# Repair margins
# Hold into the memories' write pins needs margin at both corners.
set setup_margin 0.05
set hold_margin 0.10
