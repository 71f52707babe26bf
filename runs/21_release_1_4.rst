.. ============================================================================
.. 21_release_1_4.rst
.. Record of the whole and release runs of the compact outline, release 1.4
.. ============================================================================

==================================================================
Release 1.4: the whole and release runs of the compact outline
==================================================================

1. Runs
=======

The layout is run C6 (``runs/20_compact_closure.rst``), built by the derivative's copy of the flow at 8 threads from
commit 09e9fc0, whose ``final.def`` has SHA-256 a61cd4445fa50e40b9cf7042d510045a4c3ca6cb4496a26f830f9ad5545fdf47. Three runs judge it:

- ``full_k2``: ``signoff run signoff/dpd_adapt_compact.toml --record --out build/signoff/full_k2``, in the working
  checkout on commit 09e9fc0 with the derivative's tap centres in its sign-off configuration and documents changed.
  It wrote the rows ``dpd_adapt_compact`` of ``runs/signoff.csv``, committed as cad5bac.
- ``release_compact``: ``signoff run signoff/dpd_adapt_compact.toml --release --out build/signoff/release_compact``
  on the same build, after ``full_k2``, with those rows in place.
- ``make signoff`` in a fresh clone with an empty build folder, at 8 threads, which rebuilds 1.1, applies the ECO
  of 1.2, signs 1.2 off, builds the grade and runs ``make signoff-1.3``, then builds the derivative and runs ``make
  signoff-1.4``.

``full_k2`` ended::

  PASS  ir           2 of 2 items passed, 738 s
  PASS  lvs          12 of 12 items passed, 883 s
  PASS  routing      6 of 6 items passed, 1060 s
  PASS  drc          3 of 3 items passed, 2181 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dpd_adapt_compact: 30 passed; not applicable: rebuilt, levels, faults, record

The whole run before it, ``full_k1``, on the same database, failed only its drop check, because the configuration
still listed 1.2's tap centres (closure record, section 8).

and the release run ``release_compact`` ended::

  PASS  frozen       2 of 2 items passed, 284 s
  PASS  drc          3 of 3 items passed, 962 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  PASS  routing      6 of 6 items passed, 985 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS dpd_adapt_compact: 31 passed; not applicable: rebuilt, levels, faults

Every check passed in both runs with the same figures, the bench, gate simulation of the synthesized and final
netlists, coverage and mutants at 7.41 ns among them, and ``signoff/pending`` is empty. The release run's frozen
check reads the 1.2 ECO database as its start and finds its ports and pin order unchanged. Its DRC notes that the
kit's extra rules were not run for a release of over 10,000 cells, and, as in every run, that density was not
checked.

2. Figures
==========

The figures of ``full_k2``:

==============================  =================  ==============================================================
Figure                          Value              Note
==============================  =================  ==============================================================
setup_slack_ns                  +0.591             ``u_operand_crossbar.operand_b[25]`` to ``lane[1]``
                                                   ``product_qi[23]``, slow, ``func`` and ``bist``
hold_slack_ns                   +0.088             ``presetn`` to ``u_reset_synchronizer_pclk.stage1``, fast,
                                                   ``shift``
period_ns                       7.41               ``clk`` in ``func`` and ``bist``
synth_cells                     31,010             synthesis of the 1.2 RTL at 7.41 ns
cell_area_um2                   816,475            no fill or decap; 64.6% of the core with spares and macros
die_area_um2                    3,248,251          2,220.48 x 1,462.86 um, at most 3,300,000
power_mw                        60.0               sign-off's own analysis of the virus window, typical corner
ir_drop                         0.61% (7.33 mV)    VDD, at ``rebuffer6019`` (599.5, 559.0 um); VSS 0.54%
bench_update_cycles             40,722             301.7 us at 7.41 ns
bench_virus_ns                  30,844             8,370 to 39,213 ns
bench_bist_cycles               15,517
timed_endpoints                 45,950
==============================  =================  ==============================================================

The frozen check found 0 changes of ports and pin order against the 1.2 ECO database, and counted 15,536 cells
added, 15,861 removed, 22,093 resized and 35,731 moved, and 62,389 nets routed again, since the derivative is laid
out anew. Its worst data transition is 0.708 ns against 0.74 ns.

3. Area account
===============

The table sets the derivative's areas against those of release 1.2, from each final database's own report and
sign-off's figures. Cell area counts every standard cell but fill and decap, spares included. Starting utilization
is that of the floorplan (scan-netlist cells and macros over the core), final utilization the flow's (cells,
spares and macros over the core).

