.. ============================================================================
.. 18_release_1_3.rst
.. Record of the whole and release runs of the 150 MHz grade, release 1.3
.. ============================================================================

=====================================================
Release 1.3: the whole and release runs of the grade
=====================================================

1. Runs
=======

The layout is run G14 (``runs/17_grade150_closure.rst``), built by the grade's copy of the flow at 8 threads from
commit 938694c, whose ``final.def`` has SHA-256 a7120f10bb9f4327053ba0e4214a8cfcfa8ee2a56e8d25ebeb3ebca65c2d9af4.
Three runs judge it:

- ``full_g4``: ``signoff run signoff/dpd_adapt_150.toml --record --out build/signoff/full_g4``, in the working
  checkout on commit bff50b2 with only documents changed. It wrote the rows ``dpd_adapt_150`` of
  ``runs/signoff.csv``, committed as c140dc1.
- ``release_150``: ``signoff run signoff/dpd_adapt_150.toml --release --out build/signoff/release_150`` on the same
  build, after ``full_g4``, with those rows in place.
- ``make signoff`` in a fresh clone of commit c140dc1, with an empty build folder, at 8 threads, which rebuilds
  1.1, applies the ECO of 1.2, signs 1.2 off, and then builds the grade and runs ``make signoff-1.3``.

``full_g4`` ended::

  PASS  gatesim      24 of 24 items passed, 1027 s
  PASS  power        4 of 4 items passed, 1032 s
  PASS  ir           2 of 2 items passed, 1248 s
  PASS  mutants      2 of 2 items passed, 1519 s
  PASS  drc          3 of 3 items passed, 2028 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dpd_adapt_150: 30 passed; not applicable: rebuilt, levels, faults, record

and the release run::

  PASS  frozen       4 of 4 items passed, 224 s
  PASS  mutants      2 of 2 items passed, 1212 s
  PASS  drc          3 of 3 items passed, 1367 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS dpd_adapt_150: 31 passed; not applicable: rebuilt, levels, faults

Every check passed in both runs with the same figures, the bench, gate simulation of the synthesized and final
netlists, coverage and mutants at 6.666 ns among them, and ``signoff/pending`` is empty. The release run's frozen
check reads the 1.2 ECO database as its start. Its DRC notes that the kit's extra rules were not run for a release
of over 10,000 cells, and, as in every run, that density was not checked.

2. Figures
==========

The figures of ``full_g4``, which the release run's record check found equal:

==============================  =================  ==============================================================
Figure                          Value              Note
==============================  =================  ==============================================================
setup_slack_ns                  +0.480             input ``coef_ready`` to ``u_coefficient_link.commit_pending``,
                                                   slow, ``func`` and ``bist``
hold_slack_ns                   +0.100             ``u_march_bist.capture_bist_wdata[21]`` to
                                                   ``u_march_bist.group[0]``, fast
period_ns                       6.666              ``clk`` in ``func`` and ``bist``
synth_cells                     31,442             synthesis of the 1.2 RTL at 6.666 ns
cell_area_um2                   825,626            no fill; 58.5% of the core with spares, in the flow's report
die_area_um2                    3,591,621          the outline of 1.2; frozen check: 0 changes
power_mw                        62.4               sign-off's own analysis of the virus window, typical corner
bench_update_cycles             40,722             271.5 us at 6.666 ns
bench_virus_ns                  28,271             8,303 to 36,573 ns, 4,241 periods of 6.666 ns
bench_bist_cycles               15,551
timed_endpoints                 45,954             393 under the 12 exceptions
==============================  =================  ==============================================================

The frozen check found 0 changes of ports, pins, pin order and outline against the 1.2 ECO database, and counted
17,225 cells added, 15,858 removed, 21,844 resized and 35,689 moved, and 64,137 nets routed again, since the grade
is laid out anew. Sign-off's drop at the virus power was 7.48 mV (0.62%) on VDD and 6.96 mV on VSS against 1.6%,
and its worst data transition 0.642 ns against 0.66 ns.

3. Own checks
=============

``make grade-checks`` on the same build printed, in short::

  check-scan: PASS                      (eight chains, seven of 716 flops and one of 715)
  check-reset-x rtl: PASS
  check-reset-x synth: PASS
  check-reset-x final: PASS
  CLOCK TREE PASS                       (skew 0.588 ns slow, 0.242 fast; insertion 2.196 and 0.934 ns;
                                         leads 0.278 to 0.343 ns, largest miss 0.043;
                                         worst pin pair 0.000 ns)
  # worst estimated BIST read setup slack 0.619 ns: PASS
  # worst estimated BIST read hold slack 1.609 ns: PASS
  IR PASS                               (1.25 x 114.37 mW: VDD 19.60 mV, VSS 20.33 mV)
  bist power, 1.25 x each window        (whole run 15.30 / 16.73 mV, group 1 18.40 / 23.00,
                                         group 2 17.94 / 22.00, group 3 19.70 / 17.80)
  check_power_method idle: PASS
  bist-power-bad: without the spine straps the group 3 drop fails beside equation_module0
                                        (28.13 / 27.01 mV)
  check_pin_order: PASS, 21 checks
  check_capture_mask: PASS, 13 checks
  check_spares: PASS, 0 failed          (158 groups, worst 135.0 um)

with ``make check-clock-tree-pairs-bad`` failing the BIST pin moved 30 ps late and the schedule of 0.1 ns, and
``make bist-read-slack-bad`` failing the BIST pins moved 2 ns late, as they must. ``make grade-trigger`` and ``make
grade-trigger-bad`` printed::

  trigger run at 6.666 ns on synth: PASS
  trigger run at 6.666 ns on final: PASS
  trigger run at 10.000 ns on rtl: PASS
  grade-trigger-bad: the sweep's premise fails at a forced phase, and off-grid and unusable periods are refused

