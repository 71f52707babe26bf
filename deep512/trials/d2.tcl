# ============================================================================
# d2.tcl
# Trial d2: plan B, spine 100 um
# ============================================================================

# The spine narrows by 60 um, so the core does too, and the height keeps the
# aspect ratio at 1.6. The spine's second strap pair would lie over the east
# column, so only the first stays.
set frozen_core         {2473.44 1519.56}
set spine_width         100.0
set channel_heights     {N0 110.2 CB 222.0 CH2 223.0 S0 20.2}
set spine_straps        {VDD 827.56 VSS 836.56}
set target_utilization  0.601
