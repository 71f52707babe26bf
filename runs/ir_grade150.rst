.. ============================================================================
.. ir_grade150.rst
.. Static drop of the 150 MHz grade at 1.25 times the virus power
.. ============================================================================

===============================================
IR3: static drop of the 150 MHz grade
===============================================

1. Run
======

The drop check ran on each routed database of the grade named below (``make grade-check-ir``). The virus ran on the
grade's own routed netlist at 6.666 ns over 8,303 to 36,373 ns (4,211 cycles), with activity on 100% of the pins
and the SRAM clock-pin energy counted from the dump by the state of each macro's enables. The power at the typical
corner is scaled by 1.25, and each rail is fed only at its five TopMetal2 taps.

Before this release the check solved the grid with every via at a tenth of the cut resistance that the technology
LEF gives (20 ohm a cut from Via1 to Via4, 4 and 2.2 ohm for the top vias), because the platform's RC script sets
those figures and the check sourced it. The check now takes each cut layer's resistance from the LEF. Read that
way, the grid's stacks and top-metal crossings carry most of the drop.

2. Results
==========

The table gives the worst drop of each rail at 1.25 times the virus power. The runs are those of the closure record
(``runs/17_grade150_closure.rst``).

===============================  ========  ========  ========  ========================================================
Layout and check                 Power mW  VDD mV    VSS mV    Worst point
===============================  ========  ========  ========  ========================================================
1.2 (R25), vias at a tenth       103.31    13.00     13.30     ``clk`` tree beside ``cap_module7`` (``runs/ir_final.rst``)
1.2 (R25), LEF vias              103.31    19.30     18.40     south edge of ``cap_module7``
G9, vias at a tenth              114.17    17.40     17.20     south edge of ``cap_module7``
G9, LEF vias                     114.17    26.20     23.80     south edge of ``cap_module7``, clock buffer
G10, local TopMetal1 pairs       116.58    23.70     23.73     south edge of ``cap_module3``
G12, top straps 4.0 um           114.46    19.80     18.10     south edge of ``cap_module3`` (VDD), beside
                                                               ``equation_combiner`` (VSS)
G14, spine straps                114.37    19.60     20.33     south edge of ``cap_module7``, clock buffer (VSS)
===============================  ========  ========  ========  ========================================================

The virus draws 10.8% more at 6.666 ns than at 7.41 ns (114.46 against 103.31 mW), about what the clock ratio of
11.2% gives. G14's maps are ``doc/figures/grade150/ir_vdd.png`` and ``ir_vss.png``. Its placement and tree differ
from G12's, and the worst VSS point moved to a ``clk`` buffer at the south edge of ``cap_module7``, under the limit.

3. Hot spots
============

A hot spot is a region of 20 um squares in which the drop is 18 mV (75% of the limit) or more. On G9, read with the
LEF's vias, two regions passed the limit on VDD. The table gives them before and after the fix.

=========  ====================================  ===============================  ===============================
Hot spot   Place                                 G9, LEF vias                     G12
=========  ====================================  ===============================  ===============================
H1         south edge of ``cap_module7``,        26.20 mV, 86,800 um2,            18.46 mV at most, three regions
           x 880 to 1,820, y 580 to 760 um       12.1 mW                          of 3,200 to 5,600 um2
H2         south edge of ``cap_module3``,        25.36 mV, 52,400 um2,            19.77 mV, 5,200 um2
           x 280 to 860, y 600 to 760 um         1.4 mW
=========  ====================================  ===============================  ===============================

Both lie at the read data pins of the lowest capture row, the farthest from the taps, where the grade's read
registers and their clock buffers now sit in the rows just outside the macros' halos. The first fix, G10, added
TopMetal1 pairs halfway between the grid's over the two macros and 60 um of rows below them, each with a stack to
every rail. It took 2.5 mV off and the stacks took the tracks of the read register rows, which cost the timing
(setup +0.005 ns and two transition misses), so it was dropped. G12 widens every TopMetal1 and TopMetal2 strap from
2.2 to 4.0 um: they carry no signal, so nothing else moves, their resistance falls, and each crossing of the two
top metals takes three times the cuts. The supply taps keep their places of 1.1. Timing held: sign-off reads setup
+0.295 ns and hold +0.091 ns on G12.

Seven regions of G12 still reach 18 mV, the largest 5,600 um2, all under the limit. No further strap was added. G14 has
seven such regions as well, the largest 6,000 um2, six at the south edge of ``cap_module7`` and one at that of
``cap_module3``, all under the limit.

4. BIST run
===========

