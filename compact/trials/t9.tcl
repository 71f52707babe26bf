
# ----------------------------------------------------------------------------
# Trial t9: t8 in a core 20 um narrower, as t7
# ----------------------------------------------------------------------------
# What overflowed in t6 and t7 lay in gcells that straddle a macro edge, at
# the spine-side corner of cap_module3 and beside cap_combined, which the
# macro leaves only a few tracks and the macros' own pins fill. The 150 MHz
# grade took the reserve off for the same cause.
set target_utilization  0.594
set frozen_core         {2160.48 1379.70}
set channel_heights     {N0 80.0 CB 229.7 CH2 216.3 S0 61.6}
set route_adjustments   {Metal2 0.0 Metal3 0.0 Metal4 0.0 Metal5 0.0}
