
# ----------------------------------------------------------------------------
# Trial t11: t8 in the core of t2, 2,100 um wide
# ----------------------------------------------------------------------------
# t2 overflowed by 580 tracks along the west die edge with the reserve, the
# pocket beside cap_combined open and the channels of t1.
set target_utilization  0.611
set frozen_core         {2100.00 1379.70}
set channel_heights     {N0 80.0 CB 229.7 CH2 216.3 S0 61.6}
set route_adjustments   {Metal2 0.0 Metal3 0.0 Metal4 0.0 Metal5 0.0}
