.. ============================================================================
.. 11_release.rst
.. Record of the release run of dpd_adapt 1.0
.. ============================================================================

===============================
Release 1.0: the release run
===============================

1. Run
======

The release run was made in a fresh clone of commit 491ffa2, with an empty build folder, at 8 threads::

  make views THREADS=8
  signoff run signoff/dpd_adapt.toml --release --out build/signoff/release

``make views`` rebuilt the layout of run R22 from synthesis and wrote the views in 1 min 47 s. Its ``final.def`` is
byte for byte that of R22 (SHA-256 b463423945d324cf...), and the pin order check passed::

  check_pin_order: PASS, 21 checks on build/views/dpd_adapt_pins.txt

The release run's report ends::

  PASS  slack        45 of 45 items passed, 92 s
  PASS  gatesim      22 of 22 items passed, 201 s
  PASS  mutants      2 of 2 items passed, 290 s
  PASS  ir           2 of 2 items passed, 330 s
  PASS  drc          3 of 3 items passed, 472 s
  PASS  lvs          12 of 12 items passed, 478 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS dpd_adapt: 30 passed; not applicable: frozen, rebuilt, levels, faults

Nothing was open: ``signoff/pending`` is empty and the report marks the run as a release. Its figures are those of
``full_7`` (setup slack +0.374 ns, hold slack +0.076 ns, 31,026 cells after synthesis, 40,722 update cycles). The
commit that records this run and carries the tag ``v1.0`` changes only documents and run records against 491ffa2,
so it builds the same layout.

2. Views
========

The table lists every view that ``make views`` wrote into ``build/views`` in that clone, with its size in bytes and
its SHA-256. The GDS holds the date of its writing in its library and cell records, so a rebuild gives another
digest for it alone. The LEF, netlist, pin order, models of both modes, parasitics and constraints that an earlier
``make views`` wrote from the same layout in another build folder were byte for byte equal to these.

============================  ============  ================================================================
File                          Bytes         SHA-256
============================  ============  ================================================================
dpd_adapt.gds                   62,832,452  3adc322a10d7a6c88a2f7f9ebe530878270d82ad78b3e447e0f2f1629d043551
dpd_adapt.lef                      321,022  25b66b9efe94cd6286e86b22c56b009dc1715f7c0d0e91bc27811ad054a0c553
dpd_adapt.v                      7,372,646  0a847cf9cc1fd9375c584f699ee1f1c63cf81d044f7e757ceae3014b8e09b382
dpd_adapt_pins.txt                  53,094  10bb36e1f7a7ffb8deee0375f96a17e28c9b729e9fbeb49ed0f3ac0708f1795b
dpd_adapt_func_slow.lib          2,383,760  90b46aba243740bf2143b670acfa45fcec46a799d409e68979c346e890a6892e
dpd_adapt_func_typ.lib           2,386,217  79f93962dd5c685c55a108b8820c2f70659f9b519e5b75c9cf86492f757b8125
dpd_adapt_func_fast.lib          2,388,949  b067374a860a79a829ba787d80d8d63a936b6bcbf2b0a481aad74ed62cd46507
dpd_adapt_shift_slow.lib         2,404,730  54eac290eea737589170314a39f61d7614e074779dbe55676c334dc7b3279634
dpd_adapt_shift_fast.lib         2,411,073  ee0c6c339686823c4cb93c9f064e5e9ce941626447cbfadbd7ba45e8e50c8b3c
dpd_adapt_slow.spef             72,533,242  7bb01680b7e2eef2b673805eef28282a3c33f58c75c0e1b330046a3bd52cacc2
dpd_adapt_typ.spef              72,564,122  5b47b6bd265b3751fb0b137c602a1e397cfab703cd93ab3cd9aada6f4f74d3c9
dpd_adapt_fast.spef             72,577,961  d15e394e1eb9f532a1d80af89bb1937dd506d267993850c21c4883332fbb1608
dpd_adapt_func.sdc                 320,733  4f81df2cba4a88fcbaa6d87cd597a72d16b7e892e1bc442f564b65bb1181d137
dpd_adapt_bist.sdc                 320,803  9ddb99f2ff3cf32dcee78dd7747491b88a545b65cd39eb87f9114973862e075a
dpd_adapt_shift.sdc                731,981  1347e58493bd8f43fccb8725bdb1a628761649fa7a33b3bc507425fb24ad52a6
============================  ============  ================================================================

3. Not checked
==============

The release run leaves the same items unchecked as the sign-off runs before it (``10_signoff_pass``): the inside of
the kit's macros in DRC and LVS, density, 341 compare points of the RTL check that rest on random cycles, and glitch
power.
