
# ----------------------------------------------------------------------------
# Trial t2: cap_combined beside the coefficient memory in R6
# ----------------------------------------------------------------------------
# With cap_combined out of R2, the whole east logic column is open across R1
# and R2, and the core narrows to 2,100 um. cap_combined faces north into
# the east logic column. The channels take the heights that the route of
# 1.2 measured.
set target_utilization  0.611
set frozen_core         {2100.00 1379.70}
set channel_heights     {N0 88.7 CB 229.7 CH2 207.6 S0 61.6}
