
# ----------------------------------------------------------------------------
# Trial t4: the plan of t2 in a core 80 um wider
# ----------------------------------------------------------------------------
# t2 overflowed along the west die edge, where the write buses of the west
# column's lower macros leave the pin channel, at a placement density at
# which the placer had no room to spare (minimum feasible 0.494 against 0.50).
# The east logic column here is 80 um wider for the cells.
set target_utilization  0.589
set frozen_core         {2180.16 1379.70}
set channel_heights     {N0 88.7 CB 229.7 CH2 207.6 S0 61.6}
