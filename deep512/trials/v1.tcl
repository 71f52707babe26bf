# ============================================================================
# v1.tcl
# Closure variant v1: wider TopMetal2 straps
# ============================================================================

# TopMetal2 carries no signal, so its straps widen from 8 to 10 um to carry
# the current of N0 across from the ring, and the west and east taps stand in
# the middle of the wider straps' gaps.
set top2_width          10.0
set tap_strap_width     10.0
