.. ============================================================================
.. 18_release_1_3.rst
.. Record of the whole and release runs of the 150 MHz grade, release 1.3
.. ============================================================================

=====================================================
Release 1.3: the whole and release runs of the grade
=====================================================

1. Runs
=======

The layout is run G12 (``runs/17_grade150_closure.rst``), built by the grade's copy of the flow at 8 threads. Three
runs judge it:

- ``full_g3``: ``signoff run signoff/dpd_adapt_150.toml --record --out build/signoff/full_g3``, in the working
  checkout on commit 2f9499c with only documents changed, on a build of the grade from an empty build folder whose
  ``final.def`` gave the flow figures of G12 (SHA-256 a9dc797ffdd4b204...). It wrote the rows ``dpd_adapt_150`` of
  ``runs/signoff.csv``.
- ``release_150``: ``signoff run signoff/dpd_adapt_150.toml --release --out build/signoff/release_150`` on the same
  build, after ``full_g3``.
- ``make signoff`` in a fresh clone of commit e8cce97, with an empty build folder, at 8 threads, which
  rebuilds 1.1, applies the ECO of 1.2, signs 1.2 off, and then builds the grade and runs ``make signoff-1.3``.

``full_g3`` ended::

  OPEN  coverage     1 of 2 items passed, 37 s
  OPEN  bench        15 of 16 items passed, 46 s
  OPEN  mutants      0 of 1 items passed, 93 s
  PASS  frozen       4 of 4 items passed, 183 s
  OPEN  gatesim      22 of 24 items passed, 241 s
  PASS  ir           2 of 2 items passed, 472 s
  PASS  lvs          12 of 12 items passed, 564 s
  PASS  routing      6 of 6 items passed, 802 s
  PASS  drc          3 of 3 items passed, 1520 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN dpd_adapt_150 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not
  applicable: rebuilt, levels, faults, record

