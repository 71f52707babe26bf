.. ============================================================================
.. 05_route_congestion.rst
.. Global route overflow: cause and fixes
.. ============================================================================

========================================
R9 to R13: global route with no overflow
========================================

1. Result
=========

The placement of the current RTL now routes globally with no overflow,
before the clock tree (``build/flow/reports/route_wns.rpt``) and in all three
routes of the routing stage (``build/flow/reports/route_global.rpt``). Two
changes did it: the grid's via stacks from the Metal1 rails to TopMetal1 keep
to one cut and minimum metal, and the placement density is 0.50 in place of
0.62. The global route keeps the platform's reserve of 5% on every layer and
does not weight nets by slack.

2. Where the overflow lay
=========================

R8 left 10 tracks on 10 gcell edges, 8 of them horizontal on Metal3. The
edges lay in two groups, each under a TopMetal1 strap pair: x 785 to 806 um
(the pair at 789.76 and 796.96 um, at the west mouth of the spine) in CH2 and
CB, and x 1,620 to 1,700 um (the pairs at 1,621 and 1,697 um) in CB. The
gcell at (792.0, 439.2 um) had a capacity of 23 tracks and a demand of 24,
those at (1,620.0, 907.2) and (1,692.0, 907.2 um) 24 and 25
(``build/flow/reports/congestion.rpt`` of R8).

The grid joins every Metal1 rail to every TopMetal1 strap with a stack of
vias through Metal2 to Metal5, 7,235 stacks in all. Each stack was five cuts
wide (2.2 x 0.44 um on every layer), so it closed five Metal2 and five Metal4
tracks at every rail under a strap, and one to three Metal3 and Metal5
tracks. Moving the straps moved the hot spots with them: with the TopMetal1
offset at 53.6 um the overflow stayed at 10 tracks, now under the pairs at
1,661 um. The nets through these edges are the APB and coefficient write
data in CH2 and the capture and crossbar nets in CB.

The three-lane RTL of commit 6c8cc38 changed the picture. Its netlist has
600,017 um2 of scan cells (616,005 before), and at density 0.62 the placer
packed the channels beside the macro rows while the east logic column stayed
half empty. The overflow then lay along the west die edge beside R1 to R4,
where the write buses of modules 1 to 3 took the 20 um margin (for example
``u_capture_port.group[1].stage2_data``), and at the spine's mouths into CB
and CH2.

3. Runs
=======

Each run below is a global route of a full placement, judged before the
clock tree (column "Placed") and after it, in the routing stage. The runs
on the netlist of R8 were made on a scratch copy of the flow with one
setting changed. The table lists the overflow in tracks.

=====  ========  ====================================================  ========  ===========
Run    Netlist   Change                                                Placed    After tree
=====  ========  ====================================================  ========  ===========
R8     R8        adjustments 0.3, 0.3, 0.1, 0.1 (Metal2 to Metal5)     10        --
--     R8        TopMetal1 offset 53.6 um, pairs off the spine mouth   10        --
--     R8        rows and rails taken out of the spine across R1, R2   16        --
--     R8        routability-driven placement                          10        --
--     R8        placement density 0.55                                21        --
--     R8        one site of padding beside every cell                 11        --
--     R8        via stacks of one cut and minimum metal               6         --
--     R8        as above, VDD and VSS straps interleaved              7         --
--     R8        one-cut stacks, Metal3 adjustment 0.25                1         --
R9     newer     R8's settings                                         706       --
R10    newer     one-cut stacks, Metal3 adjustment 0.25                1         3, 2, 4
R11    newer     as R10, adjustments 0.05, routes not slack-weighted   --        0, 0, 0
R12    6c8cc38   as R11                                                14        51
R13    6c8cc38   as R11, placement density 0.50                        0         0, 0, 0
=====  ========  ====================================================  ========  ===========

R9 and R10 ran on two successive netlists of the RTL between commits eaef6b4
and 6c8cc38 (38,953 and 38,697 cells after placement), and R12 and R13 on the
netlist of 6c8cc38 (39,575 cells). The one-cut stacks raised the global route's capacity on Metal2 from 438,445
to 456,553 tracks and on Metal4 from 653,753 to 688,987, and left Metal3 and
Metal5 as they were. With them, every edge that still overflowed lay in a
gcell that straddles a macro edge where the macro's pins face a channel
mouth, such as the north-east corner of ``equation_module0`` at (799.2,
417.6 um) with 19 to 22 tracks of capacity. A reserve of a quarter or more
of the tracks left less there than the macro's own pins need, while the
router still had free tracks, and no reserve between 0.15 and 0.3 cleared
all of them. The platform's own reserve of 5% did, once nets near the worst
slack could also step round such a gcell. On the RTL of 6c8cc38 the placer
packed the channels again, and only the lower density cleared it: the cells
spread into the east logic column, and 2.3% of the die is above 100% of what
detailed routing can fill, against 3.3% before.

4. Cost
=======

The lower density lengthens some wires. At placement the worst setup slack is
+0.455 ns (R13) against +0.558 ns at 0.62, and at the global route of the
routing stage the worst paths are the APB read data bounded by the
crossing's 7.41 ns path delay. The detailed route of R13 left no violation
of the router's rules.

5. Not checked
==============

The route's own lines behind these figures are in the tool notes
(``tools/log_excerpts.rst``). The global route's congestion map is kept in ``build/flow/reports`` and is
not committed. The runs marked "--" were judged at one stage only. The
outline follows the netlist's cell area, so the die of commit 6c8cc38 is
2,300.64 x 1,561.14 um, not the 2,310.72 x 1,568.70 um of R8.
