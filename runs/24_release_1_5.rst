.. ============================================================================
.. 24_release_1_5.rst
.. Sign-off record of release 1.5
.. ============================================================================

=======================================
Run record: sign-off of release 1.5
=======================================

1. Layout
=========

Release 1.5 is the layout of run L7 (``runs/23_deep512_closure.rst``), built by ``make deep-gds`` at the pinned 8
threads. Its ``final.def`` has SHA-256 45da0f753e5616f39ff4abb0ff00b8e0c9f4fc11019e1d9d23f952e0559f53c6 and equals that of variant v3 byte for byte, built
from the same settings in a folder of its own.

2. Whole run
============

``signoff run signoff/dpd_adapt_512.toml --record`` (``full_d1``) on L7 passed 28 checks and failed two, both on
the configuration:

- ``frozen`` could not read its start, the 1.2 ECO database, whose ``cap_combined`` is a 256x32 master that the
  configuration did not list. The master is now listed as a ``[[macro]]``, with the note that only the start
  database holds it.
- ``ir`` refused the VDD source of the south tap at y 5.00 um, which lies off the tap's TopMetal2 once the ring is
  6.0 um wide. The source is now at the tap's centre, y 1.23 um, as in ``deep512/tap_centres.txt``.

The whole run ``full_d2`` (``--record``) on the corrected configuration then gave SIGNOFF PASS with 30 checks,
nothing open, and wrote the derivative's 22 figures into ``runs/signoff.csv``. Before it, ``fix_d1``
(``--only frozen,macros,ir``) passed all three: frozen 2 of 2, macros 19
of 19, and the drop at the virus power 1.018% (12.2 mV on VSS, limit 1.6%). The figures of ``full_d1`` are below.

==============================  ==================
Figure                          full_d1
==============================  ==================
setup_slack_ns                  0.272
hold_slack_ns                   0.082
bench_update_cycles             81,426
die_area_um2                    3,952,837
synth_cells                     31,157
utilisation_pct                 66.0
power_mw                        137.75
drc_violations                  0
==============================  ==================

3. Own checks
=============

``make deep-checks`` on L7 passed every check and each bad input failed as it must: floorplan (49 checks, frozen
core and aspect ratio), scan, reset X on the RTL, synthesized and final netlists, clock tree with pin pairs and the
deep macros' least lead, BIST read slack, ``check-ir``, ``capture-power``, ``bist-power``, the power method, the
views with pin order against the derivative's tap centres, capture mask and spares, and the BIST fault runs with
two faults in the upper half of deep macros.

The worst setup path at the slow corner (+0.272 ns in ``func`` and ``bist``) runs from ``u_basis_generator.xi_3``
to a product register of the basis generator, and the worst hold path (+0.082 ns, fast corner) from a capture
stage register to the scan input of a read register of ``cap_module2``. The deep reads keep +0.408 ns at the slow
corner (``cap_module7``, whose clock pins lead its read registers by 0.365 ns), from the flow's timing classes on
L7's extraction.

4. Area and power
=================

The area account of the derivative against release 1.4 is listed below, from sign-off's figures (``full_d1``,
``full_k2``) and the flow's final reports.

==============================  ======================  ======================
Figure                          1.4 (C6)                1.5 (L7)
==============================  ======================  ======================
Die um                          2,220.48 x 1,462.86     2,513.76 x 1,572.48
Die area um2                    3,248,251               3,952,837
Core area um2                   3,073,895               3,758,540
Macro area um2                  1,170,741               1,656,347
Cell area um2                   816,475                 823,943
Spare area um2                  35,011 (2,278 cells)    40,759 (2,652 cells)
Decap area um2                  646,993                 866,672
Starting utilization            57.6%                   60.1%
Final utilization               64.6%                   66.0%
Channels N0, CB, CH2, S0 um     110.2, 229.7, 216.3,    110.2, 222.0, 223.0,
                                61.6                    20.2
Passage across R1 and R2 um     spine 159.7, east       spine 99.7, east
                                column 451.5            column 804.8
==============================  ======================  ======================

Sign-off's power of each configuration's power window at the typical corner is listed below. The windows differ:
1.4's is the virus run of the 1.2 bench, the derivative's the nine combiner passes of DC-1, in which all nine
capture memories are read every cycle.

==============================  ==========  ==========
mW                              1.4         1.5
==============================  ==========  ==========
power_mw                        59.99       137.75
internal                        46.63       116.67
switching                       13.31       21.01
leakage                         0.053       0.069
clock                           10.68       11.79
sequential                      22.64       29.09
combinational                   8.13        15.77
macro                           18.54       81.10
==============================  ==========  ==========

