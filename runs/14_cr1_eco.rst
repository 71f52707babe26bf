.. ============================================================================
.. 14_cr1_eco.rst
.. Record of the CR-1 metal-only ECO runs
.. ============================================================================

================================
Release 1.2: the CR-1 ECO runs
================================

1. Change
=========

Change request CR-1 starts a capture on a rising edge of ``cap_trigger``, adds TRIGGER_MISSED in STATUS bit 11 and
raises the INFO revision to 2 (specification, sections 3.1 and 13). It is wired from the spare cells of release 1.1
on the routed database of run R24, in metal only. The RTL and testbench changes are the patches ``eco/rtl.patch``
and ``eco/tb.patch``, the edits are the table ``eco/cr1_edits.txt``, and ``make eco`` builds the ECO database
(``build/eco/final.odb``), its GDS, views, path table and equivalence proof. Every run below was made at 8 threads.
The layout of the final ECO is run R25, from commit a02583b.

The edit stage checks the SHA-256 of the start database (``869c073c...``) before it reads it, and ``make
eco-start-bad`` shows it stopping on the database of another stage. It makes 66 pin edits on 18 spares and 9 cells
of 1.1, lifts dont_touch from the touched cells and sets it back. The route then holds every other net's wiring as
special shapes and routes the 48 nets whose pins changed, 18 of them new, on Metal2 to Metal4 with Metal1 pin
access. The router reported no violation and no antenna fault. The routed nets are spliced into the edited DEF,
which is read into a new database for the final timing, parasitics and views.

2. Attempts
===========

Each attempt below failed on one cause, read from its reports, and the next carries its fix. R25 is the last.

====  ==================================================  ==================================================
Run   Result                                              Cause and fix
====  ==================================================  ==================================================
E1    ``[frozen]`` failed on Metal5 and Via4 (sign-off,   ``trigger_low`` was clocked from
      part)                                               ``clknet_leaf_242_clk``, whose wire runs on
                                                          Metal5, so its reroute changed that mask. The
                                                          flops now take leaves 240, 239 and 249, which
                                                          route in Metal1 to Metal4, and ``except`` names
                                                          the three flops in place of their nets.
E2    ``test=trigger`` failed: a rise one cycle before    The first RTL patch lost the pulse of an edge in
      the cycle of a repeated ARM gave STATUS             the cycle in which a repeated ARM is accepted
      0x00000001                                          (design review, CR-1.7). An ARM that meets the
                                                          capture port's ``accepting`` register now sets
                                                          TRIGGER_MISSED, from two more spares of group 107.
E3    Mask list: Metal5 differs in 1 shape and Via4 in    The abandon term first took CAPTURING's net
      2                                                   ``_2398_``, which has 146 um of Metal5 wire in
                                                          1.1. The reroute on Metal2 to Metal4 dropped it.
                                                          ``accepting`` is equal to it in every cycle in
                                                          which an ARM reaches the capture port, and its
                                                          wire in 1.1 uses Metal2 and Metal3 alone.
E4    Sign-off's gate simulation failed every run with    The zero-delay simulation clocked the pin stage's
      a capture: address 0 held the sample after the      gated registers after the bench's drive at the
      edge's (whole run ``full_10``)                      ``clk`` edge, so they led the trigger registers by
                                                          one sample. The project's simulator passed the
                                                          same netlist. The patched bench delays the capture
                                                          pins by 1 ns (``tb/README.rst`` in the patch).
R25   SIGNOFF PASS, whole run ``full_11`` with        --
      ``--record`` (section 4)
====  ==================================================  ==================================================

E1 was made on the first edit table, E2 on the patched RTL and testbench alone, E3 on the working tree just before
commit cbddc24 and E4 on the ECO database of that commit. The RTL of 1.1 fails every run of the patched testbench at its first INFO read, and the first
RTL patch fails only the trigger run, on the case of E2::

  fail run/test=trigger: BENCH FAIL: 1 errors, after: ERROR 278253.3 ns: repeated ARM with a rise at cycle 10
  (setup 5, completion 21): accepted, STATUS 0x00000001, which is no outcome that the interface allows

3. Spares, paths and masks
==========================

The 18 spares used are listed with their use in the integration notes, section 9, and marked ``CR-1`` in the spare
table of the views. The spare check passes on that table with every other spare held to the rules (5.46% of the
logic area stays in spares), and ``make eco-spares-bad`` shows it failing on an edit table without one of them.

The table below gives the worst slack of each new path over the ``func``, ``bist`` and ``shift`` modes, setup at
the slow corner and hold at the fast one (``make eco-paths``, ``build/eco/reports/cr1_paths.txt``). The scan
enables are timed in ``shift`` alone, since the other modes hold ``scan_en`` constant.

=================================================  ==========  ==========
Endpoint                                           Setup ns    Hold ns
=================================================  ==========  ==========
``trigger_low`` D                                  +1.617      +0.502
``trigger_low`` scan input                         +6.405      +0.185
``trigger_low`` scan enable (``shift``)            +22.253     +0.303
``trigger_edge`` D                                 +1.534      +0.276
``trigger_edge`` scan input                        +6.316      +0.207
``trigger_edge`` scan enable (``shift``)           +22.245     +0.306
``trigger_missed`` D                               +3.769      +0.283
``trigger_missed`` scan input                      +6.279      +0.206
``trigger_missed`` scan enable (``shift``)         +21.248     +0.631
STATUS read data bit 11 (``host_rdata[11]``)       +2.017      +0.348
INFO read data bits 8 and 9                        +5.457      +0.352
Scan inputs of the four restitched registers       +5.947      +0.196
=================================================  ==========  ==========