====================================  ==========================  ==========================  ==========
Item                                  Release 1.2                 Release 1.4                 Change
====================================  ==========================  ==========================  ==========
Die                                   2,300.64 x 1,561.14 um,     2,220.48 x 1,462.86 um,     -9.6%
                                      3,591,621 um2               3,248,251 um2
Core                                  2,260.32 x 1,508.22 um,     2,180.16 x 1,409.94 um,     -9.8%
                                      3,409,060 um2               3,073,895 um2
Macros (13)                           1,170,741 um2               1,170,741 um2               0
Cells, no fill or decap               822,803 um2                 816,475 um2                 -0.8%
Spare cells                           42,588 um2, 163 groups      35,011 um2, 134 groups      -17.8%
Decap cells                           1,054,704 um2               646,993 um2                 -38.7%
Starting utilization                  51.9%                       57.6%                       +5.7 points
Final utilization                     58.5%                       64.6%                       +6.1 points
Channel N0                            126.2 um                    110.4 um                    -15.8 um
Channel CB                            264.1 um                    230.1 um                    -34.0 um
Channel CH2                           207.6 um                    216.7 um                    +9.1 um
Channel S0                            119.5 um                    61.9 um                     -57.6 um
Passage across R1 and R2, between     159.7 + 115.0 um            159.7 + 451.5 um            +336.5 um
the macros (spine + east)
====================================  ==========================  ==========================  ==========

The die shrinks by 343,370 um2. The core loses 80.16 um of width, the corridor beside ``cap_combined`` in 1.2, and
98.28 um of height, taken from the channels. The decap cells fill what the cells leave, so they shrink most. The
spares keep the group contents of 1.1, and the 150 um rule needs fewer groups in the smaller core.

4. Own checks
=============

``make compact-checks`` runs every own check on the final database, its netlist and its views, each with the bad
input that it must fail on. Its figures from the working build of C6 are below; the run in the fresh clone is in
section 6.

============================  ==============================================================  ===================
Check                         Result on C6                                                    Bad input
============================  ==============================================================  ===================
Floorplan                     49 checks pass: frozen core 2,180.16 x 1,409.94 um on the       a west pin; another
                              grid, aspect ratio 1.518, utilization 57.6% (target 58%)        core and range fail
Scan shift                    8 chains, 7 of 716 and 1 of 715 flops, each flushed             crossed, short and
                                                                                              reordered chains fail
Reset X                       RTL, synthesized and final netlists: no control output X        1.1's pready case,
                                                                                              in CI
Clock tree                    skew 0.430 ns slow, 0.232 fast; insertion 2.140 and 0.993 ns;   tight limits, a
                              leads 0.132 to 0.354 ns, miss at most 0.092; pin pairs 0 ps     register off the
                                                                                              tree, a late BIST
                                                                                              pin, a short
                                                                                              schedule fail
BIST read slack               setup +1.374 ns, hold +1.602 ns                                 BIST clocks 2 ns
                                                                                              late fail
Drop of the virus             21.39 / 20.08 mV at 1.25 x 103.71 mW                            one tap a rail:
                                                                                              100.02 / 57.53 mV;
                                                                                              a cell off the grid
Drop of each BIST window      groups 1 to 3 and the whole run under 21.4 mV; every idle       group 2 on one tap
                              macro draws only leakage and its input pins                     a rail: 69.93 /
                                                                                              40.42 mV
Power method                  windows equal the mean of their halves (virus -0.00%, BIST      the timer's figure
                              -0.01%)                                                         (-11.92%) and the
                                                                                              wrong group fail
Pin order                     ports, order, edges, layers, pitch and the derivative's taps    swapped pins; 1.2's
                                                                                              tap centres fail
Capture mask                  73 registers, every listed crossing                             a dropped register
                                                                                              fails
Spares                        134 groups, every logic cell within 133.4 um of one             a missing group and
                                                                                              a loaded output
                                                                                              fail
Timing by class (placed)      SRAM reads +1.321, inputs +2.564, lane products +0.716, sums     report only
                              +0.707, the rest +0.722 ns
Hold by class                 3,938 hold cells; worst +0.089 ns (scan inputs)                  report only
============================  ==============================================================  ===================

The reset X check's bad case patches the frozen RTL of 1.1 and runs in ``make ci``; the derivative's check runs
on the patched RTL of 1.2, to which that patch's paths do not apply. The grade's bad case of the BIST drop, its
layout without the spine straps, does not fail on the derivative (20.50 / 21.32 mV for group 3, as with the
straps), because the derivative keeps every cell off the spine's short rails.

