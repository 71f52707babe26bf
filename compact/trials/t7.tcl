
# ----------------------------------------------------------------------------
# Trial t7: the plan and channels of t6 in a core 20 um narrower
# ----------------------------------------------------------------------------
set target_utilization  0.594
set frozen_core         {2160.48 1379.70}
set channel_heights     {N0 80.0 CB 229.7 CH2 216.3 S0 61.6}