The new registers' clock arrives at 0.988 to 0.995 ns at the fast corner and 2.362 to 2.377 ns at the slow one,
against 0.987 and 2.359 ns at the trigger's pin register. ``make check-clock-tree`` on the ECO database gives the
figures of 1.1 (insertion 2.343 ns and skew 0.459 ns at the slow corner, 0.998 and 0.208 ns at the fast one).

The mask list compares the GDS of 1.1 and of R25 layer by layer (``make eco-mask-list``). Only these layers differ,
all of them between Metal1 and Metal4::

  8/0     Metal1.drawing       metal       50    2.5594  differs
  10/0    Metal2.drawing       metal      231  266.2894  differs
  19/0    Via1.drawing         metal      106    3.1797  differs
  29/0    Via2.drawing         metal      235    8.0959  differs
  30/0    Metal3.drawing       metal      120  316.4210  differs
  49/0    Via3.drawing         metal       40    1.4440  differs
  50/0    Metal4.drawing       metal       19   66.6220  differs
  # 35 layers compared in 124.4 s
  PASS

The base layers, Metal5, Via4 and the top metals show no change. ``make eco-mask-list-bad`` shows the list failing on
a copy of the 1.1 GDS with one square added on TopMetal1.

4. Sign-off
===========

The whole sign-off run ``full_11``, ``signoff run signoff/dpd_adapt_cr1.toml --record`` at commit a02583b, gave
SIGNOFF PASS with 30 checks and nothing pending. It wrote the rows ``dpd_adapt_cr1`` of ``runs/signoff.csv``, and
its record check was not applicable, since no earlier row of that name existed. The lines of its report::

  PASS  electrical   28 of 28 items passed, 108 s
  PASS  slack        45 of 45 items passed, 112 s
  PASS  equiv        6 of 6 items passed, 134 s
  PASS  frozen       14 of 14 items passed, 243 s
  PASS  gatesim      24 of 24 items passed, 262 s
  PASS  rtl          7 of 7 items passed, 451 s
  PASS  ir           2 of 2 items passed, 559 s
  PASS  lvs          12 of 12 items passed, 700 s
  PASS  routing      6 of 6 items passed, 987 s
  PASS  drc          3 of 3 items passed, 2037 s
  PASS  goals        8 of 8 items passed, 0 s
  SIGNOFF PASS dpd_adapt_cr1: 30 passed; not applicable: rebuilt, levels, faults, record

The ``[frozen]`` check compares the ECO database with ``build/flow/final.def`` of 1.1. Ports, pins, pin order,
outline, placement, base layers, the clock tree and the layers Metal5, Via4, TopMetal1, TopMetal2, TopVia1 and
TopVia2 show 0 changes, and the clock tree's ``except`` allows the three new sinks. The goals give 0 cells added,
removed, moved and resized and 48 nets routed again (at most 48). Setup slack is +0.685 ns and hold slack +0.086 ns,
the figures of 1.1. The worst data transition is 0.712 ns (at most 0.74), the drop at the
virus power 8.54 mV (0.71%), and the power 59.78 mW. Synthesis of the patched RTL gives 31,010 cells, against 31,026
for 1.1, and is the reference of the equivalence checks.

The failed run ``full_10`` (E4) at commit cbddc24 passed every other check that applied, DRC and LVS among them, and failed
gate simulation, power and drop, the last two because the power workload failed in the gate simulation.

5. Own checks
=============

The own checks ran on the ECO database with ``make eco-checks`` and ``make eco``. Each passed:

- ``check-scan``: 8 chains of 716 registers each, shifted through the ECO netlist.
- ``check-reset-x``: the patched RTL, its synthesized netlist and the ECO netlist leave no register at X after
  each of the three reset orders.
- ``check-clock-tree``: the figures of section 3.
- ``check-ir``: 13.0 mV on VDD and 13.3 mV on VSS at 1.25 times the virus power of the patched bench, against
  24 mV.
- Pin order (21 checks), capture mask (73 registers, 13 checks) and spares on the views of the ECO database.
- ``eco-equiv``: the ECO netlist equals the patched RTL, with ``scan_en`` held at 0.
- ``eco-mutants``: 13 of 14 mutants of the CR-1 logic killed by the trigger run, in 4 s. The one survivor,
  ``starts_ignore_clear``, drops the BIST clear from the start term. The clear comes one cycle after BIST is
  accepted with ARMED at 0, and a start in that cycle would need an ARM accepted in the cycle before. Two
  commands are never accepted in successive cycles, so no test can kill it, and it is listed with that reason.
  ``eco-mutants-bad`` shows the check failing on a rewrite that changes nothing and on a listed survivor that a
  run kills.

6. Not checked
==============

- The 341 compare points of the lanes' product registers rest on random cycles in sign-off's RTL check, as in 1.1.
- Dynamic drop, density and the inside of the macros were not checked, as in 1.1.
- The edit table was written by hand from the netlist of 1.1. Its correctness rests on the equivalence proofs and
  the simulations above, not on a tool that derives the patch.
