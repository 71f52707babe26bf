.. ============================================================================
.. 19_compact_trials.rst
.. Floorplan trials of the compact outline
.. ============================================================================

=======================================
Release 1.4: floorplan trials, t1 to t12
=======================================

1. What release 1.2 uses
========================

The compact outline ``dpd_adapt_compact`` must carry what the 1.2 block routes today through less area, so the
global route of 1.2 was measured first (``make compact-route-use-1.2``, ``scripts/route_use.tcl`` and
``scripts/route_use.py``). The 1.2 database is the placement and tree of 1.1 under a metal-only ECO, so the routes
measured are those of 1.1's stages 07 (placed) and 09 (after the tree). Use is the router's own count per gcell,
in which tracks taken by rails, via stacks and blockages count as used. For each channel the table gives the
highest use of one gcell, the highest use across the channel's height at one x (peak across), and the mean.

=========  =========  =======  ==========  ===========  ==========  ===========  ======
Channel    Height um  Layer    Placed      Placed       Tree        Tree         Tree
                               peak gcell  peak across  peak gcell  peak across  mean
=========  =========  =======  ==========  ===========  ==========  ===========  ======
N0         126.9      Metal3   0.889       0.545        0.944       0.548        0.310
N0         126.9      Metal5   0.882       0.620        0.889       0.637        0.331
CB         263.0      Metal3   0.941       0.647        0.941       0.655        0.398
CB         263.0      Metal5   1.000       0.782        1.000       0.788        0.442
CH2        206.3      Metal3   1.000       0.769        1.000       0.775        0.383
CH2        206.3      Metal5   1.000       0.912        1.000       0.906        0.414
S0         117.2      Metal3   0.882       0.370        0.765       0.370        0.201
S0         117.2      Metal5   0.882       0.459        0.882       0.467        0.223
=========  =========  =======  ==========  ===========  ==========  ===========  ======

The north-south passage across R1 and R2 is 159.7 um of spine and 115.0 um of corridor beside ``cap_combined``
between the macros (139.7 and 95.0 um outside their halos). Across it, Metal2 is used at 0.763 of its tracks at the
busiest height after the tree (mean 0.717) and Metal4 at 0.767 (mean 0.725). No gcell overflows at either stage.

CH2 is the busiest channel, at 0.906 of its Metal5 across its height, and N0 and S0 the least busy. The first
trials therefore gave each channel the height that would put its peak across at CH2's 0.906, that is its 1.2 height
times its own peak over 0.906: N0 88.7, CB 229.7, CH2 207.6 (kept, as it also holds the 87 APB pins at 2.1 um)
and S0 61.6 um, 587.6 um in all against 717 um in 1.2. With the six macro rows and their strap gaps (790.9 um) the
core is 1,379.70 um high, 365 rows.

2. Trials
=========

Each trial is the derivative's scripts (the grade's flow with ``compact/flow.patch``) with one file of
``compact/trials/`` appended to its settings, built by ``make compact-trial TRIAL=tN`` at 4 threads through the
global route after the tree. It reports the floorplan check, the route's use before and after the tree, placed
timing by path class at the slow corner, and the drop of the virus and of every BIST group at 1.25 times its own
power on the placed database (stage 06, before the tree). Overflow is the total of the router's final congestion
report; after the tree it is given for the three routes of stage 09 (routed, repaired, antennas). Two macro plans
were tried:

- Plan A, that of 1.2: ``cap_combined`` in R2's east slot, facing CB. The core cannot be much narrower than 1.2's,
  because the corridor beside ``cap_combined`` is the east half of the passage (design review, CO-1).
- Plan B: ``cap_combined`` in R6, east of the coefficient memory and flush with the core's east edge, facing north
  into the east logic column (MX). The whole east logic column is then open across R1 and R2, so the passage widens
  to the spine and the column, and the core narrows by the column's share. The combined write bus runs down the
  column from the pin registers in N0 to R6, and its read registers sit at its pins.

=====  ====  ================  ============  ======  =======  ==========  ========  =============  ==================
Trial  Plan  Core um           Die um2       Aspect  Placed   After tree  Placed    Virus drop mV  Decision
                                (below 1.2)                   overflow    WNS ns    VDD / VSS
=====  ====  ================  ============  ======  =======  ==========  ========  =============  ==================
t1     A     2,240.16 x        3,267,061     1.592   0        2, 1, 1     +0.425    24.01 / 23.11  rejected: larger,
             1,379.70          (9.0%)                                                              overflow after tree
