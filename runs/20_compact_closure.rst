.. ============================================================================
.. 20_compact_closure.rst
.. Closure runs of the compact outline
.. ============================================================================

==================================
Release 1.4: closure runs C1 to C6
==================================

1. Runs
=======

Every run is ``make compact-gds`` at 8 threads on the outline of trial t8 (``runs/19_compact_trials.rst``), from
synthesis to the GDS, followed by sign-off's ``--only slack,electrical`` groups and the own clock-tree and drop
checks on its final database. The table gives sign-off's worst setup and hold slack over every mode and corner, its
transition misses, the own check's ``clk`` skew at the slow corner, and the worst drop per rail at 1.25 times the
power of the virus and of the worst BIST group.

=====  =============================================  ========  =======  ==========  =======  =============  ================
Run    Change                                         Setup ns  Hold ns  Transition  Skew ns  Virus mV       Worst BIST group
                                                                                              VDD / VSS      mV, VDD / VSS
=====  =============================================  ========  =======  ==========  =======  =============  ================
C1     outline of t8                                  +0.411    +0.085   4 over      0.596    19.63 / 21.10  group 2 25.61 /
                                                                                                             28.12 (FAIL)
C2     capture pin registers under their pins in      (-2.232)  (+0.073) (110 over)  --       --             --
       four rows; branch bound 0.50 ns
C3     pin registers in eight rows; spine closed      tree stage stopped on the macro lead check (0.142 ns)
       across every row pair
C4     branch bound from the 0.99 quantile of the     (+0.336)  (-0.024) (20 over)   0.670    --             --
       estimated register arrivals                                                  (FAIL)
C5     N0 30.24 um taller (outline of trial t12)      +0.518    +0.088   0 over      0.446    23.15 / 21.40  group 3 20.90 /
                                                                                                             21.20
C6     TopMetal2 straps 8.0 um wide                   +0.591    +0.088   0 over       0.430    21.39 / 20.08  group 3 20.50 /
                                                                                                             21.31
=====  =============================================  ========  =======  ==========  =======  =============  ================

Figures in parentheses are the flow's own final report, for runs that were not taken to sign-off's groups.

2. C1: the first layout
=======================

The outline of t8 routed with no overflow in every global route and no violation of the detailed router. Sign-off's
slack groups passed at +0.411 ns of setup and +0.085 ns of hold. Its electrical group failed on four pins::

    fail slew/func/slow_1p08V_125C: 4 pins over; worst rebuffer12691/A 0.8612 ns (at most 0.74),
    rebuffer2178/A 0.773 ns (at most 0.74)

Each is the input of the first cell on a capture input's port net, a buffer that the timing-driven placement had
put beside its register: the pin registers of group 2 (``cap_data[128]`` to ``[191]``) lay in CB, 440 um below
their pins, so the port nets ran 440 um down the west column. Repair leaves port nets whole, since it once removed
a port buffer and left the port driving logic. The plan puts the pin registers under their pins (specification,
section 8), and the derivative's global placement now does so (``flow/pin_registers.tcl`` of its patch), holding
them there while the rest is placed.

The own clock check read 0.596 ns of skew at the slow corner against 0.6 ns, from the latest register (2.273 ns) to
the clock pins of ``equation_module1`` (1.677 ns), whose branch had been scheduled at the bound of 0.55 ns behind
the latest register's estimate. The routed tree added about 0.05 ns to the estimate, so the derivative's bound is
0.50 ns.

The virus dropped 19.63 mV (VDD) and 21.10 mV (VSS) at 1.25 times its power of 102.76 mW. BIST group 1 (the west
capture column) failed at 25.13 and 27.80 mV, on buffers of the capture store at the spine's corner of
``cap_module2`` (816.0, 835.6 um) and of ``cap_module1`` (815.6, 1,062.4 um). Those cells sat on the spine's short
rails, the row segments between the halos of the two macro columns, which the grid feeds only from the stacks of
the straps that happen to cross the spine. The derivative now closes the spine to cells across every pair of macro
rows and their halos (``spine_closed_pairs``), as 1.2 does across R1 and R2, and keeps the grade's spine straps
beside the equation memories.

