.. ============================================================================
.. 07_signoff.rst
.. Sign-off runs of the routed layouts
.. ============================================================================

===================================
R16 to R18: sign-off of the layouts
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
R18    full_3          not finished at writing     slack (setup -0.013 ns); antenna passes
=====  ==============  ==========================  =================================================

R16 is the layout of section 1 of the previous record, on the RTL of commit
6c8cc38. R17 adds the scan output gates of commit 055499e, and R18 the
antenna protection and the setup margin of the last repairs (commit be454b6).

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

3. Not checked
==============

R18's DRC and LVS had not finished when this record was written, and the
record check needs a run with ``--record`` to finish before
``runs/signoff.csv`` can be committed. The goal on the update length stays
open, as the pending list says.
