# Channel placement settings

# Cells take about a third of the free rows, so a target density of 0.60
# keeps each unit's logic together without crowding the pin edges.
set place_density 0.60

# Repair margins
# Hold into the memories' write pins needs margin at both corners.
set setup_margin 0.05
set hold_margin 0.10
