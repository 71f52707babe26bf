.. ============================================================================
.. 25_ps1.rst
.. Record of the PS-1 ECOs and releases 1.2.1 to 1.5.1
.. ============================================================================

================================================
Releases 1.2.1 to 1.5.1: the PS-1 ECO runs
================================================

1. Cause
========

PSTATUS took bit 0, CLK_RESET, from the synchronized reset notice of ``clk`` and bit 1, COEF_STALE, from the
register that the notice sets on the next ``pclk`` edge. A read registered on the first ``pclk`` edge at which the
notice was 1 therefore returned 0x1, or 0x5 with a commit pending, and the next read 0x3. The interface
specification, section 4.2, holds COEF_STALE at 1 while CLK_RESET is 1. The same RTL is in all four products.

The ``reset_clk`` run of the testbench now ends with a sweep (``ps1/tb.patch``, and the derivative's test patch):
after a new start-up, ``rst_n`` falls at 50 points across a ``pclk`` period, each after COEF_STALE has been cleared,
and PSTATUS is read eight times back to back from each fall. The bench's run list is held to twelve runs by the
locked limits, and a first version of the sweep as a thirteenth run failed sign-off's design check on that
("bench/runs: 13 runs (at most 12)"), so the sweep joined ``reset_clk``. ``make ps1-test`` gives:

==========================  ======  ====================================
RTL                         Errors  Of them PSTATUS reads
==========================  ======  ====================================
1.2 (ECO patch)             40      40
1.2 with ``ps1/rtl.patch``  0       0
1.5 (derivative patch)      40      40
1.5 with ``ps1/rtl.patch``  0       0
==========================  ======  ====================================

The failing reads look like ``rst_n 400 ps after a pclk rise, read 2: PSTATUS 0x00000001, CLK_RESET without
COEF_STALE``. The mended RTL also passed the run at 6.666 ns. The mend takes bit 1 as the OR of the register and
the notice, and changes nothing else. A reading of the other PSTATUS and STATUS fields and of the registers behind
them found no other field read beside a level that sets it a cycle later (design review, PS-1).

2. ECO
======

Each release is a metal-only ECO on the routed database of its start release, rebuilt by ``make`` at 8 threads
byte for byte (``final.def`` SHA-256 of 1.2 b6ace8ef..., 1.3 a7120f10..., 1.4 a61cd444..., 1.5 45da0f75...).
``ps1/edits.py`` follows the COEF_STALE register's output through buffers to the one gate input whose fan-out
reaches the D pin of ``read_data[1]`` and no other register, and moves that input to a new net driven by a spare
NOR (the register and the notice) and a spare inverter of the nearest spare group with both free. The edit stage
checks the start database's SHA-256 (``ps1/start_*.sha256``), and the ECO stages of CR-1 route the changed nets
on Metal2 to Metal4 with every other wire held.

=======  ============================  ============  =========  ===========  =================
Release  Input moved                   Cell          Spares     Distance um  Nets routed (new)
=======  ============================  ============  =========  ===========  =================
1.2.1    ``u_apb_registers._160_/C``   ``nand3_1``   group 97   110.8        5 (2)
1.3.1    ``u_apb_registers._174_/A2``  ``a221oi_1``  group 103  53.9         5 (2)
1.4.1    ``u_apb_registers._158_/C``   ``nand3_1``   group 86   106.7        5 (2)
1.5.1    ``u_apb_registers._162_/B``   ``and2_1``    group 115  55.6         5 (2)
=======  ============================  ============  =========  ===========  =================

The five nets are the register's output, the notice, the two new nets and the tie-low net that the spares leave.
The router reported no violation and no antenna fault in any of the four. The slack through the new nets
(``make ps1-paths-1.2`` and its like, both corners, every mode) is below.

=======  ===================  ==================
Release  Setup ns (slow)      Hold ns (fast)
=======  ===================  ==================
1.2.1    +17.751              +0.454
1.3.1    +17.673              +0.448
1.4.1    +17.630              +0.467
1.5.1    +17.779              +0.414
=======  ===================  ==================

Every ECO netlist is EQUIVALENT to its mended RTL (``make ps1-equiv-1.2`` and its like). The mask lists against
the start GDS show changes on Metal1 to Metal4 and Via1 to Via3 alone:

=======  ======  ======  ======  ======  ======  ======  ======
Release  Metal1  Via1    Metal2  Via2    Metal3  Via3    Metal4
=======  ======  ======  ======  ======  ======  ======  ======
1.2.1    7       17      22      28      24      19      7
1.3.1    5       19      35      42      24      20      8
1.4.1    5       14      23      26      15      11      4
1.5.1    4       17      21      28      19      15      6
=======  ======  ======  ======  ======  ======  ======  ======

The figures are the shapes that differ on each layer. Every other layer, Metal5 and the top metals among them, is
the same.

3. Sign-off
===========

Every configuration runs whole under its start release's locked limits, frozen against its start database
(ports, pins, pin order, outline, placement, base layers, clock tree, Metal5 and the top metals) with goals of no
cell added, removed, moved or resized and at most five nets routed again. A first whole run of a new configuration
cannot pass the record check, which compares the run's main figures with the configuration's rows of
``runs/signoff.csv``: plain whole runs of ``dpd_adapt_ps1`` and ``dpd_adapt_compact_ps1`` in an earlier build folder
passed 30 checks and failed only that one, on the missing rows. Each configuration was therefore run whole with
``--record``, which writes its rows, and then with ``--release``, which also compares with them and allows nothing
open. The build folder of the runs below was empty at the start: the start databases were rebuilt byte for byte
(section 2) and the ECOs applied again at commit 3b702e8, which gave ``final.def`` SHA-256 68cb0dba2f2c49e7... (1.2.1),
ae509340dc24e417... (1.3.1), d2ebe3de45838fbc... (1.4.1) and 2d833661bb9bfca9... (1.5.1). ``record_512_ps1`` ran in
the earlier build folder on the same commit's databases; ``release_512_ps1`` ran on this one and compares with its
rows.

=======  ===========================  =======================  =============  =========
Release  Configuration                Run                      Verdict        Checks
=======  ===========================  =======================  =============  =========
1.2.1    ``dpd_adapt_ps1``            ``record_ps1``           SIGNOFF PASS   30 passed
1.2.1                                 ``release_ps1``          SIGNOFF PASS   31 passed
1.3.1    ``dpd_adapt_150_ps1``        ``record_150_ps1``       SIGNOFF PASS   30 passed
1.3.1                                 ``release_150_ps1``      SIGNOFF PASS   31 passed
1.4.1    ``dpd_adapt_compact_ps1``    ``record_compact_ps1``   SIGNOFF PASS   30 passed
1.4.1                                 ``release_compact_ps1``  SIGNOFF PASS   31 passed
1.5.1    ``dpd_adapt_512_ps1``        ``record_512_ps1``       SIGNOFF PASS   30 passed
1.5.1                                 ``release_512_ps1``      SIGNOFF PASS   31 passed
=======  ===========================  =======================  =============  =========

The runs with ``--record`` mark rebuilt, levels, faults and record not applicable, and
the release runs rebuilt, levels and faults. Their figures:

=====================================  ==========  ==========  ==========  ==========
Figure                                 1.2.1       1.3.1       1.4.1       1.5.1
=====================================  ==========  ==========  ==========  ==========
clk setup slack, slow corner, ns       +0.685      +0.480      +0.591      +0.272
Hold slack, slow and fast, ns          +0.086      +0.100      +0.088      +0.082
Static drop at virus power             0.71%       0.62%       0.61%       1.02%
Power of the virus window, mW          59.78       62.43       59.99       137.75
DRC violations                         0           0           0           0
Lines and branches covered, %          100, 100    99.8, 99.8  100, 100    100, 100
Mutants caught, all and control, %     90, 95      90, 95      90, 95      93.3, 95
Cells of the mended RTL's synthesis    31,028      31,508      31,028      31,159
Nets routed again                      5           5           5           5
=====================================  ==========  ==========  ==========  ==========

Setup, hold and the drop equal those of the start releases' whole runs (``full_11``, ``full_g4``, ``full_k2``,
``full_d2``). The cell count is that of the mended RTL's own synthesis, the reference of the equivalence check;
the layout keeps the start release's cells. The figures of 1.5.1 are those of both its runs.