t2     B     2,100.00 x        3,066,265     1.494   580      --          -0.359    --             rejected
             1,379.70          (14.6%)
t3     B     2,100.00 x        3,130,989     1.463   636      --          +0.234    --             rejected
             1,409.94          (12.8%)
t4     B     2,180.16 x        3,181,104     1.550   3        8, 15, 15   +0.469    26.72 / 20.80  rejected
             1,379.70          (11.4%)
t5     B     2,140.32 x        3,124,029     1.522   653      --          +0.285    --             rejected
             1,379.70          (13.0%)
t6     B     2,180.16 x        3,181,104     1.550   2        2, 0, 0     +0.452    21.82 / 18.20  rejected
             1,379.70          (11.4%)
t7     B     2,160.48 x        3,152,910     1.536   2        --          +0.352    --             rejected
             1,379.70          (12.2%)
t8     B     2,180.16 x        3,181,104     1.550   0        0, 0, 0     +0.447    21.82 / 18.20  frozen, then N0
             1,379.70          (11.4%)                                                             too small (C4)
t9     B     2,160.48 x        3,152,910     1.536   0        tree        +0.509    --             rejected
             1,379.70          (12.2%)                        stopped
t10    B     2,140.32 x        3,124,029     1.522   0        tree        +0.554    --             rejected
             1,379.70          (13.0%)                        stopped
t11    B     2,100.00 x        3,066,265     1.494   50       --          -0.214    --             rejected
             1,379.70          (14.6%)
t12    B     2,180.16 x        3,248,251     1.518   0        0, 0, 0     +0.655    33.31 / 31.02  **frozen**
             1,409.94          (9.6%)
=====  ====  ================  ============  ======  =======  ==========  ========  =============  ==================

Trial t12 is t8 with N0 30.24 um taller, run after the closure runs found N0 too small for its cells (C4 in the
closure record). It has the derivative's later floorplan rules: the capture pin registers under their pins and the
spine closed to cells across every row pair. Its virus drop before the tree sits on a lane's clock gate (33.31 mV)
and is 20.20 mV at the next cell; its BIST groups read at most 19.01 / 15.01 mV (group 3).

Every trial's floorplan check passed (49 checks, macros apart with their halos, the frozen core on the site and
row grid, aspect ratio within 1.4 to 1.6). "--" marks a figure that was not taken: t2, t3, t5, t7 and t11 were
stopped in the tree stage once their placed overflow had rejected them.

3. What each trial showed
=========================

**t1, plan A.** With the channels by demand the core is 1,379.70 um high, and the aspect ratio limit of 1.6 then
caps the core's width at 2,252 um, so plan A can only narrow its corridor. At 2,240.16 um the passage is 254.6 um
between the macros, and its Metal2 and Metal4 use rose only from 0.763 to 0.778. The placement routed with no
overflow, but after the tree two gcells overflowed by one track, both at the spine-side edge of the west column
(x 799 to 806 um, in CB and CH2), with a capacity of four tracks. CH2's Metal5 was used at 0.977 across its height
and N0's at 0.741, so later trials move 8.7 um from N0 to CH2. At 3,267,061 um2 plan A stays near the goal.

**t2 and t3, plan B at 2,100 um.** Both overflowed at placement by about 600 tracks, 84% and 90% of the
overflowing gcells vertical in the 20 um between the die's west edge and the west macro column. In t5, which
overflowed the same way, the nets there were long north-south wires of the west column's logic (BIST data to
``equation_module0`` and ``equation_combiner``, capture write stages of groups 1 and 3) and the buffers that repair
strung along them. t3 gave the channels 30 um more height and
overflowed as much, so the height was not the cause. The placer's minimum feasible density was 0.494 (t2) against
the target of 0.50.

**t4, plan B at 2,180.16 um.** Three tracks at placement, all in a 96 um pocket between the coefficient
memory and ``cap_combined`` at R6, where the placer put lane cells that the router could reach only past both
macros. After the tree 8 to 15 tracks overflowed, in that pocket and on the west die edge beside R5 and R2. The floorplan now closes to cells any gap between two macros of one row narrower
than 120 um (``narrow_gap``).

**t5, plan B at 2,140.32 um.** The placed route read 0 tracks in the flow's report and 653 in the router's final
congestion report. The router hook read the overflow only from message GRT-9010, which laypnr does not print when
the route ends with ``-allow_congestion`` on tracks that are really short; the hook now reads the final report's
total and fails on a log without one (``tools/``, commit 131909e). Every figure in this record is the final
report's total.