5. Release run and integration
==============================

A first ``signoff run signoff/dpd_adapt_512.toml --release``, started while ``full_d2`` was still writing the
derivative's rows into ``runs/signoff.csv``, passed 30 checks and failed ``record`` alone ("runs/signoff.csv has
no row for dpd_adapt_512"), because the rows were not yet committed. It was started again once they were, and ``release_512`` gave SIGNOFF PASS with 31 checks, the record's 24
figures among them, nothing open, and the report marked release.

Integration (``.ci/run`` with an empty HOME, in a fresh clone of commit c5b4af5) passed in 1,376 s (22.9 min), with
the derivative's model check, bench, coverage and mutants, its flow through placement with the equivalence proof
and floorplan check, and the early sign-off of its placed design.

6. Views
========

``make deep-checks`` wrote the hand-off views below from L7's final database (``final.def`` SHA-256
45da0f753e5616f39ff4abb0ff00b8e0c9f4fc11019e1d9d23f952e0559f53c6) into ``build/deep512/views``, and its pin order,
capture mask and spare checks passed on them.

================================  ===========  ================================================================
View                              Bytes        SHA-256
================================  ===========  ================================================================
``dpd_adapt.gds``                    66728438  1aadb510650416d5029a05eb663121b9a559e603d53bae9ab26d9ec5a21afbdd
``dpd_adapt.lef``                      304412  af385fb28f5e2c1b425885873482ffd457e6fa1180bdc8140edba58670552a2f
``dpd_adapt.v``                      10632180  719d54c6270881d72f14e214d373d8310116a4af3d7a59da1653fb48a64a89de
``dpd_adapt_pins.txt``                  53094  2537c5ca10b5b95e69b4d054583aefef2edaad968899cdf68baee50020ea16d2
``dpd_adapt_capture_mask.txt``           9435  64d63b464db1e39d9885b4235aa2020698ff11234cfae967dfaae3a6c3d81004
``dpd_adapt_spares.txt``               193875  2fa4ae09e8bed8e4df846b133f12085ae5aa1fe5aee79018b51ea73a36840d6b
``dpd_adapt_func_slow.lib``           2097388  bd133d2e9856845cc397e16700f0193be6b843a6e11561f526071edced5f9b72
``dpd_adapt_func_typ.lib``            2101270  913de44d449f9217c7c7c4b3490f3a4f3fbca2ebc9f56ae1ea8ef1dd1c433706
``dpd_adapt_func_fast.lib``           2090442  2a92026b2917cd429d0a28ae34103e55467567234731e735eb143337e96f2c93
``dpd_adapt_shift_slow.lib``          2123533  5282294e52534d9e98b23f1661543ad4c36393224ed9bd5f008c324c268aaae8
``dpd_adapt_shift_fast.lib``          2117497  42b05a55c369283305c3377f9a7fd4952520f9b11240a37633f3813f4234706b
``dpd_adapt_slow.spef``              83551120  c4d246a407ea4af50ef71e63749ce041a49ce832bc81336ce797cf6ae54bc109
``dpd_adapt_typ.spef``               83585041  e3f5f985c26adfc90d8fb1a6763993cdd1ae4db71f22baa5f81be3f65871e6ac
``dpd_adapt_fast.spef``              83604213  48c7dc2a6b2f74eab9895db5a7cd81e8a845fc7c5e4f5118d9a10dafde341557
``dpd_adapt_func.sdc``                 319291  565320e19e131959de06873e593ff33051517af23fd1270a0256813f9603cad6
``dpd_adapt_bist.sdc``                 319361  ba8dc0286d90f636d4d3ed49f6d07834bb19d013d22dfb652d3087b1fb8739d0
``dpd_adapt_shift.sdc``                732229  f1c3e240dd89a8eec610c4affb4513e9b762a3f5403f577317ede02538979c82
================================  ===========  ================================================================

7. Not yet run
==============

``make signoff`` from a clean checkout with an empty build folder, which would rebuild 1.1, the 1.2 ECO, the grade
and the compact outline byte for byte, build the derivative and sign off all four configurations with every own
check, was not run for this release: it takes about four hours. The rebuild of the derivative alone was seen to
be exact (variant v3 and the derivative's own build wrote the same ``final.def``), and the tool hooks' change of
this release (``SRAM_MASTERS``) keeps the other builds' inputs as they were, but neither proves the clean run.
