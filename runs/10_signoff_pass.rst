.. ============================================================================
.. 10_signoff_pass.rst
.. Record of the sign-off of run R22
.. ============================================================================

==========================
R22: SIGNOFF PASS
==========================

1. Runs
=======

Three sign-off runs judged the layout of run R22, built from the RTL of commit c7c09d5.

==========  ===========================================================  =========================================
Run         Command and checkout                                         Verdict
==========  ===========================================================  =========================================
full_r22    ``signoff run`` on a copy of the working tree of commit      SIGNOFF PASS, 29 checks; lock not
            c7c09d5 outside the project's folder                          compared (no locked limits beside it)
full_7      ``signoff run signoff/dpd_adapt.toml --record`` at commit    SIGNOFF PASS, 29 checks; record written
            5db82b3 on the same build folder
make        ``make signoff THREADS=8`` in a fresh clone of commit         SIGNOFF PASS, 30 checks with the record;
signoff     5db82b3 with an empty build folder (27 min 26 s)             every own check passes
==========  ===========================================================  =========================================

The fresh clone rebuilt the layout from synthesis. Its ``final.def`` is byte for byte that of R22 (SHA-256
b463423945d324cf...), and its GDS differs only in the date records of its library and cells. The lines of the last
run's report::

  PASS  slack        45 of 45 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          12 of 12 items passed
  PASS  ir           2 of 2 items passed
  PASS  goals        3 of 3 items passed
  PASS  record       22 of 22 items passed
  SIGNOFF PASS dpd_adapt: 30 passed; not applicable: frozen, rebuilt, levels, faults
  check-scan: PASS
  check-reset-x rtl: PASS
  check-reset-x synth: PASS
  check-reset-x final: PASS
  CLOCK TREE PASS
  CLOCK TREE FIGURES
  IR PASS

``signoff/pending`` is empty. The goals that the corrected limits hold give::

  bench_update_cycles: 40722 (at most 40768)
  die_area_um2/min: 3.5916e+06 (at least 3.555e+06)
  die_area_um2/max: 3.5916e+06 (at most 3.592e+06)

2. Before and after
===================

The table compares the last whole run on layout R21 with the runs on R22.

===================================  ====================  ====================
Figure                               full_6 (R21)          full_7 (R22)
===================================  ====================  ====================
Verdict                              SIGNOFF OPEN          SIGNOFF PASS
Open items                           bench_update_cycles   none
Setup slack, slow corner             +0.291 ns             +0.374 ns
Hold slack                           +0.057 ns             +0.076 ns
Drop at the virus power (sign-off)   0.63% (7.54 mV)       0.64% (7.68 mV)
Power, sign-off's analysis           58.57 mW              58.97 mW
Cells after synthesis                30,921                31,026
Cell area after routing              722,939 um2           723,037 um2
Mutants caught, all and control      90%, 95%              90%, 95%
===================================  ====================  ====================

The update length (40,722 cycles) is the same on both; only the goal changed, from the four-lane figure to the
three-lane bound of the specification, section 3.3. The link output budget of ``coef_first`` now comes from the
locked limits, and the project's own entry for it was removed.

3. Not checked
==============

Sign-off's own notes stand: the kit's macros are black boxes in DRC and LVS, density was not checked, 341 of
20,808 compare points of its RTL check rest on random cycles, and glitch power is left out.
