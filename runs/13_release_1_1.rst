.. ============================================================================
.. 13_release_1_1.rst
.. Record of the release run of dpd_adapt 1.1
.. ============================================================================

===============================
Release 1.1: the release run
===============================

1. Run
======

The release run was made in a fresh clone of commit 22e2b75, with an empty build folder, at 8 threads::

  make views THREADS=8
  signoff run signoff/dpd_adapt.toml --release --out build/signoff/release

``make views`` rebuilt the layout of run R24 from synthesis and wrote the views in 4 min 0 s. Its ``final.def`` is
byte for byte that of R24 (SHA-256 1bde775a7bf7fc31...), and the three checks of the views passed::

  check_pin_order: PASS, 21 checks on build/views/dpd_adapt_pins.txt
  check_capture_mask: PASS, 13 checks on build/views/dpd_adapt_capture_mask.txt
  check_spares: PASS, 0 failed

The release run's report ends::

  PASS  electrical   28 of 28 items passed, 145 s
  PASS  slack        45 of 45 items passed, 147 s
  PASS  gatesim      22 of 22 items passed, 350 s
  PASS  mutants      2 of 2 items passed, 478 s
  PASS  ir           2 of 2 items passed, 612 s
  PASS  lvs          12 of 12 items passed, 718 s
  PASS  drc          3 of 3 items passed, 788 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS dpd_adapt: 30 passed; not applicable: frozen, rebuilt, levels, faults

Nothing was open: ``signoff/pending`` is empty and the report marks the run as a release. Its figures are those of
``full_9`` (setup slack +0.685 ns, hold slack +0.086 ns, 31,026 cells after synthesis, 40,722 update cycles). The
commit that records this run and carries the tag ``v1.1`` changes only documents and run records against 22e2b75,
so it builds the same layout.

2. Views
========

The table lists every view that ``make views`` wrote into ``build/views`` in that clone, with its size in bytes and
its SHA-256. The GDS holds the date of its writing in its library and cell records, so a rebuild gives another
digest for it alone. The LEF, netlist, spare table, capture mask, models, parasitics and constraints that an earlier
``make views`` wrote from the same layout in another build folder were byte for byte equal to these.

============================  ============  ================================================================
File                          Bytes         SHA-256
============================  ============  ================================================================
dpd_adapt.gds                   65,267,510  74f06f4bc2f4171c5be54c3b7762445c51408d7bea8f127a93347c2cbf26f9bc
dpd_adapt.lef                      325,603  a842c0210f0bdc7246a8797286865cf661aaefbc54b2ee6c8b8939a47e3eb6d5
dpd_adapt.v                     11,146,929  e5a51e344501ca4f4cf6ed247d762c568ed7ba8154a4676e03a161cded6cbb91
dpd_adapt_pins.txt                  53,094  10bb36e1f7a7ffb8deee0375f96a17e28c9b729e9fbeb49ed0f3ac0708f1795b
dpd_adapt_spares.txt               202,562  550e1ca59a86dac980f109d505c0814a6f96a306dca12f15d02b5baca9537665
dpd_adapt_capture_mask.txt           9,435  64d63b464db1e39d9885b4235aa2020698ff11234cfae967dfaae3a6c3d81004
dpd_adapt_func_slow.lib          2,024,809  b13d7132835d904dcea4003ec05a3a9b0041928088d5ff076300f68b61440fb8
dpd_adapt_func_typ.lib           2,029,178  b92350238cb62d64c75adb4045e81246522d5af0858b924f426dd09e29ec32b5
dpd_adapt_func_fast.lib          2,026,947  a1542978d7edc0e927cfe9d9ff5b1c52293285cb25df7a11da553e6aee5f5bfc
dpd_adapt_shift_slow.lib         2,051,300  73e077f8ff729672a7f3fd34c3bf412bcf1d7cdb1b5fe19e78119c30cd641227
dpd_adapt_shift_fast.lib         2,054,551  861c14507295a4ff9c15c51b3a6da6f2e3e0f679a44162030fe54481b55d0499
dpd_adapt_slow.spef             75,085,786  d2c25788fd49aed22b8573cf248cfadaaf2eacf196bc74ea4e1cf6fd48231dbf
dpd_adapt_typ.spef              75,118,314  65d8a6e55b789eee207eb1d6f763c6655760b1afb1325c5a4e903b7aaf4cd47d
dpd_adapt_fast.spef             75,133,640  0510d8194647299fe58fe954ceb6d1c90ee39f77fcabb214b351640a6c2f5e09
dpd_adapt_func.sdc                 310,708  fec379a479ecc9daafb3911d3d45ee5d66b8e8deb9cabe81ae8eb23b80403034
dpd_adapt_bist.sdc                 310,778  738566f679880e560abc315ae452e84b6242bad5921150d1d3e2a1f2fe7345fd
dpd_adapt_shift.sdc                721,860  4794c3700520d95acece529f632360c5b2975dad2b881fa0eff7d5fbd150ac7e
============================  ============  ================================================================

Against 1.0, the spare table and the capture mask are new, and the netlist has grown by the spare, tie and decap
cells. The models hold the same 1,360 arcs as those of 1.0, but their slew axes now end at the transition limit
(0.733 ns at the slow corner) in place of the cells' 2.50 ns, so they are smaller.

3. Timing model of ``scan_en``
==============================

The ``shift`` models now give ``scan_en`` setup and hold arcs to ``clk`` and ``pclk``. The excerpt below, from
``dpd_adapt_shift_slow.lib``, shows the first row of each ``clk`` table (clock transition 0 ns, ``scan_en``
transition from 0 to 0.74 ns). At the slow corner the chip must set ``scan_en`` up about 1.5 ns before the ``clk``
edge at the pin and hold it about 1.2 ns after it, since the ``clk`` tree reaches the registers 2.2 ns after the
pin. The ``func`` models give ``scan_en`` no arcs, because function holds it low::

  pin("scan_en") {
    direction : input;
    capacitance : 0.0205;
    max_transition : 0.73951;
    timing() {
      related_pin : "clk";
      timing_type : hold_rising;
      rise_constraint(template_23) {
        values("1.23184,1.2215,1.20615,1.1782,1.14464,1.09135,1.01698,1.00065", ...
    timing() {
      related_pin : "clk";
      timing_type : setup_rising;
      rise_constraint(template_23) {
        values("1.49569,1.50711,1.52408,1.55495,1.59202,1.65089,1.73299,1.751", ...

4. Not checked
==============

The release run leaves the same items unchecked as the sign-off runs before it (``12_spares_decap``): the inside of
the kit's macros in DRC and LVS, density, 340 compare points of the RTL check that rest on random cycles, glitch
power, and the decap cells' effect on the dynamic drop.
