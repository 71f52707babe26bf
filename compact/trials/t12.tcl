
# ----------------------------------------------------------------------------
# Trial t12: t8 with N0 30.24 um taller
# ----------------------------------------------------------------------------
# The first layouts of t8's outline packed N0 to 0.71 of its rows with the
# capture pin registers under their pins, and the last repairs could place
# no buffer near them. This is the derivative's frozen outline.
set target_utilization  0.576
set frozen_core         {2180.16 1409.94}
set channel_heights     {N0 110.2 CB 229.7 CH2 216.3 S0 61.6}
set route_adjustments   {Metal2 0.0 Metal3 0.0 Metal4 0.0 Metal5 0.0}
