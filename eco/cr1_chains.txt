# ============================================================================
# cr1_chains.txt
# Scan chain changes of CR-1
# ============================================================================
# insert CHAIN AFTER NEW: NEW joins CHAIN behind the register AFTER.
# move FROM TO AFTER CELL: CELL leaves chain FROM and joins chain TO behind
# the register AFTER. The edit table wires the same links in metal.

insert 5 u_capture_port.trigger_pin$_DFF_P_               spare_g106_flop0
insert 6 u_coefficient_link.issue_word[3]$_DFFE_PP_        spare_g106_flop1
insert 6 spare_g106_flop1                                  spare_g107_flop0
move   6 7 lane[0].u_mac_lane.result_i[9]$_DFFE_PP_        lane[0].u_mac_lane.result_q[2]$_DFFE_PP_
