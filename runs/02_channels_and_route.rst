.. ============================================================================
.. 02_channels_and_route.rst
.. Channel heights from the netlist, and global route overflow
.. ============================================================================

==============================================
R2 to R5: channel heights and route congestion
==============================================

1. Channel heights
==================

The outline is fixed by 52% utilization and the 3:2 aspect ratio. The core
height left beside the six macro rows and the three 20 um strap gaps is
shared by the four channels in proportion to the signal nets that leave
their facing rows (tie cells aside). The table below gives the derivation
for the three-lane netlist of R7 and R8, from ``build/flow/reports/floorplan.rpt``.

=======  ========  ======  ===========  ============
Channel  Rows      Nets    Height um    Nets per um
=======  ========  ======  ===========  ============
N0       R1        432     128.8        3.35
CB       R2, R3    892     266.0        3.35
CH2      R4, R5    699     208.4        3.35
S0       R6        408     121.7        3.35
=======  ========  ======  ===========  ============

The core is 2,270.40 x 1,515.78 um (die 2,310.72 x 1,568.70 um), for
616,005 um2 of scan-netlist cells and 1,170,741 um2 of macros (51.9% once
the rows and sites are snapped). The macro rows take 771.1 um of the height,
which leaves 744.6 um for the channels.

The netlist has about 215 signal nets per 256x64 macro (432 for the two
macros of R1). The design review, DR-11, counted about half as many per row
(215 nets for S0 and 430 for CH2), and the plan's minimums of 110 um for S0
and 220 um for CH2 follow from that count. At 52% the channels carry 3.35
nets per um of height, against the 3.2 usable horizontal tracks per um of
Metal3 and Metal5 that DR-11 counted, so each channel is about 5% lower
than that count asks for. The global route below is the measure of whether
they suffice.

2. Congestion
=============

R2 was the first global route of a full placement. It overflowed by 8,701
tracks on 4,532 gcell edges, mostly vertical. The worst edges lay in the
spine across R1 and R2 (x 800 to 960 um, y 1,150 to 1,440 um), where every
write bus of modules 1 to 3 and 5 to 7 passes from the pin registers in N0
down to its macro, and along the west die edge beside R1, where the scan and
test nets left their pins in N0.

Three changes cleared it, one run each. The table below gives the overflow
and the setup WNS after global route.

====  ======================================================  ==========  ============  =======
Run   Change                                                  Overflow    Gcell edges   WNS ns
====  ======================================================  ==========  ============  =======
R2    first route, layer adjustments 0.65/0.5/0.15/0.15       8,701       4,532         -0.747
R3    adjustments 0.3 on Metal2 and Metal3, 0.1 above         572         529           +0.101
R4    test and scan pins moved from N0 to CB, beside clk      108         108           +0.262
R5    soft blockages at both ends of the spine                24          23            +0.286
R7    three-lane netlist, platform views                      23          23            +0.397
R8    the kit's Liberty for the macros (04_placement_timing)  10          10            +0.033
====  ======================================================  ==========  ============  =======

The heavy adjustment of Metal2 had been meant to speed detailed routing, but
it cut the spine's vertical capacity below the buses that must cross the
macro rows there. The test pins reach every part of the die, so from the
middle of the west edge their nets no longer run along the edge past R1. The
soft blockages keep cells out of the spine's mouths into N0 and CB, where
the buses fan out.

After R8 the tightest area is in CB, near the east end of the east macro
column (x 1,670 um, y 950 um), 8% over what detailed routing can fill, and
0.6% of the die is above its capacity. Every overflowing edge still has free
tracks under the unadjusted capacity.

3. Pins and taps
================

The north edge holds every wide interface in the neighbor's order, west to
east: ``cap_data[0]`` to ``cap_data[255]`` spread over the west macro column,
``cap_data[256]`` to ``cap_data[511]`` over the east column, and then
``cap_data[512]`` to ``cap_data[543]``, ``cap_valid``, ``cap_trigger``,
``coef_data[0]`` to ``coef_data[31]``, ``coef_valid``, ``coef_first``,
``coef_last`` and ``coef_ready`` over the east logic column. The west edge
holds two groups, each centred on its channel with a pitch of 2.1 um, in the
order below from north to south.

=======  ==================================================================================
Channel  Ports, north to south
=======  ==================================================================================
CB       ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[0..7]``, ``scan_out[0..7]``
CH2      ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``, ``paddr[0..15]``,
         ``pwdata[0..31]``, ``prdata[0..31]``, ``pready``, ``pslverr``
=======  ==================================================================================

The clock and test pins sit beside CB, the middle of the logic, and the APB
pins beside CH2, where the APB registers and the bridge are placed. Each
supply has five 10 um TopMetal2 taps, VDD and VSS side by side 5 um apart:
two on the west edge and two on the east edge, in the gaps between
TopMetal2 straps nearest the middle of N0 and of CB, and one at the middle
of the south edge, where the VDD tap steps under the ring's outer VSS wire
on a TopMetal1 jumper.

4. Not checked
==============

No detailed route has been run, so the remaining 10 tracks of overflow are
not yet shown to route. The congestion map is kept as
``build/flow/reports/congestion.rpt`` and is not committed. The design
review's requirement of no overflow is not met yet.
