# Long nets of late change 3: the six dead bits leave the core control's configuration at the south edge for the
# former's seed selection and for each lane's decision register. Each route measures 2.5 to 2.6 mm on the grade's
# routed database (make REV=eco3 eco-spare-count), so each net takes five buf_4 relays, about two per millimetre.
#
# NAME  FROM  TO  NETS  RELAYS, where FROM and TO are registers by their RTL name, several apart by commas and * for
# any text, taken at their centre

former  u_core_ctrl.cfg[*]  u_triplet_former.median*,u_triplet_former.below_valid,u_triplet_former.state*,u_triplet_former.rd_limit*  6  30
lane0   u_core_ctrl.cfg[*]  u_search_core.g_lane[0].u_lane.track_case  6  30
lane1   u_core_ctrl.cfg[*]  u_search_core.g_lane[1].u_lane.track_case  6  30
lane2   u_core_ctrl.cfg[*]  u_search_core.g_lane[2].u_lane.track_case  6  30
