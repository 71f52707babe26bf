.. ============================================================================
.. 06_clock_tree_and_route.rst
.. Clock trees, routing, the last repairs and the final database
.. ============================================================================

===========================================
R14 to R16: clock tree, route and final GDS
===========================================

1. Result
=========

R16 takes the RTL of commit 6c8cc38 from synthesis to a routed GDS
(``make route gds``, flow of commit 076e3d3, 8 threads, about 6 minutes). The
detailed route leaves no violation of the router's rules and no antenna, and
setup and hold are met at both corners on extracted wires. The table below
gives the figures of ``build/flow/reports/final_summary.rpt`` and of the
clock arrivals on the extracted wires.

=========================================  ============  ============
Figure                                     slow          fast
=========================================  ============  ============
Setup WNS, clk (ns)                        +0.582        --
Setup WNS, crossing path delays (ns)       +1.237        +3.051
Setup TNS (ns)                             0.000         0.000
Hold WNS (ns)                              +0.252        +0.071
clk skew, registers and macro pins (ns)    0.450         0.229
clk insertion delay (ns)                   1.641         0.752
Macro clock lead on registers' mean (ns)   0.299         0.124
pclk skew (ns)                             0.304         0.138
=========================================  ============  ============

The final database holds 43,403 cells (715,988 um2) and 110,662 fill cells,
against 39,575 cells at placement. The clock trees have 1,176 buffers on clk
and 28 on pclk, and every clock net drives 8 pins at most. Of the 2,539 hold
cells, 1,597 delay the SRAM inputs, 705 the registers behind the capture and
APB input ports, 89 the scan paths and the rest clock gate enables and
buffered nets. The design review (DR-12) budgeted about 2,000 for the SRAM
inputs.

2. Clock tree
=============

The macro clock pins are given a latency of -0.3 ns before the tree is
built, and the tree builder builds it as an early arrival at those pins and
then takes the latency off. The registers' tree is bounded to 0.25 ns of
skew. The lines below are from ``build/flow/reports/clock_tree.rpt``
(estimated wires, slow corner).

::

  clock       sinks  reg_min reg_mean  reg_max macro_min macro_max     lead     skew
  clk          5608    1.560    1.617    1.684    1.224    1.376    0.301    0.460
  pclk          132    0.936    0.938    0.940    0.624    0.624    0.314    0.316

R14 gave the tree builder 160 um as the longest distance between buffers. It
strung the tree across the die (buffers up to 409 um apart), the
registers saw 2.81 to 2.93 ns, and after routing the insertion delay was
2.956 ns, 44 ps inside the 3.0 ns limit. Setup after the tree's repair was
-0.089 ns. Without a distance (R15), the insertion delay fell to 1.68 ns and
the repaired setup slack rose to +0.518 ns.

3. Repair and routing
=====================

After the tree the constraints are read again with ``clock_tree_built``
set, so that the port budgets count from the mean clock arrival. Setup is
repaired with a margin of 0.05 ns and hold at both corners with a margin of
0.03 ns, and 0.10 ns more at the SRAM inputs (a pin uncertainty in that
session only). The table below gives the worst slack at each step of R16.

===============================  ==========  ==========  ==========  =========
Step                             Setup WNS   Hold WNS    Hold cells  Overflow
===============================  ==========  ==========  ==========  =========
Placement (ideal clocks)         +0.455      -0.677      --          0
Tree built                       -1.646      -0.590      --          --
Setup and hold repaired          +0.518      +0.031      1,260       --
Global route                     +0.032      -0.184      --          0
Repaired on routed estimates     +0.162      -0.077      945         0
Detailed route, extracted        +0.581      -0.031      --          --
Last repairs, extracted          +0.582      +0.071      313         --
===============================  ==========  ==========  ==========  =========

Hold slack in the repair sessions counts the extra SRAM margin, so
-0.031 ns there is +0.069 ns against the constraints alone. The last
repairs (``flow/11_eco.tcl``) ran because that margin was missed: the fill
came out, 313 hold cells were placed among the locked cells, and the touched
nets were routed again with no router violation.

4. Faults of the flow found on the way
======================================

The first final timing (R14) read +1.36 ns of setup and -0.643 ns of hold at
the SRAM inputs, because the timer had no parasitics: the extraction reaches
the timer only through a SPEF file. ``flow/12_final.tcl`` and the views now
write the SPEF and read it back. The first detailed route left two
violations on TopMetal2, a pin without metal and a spacing, at the south VDD
tap, whose pin reached 10 um into the die over a stub of 6.46 um. The pins
now end with their metal.

5. Not checked
==============

The extraction uses the platform's rules with one model for both corners,
while sign-off takes the kit's maximum and minimum RC. The figures here are
the flow's own; the sign-off run of this layout is recorded in the run table.