**t6 and t7, plan B with the pocket closed and CH2 taller.** At 2,180.16 um two tracks at placement, then two, 0
and 0 after the tree; at 2,160.48 um two tracks at placement. Each lay in a gcell that straddles a macro edge:
the spine-side corner of ``cap_module3`` (capacity 6 and 19), beside ``cap_combined``, and at the west edge of
``cap_module2``. Such a gcell keeps a few tracks beside the macro's blockage and the macro's own pins fill them.
The 150 MHz grade took the router's 5% reserve off for the same cause, and t8 to t11 do the same.

**t8, plan B at 2,180.16 um, no reserve.** The placement of t6 (the same database up to stage 06) routed with no
overflow before the tree and in all three routes after it. The passage across R1 and R2 is 159.7 um of spine and
451.5 um of the east column, used at 0.355 of Metal4 at the busiest height. Every channel's Metal5 peak across is
at or under 1.2's 0.906 after the tree: N0 0.713, CB 0.814, CH2 0.877, S0 0.766. It is frozen (section 4).

**t9 and t10, plan B at 2,160.48 and 2,140.32 um.** Both routed with no overflow at placement, and their clock tree
stage stopped on its own check: the macro clock pins led the registers by 0.121 and 0.047 ns against the 0.30 ns
planned. The branch search sets each macro's target from register arrivals estimated on a global route of the
clock nets, and there t10's registers spread to 3.196 ns (mean 2.558 ns), while the tree as placed gave 2.236 to
2.424 ns (mean 2.314 ns). The targets were therefore late by about 0.25 ns. In t8 the two estimates agreed within
0.15 ns. The clock nets of the narrower cores detour in the estimate's route, and the tree of such a core was not
taken further.

**t11, plan B at 2,100.00 um, no reserve.** 50 tracks at placement, on the west die edge as in t2.

4. The frozen outline
=====================

The derivative's settings first froze t8, the narrowest core of the trials whose global route had no overflow
before and after the tree. Its channels had been sized from the route's use alone, and the closure runs showed that
N0 then held its cells at 0.71 of its rows' area, too densely for the last repairs (C4). The settings now freeze
t12: the core of t8 with N0 eight rows taller, 2,180.16 x 1,409.94 um (4,542 sites by 373 rows) in a die of
2,220.48 x 1,462.86 um, 3,248,251 um2, 9.6% below 1.2's 3,591,621 um2 and under the goal of 3,300,000 um2, with an
aspect ratio of 1.518. The channels are N0 110.2, CB 229.7, CH2 216.3 and S0 61.6 um (as placed 110.4, 230.1, 216.7
and 61.9 um). The netlist starts at 57.6% of the core (599,583 um2 of cells and 1,170,741 um2 of macros). After the
tree every channel's Metal5 peak use across its height is under 1.2's 0.906: N0 0.770, CB 0.870, CH2 0.869, S0 0.723.
The aim of about 3.13 mm2 was missed: plan B routes there at placement (t10) but its tree stage did not complete in
the two trials that reached it, below 2,160 um the west die edge overflows, and N0 needs its 30 um.

The congestion maps of the chosen trial and of the best rejected one after the tree are
``doc/figures/compact_trial_t12.png`` and ``doc/figures/compact_trial_t1.png``: use against capacity of Metal3 and
Metal5 on the left and of Metal2 and Metal4 on the right, from blue (free) to red (full), magenta over capacity.
The macros read full on Metal2 to Metal4, whose tracks they block.

The placed timing of t12 by class at the slow corner (``make timing-classes`` on the trial): SRAM reads +1.321 ns,
SRAM inputs +2.564 ns, lane products +0.716 ns, lane sums +0.707 ns, the rest +0.722 ns. That of t8 was +1.321,
+3.530, +0.706, +0.704 and +0.801 ns. On a placed database the virus's worst points are the lanes' clock gate cells,
which before the tree drive every clock pin of their lane and so draw a current that the tree later spreads over
its buffers (t8: 21.82 mV at a clock gate, 17.98 mV at the next cell). The final figures are in the closure and drop
records.

5. Not checked
==============

The trials ran at 4 threads, and t2 to t11 ran two or three side by side. Trials t9 and t10 might route after the
tree with another way of scheduling the macro clocks, which was not tried. The drop on a placed database has no
clock tree, so its worst points sit on clock gates and its figures are not those of the final layout.
