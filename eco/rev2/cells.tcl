# Cell list of revision 2
# The nets are revision 1's, proved to carry their terms before any edit (terms.py). Spare inputs not named here
# stay on their tie.

# Spare cells: each one's pins and the nets that they take
set spare_connections {
  spare_lower_right_buf_4_0  {A _00701_ X eco_link_waiting}
  spare_lower_left_inv_2_0   {A _15437_ Y eco_status_term_n}
  spare_lower_left_a21oi_1_0 {A1 _15091_ A2 eco_link_waiting B1 eco_status_term_n Y eco_status_term}
  spare_lower_left_mux2_1_0  {A0 _15263_ S _15507_ X eco_id_term}
}

# Inputs of existing gates: the net that each one carries in revision 1 and the net that it takes
# tie_low stands for the net of the nearest tie-low cell that has a load to spare.
set gate_rewires {
  _31481_ B1 _15183_ tie_low
  _31736_ C  _15437_ eco_status_term
  _31567_ C  _15263_ eco_id_term
}
