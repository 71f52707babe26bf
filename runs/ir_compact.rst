.. ============================================================================
.. ir_compact.rst
.. Static drop of the compact outline at 1.25 times each workload's power
.. ============================================================================

=============================================
IR4: static drop of the compact outline
=============================================

1. Run
======

The drop check ran on each routed database of the compact outline named below (``make compact-check-ir`` and
``make compact-bist-power``, or the same targets with the run's database). The virus ran on the layout's own
routed netlist at 7.41 ns, and the BIST run on it under the BIST wrapper bench, whose macro groups' windows the
bench prints from the macros' BIST_EN pins. Each window's power at the typical corner, with the SRAM clock-pin
energy counted from the dump by the state of each macro's enables, is scaled by 1.25 and solved with every via at
the technology LEF's cut resistance, each rail fed only at its five TopMetal2 taps. The limit is 24 mV per rail.

2. Results
==========

The table gives the worst drop of each rail at 1.25 times the power of each workload. The runs are those of the
closure record (``runs/20_compact_closure.rst``); C6 is the layout of the release. 1.2's figures, read the same way,
are those of ``runs/ir_grade150.rst``.

==========================  ==========  ========  ==========  ==========  ==========  ==========
Workload, VDD / VSS mV      Power mW,   1.2       C1          C5          C6          Limit
                            C6
==========================  ==========  ========  ==========  ==========  ==========  ==========
Virus                       103.71      19.30 /   19.63 /     23.15 /     21.39 /     24 / 24
                                        18.40     21.10       21.40       20.08
Whole BIST run              62.56       14.82 /   18.30 /     15.93 /     14.42 /     24 / 24
                                        15.00     19.73       15.10       14.50
BIST group 1 (west          65.70       18.14 /   25.13 /     19.20 /     18.31 /     24 / 24
capture column)                         17.52     27.80       20.30       18.93
BIST group 2 (east          70.80       18.63 /   25.61 /     19.93 /     18.15 /     24 / 24
column, cap_combined)                   18.20     28.12       18.12       17.62
BIST group 3 (equation      52.45       23.22 /   16.63 /     20.90 /     20.50 /     24 / 24
and coefficient memories)               20.90     18.52       21.20       21.31
==========================  ==========  ========  ==========  ==========  ==========  ==========

A second run of the check on C6's database, in the fresh clone of the release record, read the virus at 21.40 /
20.10 mV, 0.01 and 0.02 mV above the figures in the table. The virus draws 103.71 mW on C6, against 103.31 mW on 1.2, so the denser layout draws about the same, and its
heaviest BIST group draws 70.80 mW, under the virus.

3. Hot spots and their fixes
============================

A hot spot is a region of 20 um squares in which the drop is 18 mV (75% of the limit) or more.

**C1, the spine's short rails.** BIST groups 1 and 2 failed at one spot, the spine's corner at the north edge of
``cap_module2`` (800 to 880, 820 to 860 um), where a buffer of the capture store (``load_slew26932``) and a
rebuffer sat on a row segment between the halos of the two macro columns, and a second region at the corner of
``cap_module1`` (780 to 860, 1,060 to 1,200 um) read 21.38 mV. Such a segment is fed only from the stacks of the
straps that cross the spine. The derivative closes the spine to cells across every pair of macro rows and their
halos (C3 on), and the groups read 19.20 and 19.93 mV on VDD on C5. The maps before the fix are
``doc/figures/compact/c1_bist_group1_vss.png`` and, for the virus, ``c1_ir_vdd.png`` and ``c1_ir_vss.png``.

**C5, the rows south of cap_module3.** On C5 the virus read 23.15 mV on VDD in the rows south of ``cap_module3``
(480 to 640, 540 to 700 um), where the macro's read registers stand at its read data pins with their hold buffers
and draw 0.618 mW in 6,000 um2, in the middle of the die's height. That region is fed from the east and west taps at
the heights of N0 and CB along the TopMetal2 straps, which carry no signal, so they were widened from 4.0 to 8.0 um
(C6), and the spot read 21.39 mV on VDD and 20.08 mV on VSS. The map before the fix is
``doc/figures/compact/c5_ir_vdd.png``, and those of the release are ``doc/figures/compact/ir_vdd.png`` and
``ir_vss.png``.

The hot spots of C6 at 18 mV or more are listed below.

========  =====  ===============  =======================  ======================================================
Workload  Rail   Worst mV         Box um                   Place
========  =====  ===============  =======================  ======================================================
Virus     VDD    21.39            500-640, 540-560         rows south of ``cap_module3``, capture store
Virus     VDD    18.78            1,020-1,080, 540-560     rows south of ``cap_module7``, capture store
Virus     VSS    20.08            580-640, 540-560         rows south of ``cap_module3``, capture store
Group 1   VDD    18.31            820-860, 540-560         march BIST beside ``cap_module3``
Group 1   VSS    18.93            740-780, 540-560         capture store south of ``cap_module3``
Group 3   VDD    20.47            800-860, 380-400         equation store north of ``equation_module0``
Group 3   VSS    21.31            800-940, 380-400         engine registers north of ``equation_module0``
========  =====  ===============  =======================  ======================================================

4. Not checked
==============

The drop is static. The decap cells' effect on the dynamic drop, current density in the grid and the chip grid's
drop ahead of the taps were not analysed. The SRAMs' input pins other than their clocks are weighed by pin shares.

5. Capture window
=================

While a capture runs, every capture memory is written at every ``clk`` edge, so the capture is solved as a window
of its own at 1.25 times its power against 24 mV per rail, as each BIST group is (the design review, DC-5). The
testbench of 1.2 prints no capture window, so ``scripts/capture_window.py`` takes it from the virus run's own dump:
the rising clock edges at which a capture memory has A_MEN and A_WEN high and A_BIST_EN low. In the virus run on C6
all nine capture memories are written at the same 256 edges, from 8,399.2 to 10,288.8 ns, about four cycles after
the trigger, which gives the window 8,399 to 10,296 ns. The figures below come from the target ``capture-power`` of
``deep512/power.mk``, run with the compact outline's arguments and check arguments, on C6's routed database and
extraction and the virus dump of the check above. Make was told to hold both as they were (``-o``), so nothing of
1.4 was rebuilt.

The table compares the capture window with the virus window on C6. The power is each window's own, and the drop is
solved at 1.25 times it. The virus figures are those of the virus check in the same build, which read 0.01 and 0.02
mV above the table of section 2.

========  ======  ========  ========  ========  ========  ================================================
Window    Cycles  Power mW  Macros    VDD mV    VSS mV    Worst point, x and y um
                            mW
========  ======  ========  ========  ========  ========  ================================================
Virus     4,262   103.71    58.87     21.40     20.10     rows south of ``cap_module3`` (596, 559)
Capture   256     123.80    81.16     18.30     18.90     N0 north of ``cap_module4`` (1,130, 1,421 on VDD,
                                                          1,141, 1,395 on VSS)
========  ======  ========  ========  ========  ========  ================================================

The capture draws 20 mW more than the virus. The macros draw 22.3 mW more, since a 256x64 capture memory takes 9.28
mW for a write at every edge against 6.61 mW over the virus window, and the rest of the block draws about the same
in both windows (42.6 and 44.8 mW), but in another place. No pass runs during the capture (the equation memories
draw no clock-pin energy), and the capture memories are not read. The current is drawn in N0, the channel along the
north edge, by the pin registers, the write stages and the capture port's gated clock trees: the cells above the
upper capture row draw 19.2 mW at the window's own power, against 4.2 mW in the virus window. N0 has no tap, since
the north edge carries the buses, so the worst points lie near the middle of that edge, about 1,100 um from the
east and west taps at N0's height. The rows south of ``cap_module3``, the virus's hot spot, read 13.95 mV on VDD
and 13.26 mV on VSS in the capture.

1.4 meets the capture window's limit with 5.70 mV (VDD) and 5.10 mV (VSS) to spare, below the virus on both rails.
1.4 is not changed and its sign-off figures stand. Every hot spot of the capture at 18 mV or more lies in N0: on
both rails between x 980 and 1,320 um above y 1,380 um, with the worst 18.28 mV on VDD and 18.89 mV on VSS, and one
on VSS above ``cap_module0`` (18.06 mV at 683, 1,425 um). The maps are ``doc/figures/compact/capture_vdd.png`` and
``capture_vss.png``.

Two bad inputs were seen to fail. The same window on C6 fed at one tap a rail (``capture-power-tap-bad``) read
121.00 mV on VDD and 69.61 mV on VSS. The virus dump cut at 5,000 ns, before the trigger (``capture-window-bad``),
gave no window: "no capture activity, none of the 9 capture memories is written". The split and idle checks of the
power method were not run on the capture window.
