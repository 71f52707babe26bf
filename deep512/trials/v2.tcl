# ============================================================================
# v2.tcl
# Closure variant v2: a VDD strap beside the east column's halo edge
# ============================================================================

# The grid's VDD strap at 1,697 um lies across the halo edge of the east
# column and pdngen drops its stacks there, so a VDD strap at 1,717 um feeds
# the rails of R1 and R2 that start at that edge
set edge_straps         {VDD 1717.00 1025.0 1445.0}
