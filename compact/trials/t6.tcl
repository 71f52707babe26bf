
# ----------------------------------------------------------------------------
# Trial t6: the plan of t4 with its pocket closed and CH2 taller
# ----------------------------------------------------------------------------
# The gap beside cap_combined is closed to cells (narrow_gap). After the
# tree, t1 used 0.98 of CH2's Metal5 across its height and 0.74 of N0's, so
# N0 gives CH2 8.7 um.
set target_utilization  0.589
set frozen_core         {2180.16 1379.70}
set channel_heights     {N0 80.0 CB 229.7 CH2 216.3 S0 61.6}
