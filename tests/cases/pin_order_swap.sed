# ============================================================================
# pin_order_swap.sed
# Swaps cap_data[16] and cap_data[32] in the pin order table
# ============================================================================
s/ cap_data\[16\] / cap_data[swap] /
s/ cap_data\[32\] / cap_data[16] /
s/ cap_data\[swap\] / cap_data[32] /
