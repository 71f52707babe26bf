# ============================================================================
# dpd_adapt_ps1.toml
# Sign-off configuration of release 1.2.1, PS-1 on 1.2
# ============================================================================

include = "signoff/dpd_adapt.limits.toml"
design  = "ps1/design_1.2.json"

# ----------------------------------------------------------------------------
# Files of the ECO
# ----------------------------------------------------------------------------
# The netlist synthesized from the mended RTL is the reference of the
# equivalence check, and the layout is the routed database of 1.2 with
# the mend wired from spare cells in metal
[files]
synth = "build/ps1/1.2/synth.v"
def   = "build/ps1/1.2/final.def"
gds   = "build/ps1/1.2/final.gds"

# ----------------------------------------------------------------------------
# Frozen against release 1.2
# ----------------------------------------------------------------------------
# Every cell keeps its master and place, fill and decap included, and the
# clock tree is unchanged, so only Metal1 to Metal4 and their vias change.
[frozen]
start  = "build/eco/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Metal5", "TopMetal1", "TopMetal2", "Via4", "TopVia1", "TopVia2"]
reason = "PS-1 is a metal-only ECO on the routed database of release 1.2"

# ----------------------------------------------------------------------------
# Targets of the ECO
# ----------------------------------------------------------------------------
# No cell is added, removed, moved or resized. The edit table changes the pins
# of five nets: the register output and the reset notice, the two new nets
# and the tie-low net that the spares leave.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 5

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
# The constraints hold every data edge to a tenth of the clk period
[timing]
max_slew_ns = 0.74

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# cap_module0..7, equation_module0..1 and equation_combiner
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# cap_combined
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# coefficients
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Each reset pin is sampled by the two flops of its own reset synchronizer,
# and every register of the domain resets synchronously from the result. BIST
# keeps test_mode low, so the synchronizers work as in function. Shift needs
# no entry: with scan_en held, the stitched netlist only shifts its chains.
[[crossing]]
scheme = "reset"
modes  = ["func", "bist"]
from   = ["rst_n", "presetn"]
reason = "each reset pin reaches only the first flop of its reset synchronizer"

# Handshake levels: the request line from pclk and its acknowledgement from clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_domain_bridge.request_line", "u_domain_bridge.ack_line"]
reason = "four-phase request and acknowledgement levels, each through a bit synchronizer"

# Reset notices, so that a reset of one domain clears both halves of every
# handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_domain_bridge.pclk_notice", "u_domain_bridge.pclk_notice_ack",
          "u_domain_bridge.clk_notice", "u_domain_bridge.clk_notice_ack"]
reason = "each domain's reset notice and its acknowledgement, held as levels through bit synchronizers"

# Port A block for BIST and its acknowledgement
[[crossing]]
scheme = "synchroniser"
from   = ["u_march_bist.port_a_block", "u_domain_bridge.blocked"]
reason = "the BIST request to block port A writes and the pclk acknowledgement, as levels through bit synchronizers"

# Status read by the APB side
[[crossing]]
scheme = "synchroniser"
from   = ["u_coefficient_link.commit_pending", "u_coefficient_store.active_bank"]
reason = "commit pending and active bank are clk levels that the APB side reads as status through bit synchronizers"

# Request fields, held from before the request line rises until it has been
# low for two pclk cycles
[[crossing]]
scheme = "qualified"
from   = ["u_domain_bridge.field_write", "u_domain_bridge.field_address", "u_domain_bridge.field_command"]
reason = "request fields held stable while the request line is high, taken in clk on the synchronized request"

# Response fields, held while the acknowledgement line is high
[[crossing]]
scheme = "qualified"
from   = ["u_domain_bridge.ack_rdata", "u_domain_bridge.ack_error"]
reason = "response data and error held stable while the acknowledgement is high, taken in pclk on the synchronized acknowledgement"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and the lockup latch are put in after the floorplan, and both test controls are low in function"

# The lockup latch at the boundary of the pclk section of the last chain
[[allow]]
what   = "latch"
names  = ["scan_lockup_latch"]
reason = "the scan lockup latch holds the last clk flop's data for half a cycle so the pclk section shifts safely"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=virus"
mode     = "func"

# Supply taps of the grid stage, at the centres of their TopMetal2 pins: two
# on the west and two on the east edge at the heights of N0 and CB, one on the
# south edge. They move with the floorplan.
sources.VDD = [["TopMetal2",    5.00, 1428.36], ["TopMetal2",    5.00,  974.76],
               ["TopMetal2", 2295.64, 1428.36], ["TopMetal2", 2295.64,  974.76],
               ["TopMetal2", 1124.66,    5.00]]
sources.VSS = [["TopMetal2",    5.00, 1443.36], ["TopMetal2",    5.00,  989.76],
               ["TopMetal2", 2295.64, 1443.36], ["TopMetal2", 2295.64,  989.76],
               ["TopMetal2", 1139.66,    5.00]]
