.. ============================================================================
.. 07_signoff.rst
.. Sign-off runs of the routed layouts
.. ============================================================================

===================================
R16 to R21: sign-off of the layouts
===================================

1. Runs
=======

Each layout below was signed off with ``signoff run signoff/dpd_adapt.toml``
in an out folder of its own under ``build/signoff``. The table lists the
verdict and the checks that failed.

=====  ==============  ==========================  =================================================
Run    Out folder      Verdict                     Failed checks
=====  ==============  ==========================  =================================================
R16    runK_timing     PARTIAL (slack,             none: setup +0.141 ns, hold +0.069 ns,
                       electrical, clocks only)    clock latency 1.614 ns, skew 0.183 ns
R17    full_2          FAIL                        antenna (1 net), slack (setup -0.015 ns), record
R18    full_3          lost (see section 3)        slack (setup -0.013 ns); antenna passes
R19    full_4          OPEN                        none; open: goals (update length)
R20    full_5          stopped in DRC              slack (setup -0.059 ns); LVS passes
R21    full_6          OPEN                        none; open: goals (update length)
=====  ==============  ==========================  =================================================

R16 is the layout of section 1 of the previous record, on the RTL of commit
6c8cc38. R17 adds the scan output gates of commit 055499e, and R18 the
antenna protection and the setup margin of the last repairs (commit be454b6).
R19 to R21 are recorded in ``08_closure.rst``; R21 is the layout of commit
0a20ff5.

2. R17
======

R17 passed 26 checks, DRC with the kit's main rules (3,905 s) and LVS among
them, and the static drop at the virus load. The lines below are from the
run's own summary.

::

  FAIL  antenna      0 of 1 items passed
        fail nets: 1 nets break an antenna rule: net1997 on Metal4 at
        u_capture_store.cap_module1.macro/A_BIST_ADDR[2] (ratio 221.87, at most 200.00)
  FAIL  slack        43 of 45 items passed
        fail setup/func/slow_1p08V_125C: -0.015338 ns (at least 0),
        u_basis_generator.valid_line[6]$_DFF_P_/Q to u_operand_crossbar.operand_a[57]$_DFF_P_/D
  ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for dpd_adapt
  SIGNOFF FAIL dpd_adapt (not signed off): 26 passed; failed: antenna, slack, record; open: goals

The antenna net runs 176 um of Metal2 up to the macro pin. Sign-off's check
counts that wire into the cumulative ratio at Metal4, and the layout tool's
own check does not, so its repair left the net alone. The flow now runs
OpenROAD's antenna check on the detailed route's DEF and puts a diode beside
each pin that it lists (``flow/antenna_check.tcl``, ``flow/11_eco.tcl``).
R18 passes the antenna check.

The failing path has a 2-input AND-OR gate of the smallest size driving
108 fF and an inverter of the smallest size driving 190 fF, with slews of
1.2 to 1.4 ns. The flow reads +0.19 ns on it with the platform's nominal
extraction, and sign-off -0.015 ns with 1.12 times that capacitance, where
slow slews cost more than the capacitance alone. A setup margin of 0.15 ns
in the last repairs (R18) did not reach it. A margin of 0.30 ns is under
test at the time of writing.

3. R18
======

``full_3`` ran with ``--record`` and wrote ``runs/signoff.csv``, whose setup
slack of -0.013 ns and hold slack of +0.023 ns are the figures of R18. Its out
folder and summary were lost with the build machine before they were read,
so its DRC and LVS verdicts are not known. The file was not committed, and
``full_6`` wrote it again.

4. R21
======

``full_6`` ran on the layout of commit 0a20ff5 with ``--record``, in
24 minutes. Its summary ends::

  PASS  drc          3 of 3 items passed, 1447 s
  OPEN  goals        0 of 1 items passed, 0 s
        fail bench_update_cycles: 40722 (at most 31552) [open: the locked bound
        of 31,552 is the four-lane figure; ...]
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN dpd_adapt (not signed off): 28 passed; open: goals; not
  applicable: frozen, rebuilt, levels, faults, record

Its figures, from the run's report:

==============================================  ==============================
Figure                                          full_6
==============================================  ==============================
Setup slack, slow corner (func, bist)           +0.291 ns
Setup slack, slow corner (shift, 40 ns)         +16.947 ns
Hold slack, worst corner (fast)                 +0.057 ns
clk latency and skew                            1.758 ns, 0.216 ns
Clock-pin slew at typical                       63.6 ps
Static drop at the virus power                  VDD 0.63% (7.54 mV), VSS 0.58%
Power of the virus run, typical corner          58.57 mW
DRC (862 rules), LVS, antenna, routing          0 markers, pass, pass, pass
Die and core                                    2,300.64 x 1,561.14 um, 2,260.32 x 1,508.22 um
Utilization (cells, taps and macros)            55.5%
Cells after synthesis, logic cells              30,921, 29,503
Coverage, lines and branches                    100% (1,011), 100% (403)
Mutants caught, all and control                 27 of 30 (90%), 19 of 20 (95%)
==============================================  ==============================

``make signoff`` ran the whole sign-off again on the same layout at commit
fd373c1, in its default out folder ``dpd_adapt``, followed by the project's
own checks (26 minutes at 4 threads). Sign-off's record check now compares
the run with ``runs/signoff.csv``::

  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF OPEN dpd_adapt (not signed off): 29 passed; open: goals; not
  applicable: frozen, rebuilt, levels, faults

and the scan shift, four-state reset, clock-tree and drop checks that follow
it all pass.

5. Not checked
==============

The goal on the update length stays open, as the pending list says. DRC does
not look inside the kit's macros, and density was not checked (the run's own
notes). ``full_5`` was stopped in DRC, when R21 replaced its layout.
