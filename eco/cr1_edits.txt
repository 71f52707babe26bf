# ============================================================================
# cr1_edits.txt
# Pin edits of change request CR-1 on the 1.1 database
# ============================================================================
# One pin a line: instance, pin, its net in the 1.1 database, its net after
# the change. A net after that does not exist yet is made by the edit. Nets
# named eco_* are new; u_capture_port.trigger_* carry the new registers.

# ----------------------------------------------------------------------------
# trigger_low and trigger_edge, spare group 106
# ----------------------------------------------------------------------------
# Tie-high for both asynchronous resets from the group's tie-low net
spare_g106_inv0           Y        -                           eco_g106_high
spare_g106_flop0          RESET_B  spare_g106_low2             eco_g106_high
spare_g106_flop1          RESET_B  spare_g106_low3             eco_g106_high

# trigger_low = reset_n & !trigger, from the pin register's D net and the
# inverted reset beside it
spare_g106_nor0           A        spare_g106_low0             u_capture_port._0110_
spare_g106_nor0           B        spare_g106_low0             _2638_
spare_g106_nor0           Y        -                           eco_trigger_low_d
spare_g106_flop0          D        spare_g106_low3             eco_trigger_low_d
spare_g106_flop0          CLK      spare_g106_low2             clknet_leaf_240_clk
spare_g106_flop0          Q        -                           u_capture_port.trigger_low

# trigger_edge = trigger_low ? D net of the pin register : 0
spare_g106_mux0           A1       spare_g106_low2             u_capture_port._0110_
spare_g106_mux0           S        spare_g106_low2             u_capture_port.trigger_low
spare_g106_mux0           X        -                           eco_trigger_edge_d
spare_g106_flop1          D        spare_g106_low3             eco_trigger_edge_d
spare_g106_flop1          CLK      spare_g106_low3             clknet_leaf_239_clk
spare_g106_flop1          Q        -                           u_capture_port.trigger_edge

# The edge in place of the pin register in start
u_capture_port._0119_     B        u_capture_port.trigger_pin  u_capture_port.trigger_edge

# ----------------------------------------------------------------------------
# trigger_missed, spare group 107
# ----------------------------------------------------------------------------
spare_g107_inv0           Y        -                           eco_g107_high
spare_g107_flop0          RESET_B  spare_g107_low2             eco_g107_high

# Set term, low when an edge starts a capture or there is none:
# !(trigger_edge & (!start | command))
spare_g107_oai0           A1       spare_g107_low1             u_capture_port._0028_
spare_g107_oai0           A2       spare_g107_low1             net20613
spare_g107_oai0           B1       spare_g107_low1             u_capture_port.trigger_edge
spare_g107_oai0           Y        -                           eco_missed_set_n

# Hold term: !(trigger_missed & !arm)
spare_g107_inv1           A        spare_g107_low0             _2437_
spare_g107_inv1           Y        -                           eco_arm_n
spare_g107_nand0          A        spare_g107_low0             u_capture_port.trigger_missed
spare_g107_nand0          B        spare_g107_low0             eco_arm_n
spare_g107_nand0          Y        -                           eco_missed_hold_n

# Abandon term: !(arm & accepting), an ARM that takes effect on a capture
# started in the cycle of its acceptance. accepting in place of capturing,
# whose net has a Metal5 wire that a reroute would change
spare_g107_nand1          A        spare_g107_low0             _2437_
spare_g107_nand1          B        spare_g107_low0             u_capture_port.accepting
spare_g107_nand1          Y        -                           eco_abandon_n
spare_g107_mux0           A1       spare_g107_low2             eco_abandon_n
spare_g107_mux0           S        spare_g107_low2             eco_missed_hold_n
spare_g107_mux0           X        -                           eco_missed_keep_n

# trigger_missed = reset_n & (set | abandon | hold)
spare_g107_aoi0           A1       spare_g107_low1             eco_missed_set_n
spare_g107_aoi0           A2       spare_g107_low1             eco_missed_keep_n
spare_g107_aoi0           B1       spare_g107_low1             _2638_
spare_g107_aoi0           Y        -                           eco_trigger_missed_d
spare_g107_flop0          D        spare_g107_low3             eco_trigger_missed_d
spare_g107_flop0          CLK      spare_g107_low2             clknet_leaf_249_clk
spare_g107_flop0          Q        -                           u_capture_port.trigger_missed

# ----------------------------------------------------------------------------
# STATUS bit 11, spare group 98
# ----------------------------------------------------------------------------
# The STATUS select of bit 10 gates the flag into the active-low term of
# SETS_SENT bit 11
spare_g98_nand0           A        spare_g98_low0              u_engine_registers._0118_
spare_g98_nand0           B        spare_g98_low0              u_capture_port.trigger_missed
spare_g98_nand0           Y        -                           eco_status_missed_n
spare_g98_mux0            A1       spare_g98_low2              net20984
spare_g98_mux0            S        spare_g98_low2              eco_status_missed_n
spare_g98_mux0            X        -                           eco_status_bit11_n
remap23468                B        net20984                    eco_status_bit11_n

# ----------------------------------------------------------------------------
# INFO revision 2, spare group 93
# ----------------------------------------------------------------------------
# The INFO term leaves read data bit 8 and joins bit 9
spare_g93_inv0            Y        -                           eco_g93_high
u_apb_registers._184_     B        net36176                    eco_g93_high
spare_g93_inv1            A        spare_g93_low0              u_apb_registers._055_
spare_g93_inv1            Y        -                           eco_read9_hold_n
spare_g93_nand0           A        spare_g93_low0              eco_read9_hold_n
spare_g93_nand0           B        spare_g93_low0              net36176
spare_g93_nand0           Y        -                           eco_read9_set
u_apb_registers._186_     B1       u_apb_registers._055_       eco_read9_set

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chain 5: trigger_pin, trigger_low, capturing
spare_g106_flop0          SCD      spare_g106_low3             u_capture_port.trigger_pin
spare_g106_flop0          SCE      spare_g106_low3             net36162
u_capture_port.capturing$_DFFE_PP_  SCD  u_capture_port.trigger_pin  u_capture_port.trigger_low

# Chain 6: issue_word[3], trigger_edge, trigger_missed, issue_word[0]
spare_g106_flop1          SCD      spare_g106_low3             u_coefficient_link.issue_word[3]
spare_g106_flop1          SCE      spare_g106_low3             net36162
spare_g107_flop0          SCD      spare_g107_low3             u_capture_port.trigger_edge
spare_g107_flop0          SCE      spare_g107_low3             net20720
u_coefficient_link.issue_word[0]$_DFFE_PP_  SCD  u_coefficient_link.issue_word[3]  u_capture_port.trigger_missed

# Chain 6 gives lane[0] result_q[2] to chain 7, so that every chain holds 716
# registers: chain 6 closes over it, and chain 7 takes it between result_i[9]
# and accumulator_i[14]
lane[0].u_mac_lane.sum_q[20]$_DFF_P_          SCD  _1823_  _1735_
lane[0].u_mac_lane.result_q[2]$_DFFE_PP_      SCD  _1735_  _1734_
lane[0].u_mac_lane.accumulator_i[14]$_DFF_P_  SCD  _1734_  _1823_
