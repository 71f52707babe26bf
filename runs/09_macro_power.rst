.. ============================================================================
.. 09_macro_power.rst
.. Record of run R22: macro power and the BIST enables
.. ============================================================================

=============================================
R22: macro power and the BIST enables
=============================================

1. Starting point
=================

On layout R21 (commit 0a20ff5) ``make bist-power`` gave 59.01 mW over the whole BIST run, while its three thirds
drew 87.69, 86.62 and 44.24 mW, whose mean is 72.85 mW. The record of that run also said that the SRAM model charged
every clocked capture macro about 7.2 mW, enabled or not. The macros' Liberty conditions the clock-pin energy of
each macro on its enables: for ``A_CLK`` on ``A_MEN``, ``A_WEN`` and ``A_REN`` (zero when all three are low, 63.4 pJ
for a write and 49.6 pJ for a read on a 256x64 macro), and for ``A_BIST_CLK`` on the ``A_BIST_`` enables alone.

2. Diagnosis
============

The power analysis was read on the dump of the BIST run, edge by edge, for every macro clock pin. Two causes were
found.

The timer weighs each condition by the product of the pins' shares of time at 1, as if the enables were
independent. In a march the write and read cycles alternate, so a running 256x64 macro takes 56.5 pJ a cycle,
while the product gives 46.4 pJ. Over a window in which a macro runs for part of the time, the product of the
shares falls faster than the time it runs, which is why the whole run was not the mean of its parts. Counting every
clock edge by the state of the enables just before it (``scripts/macro_power.py``) gives, on R21:

================  ========================  =======================
Window            Clock pins, product mW    Clock pins, by edge mW
================  ========================  =======================
Whole BIST run    27.76                     51.80
Third 1           53.11                     64.87
Third 2           51.76                     64.35
Third 3           19.86                     26.19
Virus             52.88                     58.30
================  ========================  =======================

By edge, the whole run is the mean of its thirds (51.80 mW). The second cause is in the design. The march drives one
BIST memory, write and read enable to all nine capture macros through both capture groups, and only BIST_EN tells
the groups apart. Under the Liberty's conditions each capture macro of the group that is not running took 7.6 mW of
clock-pin energy, as much as a running one.

3. Fix
======

The IR analysis (``scripts/ir_map.tcl``) now takes each macro's clock-pin energy from the dump and takes the timer's
own estimate of that term off its instance power. ``make check-power-method`` holds the method to a known answer: a
window must draw the mean of its halves within 1%. The bench prints each macro group's window from the macros'
BIST_EN pins under a wrapper bench, and the BIST activity comes from that run, so the groups are judged on their
exact windows. ``make bist-power`` also checks that every macro outside the running group takes no clock-pin energy.
That check failed on R21 for the nine capture macros of the other group, and the RTL was changed for it (commit
c7c09d5): the single-port wrappers gate each BIST enable with the macro's BIST_EN. Run R22 is the layout of that RTL,
built by ``make gds THREADS=8`` in 83 seconds from synthesis.

4. Results
==========

The table gives the figures before and after, at the typical corner, at each window's own power.

============================  ==================  ==================  ==================
Figure                        R21, timer alone    R21, by edge        R22, by edge
============================  ==================  ==================  ==================
Virus power                   96.04 mW            101.47 mW           101.98 mW
Virus drop at 1.25 times      12.90 / 11.20 mV    13.30 / 11.61 mV    13.50 / 13.70 mV
BIST group 1 power            --                  99.70 mW            65.19 mW
BIST group 2 power            --                  99.99 mW            69.52 mW
BIST group 3 power            --                  51.34 mW            51.19 mW
BIST whole run power          59.01 mW            83.06 mW            61.55 mW
Whole run against its halves  -11.8%              -0.01%              -0.01%
BIST worst drop (own power)   13.40 mV VSS        14.25 mV VSS        14.10 mV VSS
============================  ==================  ==================  ==================

Drops are VDD / VSS. The R21 BIST column by edge uses the group windows of the wrapper bench. The timer's figure
for R21 is that of thirds, not groups. Check outputs on R22::

  PASS  design (virus_power_mw): window 101.981 mW, halves 104.861 and 99.102 mW, mean 101.981 mW, -0.00% (at most 1%)
  PASS  design (virus_power_mw): window 61.549 mW, halves 66.170 and 56.935 mW, mean 61.553 mW, -0.01% (at most 1%)
  FAIL  design (analysis_power_mw): window 40.630 mW, halves 49.914 and 41.270 mW, mean 45.592 mW, -12.21% (at most 1%)
  check-power-method-bad: the timer's own figure and the wrong group fail as they must
  PASS  u_capture_store.cap_module4.macro: clock pins 0.0000 mW, leakage 0.0002 mW, input pins and outputs 0.9959 mW, total 0.9961 mW (below 2.1618 mW)
  check_power_method idle: PASS

The flow's own figures for R22 (``build/flow/reports/final_summary.rpt``) are a setup slack of +0.314 ns, hold
+0.105 ns, 43,785 cells and 723,037 um2 of cell area, against +0.323 ns, +0.098 ns and 722,939 um2 for R21.

5. Left open
============

The energy of the macros' other input pins is still the timer's, weighed by pin shares. It is under 1.1 mW a macro
and does not take part in the split check's miss. A capture macro outside the running group draws 1.0 mW from its
toggling BIST address and data pins, which the gating leaves as they are. The BIST's worst drop (14.10 mV on VSS
beside ``equation_module0``, at its own power) is above the virus's worst point at the virus power (10.96 mV), at
the march's data buffers, and under the limit.
