.. ============================================================================
.. 04_placement_timing.rst
.. Placed timing of the three-lane design, and the macro Liberty
.. ============================================================================

===========================================
R7 and R8: placed timing of the full design
===========================================

1. Result
=========

R8 (commit 30e5729) takes the three-lane RTL of commit 20cc854 from
synthesis through detailed placement and a global route. Setup is met at the
slow corner with ideal clocks, scan flops, clock gates, 5% derates and the
0.22 ns clk setup uncertainty, so the plan's bound of 5% of the period
(worst slack no worse than -0.37 ns) holds with margin. The table below
gives the figures of ``build/flow/reports/place_summary.rpt`` and of the
global route.

===================================  ===========  ===========
Figure                               R7           R8
===================================  ===========  ===========
Cells after placement                41,690       41,129
Cell area um2                        686,014      682,055
Setup WNS ns (placement)             +0.369       +0.651
Setup TNS ns (placement)             0.000        0.000
Hold WNS ns (ideal clocks)           -0.681       -0.696
Load and slew violations             704          0
Buffers on SRAM read data pins       716          0
Setup WNS ns (after global route)    +0.397       +0.033
Overflow tracks (gcell edges)        23 (23)      10 (10)
===================================  ===========  ===========

2. Cause and fix
================

R7 read the platform's Liberty of the 256x64 macro, whose ``A_DOUT`` pins
carry a maximum load of 6.4e-14 pF, a slip of units for the kit's 0.064 pF.
No net can meet that limit, so repair put a buffer behind 716 of the read
data pins, on the path from the macro to its read register that the plan
keeps free of logic, and left 704 load violations. The layout and synthesis
now read the kit's Liberty for the macros, which agrees with the copy that
sign-off times with, and the platform's LEF views. In R8 every read data pin
drives its read register directly, and the SRAM read paths moved from the
top of the worst list (+0.377 ns in R7) to +0.677 ns.

3. Worst endpoints
==================

The lines below are the first endpoints of clk from
``build/flow/reports/place_setup.rpt`` of R8. The multiply-accumulate lanes'
product and sum registers and the read registers of cap_module0 lead.

::

  lane[1].u_mac_lane.sum_q[23]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.666    6.015    0.651 (MET)
  u_capture_store.module_read[0].read_register[12]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.684    6.006    0.677 (MET)
  lane[1].u_mac_lane.product_iq[22]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.788    6.107    0.680 (MET)
  lane[2].u_mac_lane.product_qi[23]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.807    6.118    0.689 (MET)
  lane[2].u_mac_lane.product_qq[23]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.824    6.135    0.690 (MET)
  u_capture_store.module_read[0].read_register[5]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.688    5.994    0.693 (MET)

The worst pclk endpoint has +6.15 ns, and the worst path bounded by a path
delay (a ``scan_en`` and ``test_mode`` crossing into pclk) +2.03 ns. After
global route the worst clk endpoint is a BIST result flop
(``u_march_bist.fail[11]``, +0.033 ns), whose compare logic reads the data
of every macro across the die.

4. Scan and checks
==================

The 5,704 flops form eight chains of 713, stitched by location. The 132
``pclk`` flops end chain 7 behind the lockup latch, and no chain ends on a
synchronizer's first stage. ``scan_en`` reaches its 5,704 scan enable pins
through a tree of 1,239 buffers with a fanout of 8 at most. The order of each
chain is in ``build/flow/scan_chains.txt`` for the shift simulation.

The stitched netlist was proved equal to the RTL with ``scan_en`` held low
(``make equiv``, 16 s), the floorplan check passed all 47 items
(``make check-floorplan``), and ``make flow-ci`` ran from a clean build in
41 s at 8 threads. The early sign-off run on R8's placed DEF
(``signoff run signoff/dpd_adapt.toml --early build/flow/06_detail_place.def``)
passed lock, sdc, constrained and exceptions, with 40,107 timed endpoints,
and ended SIGNOFF PARTIAL.

5. Not checked
==============

Hold is not repaired before the clock tree, and the -0.696 ns at the SRAM
data inputs waits for the tree and the early macro clocks of the plan. The
global route still overflows by 10 tracks, and no detailed route has run.
The timing here uses estimated wires and ideal clocks, with the macros'
slow Liberty only.
