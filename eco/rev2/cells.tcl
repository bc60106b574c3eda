# Cell list of revision 2
# The nets are revision 1's, proved to carry their terms before any edit (terms.py). Spare inputs not named here
# stay on their tie.

# Spare cells: each one's pins and the nets that they take
set spare_connections {
  spare_lower_right_inv_2_0  {A _00701_ Y eco_link_waiting}
  spare_lower_left_inv_2_0   {A _15251_ Y eco_status_term_n}
  spare_lower_left_a21oi_1_0 {A1 _05191_ A2 eco_link_waiting B1 eco_status_term_n Y eco_status_term}
  spare_lower_left_mux2_1_0  {A0 _15088_ S _15278_ X eco_id_term}
}

# Inputs of existing gates: the net that each one carries in revision 1 and the net that it takes
# tie_low stands for the net of the nearest tie-low cell that has a load to spare.
set gate_rewires {
  _31141_ B1 _15010_ tie_low
  _31388_ B  _15251_ eco_status_term
  _31239_ B  _15088_ eco_id_term
}
