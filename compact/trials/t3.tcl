
# ----------------------------------------------------------------------------
# Trial t3: the plan of t2 at the aim of about 3.13 mm2
# ----------------------------------------------------------------------------
# As t2, with 30 um more of channel shared by the measured heights
set target_utilization  0.598
set frozen_core         {2100.00 1409.94}
set channel_heights     {N0 93.2 CB 241.4 CH2 218.2 S0 64.8}
