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
===============================  ========  ========  ========  ========================================================

The virus draws 10.8% more at 6.666 ns than at 7.41 ns (114.46 against 103.31 mW), about what the clock ratio of
11.2% gives. G12's maps are ``doc/figures/grade150/ir_vdd.png`` and ``ir_vss.png``.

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

Seven regions of G12 still reach 18 mV, the largest 5,600 um2, all under the limit. No further strap was added.

4. BIST run
===========

``make bist-power`` (in ``make grade-checks``) runs the BIST test on G12's routed netlist at 6.666 ns under the
wrapper bench that prints each macro group's window, and solves the drop at the BIST's own power, over the whole
run and over each group's window (scale 1.0).

==========  =====================  ========  ========  =========  =========  =============================================
Window      ns                     Power mW  Timer mW  VDD mV     VSS mV     Worst point
==========  =====================  ========  ========  =========  =========  =============================================
Whole run   46,533 to 150,193      68.13     44.90     13.50      13.41      beside ``equation_combiner``
Group 1     46,565 to 80,735       72.05     65.95     16.30      15.13      ``clk`` tree buffer beside ``cap_module4``
Group 2     80,762 to 114,932      76.96     70.05     16.43      15.00      ``clk`` tree buffer beside ``cap_module4``
Group 3     114,959 to 149,128     57.11     50.33     20.70      23.81      beside ``equation_module0``
Virus       8,303 to 36,373        114.46    --        15.84      14.48      (1.25 times figures divided by 1.25)
==========  =====================  ========  ========  =========  =========  =============================================

The heaviest group, the east capture column with the combined memory (group 2), draws 76.96 mW, 67% of the
virus. Every group stays below the virus power, and the idle check passes: in each group's window the macros
outside the group take no clock-pin energy. Group 3, the equation and coefficient memories, draws the least but
drops the most, 23.81 mV on VSS at its own power, 0.19 mV under the limit: the march's data buffers switch 64-bit
words every cycle beside ``equation_module0``, as at 135 MHz, where the same group gave 11.9 mV with the vias at a
tenth. The requirements set the limit at 1.25 times the virus power, which this run does not reach, and no strap
was added for it.

5. Not checked
==============

Only the static drop is solved. Current density in the straps and vias and the dynamic drop are not analysed, and
the decap cells are counted only for their leakage. The chip grid ahead of the taps is ideal.
