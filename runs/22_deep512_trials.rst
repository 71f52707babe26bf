.. ============================================================================
.. 22_deep512_trials.rst
.. Floorplan trials of the 512-sample derivative
.. ============================================================================

==================================================
Run record: floorplan trials of the 512-sample derivative
==================================================

1. Plans
========

The derivative ``dpd_adapt_512`` holds eight 784.48 x 191.34 um capture memories and a 416.64 x 191.34 um
``cap_combined``, 72.56 um taller than those of 1.2. In the macro plan of 1.4 the four capture rows and R6 need a
core about 1,755 um high, so a die of aspect 1.4 to 1.6 around it is about 4.6 mm2, over the goal of 4,200,000 um2
(specification, section 14.8). Both plans tried here stand the three equation memories side by side in R5, so the
core is as wide as that row, keep the captures in the west and east columns across R1 to R4, and leave the east
logic column open across R1 and R2 for the north-south nets. ``cap_combined`` (MX, facing CB) and the coefficient
memory (R0, facing CH2) stand in that column beside R3 and R4, flush with the core's east edge. R6 stays empty, so
no macro faces S0. The two plans differ in the spine between the capture columns:

- Plan A keeps 1.2's spine of 160 um. The core is 2,533.44 um wide, 784.48 x 3 with the spine and two halos.
- Plan B narrows the spine to 100 um, which narrows the core by 60 um to 2,473.44 um.

The height of each is that of an aspect ratio just under 1.6 (412 and 402 rows). N0 keeps the compact outline's
110.2 um, S0 is 20 to 30 um, and CB and CH2 share the rest. The taps stand as the specification's section 14.7
says, at the heights of CB and CH2 on the west and east edges and at the middle of the south edge.

Each trial is the derivative's scripts (``deep512/flow.patch`` on the compact outline's) with one file of
``deep512/trials/`` appended to its settings, built by ``make deep-trial DEEP_TRIAL=dN`` at 4 threads from the
derivative's netlist (31,157 cells) through the global route after the tree. It reports the floorplan check, the
route's use of each channel and of the passage across R1 and R2 before and after the tree, placed timing by path
class at the slow corner with the deep macros' clock pins 0.35 ns ahead of the ideal clock (the least lead of the
schedule), the same classes after the tree on propagated clocks, and the drop of the virus, the capture and every
BIST group at 1.25 times their own power on the placed database, with the LEF's via resistance.

2. First passes
===============

The first pass of both plans put the coefficient memory in R3 and ``cap_combined`` in R4. The shorter coefficient
memory (136.97 um) then left a pocket 74 um high between it and ``cap_combined``, open only to the west, where the
placer put cells of lane 0 whose nets ran round the 703 um macro. Plan A read -2.270 ns at the global route of the
placed design on one of them, an inverter driving 0.589 pF. The two logic-column macros were swapped, so that the
free part of R4 under the coefficient memory faces CH2.

The second pass found the macro leads short. With the schedule's bound on the skew, a deep macro whose read
registers sit early in the tree could not lead them by 0.35 ns: ``cap_combined`` reached 0.221 ns and
``cap_module4`` 0.268 ns in plan B. The tree stage now gives the read registers of such a macro a chain of one to
three buffers of their own, taken off their leaf nets, so that they arrive later, never later than the bound's
reference register, and the macro's pins then lead them by the schedule (``read_delays.rpt`` of each run). The
same pass showed repair buffers in the band between the two logic-column macros, on rails that the macro grid
leaves without stacks, at 91.4 mV on VSS for the virus. That band is closed to cells.

3. Trials
=========

The table below gives the trials of the last pass. Overflow is the router's total over all layers, placed and
after the tree, and the slack is that of the deep reads (class ``deep_read``) at the slow corner.

=====  ====  =================  ===========  ======  ========  ========  ===========  ============  ==============
Trial  Plan  Core um            Die um2      Aspect  Overflow  Overflow  Deep reads   Deep reads    Decision
                                                     placed    tree      placed ns    after tree ns
=====  ====  =================  ===========  ======  ========  ========  ===========  ============  ==============
d1     A     2,533.44 x         4,144,474    1.598   0         0         +0.444       +0.299        rejected
             1,557.36
d2     B     2,473.44 x         3,952,837    1.599   0         0         +0.437       +0.354        chosen
             1,519.56
d3     B     as d2, TopMetal1   3,952,837    1.599   0         0         +0.438       +0.289        rejected
             6.0 um wide
=====  ====  =================  ===========  ======  ========  ========  ===========  ============  ==============

The drop of each window at 1.25 times its own power on the placed database is listed below, VDD and VSS in mV
against 24 mV per rail.

=====  ==============  ==============  ==============  ==============  ==============
Trial  Virus           Capture         BIST group 1    BIST group 2    BIST group 3
=====  ==============  ==============  ==============  ==============  ==============
d1     34.50 / 32.10   22.42 / 24.41   17.00 / 16.00   14.20 / 13.70   not solved
d2     42.20 / 23.90   27.10 / 28.80   16.20 / 15.54   15.43 / 15.24   12.10 / 10.70
d3     61.00 / 35.70   29.14 / 22.63   not solved      not solved      not solved
=====  ==============  ==============  ==============  ==============  ==============

The virus draws 116.9 mW and the capture 124.8 mW at the typical corner (d2), against 103.7 and 123.8 mW in 1.4.
Before the tree each lane's clock gate drives all of its lane's registers, so the virus's worst points on the placed
designs lie at the clock gates of lanes 0 and 2 in CH2 (d2, 41.5 mV on VDD beside ``cap_module7``), as they did in
the compact outline's trials. They move once the tree buffers those nets, so the placed drops choose between the
plans only where they differ in kind. The capture window loads N0: its worst points in d2 lie at the top of the
spine, at the capture port's write stages and R1's read registers (27.1 mV on VDD), farthest from the taps at the
heights of CB and CH2. BIST group 3 of d1 and d3 was not solved, because the trials were stopped once d2 was chosen.

Plan B was chosen. It routes with no overflow before and after the tree, with the busiest cut across CB and CH2
at 0.817 and 0.790 of Metal5 after the tree and the passage across R1 and R2 at 0.467 of Metal4, its deep reads
keep +0.354 ns after the tree, and its die is 3,952,837 um2, 5.9% under the goal and 1.2% under the aim of about
4.0 mm2. Plan A is 191,637 um2 larger and routes as well, but its tree left the deep reads at +0.299 ns, and its
repairs after the tree left -1.542 ns at an equation write-data register, on a path from ``test_mode``, which the
flow times with the scan budget. Trial
d3 widened TopMetal1 to 6.0 um in plan B to carry more current to N0. The wider straps reach into the macro halos
at more places, and pdngen dropped the stacks of 112 rails there (20 in d2), so its virus read 61.0 mV on VDD.

4. Pictures
===========

The congestion of the chosen plan after the tree, in both directions, is shown below.

.. image:: ../doc/figures/deep512_trial_d2.png
   :width: 720

That of plan A (d1), the best rejected trial, is shown below for comparison.

.. image:: ../doc/figures/deep512_trial_d1.png
   :width: 720

5. Not checked
==============

The trials' drops were solved on placed databases with estimated activity of the gate netlist, before the tree.
BIST group 3 of d1 and d3 was not solved. No trial was routed in detail, and the trials' timing is the flow's own
estimate, not sign-off's.