4. Own checks
=============

``make ps1-checks-1.2`` and its like ran every own check of the start release on the mended database, with its bad
inputs, and the PS-1 checks. In the build folder of section 3 the chains of all four releases passed with every part
(``make`` exit 0). That build folder held all four start databases; ``runs/26_clean_checkout.rst`` records the
runs from empty build folders. Each bad input failed its check as it must, the committed edit tables equal those that
``ps1/edits.py`` writes from the rebuilt start databases, the ``reset_clk`` runs of ``make ps1-test`` gave the table
of section 1 again, and the three mutants of the OR were killed. In the earlier build folder the chain of 1.5.1 ran
every part and failed in one alone: its equivalence target passed the 256x32 capture master in place of the
derivative's 512-deep masters and stopped before any proof. Commit 3b702e8 passes each release's own masters, and
the proof then gave EQUIVALENT.

The figures equal those of the start releases, because the ECO moves no cell, tree or grid.

==========================  ===============  ===============  ===============  ===============
Figure                      1.2.1            1.3.1            1.4.1            1.5.1
==========================  ===============  ===============  ===============  ===============
clk skew, slow ns           0.459            0.588            0.430            0.585
clk insertion, slow ns      2.343            2.196            2.140            2.464
Virus drop, 1.25x, mV       19.27 / 18.40    19.57 / 20.33    21.39 / 20.08    19.64 / 18.24
BIST group 3, 1.25x, mV     23.22 / 20.86    19.68 / 17.77    20.47 / 21.31    14.15 / 12.39
Capture window, 1.25x, mV   --               --               --               23.71 / 23.62
Spares used (all changes)   20               2                2                2
==========================  ===============  ===============  ===============  ===============

