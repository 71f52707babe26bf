.. ============================================================================
.. 15_release_1_2.rst
.. Record of the release run of dpd_adapt 1.2
.. ============================================================================

===============================
Release 1.2: the release run
===============================

1. Runs
=======

Both runs were made in a fresh clone of commit ea68f9d, with an empty build folder and an empty home folder, at 8
threads::

  make signoff
  signoff run signoff/dpd_adapt_cr1.toml --release --out build/signoff/release

``make signoff`` rebuilt the layout of 1.1 from synthesis, applied the ECO, ran the whole sign-off of the ECO's
configuration and then every own check on the ECO database, in 38 min 11 s. Its ``build/flow/final.def`` is byte for
byte that of run R24 (SHA-256 1bde775a7bf7fc31...), and the ECO's ``final.def``, ``final.odb`` and ``final.v`` are byte
for byte those of run R25 (``final.def`` SHA-256 b6ace8ef80d735dc...). Its sign-off run ended::

  PASS  drc          3 of 3 items passed, 1693 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS dpd_adapt_cr1: 31 passed; not applicable: rebuilt, levels, faults

and the own checks that followed printed::

  check-scan: PASS
  check-reset-x rtl: PASS
  check-reset-x synth: PASS
  check-reset-x final: PASS
  CLOCK TREE PASS
  IR PASS
  check_pin_order: PASS, 21 checks on build/eco/views/dpd_adapt_pins.txt
  check_capture_mask: PASS, 13 checks on build/eco/views/dpd_adapt_capture_mask.txt
  check_spares: PASS, 0 failed
  eco-mutants: PASS, 13 of 14 mutants killed, 1 listed survivors, in 4 s
  eco-mutants-bad: the rewrite that changes nothing survives and fails the check as it must
  eco-mutants-bad: a listed survivor that the testbench kills fails the check as it must
  eco-start-bad: another start database stops the ECO as it must
  eco-mask-list-bad: the TopMetal1 square fails the mask list as it must

with the mask list passing, the ECO netlist proved equal to the patched RTL, and ``make eco-spares-bad`` failing
the spare check on an edit table without ``spare_g107_flop0``, as it must. The drop check gave 13.0 mV on VDD and
13.3 mV on VSS at 1.25 times the virus power, and the clock-tree check the figures of R25.

The release run's report ends::

  PASS  electrical   28 of 28 items passed, 87 s
  PASS  slack        45 of 45 items passed, 92 s
  PASS  gatesim      24 of 24 items passed, 181 s
  PASS  frozen       14 of 14 items passed, 199 s
  PASS  ir           2 of 2 items passed, 455 s
  PASS  lvs          12 of 12 items passed, 573 s
  PASS  drc          3 of 3 items passed, 640 s
  PASS  routing      6 of 6 items passed, 807 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS dpd_adapt_cr1: 31 passed; not applicable: rebuilt, levels, faults

Nothing was open: ``signoff/pending`` is empty and the report marks the run as a release. Every figure of the run
equals that of ``full_11`` (setup slack +0.685 ns, hold slack +0.086 ns, 0 cells added, removed, moved or resized,
48 nets routed again, 31,010 cells after synthesis of the patched RTL, 40,722 update cycles), except the time of the
RTL simulation. The commit that records this run and carries the tag ``v1.2`` changes only documents and run records
against ea68f9d, so it builds the same layout.

2. Views
========

The table lists every view that ``make signoff`` wrote into ``build/eco/views`` in that clone, with its size in
bytes and its SHA-256. The GDS holds the date of its writing in its library and cell records, and the mask list
names the digests of both GDS files it compares, so a rebuild gives other digests for these two alone. The LEF,
netlist, pin order, spare table, capture mask, models, parasitics and constraints that ``make eco`` wrote from the
same database in another build folder were byte for byte equal to these where compared (netlist, pin order, spare
table, capture mask, LEF, slow ``func`` model, slow parasitics and ``func`` constraints).

============================  ============  ================================================================
File                          Bytes         SHA-256
============================  ============  ================================================================
dpd_adapt.gds                   65,286,720  8ef7a89be6a72b8ed01e1264f20a6b640926aaf8d29f7060986fbc6db3ef634d
dpd_adapt.lef                      325,603  a6bd563bcfbbeb957e44ebc3e16f70e06b6bca722f6c7eaf3f32f90373cb364b
dpd_adapt.v                     11,148,000  2f3690a8ca9e4716c776b3faee35d179d101ad6a6369befbdc2478d3bb7fe87c
dpd_adapt_pins.txt                  53,094  10bb36e1f7a7ffb8deee0375f96a17e28c9b729e9fbeb49ed0f3ac0708f1795b
dpd_adapt_spares.txt               210,977  c254dcff7924648f542b4773298de6eea84d84e41d4e95028c747393df69684d
dpd_adapt_capture_mask.txt           9,435  64d63b464db1e39d9885b4235aa2020698ff11234cfae967dfaae3a6c3d81004
dpd_adapt_mask_list.txt              2,437  705c51a7836f952698651fa1c9ecf831872c173a2b6600bc139c716a369ed8f1
dpd_adapt_func_slow.lib          2,024,866  2d66f2855d5bd109c3cff28cf0b999d98a41034d587bcc96267e643e492eb9b9
dpd_adapt_func_typ.lib           2,029,168  c8d96dd0cc9b98aa48d1c5c0998c3dc919d73bec4df42d31a5ae3d23b03b0032
dpd_adapt_func_fast.lib          2,026,648  f9e3c7581b5e7d6343502f78b8a8fe570f191874e2ae64952b2d955f08ef1a68
dpd_adapt_shift_slow.lib         2,051,354  cd98cb02f7f3d3d31b4247fbe889c7f455163ed08501fbf0302bebd632b39871
dpd_adapt_shift_fast.lib         2,054,198  2faf825190593b5478ecfce0da65094bb9cd181d2f7846b1b7c5598e6e2a8888
dpd_adapt_slow.spef             76,679,298  e68faa67ed023d543afd90e65b5cc052b7677d9bd3dcdc7190b1b8dcc634a62d
dpd_adapt_typ.spef              76,711,687  45611896e110618eae59d2fac5e78a41c143e3fb1c20c05141f4a521e4c1a9b2
dpd_adapt_fast.spef             76,727,243  17dd8a5ecdf38d682575effdb658eab7c9b7f186f498cc21b32dca27a4cd591d
dpd_adapt_func.sdc                 310,708  fec379a479ecc9daafb3911d3d45ee5d66b8e8deb9cabe81ae8eb23b80403034
dpd_adapt_bist.sdc                 310,778  738566f679880e560abc315ae452e84b6242bad5921150d1d3e2a1f2fe7345fd
dpd_adapt_shift.sdc                721,992  873ed77734da002944b9dfc4f50fa2e0f9707232fe5400a8e9711effd9dda901
============================  ============  ================================================================

Against 1.1, the netlist, parasitics and ``shift`` constraints hold the new nets of CR-1, the spare table marks the
18 spares used with ``CR-1``, and the mask list is new. The pin order, capture mask and ``func`` and ``bist``
constraints are byte for byte those of 1.1. The LEF holds the same 691 pins with the same shapes as the LEF that
``make views`` wrote from the 1.1 database, sorted line by line the two are equal, and only the order differs: the
ECO database is read from a DEF, so VDD and VSS come first.
