# dpd_adapt_512: the limits of the 512-sample derivative at 135 MHz
kind  = "block"
kit   = "ihp-sg13g2"
cells = 64000                          # twice the planned 32,000, as a ceiling

[limits]
ir_drop_pct = 1.6                      # 2% at 1.25 times the virus power; static drop is linear in current

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

# Clocks, first match binds
[[timing.clock]]
name           = ["clk"]
modes          = ["func", "bist"]
period_ns      = 7.41
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = ["pclk"]
modes          = ["func", "bist"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = ["pclk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.6]

# Scan ports, every mode
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func", "bist", "shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Capture and trigger
[[timing.port]]
name     = ["cap_*"]
modes    = ["func", "bist"]
input_ns = [0.0, 3.3]

# Coefficient link
[[timing.port]]
name     = ["coef_ready"]
modes    = ["func", "bist"]
input_ns = [0.0, 3.7]

[[timing.port]]
name      = ["coef_data*", "coef_valid", "coef_first", "coef_last"]
modes     = ["func", "bist"]
output_ns = [0.0, 3.7]

# APB
[[timing.port]]
name     = ["paddr*", "psel", "penable", "pwrite", "pwdata*"]
modes    = ["func", "bist"]
input_ns = [0.0, 8.0]

[[timing.port]]
name      = ["prdata*", "pready", "pslverr"]
modes     = ["func", "bist"]
output_ns = [0.0, 8.0]

# Every other port in scan shift
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads, every port and mode
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20.0

# Throughput at three lanes with 512-sample passes: (8 x 18 + 15) x 512
# cycles and a pipeline fill of at most 64
[[goal]]
figure = "bench_update_cycles"
max    = 81472

# Outline: the compact die of the 135 MHz block plus the macro area that the
# deeper capture memories add (3,733,857 um2), and about an eighth more for
# fitting the taller rows into a rectangle of about 3:2
[[goal]]
figure = "die_area_um2"
max    = 4200000