and the release run::

  ERROR coverage     1 of 2 items passed, 88 s
  FAIL  bench        15 of 16 items passed, 90 s
  ERROR mutants      0 of 1 items passed, 94 s
  PASS  frozen       4 of 4 items passed, 208 s
  FAIL  gatesim      22 of 24 items passed, 288 s
  PASS  drc          3 of 3 items passed, 803 s
  PASS  routing      6 of 6 items passed, 989 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF FAIL dpd_adapt_150 (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; not
  applicable: rebuilt, levels, faults

The four items that fail are the one trigger run of the locked testbench, in the bench on the RTL, in gate
simulation of the synthesized and final netlists, and as the first run of coverage and of the mutants, each of which
needs every run to pass. Each log's first error is ``ERROR 212813.3 ns: no pclk edge at the phase of the sweep``, and
all 27 of its errors are that message, one for each point of the sweep that gave up waiting. The whole run lists them as open from
``signoff/pending``; the release run admits nothing open, so it fails. Every other check passed in both runs, with
the same figures, DRC and LVS among them. The release run's DRC notes that the kit's extra rules were not run for a
release of over 10,000 cells, and, as in every run, that density was not checked.

2. Figures
==========

The figures of ``full_g3``, which the release run's record check found equal:

==============================  =================  ==============================================================
Figure                          Value              Note
==============================  =================  ==============================================================
setup_slack_ns                  +0.295             ``u_capture_store.select_data[52]`` to
                                                   ``u_basis_generator.target_1[21]``, slow, ``func`` and ``bist``
hold_slack_ns                   +0.091             ``operand_a[70]`` to ``operand_a[65]``, fast
period_ns                       6.666              ``clk`` in ``func`` and ``bist``
synth_cells                     31,442             synthesis of the 1.2 RTL at 6.666 ns
cell_area_um2                   820,091            no fill; 58.4% of the core with spares, in the flow's report
die_area_um2                    3,591,621          the outline of 1.2; frozen check: 0 changes
power_mw                        62.7               sign-off's own analysis of the virus window, typical corner
bench_update_cycles             40,722             271.5 us at 6.666 ns
bench_virus_ns                  28,271             8,303 to 36,573 ns, 4,241 periods of 6.666 ns
bench_bist_cycles               15,551
timed_endpoints                 45,954             393 under the 12 exceptions
==============================  =================  ==============================================================

The frozen check, which reads the 1.2 ECO database as its start, found 0 changes of ports, pins, pin order and
outline, and counted 15,596 cells added, 15,481 removed, 21,871 resized and 36,079 moved, and 62,135 nets routed
again, since the grade is laid out anew. Sign-off's drop at the virus power was 7.2 mV (0.60%) on VDD and 6.32 mV on
VSS against 1.6%, and its worst data transition 0.623 ns against 0.66 ns.

3. Own checks
=============

``make grade-checks`` on the same build printed, in short::

  check-scan: PASS                      (eight chains, seven of 716 flops and one of 715)
  check-reset-x rtl: PASS
  check-reset-x synth: PASS
  check-reset-x final: PASS
  CLOCK TREE PASS                       (skew 0.461 ns slow, 0.215 fast; insertion 2.116 and 0.902 ns;
                                         leads 0.218 to 0.340 ns against 0.247 to 0.300, miss 0.082;
                                         worst pin pair 0.000 ns)
  # worst estimated BIST read setup slack 0.718 ns: PASS
  # worst estimated BIST read hold slack 1.648 ns: PASS
  IR PASS                               (1.25 x 114.46 mW: VDD 19.80 mV, VSS 18.10 mV)
  bist power mW 68.13                   (group 1 72.05, group 2 76.96, group 3 57.11)
  check_power_method idle: PASS
  check_pin_order: PASS, 21 checks
  check_capture_mask: PASS, 13 checks
  check_spares: PASS, 0 failed          (159 groups, worst 140.5 um)

with ``make check-clock-tree-pairs-bad`` failing the BIST pin moved 30 ps late and the schedule of 0.1 ns, and
``make bist-read-slack-bad`` failing the BIST pins moved 2 ns late, as they must. The BIST read figures are those of
the check's form at commit b6aee0d, run on the same database after ``full_g3``; its earlier form gave the same
setup figure. ``make grade-trigger`` printed::

  trigger run at 7.41 ns on synth.v: PASS
  trigger run at 7.41 ns on final.v: PASS
  grade-trigger-bad: the run at 6.666 ns fails on the sweep's alignment alone

On the 1.2 ECO database, ``make bist-read-slack`` read the reads of the macros whose BIST pin is off its functional
pin at +1.519 ns of setup (``cap_module7``, its BIST pin 46 ps late to the timer) and +1.626 ns of hold
(``cap_module1``, its BIST pin 42 ps early at the fast corner). The worst BIST reads over all macros are +0.689 ns
of setup (``cap_module4``) and +1.582 ns of hold (``cap_module0``), where the pins differ by 2 ps or less or the
difference does not reduce the slack.

4. The clean checkout
=====================

``make signoff`` in a fresh clone of commit e8cce97 with an empty build folder ran from 10:35 to 11:44, 69 minutes,
and ended with exit status 0. It rebuilt 1.1, whose ``build/flow/final.def`` is byte for byte that of run R24
(SHA-256 1bde775a7bf7fc31...), applied the ECO, whose ``final.def`` (b6ace8ef80d735dc...) and ``final.v`` are byte for
byte those of R25, and gave for 1.2::

  SIGNOFF PASS dpd_adapt_cr1: 31 passed; not applicable: rebuilt, levels, faults

with every own check of 1.2 passing. It then built the grade, whose ``final.def`` (a9dc797ffdd4b204...), ``final.odb``
and ``final.v`` are byte for byte those of the build that ``full_g3`` judged, and ran ``make signoff-1.3``::

  PASS  drc          3 of 3 items passed, 1374 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF OPEN dpd_adapt_150 (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not
  applicable: rebuilt, levels, faults

The record check compared every figure with the rows that ``full_g3`` wrote and found them equal. The own checks,
the trigger runs and the BIST read check of the 1.2 database that followed all passed with the figures of section 3.
``make signoff`` exits with status 0 on SIGNOFF OPEN, as the command does, so its status alone does not show that the
grade is not signed off: the verdict line does. Every view that it wrote into ``build/grade150/views`` is byte for
byte that of the table below except the GDS, which holds the date of its writing.

A first run of ``make signoff`` in a fresh clone of commit 2168cf1 gave the same layouts and the same verdicts of
every other check, but its record check failed, because ``runs/signoff.csv`` at that commit held no row of the
grade yet.

5. Views
========

The table lists every view that ``make grade-checks`` wrote into ``build/grade150/views``, with its size in bytes
and its SHA-256. The GDS holds the date of its writing, so a rebuild gives another digest for it alone. The pin
order is byte for byte that of 1.1 and 1.2.

============================  ============  ================================================================
File                          Bytes         SHA-256
============================  ============  ================================================================
dpd_adapt.gds                   66,205,688  8594a3842557f8c9119819b40fba1bf07631d753a065f2b9d3ce9bff2634b762
dpd_adapt.lef                      321,694  32ea18bafa253c0db2d1be3e1ef7537107facb82e9fc75be1de5a1677739d937
dpd_adapt.v                     11,231,580  b55a89cb78d6f397e0757007b85b3bd9729aa9b683a53a23fda0ff89e7e17a76
dpd_adapt_pins.txt                  53,094  10bb36e1f7a7ffb8deee0375f96a17e28c9b729e9fbeb49ed0f3ac0708f1795b
dpd_adapt_spares.txt               197,598  e8fa8e6059dbb7f14a847a5fa23de0b1e0451b5e10f46cba65c82585ff7d9b55
dpd_adapt_capture_mask.txt           9,435  8079b9808b3fa9582268eb9f5270b641938c426f64d4d0297f75a82ed762f574
dpd_adapt_func_slow.lib          1,992,465  6506fa5fc4303b5f17295125d96b5207fbdc2a5a1252599546e563281925508f
dpd_adapt_func_typ.lib           1,999,403  6f5f1ced39f4cd7c4d784a1a52a2ff994e17b98add7303ffd757e8155a77d55b
dpd_adapt_func_fast.lib          1,997,351  efc8e907cf270499abb151486d0516fdced37fe30ae6bee9039ce64e652c6d64
dpd_adapt_shift_slow.lib         2,017,380  6a5b16ca51b89645b50725d5ebe4493ee862adde4d2c9fa915dcb93dadba1019
dpd_adapt_shift_fast.lib         2,023,140  4c91b3b19c9f3260236dabe2ea27ac6a0d1ab1792d2578ee100da571e6311980
dpd_adapt_slow.spef             82,461,027  64623cb134a6e339e3d8aa7fe0e1d42f40b1280a8cba251c66110e53844b6f1e
dpd_adapt_typ.spef              82,492,732  1b52f9bc952e068ae6ee9bde3a8329a52433edbb6d1d2e533d9bbcac89d5f2cd
dpd_adapt_fast.spef             82,509,397  8b4296ea5923a63ad1fdbb7811431e7383d8b0ef41be7c4426ec9a9605e17508
dpd_adapt_func.sdc                 311,052  f71fe294e6ae247a2b25bae0969d08b322acf3af814e9fd41053bbd3fd92028e
dpd_adapt_bist.sdc                 311,122  6d1e7ed22ec836e12349d964a12708c1516bd8f15298641dc82bbdd89f8e6384
dpd_adapt_shift.sdc                722,338  4455fdfb77e14479e29059d5f27ef271cef6ce4b545d97c8a625e1d784dbe064
============================  ============  ================================================================

Each timing model was written in a session of its own, with one corner's Liberty and parasitics loaded.

6. What the release lacks
=========================

The release run cannot pass while the trigger run of the locked testbench fails at 6.666 ns (design review, SG-4).
Its sweep waits at most 2,000 ``pclk`` cycles for a ``pclk`` edge 0.3 to 0.55 ns after a ``clk`` edge, and with
``clk`` at 6.666 ns and ``pclk`` at 20 ns the phase between them moves by 2 ps a ``pclk`` cycle, so such an edge comes
once in 3,333 cycles. The grade's synthesized and final netlists pass the same run at 7.41 ns, where the sweep
aligns, and every other run of the bench, of gate simulation at both netlists, and the virus run at 6.666 ns pass.
Coverage and mutants were not measured at 6.666 ns, since each needs every run to pass first; the RTL and
testbench are those of 1.2, whose coverage and mutants pass at 7.41 ns in ``make ci``. The testbench is locked for
this release, so the item stays open.
