# Top-level floorplan of the 160 MHz grade

# Keep release 1.3's ports
# The pin placer puts the ports by the netlist's wires, so the grade's netlist would move them. Every port takes the
# layer, place and size that release 1.3's final layout gives it, from a list that make writes from that layout.
set port_places $build/floorplan/ports.tcl

# The 137.5 MHz grade's outline, partition slots, memories, grid and taps
source flow/sorgue_iqe/floorplan.tcl

# Thin out the cells at the mouth of the channel between channels 0 and 1
# In the trials 740 of the detailed router's 760 markers lay within 70 um of the corner where the band above the
# bottom partitions meets that channel and channel 3's lower edge. The grade's placement put 105 cells of the
# region's logic there against 42 in the 137.5 MHz grade, among the statistics and link wires that turn there. A
# blockage from 60 um left of the channel and below the band's bottom to channel 1's left edge and 30 um above
# channel 3's lower edge lets placement fill at most 30 % of the corner. It stops at channel 1's edge, where the
# floorplan fixes channel 1's request registers in the band. Routing lifts it, as it lifts every blockage outside the
# band.
set junction_margin 60.0
set junction_density 30
set corner_box0 [[[ord::get_db_block] findInst u_channel0] getBBox]
set corner_box1 [[[ord::get_db_block] findInst u_channel1] getBBox]
set corner_box3 [[[ord::get_db_block] findInst u_channel3] getBBox]
set junction [list [expr {[ord::dbu_to_microns [$corner_box0 xMax]] - $junction_margin}] \
  [expr {[ord::dbu_to_microns [$corner_box0 yMax]] - $junction_margin}] \
  [ord::dbu_to_microns [$corner_box1 xMin]] \
  [expr {[ord::dbu_to_microns [$corner_box3 yMin]] + 30.0}]]
create_blockage -region $junction -max_density $junction_density
puts [format "floorplan: corner of the channel between channels 0 and 1 held to %d %% from %.1f %.1f to %.1f %.1f" \
  $junction_density {*}$junction]
