# Channel routing settings

# Global routing capacity kept back for detailed routing
# Metal2 holds most of the pin access beside the Metal1 rails, and the
# router is slowest where it is crowded, so it keeps the most back.
set layer_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}

# Antenna diodes, kept 10% under the ratio limits
set diode_cell sg13g2_antennanp
set antenna_margin 10

# Fill cells alone, because decap cells break the kit's Metal1 spacing rule
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Repair margins, as after the tree
set setup_margin 0.05
set hold_margin 0.10
