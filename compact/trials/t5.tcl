
# ----------------------------------------------------------------------------
# Trial t5: the plan of t2 in a core 40 um wider
# ----------------------------------------------------------------------------
# Between t2 and t4, to find the narrowest core of this plan that routes
set target_utilization  0.600
set frozen_core         {2140.32 1379.70}
set channel_heights     {N0 88.7 CB 229.7 CH2 207.6 S0 61.6}