Integration
-----------

``.ci/run`` with an empty home folder in a fresh clone of commit dfb0a27 stopped in the derivative's part after
2,540 s: sign-off's bench run of the 1.5 configuration failed ``reset_clk`` with 44 errors, the first a read of
PSTATUS 0x1, since the derivative's test patch carries the sweep and the RTL of 1.5 lacks the mend. Commit 5c12d93
runs the derivative's bench, coverage and mutants under the configuration of 1.5.1, and ``.ci/run`` then passed in
a fresh clone of that commit in 2,497 s. ``make ps1-test`` counts 40 errors on the same RTL, all PSTATUS reads; the
four more of sign-off's count were not traced.

5. Not checked
==============

- ``make signoff`` as one command from a clean checkout was not run for these releases. Each release's part ran
  later from an empty build folder of its own (``runs/26_clean_checkout.rst``).
- The own checks of 1.3.1, 1.4.1 and 1.5.1 that read the placed database (floorplan, timing classes) and the BIST
  fault runs read the start release, which the ECO leaves unchanged.
- The dynamic drop, as for every release.
- ``make grade-trigger`` on the netlists of 1.3.1; sign-off's gate simulation in ``record_150_ps1`` and
  ``release_150_ps1`` ran every bench run, the trigger run among them, on its synthesized and ECO netlists.
- A timed simulation of the new paths; their slack is the timer's (section 2).
- The four errors by which sign-off's bench count on the RTL of 1.5 exceeds that of ``make ps1-test``.
