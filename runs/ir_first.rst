.. ============================================================================
.. ir_first.rst
.. First clock tree figures and static drop maps
.. ============================================================================

==========================================================
IR1: first clock tree figures and static drop of the rails
==========================================================

1. Inputs
=========

The checks ran on copies of two databases of the flow, taken together so that
they match: ``build/flow/06_detail_place.odb`` (placed, no clock tree) and
``build/flow/08_clock_tree.odb`` (after the clock tree stage). Both were built
on commit 12e4157 with the layout stages of the working tree at that time, in
which the clock tree stage was not yet committed. The commands were the
following, with ``DB`` the folder of the copies.

::

  make check-clock-tree check-clock-tree-bad THREADS=4 CLOCK_DB=DB/08_clock_tree.odb CHECK_DIR=DB/checks_cts
  make check-ir check-ir-bad THREADS=4 IR_DB=DB/06_detail_place.odb CHECK_DIR=DB/checks_place
  make check-ir THREADS=4 IR_DB=DB/08_clock_tree.odb CHECK_DIR=DB/checks_cts

The maps ``doc/figures/ir_vdd.png`` and ``ir_vss.png`` are those of the last
command, drawn again by ``scripts/ir_report.py`` into ``doc/figures``.

2. Clock tree
=============

``scripts/clock_latency.tcl`` times the tree at each corner with propagated
clocks, placement estimates of the wires and the derates taken off, and lists
the latency of the rising ``clk`` edge at every register clock pin and at every
macro clock pin that ``clk`` reaches (27 pins of the 13 macros, the port A
clock of the coefficient memory being on ``pclk`` in function). The table below
gives the figures of ``scripts/check_clock_tree.py``.

=====================================  ===========  ===========  ===========
Figure                                 Slow         Fast         Limit
=====================================  ===========  ===========  ===========
Register clock pins                    5,571        5,571
Macro clock pins                       27           27
Insertion delay ns                     2.211        1.064        3.0
Skew ns                                0.432        0.281        0.6
Skew among the registers ns            0.116        0.131
Register mean latency ns               2.145        0.972
Macro offset from the mean ns          -0.342       -0.162       about -0.3
Macro offsets, earliest to latest ns   -0.366       -0.189
                                       to -0.281    to -0.105
=====================================  ===========  ===========  ===========

Both corners pass. Most of the skew is the planned lead of the macro clock
pins, 0.34 ns at the slow corner and 0.16 ns at the fast one, where every
delay of the tree is about half as long. The latest sinks are read registers,
of ``cap_module7`` at the slow corner and of ``u_equation_store.read[0]`` at
the fast one.

3. Power of the virus
=====================

The testbench run ``+test=virus`` is simulated on the netlist of each database
with the kit's cell and SRAM models and zero delay, and it passes
(``BENCH PASS``). Its window runs from 8,370 ns to 39,153 ns (4,154 ``clk``
cycles, link busy 75% of them, longest link pause 31 cycles), and the power is
read from the dump over that window only. Every pin of the design has its
activity from the dump. Power is computed with the typical Liberty (1.2 V,
25 C) of cells and macros, as the table below gives it.

====================  ==================  ==================
Group (mW)            Placed, no tree     After the tree
====================  ==================  ==================
Sequential            21.1                20.9
Combinational         10.0                10.1
Clock                 0.9                 10.4
Macro                 56.2                56.2
Total                 88.3                97.6
At 1.25 times         110.3               122.0
====================  ==================  ==================

The nine capture memories take 54.6 mW of the 56.2 mW of the macros, 6.4 mW
each for the module memories. The clock tree adds 9.5 mW to the clock group
and 9.3 mW to the total.

4. Static drop
==============

``scripts/ir_map.tcl`` sets every instance's power to 1.25 times its virus
power, so that the grid carries the scaled currents, and solves each rail with
``analyze_power_grid`` fed only at the five TopMetal2 pins of the rail that
the grid stage placed. The solved power equals the scaled total on both rails.
The sources were read from the database as listed below (centres in um, each
10 um wide).

======  =================  =================  =================  =================  =================
Rail    West, N0           West, CB           East, N0           East, CB           South
======  =================  =================  =================  =================  =================
VDD     5.00, 1503.96      5.00, 974.76       2305.72, 1503.96   2305.72, 974.76    1124.66, 5.00
VSS     5.00, 1518.96      5.00, 989.76       2305.72, 1518.96   2305.72, 989.76    1139.66, 5.00
======  =================  =================  =================  =================  =================

The worst drop of each rail is given below, against the specification's 24 mV
(2% of 1.2 V) at 1.25 times the virus power.

==========================  =================  =================
Figure                      Placed, no tree    After the tree
==========================  =================  =================
VDD worst drop mV (%)       13.90 (1.16)       12.63 (1.05)
VSS worst drop mV (%)       23.73 (1.98)       12.01 (1.00)
VDD mean drop at pins mV    6.90               7.74
VSS mean drop at pins mV    6.68               7.49
Limit mV (%)                24 (2.0)           24 (2.0)
==========================  =================  =================

Both rails pass at both stages. Before the tree the worst points were the
clock gates of the lanes, east of ``cap_module7``, because each gate then drove
every register of its lane by itself. The gate of ``lane[0]`` took 0.157 mW at
the virus power and dropped VSS by 23.73 mV, 0.27 mV under the limit, which made the one hot
spot of section 5. After the tree that load is spread over the tree's buffers,
both rails keep about 11 mV to spare, and the worst points lie in CH2 along the
south edge of ``cap_module7``, among its read registers and clock buffers.
The worst points are single cells on the Metal1 rails between TopMetal1 straps
75.6 um apart, where the mean drop is about 7.5 mV. The ten worst points after
the tree, at least 25 um apart, are listed below from ``ir.rpt``.

