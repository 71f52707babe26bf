# ============================================================================
# d3.tcl
# Trial d3: plan B with wider TopMetal1 straps
# ============================================================================

# Trial d2's outline, with TopMetal1, which carries no signal,
# half as wide again, to feed N0 and the capture rows from taps at the
# heights of CB and CH2
set frozen_core         {2473.44 1519.56}
set spine_width         100.0
set channel_heights     {N0 110.2 CB 222.0 CH2 223.0 S0 20.2}
set spine_straps        {VDD 827.56 VSS 836.56}
set target_utilization  0.601
set top1_width          6.0
