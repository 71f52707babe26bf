# ============================================================================
# spares_output_loaded.sed
# Loads the output of one spare NAND in a facts copy
# ============================================================================
s/^pin spare_g03_nand0 Y output -$/pin spare_g03_nand0 Y output spare_load/