====  ==  =======  ======  ======  ==================  ======================================
Rail  #   Drop mV  x um    y um    Unit                Instance in its unit
====  ==  =======  ======  ======  ==================  ======================================
VDD   1   12.63    1284.5  605.3   u_capture_store     module_read[7].read_register[28]
VDD   2   12.56    1372.3  604.3   u_capture_store     clkbuf_0_u_capture_store__0554_
VDD   3   12.49    1519.1  605.3   u_capture_store     module_read[7].read_register[45]
VDD   4   12.25    1358.8  1126.9  u_march_bist        clkbuf_leaf_6_clk
VDD   5   11.91    1571.0  604.4   u_capture_store     clkbuf_leaf_6_u_capture_store__0554_
VDD   6   11.89    1418.3  906.7   u_capture_store     module_read[6].read_register[34]
VDD   7   11.77    1351.2  907.6   u_march_bist        rebuffer11398
VDD   8   11.60    1491.9  605.3   u_capture_store     module_read[7].read_register[43]
VDD   9   11.60    1346.0  604.3   u_march_bist        capture_bist_address[3]
VDD   10  11.52    1131.8  604.3   u_capture_store     clkbuf_2_0__f_u_capture_store__0554_
VSS   1   12.01    817.2   1409.7  u_capture_store     hold19372
VSS   2   11.92    1372.3  601.3   u_basis_generator   clkbuf_0_u_capture_store__0554_
VSS   3   11.78    1424.6  911.3   u_operand_crossbar  clkbuf_leaf_4_u_capture_store__0553_
VSS   4   11.72    1132.4  600.7   u_capture_store     module_read[7].read_register[15]
VSS   5   11.68    1353.0  1130.5  u_march_bist        rebuffer5277
VSS   6   11.62    1062.2  1425.4  u_capture_store     module_read[4].read_register[8]
VSS   7   11.56    1592.7  608.3   u_capture_store     module_read[7].read_register[51]
VSS   8   11.51    1274.5  608.9   u_capture_store     module_read[7].read_register[29]
VSS   9   11.50    1221.2  608.9   u_capture_store     module_read[7].read_register[24]
VSS   10  11.47    1536.6  608.9   u_capture_store     module_read[7].read_register[47]
====  ==  =======  ======  ======  ==================  ======================================

Every one of these points is within 30 um of ``cap_module7``, ``cap_module6``,
``cap_module5``, ``cap_module4`` or ``cap_module0``. The unit is the instance's
own, or for a buffer without one the most common unit of its 15 nearest
instances.

5. Hot spots
============

A hot spot is a region of 20 um squares in which the drop is 18 mV (75% of the
limit) or more. The table below lists those found, with their figures before
and after the step that cleared them. The power is that of the cells in the
region and of the clock gate at 1.25 times the virus power.

=====================  ==========================  ==========================
Hot spot H1            Placed, no tree             After the tree
=====================  ==========================  ==========================
Rail                   VSS                         VSS
Region um              1800,620 to 1860,640        1800,620 to 1860,640
Worst drop mV          23.73                       9.49
Worst point um         1836.0, 639.2               1822.1, 631.4
Worst cell             ``lane[0]`` clock gate      a ``lane[1]`` logic cell
Power in the region    0.424 mW                    0.043 mW
Clock gate power       0.196 mW                    0.009 mW
=====================  ==========================  ==========================

H1 was cleared by the clock tree stage, after which the lane's clock gate
drives one buffer, the root of the lane's own subtree, whose buffers are spread
over the lane. Spread clock buffers are one of the fixes that the
specification names (section 10). The gate itself moved to x = 2022.7 um,
where its VSS drop is 9.08 mV. No local strap was added, and no region reaches
18 mV after the tree.

6. Failing inputs
=================

Each check was seen to fail on a bad input, as the table below records.

=========================  ==================================================  ======================================
Target                     Bad input                                           Result
=========================  ==================================================  ======================================
check-clock-tree-bad       limits of 0.05 ns on the tree after the stage       fails: skew 0.432 and 0.281 ns,
                                                                               insertion 2.211 and 1.064 ns
check-clock-tree-bad       the tree with ``u_capture_port.group[0]``           fails: skew 2.213 ns at the slow
                           ``.pin_data[0]`` fed from the clock port            corner, that register at 0.208 ns
check-ir-bad               the placed database with only the south tap of      fails: VDD 62.11 mV, VSS 62.05 mV
                           each rail (``tests/cases/one_tap.tcl``)
=========================  ==================================================  ======================================

7. Estimated or unchecked
=========================

Wires are placement estimates, since no routed or extracted database exists
yet, and the tree's latencies will move once it is routed. The drop counts
only the block's grid from its taps. The chip grid's drop ahead of the taps is
not included. The activity comes from a zero-delay run, so glitches are not
counted, and the macro power rests on the kit's typical Liberty of the SRAMs.
Each macro's current enters the grid at its supply pins as the solver models
them, not spread over the array. Only static drop is solved. Current density
and electromigration are not judged. Both checks must run again on the routed
database (``CLOCK_SPEF`` and ``IR_SPEF`` take its parasitics).