5. Views
========

The hand-off views of ``make compact-views`` in ``build/compact/views``, with their sizes in bytes and SHA-256:

==============================  ============  ================================================================
View                            Bytes         SHA-256
==============================  ============  ================================================================
``dpd_adapt.gds``                 65,354,490  554f2f0f1621181f6fc08c7fc7691f542c8dec9a8b56d6ceefae7749d642ec4e
``dpd_adapt.lef``                    321,058  96ae8520727851b98c99ecfad89852b1bb59dcd5240483d572bf5809ba857166
``dpd_adapt.v``                    9,987,481  73677b9d7610222b25dbae5df8341968474ff6fc3b6feec0ecc259676936ea8b
``dpd_adapt_pins.txt``                53,094  a75fc1808e7e9981f232d470e1c69aef99e42c7165afc234709e90184a41c5c9
``dpd_adapt_capture_mask.txt``         9,435  85d50efacda9c0d8558e6e26019ee7620522c906cdc6801ce54141f479910192
``dpd_adapt_spares.txt``             166,573  a0ccc7246ce43fdc2d7fac972b48702b822a18622208d4fb0026408a44991fb6
``dpd_adapt_func_slow.lib``        2,082,322  fc91a1b6274f3318de57917b46542378981ab018aceba8c7adb8d8801f7a8c03
``dpd_adapt_func_typ.lib``         2,081,285  1db3db768d05551eb97f03b2d769a1b311339d8ffd471b76f75e89903e8be7f4
``dpd_adapt_func_fast.lib``        2,075,190  ce8c070566598c7942d317d57bc6d54d286ee5469b4eb831142dce182c55470c
``dpd_adapt_shift_slow.lib``       2,108,809  d4b1a28463b7cd2d206397f2e897346e6924417dbc059d00cef8110a088b01ca
``dpd_adapt_shift_fast.lib``       2,101,906  2b2e1db40a71939ebcbf820307811656bd8b44829af8ade1a49defa03ccfc2b6
``dpd_adapt_slow.spef``           85,161,987  4479bea695596e7aff88e58108ae9e6f9e1cb16838a433428ee2f246d5a6f406
``dpd_adapt_typ.spef``            85,197,320  8bf0a062d18d8d65f0dc9d1b56b211411e4c186aa52d0893c11c1c52b6e56126
``dpd_adapt_fast.spef``           85,213,361  ac09472ae015378cbe589d5350ca3c3ebd103ab77ed271aa14f7893523329628
``dpd_adapt_func.sdc``               325,552  214ac53928d070010adb2fe3b2d9be377835c88ece227673c29312b0e0dd18e6
``dpd_adapt_bist.sdc``               325,622  4a80b7a4f21ef51155822fa017df6e83d98a9a29d7537f9941b0548c565e6285
``dpd_adapt_shift.sdc``              736,912  f3e0082afcb24944013097f23801f575791ccdcb060098fd04718557107fe056
==============================  ============  ================================================================

6. Clean checkout
=================

``make signoff`` ran at 8 threads in a fresh clone of commit 09e9fc0 with an empty build folder, fast-forwarded to
commit cad5bac while it signed off 1.2, before it reached the derivative. cad5bac adds the derivative's tap
centres, their check, the rows of ``runs/signoff.csv`` and documents, and changes no input of the builds of 1.1,
1.2 and the grade. It rebuilt the ``final.def`` of 1.1 (1bde775a...), of the 1.2 ECO (b6ace8ef...), of the grade
(a7120f10...) and of the derivative (a61cd4445fa50e40...) byte for byte, and gave SIGNOFF PASS with 31 checks for
``dpd_adapt_cr1`` and for ``dpd_adapt_150``. It then built the derivative and ran ``make signoff-1.4``: SIGNOFF PASS with 31 checks for ``dpd_adapt_compact``,
its record check finding the figures of ``full_k2``, and every own check of ``make compact-checks`` passed, each
bad input failing as it must. The whole ``make signoff`` took 184 min 26 s and ended with no failed part. Its views
of the derivative equal those of section 5 byte for byte, except the GDS, which holds the date of its writing. Its
drop check read the virus at 21.40 mV on VDD and 20.10 mV on VSS, 0.01 and 0.02 mV above the working build's run on
the same database, and every BIST group as in section 4.

7. Not checked
==============

DRC treats the kit's SRAM macros as black boxes, and density was not checked (sign-off's notes). Sign-off's RTL
check proves all but 341 of 20,814 compare points, which rest on 20,000 random cycles. The drop is static.