4. The clean checkout
=====================

``make signoff`` in a fresh clone of commit c140dc1 with an empty build folder ran from 18:24 to 20:05, 101 minutes
beside the release run and CI on the same machine, and ended with exit status 0. It rebuilt 1.1, whose
``build/flow/final.def`` is byte for byte that of run R24 (SHA-256 1bde775a7bf7fc31...), applied the ECO, whose
``final.def`` (b6ace8ef80d735dc...) and ``final.v`` are byte for byte those of R25, and gave for 1.2::

  SIGNOFF PASS dpd_adapt_cr1: 31 passed; not applicable: rebuilt, levels, faults

with every own check of 1.2 passing, ``make eco-bist-power`` among them (worst 23.22 mV, group 3). It then built
the grade, whose ``final.def`` (a7120f10bb9f4327...), ``final.odb`` and ``final.v`` are byte for byte those of the
build that ``full_g4`` judged, and ran ``make signoff-1.3``::

  PASS  frozen       4 of 4 items passed, 190 s
  PASS  drc          3 of 3 items passed, 1773 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS dpd_adapt_150: 31 passed; not applicable: rebuilt, levels, faults

The record check compared every figure with the rows that ``full_g4`` wrote and found them equal. The own checks,
the trigger runs and their bad cases, and the BIST read check of the 1.2 database that followed all passed with the
figures of section 3. Every view that it wrote into ``build/grade150/views`` is byte for byte that of the table
below except the GDS, which holds the date of its writing.

CI (``bash .ci/run`` with an empty home folder) passed in a fresh clone of commit c140dc1 in 11 min 8 s.

5. Views
========

The table lists every view that ``make grade-checks`` wrote into ``build/grade150/views`` for G14, with its size in
bytes and its SHA-256. The GDS holds the date of its writing, so a rebuild gives another digest for it alone. The
pin order is byte for byte that of 1.1 and 1.2.

============================  ============  ================================================================
File                          Bytes         SHA-256
============================  ============  ================================================================
dpd_adapt.gds                   67,331,318  6191262e1339dc30dabad3bf1e3945e938d622924a9454e57c4fb8d1824ed0db
dpd_adapt.lef                      321,750  a2b696fa88fef373eb5555ffa1f9884bad8d2375bf6f6b8b0d1fb1ba1fbb4417
dpd_adapt.v                     11,288,453  0278f59001330f216eef670489625dabe99958b7bb3a8edcc15e106f67d7d002
dpd_adapt_pins.txt                  53,094  10bb36e1f7a7ffb8deee0375f96a17e28c9b729e9fbeb49ed0f3ac0708f1795b
dpd_adapt_spares.txt               196,357  18bd2c30964806e70f0d85023c43ff46238ee0ca2667b3f678bdc59d1f116c98
dpd_adapt_capture_mask.txt           9,435  8079b9808b3fa9582268eb9f5270b641938c426f64d4d0297f75a82ed762f574
dpd_adapt_func_slow.lib          1,996,303  66c591ba8475967d3b1fddd59e7f0e795aaf537574e23675d9aa6e695d85b1cb
dpd_adapt_func_typ.lib           1,998,354  19e2fc3c8df1c9c28c368722d32c47afe16b5cb5023b7df19ade98855eeeda6c
dpd_adapt_func_fast.lib          1,997,100  6ab9c429d97f4bd1aeb7596776e99dd9cfdec3f792ee4624557bfe1f228c9f67
dpd_adapt_shift_slow.lib         2,021,919  35205b032fc84e6134c15412bea210082c4b9f649c71f7fc5fd4cfe7806f7018
dpd_adapt_shift_fast.lib         2,022,769  d3697ccf992f208ec252853bf8a6c2498690fe5dd7d2f9ec457704703eae14e1
dpd_adapt_slow.spef             83,817,128  34abe6fe003cccd568bae2d8008b88963f9d65864466fcd15deddf7a6ba2b48c
dpd_adapt_typ.spef              83,851,506  c181dda2ae4e30bf5c0cd411c38e41d68e58249f89e7c20a657518a7a078bb87
dpd_adapt_fast.spef             83,867,954  a7b560fa167cc8a9bff4d6fd06c67ceb308afb17093339081361f2d27d808532
dpd_adapt_func.sdc                 320,604  45c6a1ee2c86658f6e4797d263d9db045dbde9a4bfa50c2f8cca366da69fac34
dpd_adapt_bist.sdc                 320,674  b74f82da31cd117099fd42a341975efc7408a5cdcd3a6b823155b109165e3676
dpd_adapt_shift.sdc                731,938  4808c81d40502278222b9c7e10a99be1a7842f6787478c150e891ef220b5d628
============================  ============  ================================================================

Each timing model was written in a session of its own, with one corner's Liberty and parasitics loaded.

6. Margins and what was not checked
===================================

Two figures of the release pass with little margin. The skew over registers and macro clock pins is 0.588 ns
against 0.6 ns, 0.13 ns above G12's, and the BIST group 1 drops 23.00 mV on VSS at 1.25 times its power in the
full-width rows south of ``cap_module3``, 1.0 mV under the limit. The attempts to widen either (G15 and G16) stopped
at the tree stage. Only the static drop is solved. The dynamic drop, current density and the kit's extra DRC rules
were not checked.
