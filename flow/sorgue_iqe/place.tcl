# Top-level placement settings

# The top's rows also fill the channels and the bands beside the partitions, where few cells belong, so a density
# near the region's own fill keeps the logic at the inner corner.
set place_density 0.62

# Repair margins
# Hold into the memories' write pins needs margin at both corners.
set setup_margin 0.05
set hold_margin 0.10