3. C2: pin registers in four rows
=================================

With the 544 capture pin registers in the four top rows of N0, those rows were full over both macro columns. The
tree stage and the routed design read well (+0.315 ns of setup at the last repairs' first timing), but the last
repairs found no site near the pin registers for the hold buffers of the capture inputs and put them about 370 um
away in CB (``hold31293`` at (48, 1,031) um for ``cap_data[4]``), with transitions of up to 2.98 ns and a setup
miss of 2.232 ns on ``group[0].pin_data[7]``. The registers now take eight rows, half of each row.

4. C3: the spine closed, the tree stopped
=========================================

With the pin registers in eight rows and the spine closed to cells across every pair of macro rows, the placement
routed with no overflow (+0.651 ns at placement). The tree stage stopped on its own check that the macro clocks lead
the registers by the planned 0.30 ns within 0.15 ns: they led by 0.142 ns. The branch search had estimated the
register arrivals on a global route of the clock nets, with a mean of 2.345 ns and the latest at 2.751 ns, and no
macro pin may arrive earlier than that latest register less the bound (2.251 ns), so most macros got a few tens of
ps of lead. Once the branches were hung and the placement legalized, the registers spread from 2.005 to 2.146 ns.
The estimate's last registers are a tail of a few tens on detoured clock routes, so the bound now counts from the
0.99 quantile of the estimated arrivals (the derivative's ``flow/08_clock_tree.tcl``).

5. C4: N0 too small for its cells
=================================

The tree passed its check (lead 0.218 ns, 0.506 ns of skew on placement estimates), and the routed design read
+0.333 ns of setup at the first timing of the last repairs. The repairs then left 20 transition misses of up to
1.52 ns on the capture registers of groups 4 to 6 and a hold miss of 0.024 ns at ``cap_module4``'s address, and the
own clock check failed at 0.670 ns of skew: ``cap_module4``'s clock pins arrived 0.385 ns after its read registers,
behind a lead buffer that the repairs had placed far from its net. The cause was N0's density. N0 holds the pin
registers, the capture write stages and R1's read registers, about 125,000 um2 of cells, in 1.2 as here. 1.2 spreads
them over 118 um at a mean of 0.46 of the rows' area; C4 packed them into 80 um at 0.71, and 0.98 in some 10 um
bands, so every buffer that the last repairs added near them was legalized far away. The channel heights of the
trials had been set from the route's use alone, without the cells that a channel must hold. The outline therefore
takes 30.24 um more for N0 (8 rows), trial t12 in the trial record: a core of 2,180.16 x 1,409.94 um and a die of
3,248,251 um2, 9.6% below 1.2. N0's 10 um bands in C5 are at 0.29 to 0.85 of their area, 0.5 on the mean.

6. C5: closed timing, a thin drop margin
========================================

C5 routed with no overflow in every global route and no violation of the detailed router. Sign-off's slack and
electrical groups passed with +0.518 ns of setup (7.0% of the period) and +0.088 ns of hold, and no transition
miss. The own clock check passed with 0.446 ns of skew at the slow corner (0.253 ns fast) and 2.145 ns of insertion
delay. The virus dropped 23.15 mV on VDD and 21.40 mV on VSS at 1.25 times its 103.58 mW, within 0.85 mV of the
limit, in the rows south of ``cap_module3``: its read registers at their read data pins, with their hold buffers,
draw 0.618 mW in 6,000 um2 (480 to 640, 540 to 700 um) in the middle of the die's height, where the grid is fed
from the taps of the east and west edges along the TopMetal2 straps.

The BIST windows at 1.25 times their own power read, VDD / VSS: the whole run 15.93 / 15.10 mV (62.67 mW), group 1
19.20 / 20.30 mV (65.89 mW), group 2 19.93 / 18.12 mV (70.97 mW) and group 3 20.90 / 21.20 mV (52.44 mW). Closing
the spine to cells took group 1 from 27.80 to 20.30 mV and group 2 from 28.12 to 19.93 mV.

The grid's TopMetal2 straps carry no signal, so the next run widens them from 4.0 to 8.0 um, which halves their
resistance along the path from the east and west taps to the middle of the die without taking a signal track. The
taps keep their places. A build of C5 with only that change (made from a copy of the scripts under
``build/compact_c6``) read 21.40 mV on VDD and 20.10 mV on VSS for the virus, 1.75 and 1.30 mV less.

7. C6: the release layout
=========================

C6 is C5 with the TopMetal2 straps 8.0 um wide, built by ``make compact-gds`` from commit 09e9fc0. It routed
with no overflow in every global route and no violation of the detailed router, and its ``final.def`` (SHA-256
a61cd4445fa50e40...) equals that of the trial build of the same change. The flow's final report reads +0.233 ns of
setup and +0.089 ns of hold on its own constraints, no transition miss, 51,254 cells and 64.6% utilization.

Its whole sign-off run ``full_k2`` passed every check (section 8). Setup holds by +0.591 ns at the slow corner in
``func`` and ``bist``, limited by a lane's product stage (``operand_b[25]`` to ``lane[1]`` ``product_qi[23]``), and
hold by +0.088 ns at the fast corner in ``shift``, limited by ``presetn`` into its synchronizer's first stage
(+0.090 ns in ``func``, a scan input of a read register). The worst transition is 0.708 ns against 0.74 ns, at a
capture write stage.

The own clock check reads 0.430 ns of skew at the slow corner (0.232 ns fast) and 2.140 ns of insertion delay
(0.993 ns fast). Every macro's clock pins lead its read registers by 0.132 to 0.354 ns, within 0.092 ns of their
schedule, and both pins of each macro arrive together. The last repairs mended three leads.

Hold repair, read by class at the fast corner on the flow's constraints (``make compact-hold-classes``): the table
gives the hold cells that repair added, counted by the first endpoint behind each, and the worst hold slack of
each class. The same reading of the 1.2 database is beside it.

==============  ==========  ==========  ==============  ==============
Class           C6 cells    1.2 cells   C6 worst ns     1.2 worst ns
==============  ==========  ==========  ==============  ==============
SRAM inputs     2,006       2,252       +0.181          +0.165
Capture inputs  721         822         +0.257          +0.230
Scan inputs     623         607         +0.089          +0.103
Registers       588         442         +0.110          +0.107
All             3,938       4,123
==============  ==========  ==========  ==============  ==============

The denser placement did not raise the hold repair at the SRAM inputs: their wires are shorter, and the macro
clocks lead their registers less than in 1.2 (0.22 against 0.29 ns on the mean), so 246 fewer cells hold them. The
register class grew by 146 cells, mostly between the capture write stages, which now sit closer together in N0.

8. Whole runs of C6
===================

The first whole run, ``full_k1``, passed 29 checks and failed the drop check only::

    error drop/VDD: power.sources: ['TopMetal2', 5.0, 1428.36] lies on no wire of VDD
    error drop/VSS: power.sources: ['TopMetal2', 5.0, 1443.36] lies on no wire of VSS

The derivative's sign-off configuration had been copied from the grade's with 1.2's tap centres, and the taps of
N0 moved with the outline. With the centres of the derivative's taps (from its final DEF) the drop check passed
alone (``--only ir``), at 0.61% (7.33 mV) against 1.6%, and the whole run ``full_k2`` with ``--record`` gave
SIGNOFF PASS with 30 checks. The own pin-order check had the same fault, 1.2's tap centres written into it, and now
takes the derivative's from ``compact/tap_centres.txt``.