``make bist-power`` (in ``make grade-checks``) runs the BIST test on the grade's routed netlist at 6.666 ns under
the wrapper bench that prints each macro group's window, and solves the drop over the whole run and over each
group's window. Every group's window runs the block at full rate, so each is solved at 1.25 times its own power
against 24 mV per rail, as the virus is. Until G12 the check solved each window at its own power and compared the
groups with the virus by total power only.

The table gives both rails at 1.25 times each window's power on G12 and G14. The powers are at the typical corner
before scaling, and the timer's own figure, which weighs the macros' clock-pin energy by pin shares, is beside them.

==========  ========  ========  ================  ================  =============================================
Window      G14 mW    Timer mW  G12 VDD / VSS mV  G14 VDD / VSS mV  Worst point on G14
==========  ========  ========  ================  ================  =============================================
Whole run   67.52     44.29     16.90 / 16.80     15.30 / 16.73     south of ``cap_module3``, march buffers
Group 1     71.43     65.33     20.40 / 18.91     18.40 / 23.00     south of ``cap_module3``, march buffers
Group 2     76.33     69.42     20.54 / 18.72     17.94 / 22.00     south of ``cap_module3``, march buffers
Group 3     56.53     49.75     25.83 / 29.80     19.70 / 17.80     under ``equation_combiner``
Virus       114.37    --        19.80 / 18.10     19.60 / 20.33     south edge of ``cap_module7``
==========  ========  ========  ================  ================  =============================================

On G12 group 3, the equation and coefficient memories and the lightest group, failed with 29.80 mV on VSS and
25.83 mV on VDD, at the west end of the spine's rows at the top edge of ``equation_module0``
(``doc/figures/grade150/bist_group3_vss_g12.png``). The spine's Metal1 rails there end at the halos of the
equation memories, so each was fed only by the stacks of the two grid straps that cross the spine, at 865 to 950
um. A stack from Metal1 to TopMetal1 has one cut a layer, about 80 ohm with the LEF's figures, and the rail ran up
to 59 um of Metal1 from the nearest one. The march's data buffers and the repair buffers of the memories' input
pins fill those rows (31 buffers in the row at 419.6 um), and in group 3 they switch every cycle. At the group's own
power the rail at 419.6 um read 17 mV at its stacks against 4.9 mV for the rail one row lower, which carries
almost no current.

G13 added two TopMetal1 pairs halfway between the grid's pairs, at 827.56 / 836.56 um and 903.16 / 912.16 um,
over the spine's short rails from 130 to 440 um, each stack and top via a copy of the grid's own. Every short rail
there now has four stacks, 38 um apart at most. Solved on G12's own placement with the straps added, group 3 fell
to 19.90 / 20.02 mV with one pair and 17.40 / 16.33 mV with both. G14, laid out with both, gives 19.70 / 17.80 mV,
and its worst point moved under ``equation_combiner`` (``bist_group3_vss.png``). ``make bist-power-bad`` takes the
straps out of G14's database and solves group 3 again: 28.13 / 27.01 mV, failing beside ``equation_module0``.

The other groups changed with the placement. On G14 groups 1 and 2 reach 23.00 and 22.00 mV on VSS in the full-width
rows south of ``cap_module3``, where the march's buffers of the capture memories sit (``bist_group1_vss.png``),
1.0 mV under the limit. The same straps over the whole spine, which would also have fed the short rails beside the
capture memories, stopped the layout at the tree stage (G15, G16), and no strap was added for that spot.

The heaviest group, group 2, draws 76.33 mW, 67% of the virus, and the idle check passes: in each group's window
the macros outside the group take no clock-pin energy.

1.2's database was measured the same way (``make eco-bist-power``, 7.41 ns, its grid of 2.2 um top straps):

==========  ========  ================  =============================================
Window      Power mW  VDD / VSS mV      Worst point
==========  ========  ================  =============================================
Whole run   62.12     14.82 / 15.00     beside ``cap_module3`` and ``cap_module6``
Group 1     65.74     18.14 / 17.52     south-east corner of ``cap_module3``
Group 2     70.06     18.63 / 18.20     ``cap_module3`` (VDD), above ``cap_module6`` (VSS)
Group 3     51.81     23.22 / 20.90     top edge of ``equation_module0``, march buffers
==========  ========  ================  =============================================

Every group of 1.2 stays under 24 mV. Its group 3 has the same cause as G12's and is 0.78 mV under the limit on
VDD. 1.2 is not changed.

5. Not checked
==============

Only the static drop is solved. Current density in the straps and vias and the dynamic drop are not analysed, and
the decap cells are counted only for their leakage. The chip grid ahead of the taps is ideal.
